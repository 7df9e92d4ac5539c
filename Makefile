# foix_hce build: synthesis by OpenROAD-flow-scripts, then the team's own stages

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# the machine is shared, so the thread count is pinned
override NUM_CORES := 4
override ROUTE_CORES := 8
OPENROAD ?= openroad

BUILD := build/flow
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
ORFS_WORK := $(abspath $(BUILD)/orfs)

MACROS := fakeram_256x64 fakeram7_128x64
RTL := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := constraints/foix_hce.sdc constraints/func.sdc constraints/shift.sdc

# Cells left out of mapping and repair are the platform's list and DFFHQx4,
# which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: all synth floorplan place cts route final ci-flow check-floorplan check-withdrawn \
        model test signoff picture scan-shift x-check clean FORCE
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
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	FLOW_BUILD=$(abspath $(BUILD)) \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)"
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/foix_hce/base

$(RESULTS)/1_synth.stamp: $(BUILD)/platform/macros.mk FORCE
	$(call stamp,$(RTL) flow/config.mk flow/synth.tcl $(BUILD)/platform/macros.mk,$(DONT_USE_CELLS))

$(RESULTS)/1_synth.v: $(RESULTS)/1_synth.stamp
	rm -rf $(ORFS_WORK)
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	mkdir -p $(REPORTS) $(LOGS)
	cp $(ORFS_WORK)/reports/asap7/foix_hce/base/synth_stat.txt $(REPORTS)/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/foix_hce/base/1_2_yosys.log $(LOGS)/1_synth.log
	scripts/check_no_withdrawn.sh $@

synth: $(RESULTS)/1_synth.v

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
	$(RESULTS)/3_place.odb $(COMMON) flow/cts.tcl,$(ROUTE_CORES)))
$(eval $(call stage,5_1_grt.odb,5_1_grt,flow/global_route.tcl,\
	$(RESULTS)/4_cts.odb $(COMMON) flow/global_route.tcl,$(ROUTE_CORES)))
$(eval $(call stage,5_2_route.odb,5_2_route,flow/detail_route.tcl,\
	$(RESULTS)/5_1_grt.odb $(COMMON) flow/detail_route.tcl,$(ROUTE_CORES)))
$(eval $(call stage,6_final.odb,6_final,flow/final.tcl,\
	$(RESULTS)/5_2_route.odb $(VIEWS) flow/final.tcl))

# GDS, and the extracted timing of the final database
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb scripts/write_gds.sh
	scripts/write_gds.sh $(RESULTS) $(BUILD)/objects $(BUILD)/platform/macros.mk 2>&1 | tee $(LOGS)/6_gds.log
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb flow/final_report.tcl $(CONSTRAINTS)
	$(call run_stage,flow/final_report.tcl,6_final_report)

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

# layout picture of the placed design, for runs/ and the README
PICTURE_ODB ?= $(RESULTS)/3_place.odb
picture: $(PICTURE_ODB)
	env $(STAGE_ENV) PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(REPORTS)/layout.png \
		xvfb-run -a $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

# scan shift through every chain, of the placed design by default
SCAN_ODB ?= $(RESULTS)/3_place.odb
scan-shift: $(SCAN_ODB)
	scripts/scan_shift.sh $(SCAN_ODB) $(RESULTS)/scan_chains.txt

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
