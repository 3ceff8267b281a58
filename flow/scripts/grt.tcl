# Wesel-TRK global routing on M2 to M7, repair with routed parasitics, antennas

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/cts.odb
source $::env(FLOW_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC)
# scan_en stays free in the flow, as after the clock tree
unset_case_analysis [get_ports scan_en]
set_flow_dont_use

# Signals on M2 to M7, the clock from M4 up; M1 holds the rails and pins.
set_routing_layers -signal M2-M7 -clock M4-M7
# M2 and M3 carry most of the detailed router's violations (runs/012): with
# half of M2 and 40% of M3 held back, the global route leaves no overflow and
# M2 demand falls from 684k to 526k for 1% more wire (runs/012 trials).
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
pin_access

# gcells over capacity, from the router's congestion report
proc congestion_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# The database is kept even with overflow, so that the congestion map can be read.
set congestion_report $build/grt_congestion.rpt
file delete -force $congestion_report
global_route -allow_congestion -congestion_report_file $congestion_report -verbose
set overflow_markers [congestion_markers $congestion_report]
puts "global route: $overflow_markers congested gcells"

# repair with global-route parasitics
estimate_parasitics -global_routing
puts [format "global route, slow corner: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "global route, fast corner: hold WNS %.1f ps" [sta::worst_slack -min -corner fast]]
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0 -repair_tns 100
# Hold is repaired in the ECO stage with extracted parasitics. Here, with
# global-route parasitics, hold repair of 2,007 endpoints printed no progress
# in 32 minutes (runs/012), since each inserted buffer routes its nets again.
global_route -start_incremental
detailed_placement
file delete -force $congestion_report
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
set overflow_markers [congestion_markers $congestion_report]

# The kit's LEF has no antenna rules and no diode cell, so there is nothing
# to repair; the check still runs.
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement after repair: $message"
}
check_antennas
global_connect
check_supply_pins

estimate_parasitics -global_routing
puts "timing at global route (func, global-route parasitics)"
puts [format "slow corner: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
puts [format "slow corner: hold WNS %.1f ps" [sta::worst_slack -min -corner slow]]
puts [format "fast corner: hold WNS %.1f ps" [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_design_area
puts "global route: $overflow_markers congested gcells after repair"

write_guides $build/route.guide
write_db $build/grt.odb
