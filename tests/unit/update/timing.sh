#!/bin/sh
# Rough synthesis and timing of trk_update alone at the ASAP7 LVT SS corner
set -e

LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p lib
for group in AO OA SIMPLE INVBUF; do
  zcat $LIB_DIR/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz > lib/$group.lib
done
cp $LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib lib/SEQ.lib

cat > abc.constr <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_L
set_load 2.0
CONSTR

# Keep the Kogge-Stone adders for the liberty mapping (no abc inside synth) and
# aim abc 350 ps below the period. abc sees neither the flops nor the
# uncertainty, and with a 700 ps target it relaxes every 32-bit add into a
# ripple chain that misses by 10 to 90 ps.
yosys -q -l synth.log -p "
  read_verilog -defer $RTL;
  hierarchy -top trk_update;
  synth -flatten -noabc -top trk_update -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v;
  rename -wire;
  dfflibmap -liberty lib/SEQ.lib -dont_use *ASRHQN* -dont_use *Qx4*;
  abc -D 492 -constr abc.constr -liberty lib/SIMPLE.lib -liberty lib/AO.lib -liberty lib/OA.lib -liberty lib/INVBUF.lib -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*;
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L;
  opt_clean -purge;
  tee -o cells.txt stat -liberty lib/SEQ.lib -liberty lib/SIMPLE.lib -liberty lib/AO.lib -liberty lib/OA.lib -liberty lib/INVBUF.lib;
  write_verilog -noattr netlist.v"

sed -i 's/ signed / /' netlist.v

# 70 ps of uncertainty stands in for setup uncertainty and OCV derate.
cat > sta.tcl <<TCL
foreach lib {lib/SEQ.lib lib/SIMPLE.lib lib/AO.lib lib/OA.lib lib/INVBUF.lib} { read_liberty \$lib }
read_verilog netlist.v
link_design trk_update
create_clock -name clk -period 842 [get_ports clk]
set_clock_uncertainty 70 [all_clocks]
set_input_delay 50 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1
report_worst_slack -max -digits 1
exit
TCL
sta -no_splash sta.tcl > sta.log 2>&1
grep -i "cells$\|Number of cells\|Chip area" cells.txt | head -3
grep -i "worst slack" sta.log
