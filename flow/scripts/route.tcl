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

# The router runs until it converges: it ends at 0 violations or after its
# last iteration (the tool's default of 64). Runs/014 stopped it after three
# iterations (67,790, 12,194 and 10,393 violations in 24, 25 and 18
# minutes), most of them against the supply via stacks; with single-cut
# stacks runs/015 went 56,820, 6,506, 3,922, 93, 2, 2 and 0 in 57 minutes.
# A watcher in the background (route_watch.sh) stops the route when the
# count reaches no new low for five iterations from iteration 8 on while
# still at 200 or more, which is a route that does not converge; the stage
# then fails and says so.
set watch_log $::env(FLOW_ROUTE_LOG)
file delete -force $watch_log.watch
exec [file join [file dirname [info script]] route_watch.sh] [pid] $watch_log 5 8 200 &
set route_args [list -output_drc $build/route_drc.rpt \
  -verbose 1 -drc_report_iter_step 5]
detailed_route {*}$route_args
write_db $build/route.odb

# violations left by the router, from its report
set stream [open $build/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "detailed route: $violations violations left"

# no antenna rules in the kit's LEF, so only the check
check_antennas -report_file $build/route_antennas.rpt
