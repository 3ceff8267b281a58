# Wesel-TRK placement: repair and legalization at SS and FF after global placement

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/stitch.odb
source $::env(FLOW_RC_TCL)
read_constraints $::env(FLOW_FUNC_SDC)
set_flow_dont_use

# One tie cell per load: synthesis leaves one tie-low cell per module, and
# one of them drove 387 pins spread over 200 um (2.1 ns of slew, runs/014).
# The design has no tie-high cell.
foreach tie_pin {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set master [[ord::get_db] findMaster [lindex [split $tie_pin /] 0]]
  set ties 0
  foreach inst [[block] getInsts] {
    if {[$inst getMaster] eq $master} {
      incr ties
    }
  }
  if {$ties} {
    repair_tie_fanout -separation 0.5 [lindex [get_lib_pins */$tie_pin] 0]
    puts "tie cells $tie_pin: $ties before the repair"
  }
}

# electrical repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# timing repair, both corners loaded; hold margin against the tree still to come
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement: $message"
}
global_connect
check_supply_pins

estimate_parasitics -placement
puts "timing after placement (func, ideal clocks)"
puts [format "slow corner: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "fast corner: hold WNS %.1f ps" [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_design_area

write_db $build/place.odb
