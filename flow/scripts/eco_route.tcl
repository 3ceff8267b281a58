# Wesel-TRK detailed route of the ECO's changes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] memory.tcl]

read_libraries
read_db $build/eco_placed.odb
source $::env(FLOW_RC_TCL)
set_routing_layers -signal M2-M7 -clock M4-M7
require_router_memory

# With FLOW_ECO_REROUTE=1 every wire is taken up and the whole die routed
# again over the stored guides. Routing only the changed nets stopped three
# times on pins of untouched nets without access points (DRT-1231,
# runs/017), while the whole die routed to 0 violations in 57 minutes.
if {$::env(FLOW_ECO_REROUTE)} {
  set taken 0
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "ECO route: wires of $taken nets taken up, guides kept"
}

set watch_log $::env(FLOW_ROUTE_LOG)
file delete -force $watch_log.watch
exec [file join [file dirname [info script]] route_watch.sh] [pid] $watch_log 5 8 200 &

# A pin that lost its access point stops the router (DRT-1231). Its net's
# wires are taken up, the database is written back, and the session ends
# with status 3 so that the stage starts the route again.
if {[catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1 -drc_report_iter_step 5} message]} {
  set stream [open $watch_log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if {![llength $pins]} {
    fail "ECO detailed route stopped: $message"
  }
  foreach {line pin} $pins {
    set inst [[block] findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      fail "no instance for $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    puts "ECO route stopped at $pin: net [$net getName] to be routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  write_db $build/eco_placed.odb
  exit 3
}

set stream [open $build/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "ECO detailed route: $violations violations left"
check_antennas -report_file $build/eco_antennas.rpt
write_db $build/eco.odb
