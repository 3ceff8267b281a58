# Wesel-TRK global placement, with the supply and density checks ahead of it

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/scan.odb
source $::env(FLOW_RC_TCL)
read_constraints $::env(FLOW_FUNC_SDC)
require_constrained
set_flow_dont_use

check_supply_pins

# Density of the free rows: cells and taps over the sites left beside macros
# and halos. Above the cap the band cannot take the logic.
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set std_area 0.0
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set std_area [expr {$std_area + [master_area [$inst getMaster]]}]
  }
}
set cap $::env(PLAN_DENSITY)
set row_density [expr {$std_area / $row_area}]
puts [format "rows %.1f um2, cells and taps %.1f um2, density %.1f%% (cap %.0f%%)" \
  $row_area $std_area [expr {100 * $row_density}] [expr {100 * $cap}]]
if {$row_density > $cap} {
  fail "cell density over the cap before placement"
}

# global placement
set_placement_padding -global -left 1 -right 1
global_placement -density $cap
estimate_parasitics -placement
puts [format "global placement, slow corner: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
write_db $build/global.odb

