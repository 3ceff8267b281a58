#!/bin/sh
# Rough synthesis and timing of one module alone, ASAP7 LVT SS corner.
# Called from the unit Makefile with TOP, RTL, PERIOD_PS and optionally PARAMS set.
set -e

LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p lib
for group in AO OA SIMPLE INVBUF; do
  zcat $LIB_DIR/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz > lib/$group.lib
done
cp $LIB_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib lib/SEQ.lib
LIBS="lib/SIMPLE.lib lib/AO.lib lib/OA.lib lib/INVBUF.lib"

# synthesis
# ABC gets a delay target 350 ps below the period, because it sees neither the
# flops nor the uncertainty and otherwise leaves long ripple chains in place.
ABC_DELAY_PS=$((PERIOD_PS - 350))
cat > abc.constr <<CONSTR
set_driving_cell BUFx2_ASAP7_75t_L
set_load 2.0
CONSTR
CHPARAM=""
if [ -n "$PARAMS" ]; then
  CHPARAM="chparam $PARAMS $TOP;"
fi
ABC_LIBS=""
for lib in $LIBS; do
  ABC_LIBS="$ABC_LIBS -liberty $lib"
done
yosys -q -l synth.log -p "
  read_verilog -defer $RTL;
  $CHPARAM
  hierarchy -top $TOP;
  synth -flatten -noabc -top $TOP -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v;
  rename -wire;
  dfflibmap -liberty lib/SEQ.lib -dont_use *ASRHQN* -dont_use *Qx4*;
  abc -D $ABC_DELAY_PS -constr abc.constr $ABC_LIBS -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*;
  hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L;
  opt_clean -purge;
  tee -o cells.txt stat -liberty lib/SEQ.lib $(echo $LIBS | sed 's/lib\//-liberty lib\//g');
  write_verilog -noattr netlist.v"

# OpenSTA does not accept signed wire declarations
sed -i 's/ signed / /' netlist.v

# timing: 70 ps stands in for setup uncertainty and OCV derate
cat > sta.tcl <<TCL
foreach lib {lib/SEQ.lib $LIBS} { read_liberty \$lib }
read_verilog netlist.v
link_design $TOP
create_clock -name clk -period $PERIOD_PS [get_ports clk]
set_clock_uncertainty 70 [all_clocks]
set_input_delay 50 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 0 -clock clk [all_outputs]
set_load 2 [all_outputs]
report_checks -path_delay max -fields {slew cap net} -digits 1
report_worst_slack -max -digits 1
exit
TCL
sta -no_splash sta.tcl > sta.log 2>&1
grep -i "chip area\|cells$\|Number of cells" cells.txt | head -3
grep -i "worst slack" sta.log
grep -m1 "data arrival time" sta.log
