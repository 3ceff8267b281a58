# Wesel-TRK block settings, read by ORFS for synthesis and by the Makefile for the later stages

export DESIGN_NAME = wesel_trk
export DESIGN_NICKNAME = wesel_trk
export PLATFORM = asap7

# sources
FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
RTL_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
NUM_CHANNELS ?= 6
export VERILOG_FILES = $(RTL_FILES)
export VERILOG_TOP_PARAMS = NUM_CHANNELS $(NUM_CHANNELS)

# ORFS copies its SDC into the run folder, so it gets a one-line file that sources the
# committed file by absolute path and the shared file is still found.
export SDC_FILE = $(FLOW_BUILD)/orfs_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Synthesis at the slow corner. LVT comes first, so flops and clock buffers
# are LVT. RVT is loaded only for the port drivers of the SDC and is barred
# from mapping and repair.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full-adder map and the ABC pre-pass built slow carry chains at
# 0.84 ns, so both are off and the speed script maps the arithmetic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# The engines keep their hierarchy so that placement regions can find them.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_keep.tcl

# DFFHQx4 has no scan equivalent; it must also be given on make's command line
# because the platform sets DONT_USE_CELLS after this file is read.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
export DONT_USE_CELLS = $(FLOW_DONT_USE)

# corners for repair
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
