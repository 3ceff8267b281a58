#!/bin/sh
# Synthesis and floorplan of the case, then the proof against its RTL
# usage: runs/cases/024_merged_register/build.sh  (about 2 minutes)
set -e
case_dir=$(cd "$(dirname "$0")" && pwd)
work=$case_dir/build/orfs
results=$work/results/asap7/toy_min/base
dont_use='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R'
mkdir -p "$case_dir/build/flow"

for target in clean_synth synth; do
    make -j1 -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$case_dir/flow/config.mk" WORK_HOME="$work" \
      NUM_CORES=2 DONT_USE_CELLS="$dont_use" $target >> "$case_dir/build/flow/synth.log" 2>&1
done
cp "$results/1_2_yosys.v" "$case_dir/build/flow/synth.v"
CASE_SYNTH_ODB=$results/1_synth.odb CASE_FINAL_ODB=$case_dir/build/flow/final.odb \
  openroad -no_init -exit -threads 2 "$case_dir/flow/floorplan.tcl" > "$case_dir/build/flow/floorplan.log" 2>&1

cd "$case_dir"
signoff run signoff/toy_min.toml --only rtl -j 2 --out build/signoff/rtl
