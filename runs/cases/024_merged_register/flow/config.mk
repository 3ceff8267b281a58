# Synthesis of the reduced case with the block's settings (flow/config.mk)
export DESIGN_NAME = toy_min
export DESIGN_NICKNAME = toy_min
export PLATFORM = asap7

CASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export VERILOG_FILES = $(CASE_ROOT)/rtl/toy_min.v
export SDC_FILE = $(CASE_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 800

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000
export SYNTH_CANONICALIZE_TCL = $(CASE_ROOT)/flow/synth_keep.tcl

export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
