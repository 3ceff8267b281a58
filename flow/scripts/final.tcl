# Wesel-TRK filler, supplies, final views and per-corner parasitics

source [file join [file dirname [info script]] common.tcl]

read_libraries
# the ECO stage's database with the wire patches of wire_patches.py
read_db $build/patched.odb
source $::env(FLOW_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC)

# filler and decap in every free site
filler_placement $::env(FLOW_FILL_CELLS)
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement after filler: $message"
}
global_connect
check_supply_pins

# M5 pads of the grid stacks (runs/018: 391 M5.AUX.3 markers in the
# sampled DRC windows, every one at such a stack); the router kept its
# spacing to the wider pads, so nothing else moves
source [file join [file dirname [info script]] grid_m5.tcl]
narrow_v5_pads

# The database, DEF and netlists are written before the extraction:
# extract_parasitics orders the wires for its own use and drops every patch
# (RECT) from them, which in runs/015 took the router's 352,918 patches and
# the 178,496 M2 end caps of wire_patches.py out of the database and the
# GDS. The extraction below therefore sees the wires without their patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The kit's extraction rules hold one process corner, so both corners get
# the same parasitics.
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $build/final.spef
foreach corner {slow fast} {
  file copy -force $build/final.spef $build/final_$corner.spef
  read_spef -corner $corner $build/final_$corner.spef
}
# the own metric scripts also time the typical corner from a SPEF of its own name
file copy -force $build/final.spef $build/final_typical.spef
puts "final timing (func, extracted parasitics)"
puts [format "slow corner: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "slow corner: hold WNS %.1f ps" [sta::worst_slack -min -corner slow]]
puts [format "fast corner: hold WNS %.1f ps" [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_design_area

