# Wesel-TRK timing ECO on the routed database, with extracted parasitics

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/route.odb
source $::env(FLOW_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC)
# scan_en stays free in the flow, as after the clock tree
unset_case_analysis [get_ports scan_en]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# The resizer estimates every net that it changes from placement, so that a
# repair never waits for the global router; the nets it leaves alone keep
# the extracted parasitics, read after the estimate. (With the router as
# its source, hold repair of 2,007 endpoints made no progress in 32 minutes,
# runs/012; with placement estimates and the router only listening, 8,248
# hold buffers took 245 s and their 15,002 nets 16 s of incremental global
# route, none left without guides, runs/014.)
# Known fault, open while FLOW_ECO is 0: extract_parasitics drops the wire
# patches (RECT) of every net it reads, so an eco.odb written after it has
# lost the router's patches (see final.tcl).
proc extract {name} {
  global build
  extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
  write_spef $build/$name.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

proc report_slack {label} {
  puts [format "%s, slow corner: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner slow]]
  puts [format "%s, fast corner: hold WNS %.1f ps, hold TNS %.1f ps" $label \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]]
}

# Instance name to master and location, to find what a repair touched
proc snapshot {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

extract eco_before
report_slack "routed"

set needs_setup [expr {[sta::worst_slack -max -corner slow] < 0}]
set needs_hold [expr {[sta::worst_slack -min -corner slow] < 0 || [sta::worst_slack -min -corner fast] < 0}]
if {!$needs_setup && !$needs_hold} {
  puts "no violation: the ECO leaves the database as routed"
  write_db $build/eco.odb
  exit 0
}

# Repair with extracted parasitics. Cells that exist already are locked,
# so only new and resized cells move in legalization.
set before [snapshot]
global_route -start_incremental
# On a routed design repair_timing makes the router its source of estimates
# (design_is_routed), and the router's trees stop it on nets whose guides
# do not reach every pin (RSZ-0074, runs/014). Here the nets it changes are
# estimated from placement instead, as set in extract.
rename design_is_routed flow_design_is_routed
proc design_is_routed {args} {
  return 0
}
# Setup repair sizes and swaps cells only: rebuffering and cloning take
# their trees from the global routes, and on the routed database they
# stopped with GRT-0703 (no segment at a pin position). Should the repair
# stop all the same, the stage says so and goes on to hold repair.
if {$needs_setup} {
  if {[catch {repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_buffering -skip_gate_cloning} message]} {
    puts "WARNING: setup repair stopped: $message"
  }
}
# Hold repair may not spend setup slack: on the global-route database,
# allowing it fixed hold (-244 to +0.1 ps at FF) but took setup from -30 to
# -132 ps at SS (runs/014).
repair_timing -hold -hold_margin 3
rename design_is_routed {}
rename flow_design_is_routed design_is_routed
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a new, moved or resized cell are taken up again.
set touched_nets {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
foreach {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: [dict size $touched_nets] nets routed again"
global_route -end_incremental
source [file join [file dirname [info script]] memory.tcl]
require_router_memory
# as many iterations as the route stage (route.tcl): three
detailed_route -output_drc $build/eco_drc.rpt -verbose 1 -droute_end_iter 2
set stream [open $build/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
puts "ECO detailed route: $violations violations left"
check_antennas -report_file $build/eco_antennas.rpt

extract eco_after
report_slack "after the ECO"

write_db $build/eco.odb
