TEQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME     = teq
export DESIGN_NICKNAME = teq
export PLATFORM        = asap7
export PLATFORM_DIR    = $(TEQ_ROOT)/build/platform/asap7
export WORK_HOME      ?= $(TEQ_ROOT)/build/flow/orfs

RTL_FILES ?= $(addprefix $(TEQ_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TEQ_ROOT)/design.json"))["files"]))'))
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE      = $(TEQ_ROOT)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib

# LIBRARIES
# LVT comes first, so flops, clock buffers and ties are LVT; ABC may still pick RVT.
export ASAP7_USE_VT = LVT RVT
export CORNER       = WC

# SYNTHESIS
# The stock adder map (FAx1, HAxp5) and the first ABC pass inside synth gave slow
# multipliers at this clock, so both are left out and the final ABC maps for delay.
export SYNTH_SCRIPT         = $(TEQ_ROOT)/flow/synth.tcl
export SYNTH_HDL_FRONTEND   = slang
export SYNTH_HIERARCHICAL   = 0
export SYNTH_HIER_SEPARATOR = .
export SYNTH_ARGS           = -noabc
export ADDER_MAP_FILE       =
export ABC_AREA             = 0
export CLOCK_GATE_CELL      = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_FLOPS = 3

export NUM_CORES ?= 8
