# foix_hce build: synthesis by OpenROAD-flow-scripts, then the team's own stages

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# the machine is shared, so the thread count is pinned
override NUM_CORES := 8
override ROUTE_CORES := 8
override DETAIL_ROUTE_CORES := 14
OPENROAD ?= openroad

BUILD := build/flow
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
ORFS_WORK := $(abspath $(BUILD)/orfs)

MACROS := fakeram_256x64 fakeram7_128x64
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/foix_hce.sdc constraints/func.sdc constraints/shift.sdc

# Cells left out of mapping and repair are the platform's list, DFFHQx4,
# which has no scan twin, and OA211x2 and AO221x1, whose close input pins
# left most of the detailed router's first-pass markers (Detailed routing
# time record, "Where the markers are"). flow/common.tcl keeps the same list.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* OA211x2_ASAP7_75t_* AO221x1_ASAP7_75t_*

.PHONY: all synth floorplan place cts route final ci-flow check-floorplan check-withdrawn \
        model test signoff picture scan-shift x-check slvt-share clock-skew idle-power unit-size path-buffers \
        views handoff handoff-check clean FORCE
all: place

# A stage's stamp is rewritten only when the content of its inputs or its
# settings changes, so a stage reruns only when something it reads changed.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run-time macro set
$(BUILD)/platform/macros.mk: FORCE
	flow/platform_setup.sh $(PLATFORM_DIR) $(@D) $(MACROS)

# synthesis
ORFS_SETTINGS := DESIGN_CONFIG=$(abspath flow/config.mk) \
	FLOW_BUILD=$(abspath $(BUILD)) \
	PROJECT_DIR=$(CURDIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_SETTINGS) WORK_HOME=$(ORFS_WORK)
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/foix_hce/base

$(RESULTS)/1_synth.stamp: $(BUILD)/platform/macros.mk FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth.tcl $(BUILD)/platform/macros.mk,$(DONT_USE_CELLS))

# Synthesis records its commit, then any source changed against it, for the
# hand-off manifest.
$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.stamp
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	{ git rev-parse HEAD; git status --porcelain -- rtl flow constraints; } > $(RESULTS)/1_synth.commit
	mkdir -p $(REPORTS) $(LOGS)
	cp $(ORFS_WORK)/reports/asap7/foix_hce/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/foix_hce/base/1_2_yosys.log $(LOGS)/1_synth.log
	scripts/check_no_withdrawn.sh $@

synth: $(RESULTS)/1_synth.v

# Cells, flops and area by unit, from a synthesis with the flow's mapping
# that keeps the units apart. It follows synthesis's stamp, which covers the
# RTL, the settings and the don't-use list. The pending table is synthesized at the
# design's entry count and at 32 entries for its size per entry.
UNIT_SIZE := $(abspath $(BUILD)/unit_size)
UNIT_ENTRIES := 40 32
$(UNIT_SIZE)/%/unit_stat.json: $(RESULTS)/1_synth.stamp scripts/unit_size.tcl
	rm -rf $(UNIT_SIZE)/$*
	$(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_SETTINGS) WORK_HOME=$(UNIT_SIZE)/$*/orfs \
		SYNTH_SCRIPT=$(abspath scripts/unit_size.tcl) VERILOG_TOP_PARAMS="PENDING_ENTRIES $*" \
		$(UNIT_SIZE)/$*/orfs/results/asap7/foix_hce/base/1_2_yosys.v
	cp $(UNIT_SIZE)/$*/orfs/logs/asap7/foix_hce/base/1_2_yosys.log $(UNIT_SIZE)/$*/unit_size.log
	cp $(UNIT_SIZE)/$*/orfs/reports/asap7/foix_hce/base/unit_top.json $(UNIT_SIZE)/$*/unit_top.json
	cp $(UNIT_SIZE)/$*/orfs/reports/asap7/foix_hce/base/unit_stat.json $@

unit-size: $(foreach entries,$(UNIT_ENTRIES),$(UNIT_SIZE)/$(entries)/unit_stat.json)
	scripts/unit_size.py $(UNIT_SIZE) $(UNIT_ENTRIES)

# own stages, each in one OpenROAD session that saves its database
STAGE_ENV := PROJECT_DIR=$(CURDIR) RESULTS=$(RESULTS) REPORTS=$(REPORTS) \
	PLATFORM_DIR=$(PLATFORM_DIR) MACRO_SET=$(BUILD)/platform/macros.mk
run_stage = mkdir -p $(LOGS) $(REPORTS) && \
	env $(STAGE_ENV) $(OPENROAD) -exit -no_init -threads $(or $(3),$(NUM_CORES)) $(1) 2>&1 | tee $(LOGS)/$(2).log

VIEWS := flow/common.tcl $(BUILD)/platform/macros.mk
COMMON := $(VIEWS) $(CONSTRAINTS)

# stage(database, log, script, inputs, threads): the database is rebuilt
# when the stamp of its inputs changes, and the inputs are built first
define stage
$(RESULTS)/$(2).stamp: $(4) FORCE
	$$(call stamp,$(4))
$(RESULTS)/$(1): $(RESULTS)/$(2).stamp
	$$(call run_stage,$(3),$(2),$(5))
endef

$(eval $(call stage,2_floorplan.odb,2_floorplan,flow/floorplan.tcl,\
	$(RESULTS)/1_synth.v $(VIEWS) flow/floorplan.tcl flow/pdn.tcl))
$(eval $(call stage,2_scan.odb,2_scan,flow/scan_swap.tcl,\
	$(RESULTS)/2_floorplan.odb $(VIEWS) flow/scan_swap.tcl))
$(eval $(call stage,3_1_global_place.odb,3_1_global_place,flow/global_place.tcl,\
	$(RESULTS)/2_scan.odb $(COMMON) flow/global_place.tcl flow/scan_stitch.tcl))
$(eval $(call stage,3_2_resize.odb,3_2_resize,flow/resize.tcl,\
	$(RESULTS)/3_1_global_place.odb $(COMMON) flow/resize.tcl))
$(eval $(call stage,3_place.odb,3_3_detail_place,flow/detail_place.tcl,\
	$(RESULTS)/3_2_resize.odb $(COMMON) flow/detail_place.tcl))

$(eval $(call stage,4_cts.odb,4_cts,flow/cts.tcl,\
	$(RESULTS)/3_place.odb $(COMMON) flow/cts.tcl flow/clock_split.tcl flow/port_registers.tcl,$(ROUTE_CORES)))
$(eval $(call stage,5_1_grt.odb,5_1_grt,flow/global_route.tcl,\
	$(RESULTS)/4_cts.odb $(COMMON) flow/global_route.tcl,$(ROUTE_CORES)))
# Clock slew at TT on the global route: the split and its check, each in a
# session of its own, since a session that splits the nets does not time
# them again on the incremental global route
$(RESULTS)/5_1_slew.stamp: $(RESULTS)/5_1_grt.odb $(COMMON) flow/route_clock_slew.tcl flow/views_corner.tcl FORCE
	$(call stamp,$(RESULTS)/5_1_grt.odb $(COMMON) flow/route_clock_slew.tcl flow/views_corner.tcl)
$(RESULTS)/5_1_slew.odb: $(RESULTS)/5_1_slew.stamp
	export CLOCK_SLEW_STEP=split && $(call run_stage,flow/route_clock_slew.tcl,5_1_slew_split,$(ROUTE_CORES))
	export CLOCK_SLEW_STEP=check && $(call run_stage,flow/route_clock_slew.tcl,5_1_slew_check,$(ROUTE_CORES))
$(eval $(call stage,5_2_route.odb,5_2_route,flow/detail_route.tcl,\
	$(RESULTS)/5_1_slew.odb $(COMMON) flow/detail_route.tcl,$(DETAIL_ROUTE_CORES)))
$(RESULTS)/5_2_route.spef: $(RESULTS)/5_2_route.odb flow/extract.tcl
	$(call run_stage,flow/extract.tcl,5_2_extract)
$(eval $(call stage,5_3_eco.odb,5_3_eco,flow/eco.tcl,\
	$(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route.spef $(COMMON) flow/eco.tcl flow/eco_swaps.tcl flow/clock_network.tcl flow/eco_route.tcl,$(DETAIL_ROUTE_CORES)))
$(eval $(call stage,5_4_eco_view.odb,5_4_eco_view,flow/eco_view.tcl,\
	$(RESULTS)/5_3_eco.odb $(RESULTS)/5_2_route.spef $(COMMON) flow/eco_view.tcl flow/eco_swaps.tcl \
	flow/views_corner.tcl flow/clock_network.tcl,$(DETAIL_ROUTE_CORES)))
$(eval $(call stage,6_final.odb,6_final,flow/final.tcl,\
	$(RESULTS)/5_4_eco_view.odb $(VIEWS) flow/final.tcl))

# GDS, and the extracted timing of the final database
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb scripts/write_gds.sh
	scripts/write_gds.sh $(RESULTS) $(BUILD)/objects $(BUILD)/platform/macros.mk 2>&1 | tee $(LOGS)/6_gds.log
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb flow/final_report.tcl $(CONSTRAINTS)
	$(call run_stage,flow/final_report.tcl,6_final_report)

# hand-off views of the routed block, each from an OpenROAD session of its
# own; the Liberty views load one corner a session
HANDOFF := $(BUILD)/views
FINAL := $(RESULTS)/6_final.odb
VIEW_CORES := 2
VIEW_CORNERS := slow typical fast
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/foix_hce_$(corner).spef)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/foix_hce,.odb .def .gds .lef .v _physical.v \
	$(foreach corner,$(VIEW_CORNERS),_$(corner).lib) _func.sdc _shift.sdc _pins.csv) \
	$(HANDOFF_SPEF) $(HANDOFF)/rebank.rst
view_env = mkdir -p $(HANDOFF) && export VIEW_ODB=$(FINAL) VIEW_OUT=$(1) $(2) &&

views: $(HANDOFF_VIEWS)
	scripts/check_no_withdrawn.sh $(HANDOFF)/foix_hce.v $(HANDOFF)/foix_hce_physical.v

$(HANDOFF)/foix_hce.odb: $(FINAL)
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/foix_hce.def: $(FINAL)
	mkdir -p $(@D) && cp $(RESULTS)/6_final.def $@
$(HANDOFF)/foix_hce.gds: $(RESULTS)/6_final.gds
	mkdir -p $(@D) && cp $< $@
$(HANDOFF)/rebank.rst: doc/rebank.rst
	mkdir -p $(@D) && cp $< $@

$(HANDOFF)/foix_hce.lef: $(FINAL) flow/views_lef.tcl
	$(call view_env,$@) $(call run_stage,flow/views_lef.tcl,views_lef,$(VIEW_CORES))

$(HANDOFF)/foix_hce.v $(HANDOFF)/foix_hce_physical.v &: $(FINAL) flow/views_netlist.tcl
	$(call view_env,$(HANDOFF)/foix_hce) $(call run_stage,flow/views_netlist.tcl,views_netlist,$(VIEW_CORES))

$(HANDOFF_SPEF) &: $(FINAL) flow/views_spef.tcl
	$(call view_env,$(HANDOFF)/foix_hce) $(call run_stage,flow/views_spef.tcl,views_spef,$(VIEW_CORES))

$(HANDOFF)/foix_hce_%.lib: $(FINAL) $(HANDOFF)/foix_hce_%.spef flow/views_liberty.tcl flow/views_corner.tcl \
		constraints/views.sdc $(BUILD)/platform/macros.mk $(CONSTRAINTS)
	$(call view_env,$@,VIEW_CORNER=$* VIEW_SPEF=$(HANDOFF)/foix_hce_$*.spef) \
		$(call run_stage,flow/views_liberty.tcl,views_liberty_$*,$(VIEW_CORES))

$(HANDOFF)/foix_hce_%.sdc: $(FINAL) $(HANDOFF)/foix_hce_slow.spef flow/views_sdc.tcl flow/views_corner.tcl \
		$(BUILD)/platform/macros.mk $(CONSTRAINTS)
	$(call view_env,$@,VIEW_MODE=$* VIEW_CORNER=slow VIEW_SPEF=$(HANDOFF)/foix_hce_slow.spef) \
		$(call run_stage,flow/views_sdc.tcl,views_sdc_$*,$(VIEW_CORES))

$(HANDOFF)/foix_hce_pins.csv: $(FINAL) scripts/pin_order.tcl
	mkdir -p $(@D) && env PIN_ODB=$(FINAL) PIN_CSV=$@ $(OPENROAD) -exit -no_init -threads 1 scripts/pin_order.tcl

# Hand-off set for chip integration, from the final database that the build
# folder holds: make handoff RUN=run12. The database, GDS and extraction
# are taken as they are and never rebuilt here, only the views made from
# them.
HANDOFF_SET := build/handoff
RUN ?=
handoff:
	@if [[ -z "$(RUN)" ]]; then echo "handoff: name the run, as in make handoff RUN=run12" >&2; exit 1; fi
	@if [[ ! -s $(FINAL) || ! -s $(RESULTS)/6_final.gds ]]; then \
		echo "handoff: no final database or GDS in $(RESULTS)" >&2; exit 1; fi
	$(MAKE) --no-print-directory views -o $(FINAL) -o $(RESULTS)/6_final.gds
	scripts/handoff.sh $(HANDOFF) $(HANDOFF_SET) $(RUN)
	$(MAKE) --no-print-directory handoff-check

# each view read back by the tool that consumes it
handoff-check:
	scripts/readback.sh $(HANDOFF_SET)

floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
	scripts/check_no_withdrawn.sh $(RESULTS)/3_place.v
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_2_route.odb
final: $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef
	scripts/check_no_withdrawn.sh $(RESULTS)/6_final.v

# CI: through global placement, failing on constraint and floorplan faults
ci-flow: $(RESULTS)/3_1_global_place.odb
	$(call run_stage,flow/ci_checks.tcl,ci_checks)

# the globally placed design by default, or CHECK_ODB=build/flow/results/3_place.odb
CHECK_ODB ?= $(RESULTS)/3_1_global_place.odb
check-floorplan: $(CHECK_ODB)
	env $(STAGE_ENV) CHECK_ODB=$(CHECK_ODB) $(OPENROAD) -exit -no_init -threads $(NUM_CORES) \
		scripts/check_floorplan.tcl

check-withdrawn: $(RESULTS)/1_synth.v
	scripts/check_no_withdrawn.sh $(RESULTS)/*.v

# worst setup paths at SS in func mode by their share of buffers, of the
# placed design by default (PATHS_COUNT endpoints, 20 by default)
PATHS_ODB ?= $(RESULTS)/3_place.odb
PATHS_COUNT ?= 20
path-buffers: $(PATHS_ODB)
	mkdir -p $(REPORTS)
	env $(STAGE_ENV) PATHS_ODB=$(PATHS_ODB) PATHS_COUNT=$(PATHS_COUNT) PATHS_OUT=$(REPORTS)/path_buffers.txt \
		$(OPENROAD) -exit -no_init -threads 1 scripts/path_buffers.tcl

# layout picture of the final database, for runs/ and the README
# (PICTURE_ODB= picks another database, PICTURE_PNG= the file)
PICTURE_ODB ?= $(RESULTS)/6_final.odb
PICTURE_PNG ?= $(REPORTS)/layout.png
picture:
	mkdir -p $(REPORTS)
	env PICTURE_ODB=$(PICTURE_ODB) PICTURE_DATA=$(REPORTS)/layout_picture.tsv \
		$(OPENROAD) -exit -no_init -threads 1 scripts/layout_picture.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(REPORTS)/layout_picture.tsv $(PICTURE_PNG)

# scan shift through every chain, of the placed design by default
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh $(SCAN_ODB) $(RESULTS)/scan_chains.txt

# SLVT share of the logic cells
SLVT_ODB ?= $(RESULTS)/6_final.odb
slvt-share: $(SLVT_ODB)
	SLVT_ODB=$(SLVT_ODB) $(OPENROAD) -exit -no_init -threads 1 scripts/slvt_share.tcl

# clock insertion and skew, and the port registers, at SS, TT and FF
SKEW_ODB ?= $(RESULTS)/6_final.odb
SKEW_SPEF ?= $(RESULTS)/6_final.spef
clock-skew: $(SKEW_ODB)
	FLOW_HOME=$(FLOW_HOME) MACRO_SET=$(BUILD)/platform/macros.mk scripts/clock_skew.sh $(SKEW_ODB) $(SKEW_SPEF)

# standard-cell idle power against full load, from gate-level runs of the bench
POWER_ODB ?= $(RESULTS)/6_final.odb
POWER_SPEF ?= $(RESULTS)/6_final.spef
idle-power: $(POWER_ODB)
	FLOW_HOME=$(FLOW_HOME) MACRO_SET=$(BUILD)/platform/macros.mk scripts/idle_power.sh $(POWER_ODB) $(POWER_SPEF)

# four-state run: no control output unknown after reset
x-check:
	scripts/check_x_after_reset.sh

# verification and sign-off
model:
	scripts/run_model.sh

test:
	scripts/run_bench.sh

signoff:
	scripts/run_signoff.sh

clean:
	rm -rf $(BUILD)

FORCE:
