# Wesel-TRK detailed routing on M2 to M7

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/grt.odb
source $::env(FLOW_RC_TCL)

if {![grt::have_routes]} {
  fail "the database has no global routes"
}

source [file join [file dirname [info script]] memory.tcl]
require_router_memory
set_routing_layers -signal M2-M7 -clock M4-M7

# Three iterations (the router counts -droute_end_iter from 0). With the
# M2 and M3 adjustments of grt.tcl they took 24, 25 and 18 minutes and left
# 67,790, 12,194 and 10,393 violations (runs/014), so more do not fit in one
# pass of the flow to GDS and sign-off; the routed database keeps what is
# left, and the count is reported.
set route_args [list -output_drc $build/route_drc.rpt \
  -verbose 1 -drc_report_iter_step 1 -droute_end_iter 2]
detailed_route {*}$route_args
write_db $build/route.odb

# violations left by the router, from its report
set stream [open $build/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "detailed route: $violations violations left"

# no antenna rules in the kit's LEF, so only the check
check_antennas -report_file $build/route_antennas.rpt
