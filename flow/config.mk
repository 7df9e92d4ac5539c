# foix_hce synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = foix_hce
export PLATFORM = asap7

# design sources
export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(PROJECT_DIR)/rtl/hce_pkg.sv \
                       $(filter-out %/hce_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/foix_hce.sdc
export SYNTH_HDL_FRONTEND = slang

# macros, from the run-time set that leaves out the withdrawn shape
include $(FLOW_BUILD)/platform/macros.mk

# libraries: slow corner for mapping, LVT first so flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# mapping for 800 MHz: no adder cells, no ABC area script
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 0

# clock gates on register enables
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 4
