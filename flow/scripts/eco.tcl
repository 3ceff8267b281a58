# Wesel-TRK ECO on the routed database: port buffers, slew, setup and hold
# repair over the routed database's extracted parasitics, legalization of the
# new and resized cells only, and the incremental global route of the nets
# they touch; eco_route.tcl routes those nets in detail
#
# The parasitics come from eco_extract.tcl, a session of its own, since
# extract_parasitics drops the router's patches from every wire that it
# reads. In runs/014 the ECO extracted in its own session, and its detailed
# route reported 1.6 million violations at 20% of the first iteration.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] eco_parasitics.tcl]
source [file join [file dirname [info script]] clock_vt.tcl]

# TT as well as SS and FF, because sign-off judges slew and load at every
# corner that it times. The hold repair sees TT too.
read_signoff_libraries
read_db $build/route.odb
source $::env(FLOW_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC)
# scan_en stays free in the flow, as after the clock tree
unset_case_analysis [get_ports scan_en]
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
# the global route's layer adjustments (grt.tcl)
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
if {![grt::have_routes]} {
  fail "the routed database has no global routes"
}

# Extracted parasitics of every routed net. The repairs below read them
# again after each step, so that a net whose pins stay as routed is judged
# on its extraction and only a net with changed pins on a placement
# estimate (eco_parasitics.tcl).
estimate_parasitics -placement
set eco_spef $build/eco_route.spef
set eco_spef_corners {slow typical fast}
foreach corner $eco_spef_corners {
  read_spef -corner $corner $eco_spef
}
eco_parasitics_snapshot

# A master swap keeps the parasitics that a net read from the SPEF, but a
# net on a placement estimate loses its estimate (clock_vt.tcl); such nets
# are estimated again after every swap of the clock steps.
set db [ord::get_db]
proc ck_after_swap {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {![eco_net_as_routed $net]} {
      est::estimate_parasitic_net [eco_sta_net $net]
    }
  }
}

# Shift mode's hold checks join the functional ones, as in hold.tcl.
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]
unset_case_analysis [get_ports {scan_in[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_ref -min 0 [get_ports scan_en] -add_delay

proc eco_figures {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps SS; hold WNS %.1f ps SS, %.1f ps FF" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
  set pins {}
  foreach kind {slew capacitance fanout} {
    lappend pins {*}[electrical_violators $kind]
  }
  puts "$label: [llength [lsort -unique $pins]] slew, capacitance and fanout violators at SS, TT or FF"
}
eco_figures "routed, extracted"
electrical_report_file $build/eco_electrical.rpt
electrical_report "routed, extracted"

# clock nets whose sinks see the most slew at SS
proc clock_slews {limit} {
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set found {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set worst 0.0
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      incr sinks
      set pin [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      set slew [expr {[get_property $pin slew_max_rise] * $scale}]
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst > $limit && $driver ne ""} {
      lappend found [list [$net getName] $worst [[[$driver getInst] getMaster] getName] $sinks]
    }
  }
  return [lsort -real -decreasing -index 1 $found]
}
foreach entry [clock_slews 60.0] {
  puts [format "clock slew at SS: %s %.1f ps, driven by %s, %d loads" {*}$entry]
}

# Register clock pins over FLOW_ECO_CLOCK_SLEW ps at SS, by the buffer that
# drives them, for the clock slew step ahead of the hold repair. Macro clock
# pins are left out: a repeater in front of an SRAM made its clock late and
# broke hold at its enable (runs/020), and none was over the limit at TT in
# runs/018.
proc clock_slew_pins {limit} {
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set found [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_sequential [$inst getMaster]] || [[$inst getMaster] isBlock]} {
        continue
      }
      set pin [get_pins [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) * $scale}]
      if {$slew > $limit} {
        dict lappend found [$net getName] $iterm
      }
    }
  }
  return $found
}
set clock_slew_pins [clock_slew_pins $::env(FLOW_ECO_CLOCK_SLEW)]
dict for {name pins} $clock_slew_pins {
  puts "clock slew over $::env(FLOW_ECO_CLOCK_SLEW) ps at SS: $name, [llength $pins] register pins"
}

# Instance name to master and location, to find what a repair touched
proc snapshot {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
set before [snapshot]

global_route -start_incremental
# On a routed design the resizer takes its estimates from the global router,
# whose stored guides do not reach every pin of some nets (RSZ-0074 and
# GRT-0703, runs/014). The nets that it changes are estimated from
# placement instead.
rename design_is_routed flow_design_is_routed
proc design_is_routed {args} {
  return 0
}

# Input ports: each one drives a single buffer, and the logic hangs behind
# it (signoff's port_buffers; the flow had 64 ports straight into logic,
# runs/016). The clock ports are left to the clock tree.
set port_buffers 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [is_repeater [[[lindex $iterms 0] getInst] getMaster]]} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_buffer -net_name [regsub -all {[][]} [$bterm getName] _]buffered
  incr port_buffers
}
puts "ECO: $port_buffers input ports buffered"

# Output ports driven straight from logic get a buffer in front; the
# scan_out gates were the last 16 in runs/017.
set output_buffers 0
foreach bterm [[block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [is_repeater [[$driver getInst] getMaster]]} {
    continue
  }
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name port_buffer -net_name [regsub -all {[][]} [$bterm getName] _]driven
  incr output_buffers
}
puts "ECO: $output_buffers output ports buffered"

# Instance pins over (100 - FLOW_ECO_SLEW_MARGIN)% of the cells' 320 ps
# slew limit in func or shift at any corner. The ECO judges slew on the
# extraction of the route that its stage takes up again (eco_route.tcl),
# and the reroute moves wires: u_bank_read/_2620_/A2, under the limit on
# the ECO's extraction, read 327.0 ps at SS after the reroute (runs/028,
# and again in runs/029). Such pins get a slew buffer as a violator does.
# The SDC limit is raised again after the count, which leaves the Liberty
# limit in force; ports are left to the exact check.
proc electrical_margin_pins {} {
  set limit [expr {320.0 * (100.0 - $::env(FLOW_ECO_SLEW_MARGIN)) / 100.0}]
  set_max_transition $limit [current_design]
  set pins {}
  foreach mode {func shift} {
    electrical_mode $mode
    foreach pin [electrical_violators slew] {
      if {[string first / $pin] >= 0} {
        lappend pins $pin
      }
    }
  }
  set_max_transition 1e6 [current_design]
  electrical_mode flow
  set pins [lsort -unique $pins]
  puts [format "%d instance pins over %.0f ps of slew in func or shift" [llength $pins] $limit]
  return $pins
}

# Slew, capacitance and fanout with the global-route stage's margins, in
# func and shift at SS, TT and FF. The resizer passes over drivers that case
# analysis holds constant, so it runs again with shift mode's case analysis
# (the scan_mode gates of the SRAM enables are constant in func only). A
# driver that is constant in both modes (the unused SRAM write bits) still
# counts in sign-off, so its net gets a strong buffer.
proc electrical_repair {label} {
  for {set round 1} {$round <= 3} {incr round} {
    foreach mode {flow shift} {
      electrical_mode $mode
      repair_design -slew_margin $::env(FLOW_SLEW_MARGIN) -cap_margin $::env(FLOW_CAP_MARGIN)
    }
    electrical_mode flow
    eco_restore_parasitics "$label, round $round, after repair_design"
    # nets first: a buffer moves the driver onto a new net, which its other
    # pins would then find
    set nets [dict create]
    foreach pin [lsort -unique [concat [electrical_pins] [electrical_margin_pins]]] {
      set object [get_pins -quiet $pin]
      set net [expr {$object ne "" ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $pin]}]
      if {$net eq ""} {
        continue
      }
      set db_net [sta::sta_to_db_net $net]
      if {$db_net ne "NULL" && ![info exists ::slew_done([$db_net getName])]} {
        dict set nets [$db_net getName] $net
      }
    }
    set buffers 0
    dict for {name net} $nets {
      set ::slew_done($name) 1
      insert_buffer -net $net -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name slew_buffer -net_name slew_net
      incr buffers
    }
    incr ::slew_buffers $buffers
    puts "$label, round $round: $buffers slew buffers"
    if {!$buffers} {
      break
    }
  }
  set pins [electrical_report $label]
  if {[llength $pins]} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -no_line_splits
  }
  return $pins
}
set slew_buffers 0
electrical_repair "after the slew buffers"
puts "ECO: $slew_buffers slew buffers"
eco_figures "after the slew buffers"

# Setup by sizing and pin swaps: rebuffering and cloning take their trees
# from the global routes (GRT-0703 on the routed database, runs/014). The
# resizer judges a net that it changed on a placement estimate until the
# extraction is read again, so each pass is judged on the restored
# parasitics, and the repair runs again while those still miss and the
# last pass gained. A pass reads the slow corner again, the one that setup
# is judged at; the typical and fast corners are read once after the last.
proc setup_repair {label passes} {
  set ran 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set before [sta::worst_slack -max -corner slow]
    if {$before >= $::env(FLOW_ECO_SETUP_MARGIN)} {
      break
    }
    if {[catch {repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffering -skip_gate_cloning} message]} {
      puts "WARNING: setup repair stopped: $message"
    }
    set ran 1
    eco_restore_parasitics "$label, pass $pass" {} slow
    puts [format "%s, pass %d: setup WNS %.1f ps, TNS %.1f ps SS" $label $pass \
      [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    if {[sta::worst_slack -max -corner slow] <= $before} {
      break
    }
  }
  if {$ran} {
    eco_restore_parasitics "$label, after the last pass" {} {typical fast}
    eco_figures "$label, after the last pass"
  }
}
setup_repair "setup repair" 4
eco_figures "after setup repair"

# Useful skew for the endpoints that sizing could not mend: the capture
# register gets a clock buffer of its own when the paths that it launches
# can give up the delay. In runs/016 the worst of them were clocked up to
# 77 ps before their launch registers.
proc register_of {pin} {
  if {[catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} {
    return NULL
  }
  return $inst
}
proc clock_pin_of {inst} {
  return [get_pins [string map {\\ ""} "[$inst getName]/CLK"]]
}
proc launch_slack {inst} {
  set clock_pin [clock_pin_of $inst]
  set slack Inf
  foreach path [find_timing_paths -from $clock_pin -path_delay max -corner slow -group_path_count 1] {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
proc clock_arrival {inst} {
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  return [expr {[get_property [clock_pin_of $inst] arrival_max_rise] * $scale}]
}

# A padded register must stay inside the skew window: in runs/017 one
# became the latest sink (skew 87.3 ps at SS). Its clock may arrive at most
# one pad before the latest register clock of the tree as it stands.
set latest_clock -Inf
foreach inst [[block] getInsts] {
  if {[is_sequential [$inst getMaster]] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
    if {![catch {clock_arrival $inst} arrival]} {
      set latest_clock [expr {max($latest_clock, $arrival)}]
    }
  }
}
if {$latest_clock == -Inf} {
  fail "no register clock arrival for the useful-skew window"
}
set skew_pad 30.0
puts [format "useful skew: latest register clock %.1f ps at SS" $latest_clock]

set skew_buffers 0
for {set round 0} {$round < 3} {incr round} {
  # path objects go stale once a buffer is inserted, so the endpoints are
  # collected first
  set candidates {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(FLOW_ECO_SETUP_MARGIN)] {
    set inst [register_of [get_property $path endpoint]]
    if {$inst ne "NULL" && [is_sequential [$inst getMaster]]} {
      lappend candidates $inst [get_property $path slack]
    }
  }
  set padded {}
  foreach {inst slack} $candidates {
    if {[$inst getName] in $padded} {
      continue
    }
    set need [expr {$::env(FLOW_ECO_SETUP_MARGIN) - $slack}]
    if {[launch_slack $inst] < $need + $::env(FLOW_ECO_SETUP_MARGIN)} {
      continue
    }
    if {[clock_arrival $inst] + $skew_pad > $latest_clock} {
      continue
    }
    set clock_iterm [$inst findITerm CLK]
    lassign [$clock_iterm getAvgXY] -> x y
    set clock_pin [clock_pin_of $inst]
    insert_buffer -load_pins $clock_pin -buffer_cell BUFx2_ASAP7_75t_L \
      -location [list [um $x] [um $y]] -buffer_name useful_skew -net_name useful_skew_clock
    [$clock_iterm getNet] setSigType CLOCK
    lappend padded [$inst getName]
    incr skew_buffers
  }
  if {![llength $padded]} {
    break
  }
  eco_estimate_step "useful skew, round [expr {$round + 1}]"
  eco_figures "useful skew, round [expr {$round + 1}], [llength $padded] registers"
}
puts "ECO: $skew_buffers useful-skew clock buffers"

# SRAMs whose read paths still miss setup get their clock earlier: balance
# pads on the part of their clock path that leads to them alone are taken
# out, as far as the setup into their inputs, the hold from their outputs
# and the plan allow. The plan clocks the SRAMs 0 to 30 ps before the
# registers, taken here as the mean clock arrival of the core_clk
# registers at SS. In runs/025 the read path of u_dbank.u_ram to
# u_fft/fin_im missed setup by 31.4 ps at SS after the VT swap, every cell
# on it SLVT. In a trial of this stage on that run's routed database the
# paths into the SRAM had 189.0 ps of setup and its outputs 146.0 ps of
# hold to spare, one pad (25.9 ps) came out, and setup went from -6.7 to
# +5.4 ps before the hold repair (-1.4 ps after it).
set register_sum 0.0
set register_count 0
foreach inst [[block] getInsts] {
  if {[is_sequential [$inst getMaster]] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"} {
    # fabric_clk registers do not count
    set source [source_through_repeaters [[$inst findITerm CLK] getNet]]
    if {[string match *dbBTerm* $source] && [$source getName] eq "fabric_clk"} {
      continue
    }
    if {![catch {clock_arrival $inst} arrival]} {
      set register_sum [expr {$register_sum + $arrival}]
      incr register_count
    }
  }
}
if {!$register_count} {
  fail "no core_clk register clock arrival for the SRAM clock advance"
}
set mean_clock [expr {$register_sum / $register_count}]
set advance_nets {}
set advanced_pads 0
foreach inst [macro_instances] {
  set cell [get_cells [string map {\\ ""} [$inst getName]]]
  set read [macro_slack $cell from max slow]
  if {$read >= $::env(FLOW_ECO_SETUP_MARGIN)} {
    continue
  }
  set need [expr {$::env(FLOW_ECO_SETUP_MARGIN) - $read}]
  set write [macro_slack $cell to max slow]
  set hold [expr {min([macro_slack $cell from min fast], [macro_slack $cell from min slow])}]
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set arrival [expr {[get_property [get_pins [string map {\\ ""} [$inst getName]]/clk] arrival_max_rise] * $scale}]
  set room [expr {min($write - $::env(FLOW_ECO_SETUP_MARGIN), $hold - $::env(FLOW_ECO_HOLD_MARGIN), \
    $arrival - ($mean_clock - 30.0))}]
  set taken 0.0
  set removed {}
  set pads [exclusive_clock_pads $inst]
  foreach item $pads {
    lassign $item pad delay
    if {$taken >= $need || $taken + $delay > $room} {
      continue
    }
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $pad} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    lappend removed [$pad getName]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    lappend advance_nets $input
    set taken [expr {$taken + $delay}]
    incr advanced_pads
  }
  puts [format "SRAM clock advance: %s read setup %.1f ps, room %.1f ps (write setup %.1f, output hold %.1f, clock %.1f ps, register mean %.1f); %d exclusive pads (%s); %d out (%.1f ps)" \
    [$inst getName] $read $room $write $hold $arrival $mean_clock [llength $pads] [lmap item $pads {format %.1f [lindex $item 1]}] [llength $removed] $taken]
}
puts "ECO: $advanced_pads balance pads taken out of SRAM clock paths"
if {$advanced_pads} {
  eco_estimate_step "after the SRAM clock advance"
}
# the rest of the room by the VT of the pads that stay (clock_vt.tcl), no
# earlier than the plan's window and the skew aim under the latest register
set sram_floor [expr {max($mean_clock - 30.0, $latest_clock - $::env(FLOW_ECO_CLOCK_SKEW) + $::env(FLOW_VT_CLOCK_GUARD))}]
set sram_swaps [sram_clock_step ECO $::env(FLOW_ECO_SETUP_MARGIN) $::env(FLOW_ECO_HOLD_MARGIN) $sram_floor]
puts "ECO: [llength $sram_swaps] SRAM clock pads to SLVT"
eco_figures "after the SRAM clock advance"

# Register clock pins over the clock slew limit (signoff clocks: 60 ps at
# TT, 13 pins over it on two leaf nets in runs/018). Their slew was read
# above over the routed database's extracted parasitics, before any repair,
# so that no placement estimate decides it (runs/019: a placement estimate
# of these nets was 2 times off, in either direction). Each sink keeps its
# clock level, so its arrival moves by a few ps only; but after the step
# in runs/020, which came after the hold repair, scan hops between a moved
# and a staying register missed hold by up to 6.5 ps at SS. The step
# therefore comes ahead of the hold repair, the nets that it makes or
# changes are estimated from placement, and the hold repair keeps a guard
# of FLOW_ECO_CLOCK_HOLD_GUARD ps more at the registers of those nets and
# at the registers that they reach with less than 40 ps of hold.
# - far pins that sit more than FLOW_ECO_CLOCK_REPEAT um from their driver
#   (a long wire, net2179 in runs/018: 116 um, 79 ps): a repeater in the
#   middle of the wire, where the wire delay before it is a quarter
# - others (a crowded leaf, clknet_leaf_43_corr_clk: 40 registers): a copy
#   of the leaf buffer beside it, on the same input, drives the far pins
proc sinks_of {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr sinks
    }
  }
  return $sinks
}
proc clock_slew_fix {pins_by_net} {
  set changed {}
  set repeaters 0
  set copies 0
  dict for {name pins} $pins_by_net {
    set net [[block] findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set inst [$driver getInst]
    lassign [$driver getAvgXY] -> dx dy
    # a pin that the useful-skew step took onto a buffer of its own stays
    set pins [lmap iterm $pins {expr {[[$iterm getNet] getName] eq $name ? $iterm : [continue]}}]
    if {![llength $pins]} {
      continue
    }
    set xs 0
    set ys 0
    set sta_pins {}
    foreach iterm $pins {
      lassign [$iterm getAvgXY] -> x y
      incr xs $x
      incr ys $y
      lappend sta_pins [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
    set cx [expr {$xs / [llength $pins]}]
    set cy [expr {$ys / [llength $pins]}]
    set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / 1000.0}]
    if {$distance > $::env(FLOW_ECO_CLOCK_REPEAT)} {
      set location [list [um [expr {($cx + $dx) / 2}]] [um [expr {($cy + $dy) / 2}]]]
      insert_buffer -load_pins $sta_pins -buffer_cell BUFx12f_ASAP7_75t_SL -location $location \
        -buffer_name clock_repeater -net_name clock_repeater_net
      [[lindex $pins 0] getNet] setSigType CLOCK
      lappend changed $net [[lindex $pins 0] getNet]
      incr repeaters
      puts [format "clock slew: %s, %d pins %.1f um from %s, repeater at (%.2f, %.2f)" \
        $name [llength $pins] $distance [$inst getName] {*}$location]
    } elseif {[llength $pins] < [sinks_of $net]} {
      incr copies
      set copy [odb::dbInst_create [block] [$inst getMaster] clock_copy_$copies]
      $copy setLocation {*}[$inst getLocation]
      $copy setOrient [$inst getOrient]
      $copy setPlacementStatus PLACED
      set input [$inst findITerm A]
      [$copy findITerm A] connect [$input getNet]
      set copy_net [odb::dbNet_create [block] clock_copy_net_$copies]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $copy_net
      }
      lappend changed $net $copy_net
      puts [format "clock slew: %s, %d pins %.1f um from %s, moved to its copy %s, %d stay" \
        $name [llength $pins] $distance [$inst getName] [$copy getName] [sinks_of $net]]
    } else {
      # every load of the net is over: a copy would change nothing
      puts [format "clock slew: %s, all %d pins over and %.1f um from %s, left as it is" \
        $name [llength $pins] $distance [$inst getName]]
    }
  }
  puts "ECO: $repeaters clock repeaters, $copies leaf buffer copies"
  return $changed
}
set clock_changed [clock_slew_fix $clock_slew_pins]

# the nets that the step made or changed are estimated from placement
eco_estimate_step "after the clock slew step"

# core_clk skew at SS by clock buffers' threshold voltage (clock_vt.tcl),
# before the hold repair, which takes up the hold that the later clocks
# cost; the final stage makes the same step on the final extraction
set clock_swaps [clock_skew_step ECO $::env(FLOW_ECO_CLOCK_SKEW) $::env(FLOW_VT_CLOCK_GUARD) \
  $::env(FLOW_VT_CLOCK_SLEW) $::env(FLOW_ECO_SETUP_MARGIN) ""]
eco_figures "after the clock skew step"

# the hold guard: clock pins of every register on those nets, and of the
# registers that those reach with less than 40 ps of hold
set guard_pins [dict create]
foreach net [lsort -unique $clock_changed] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_sequential [$inst getMaster]] || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set guard_pins [$inst getName] 1
    foreach path [find_timing_paths -from [get_cells [string map {\\ ""} [$inst getName]]] -path_delay min \
        -group_path_count 20 -endpoint_path_count 1 -slack_max 40] {
      set end [register_of [get_property $path endpoint]]
      if {$end ne "NULL" && [is_sequential [$end getMaster]] && ![[$end getMaster] isBlock]} {
        dict set guard_pins [$end getName] 1
      }
    }
  }
}
set guard_clock_pins {}
foreach name [dict keys $guard_pins] {
  set pin [get_pins -quiet [string map {\\ ""} "$name/CLK"]]
  if {$pin ne ""} {
    lappend guard_clock_pins $pin
  }
}
set guard [expr {8 + $::env(FLOW_ECO_CLOCK_HOLD_GUARD)}]
if {[llength $guard_clock_pins]} {
  set_clock_uncertainty -hold $guard $guard_clock_pins
}
puts "ECO: hold guard of $guard ps (8 ps of the SDC and $::env(FLOW_ECO_CLOCK_HOLD_GUARD) ps) at [llength $guard_clock_pins] register clock pins"
eco_figures "after the clock slew step, guarded"

# Hold in func and shift; it may not spend setup slack. A second pass
# follows if a miss under the guard is left. The hold repair only inserts
# buffers, whose nets have changed pins, and its own figures equalled those
# after a read of the whole extraction in a trial on the routed database of
# runs/029, so the extraction is not read again after it.
proc hold_repair {label} {
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN)
  eco_estimate_step $label
  eco_figures "$label, guarded"
}
hold_repair "hold repair"
if {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast]) < 0.0} {
  hold_repair "hold repair, second pass"
}
if {[llength $guard_clock_pins]} {
  unset_clock_uncertainty -hold $guard_clock_pins
}
eco_figures "after hold repair"

# The steps after the repairs above add buffers and move clock pins, so
# slew, capacitance and fanout are repaired once more with the margins
# (runs/028: one pin that the ECO counted under the limit read 327.0 ps of
# 320 on the final extraction), then setup and hold if that moved them.
electrical_report "after hold repair"
electrical_repair "closing repair"
puts "ECO: $slew_buffers slew buffers in all"
eco_figures "after the closing repair"
if {[sta::worst_slack -max -corner slow] < $::env(FLOW_ECO_SETUP_MARGIN)} {
  setup_repair "closing setup repair" 2
}
if {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast]) < $::env(FLOW_ECO_HOLD_MARGIN)} {
  hold_repair "closing hold repair"
}
eco_figures "after the closing repairs"

rename design_is_routed {}
rename flow_design_is_routed design_is_routed

# Every cell that the ECO left alone is locked, so only new and resized
# cells move in legalization.
set locked {}
foreach inst [[block] getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict get $before $name] eq $now} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  fail "illegal placement after the ECO: $message"
}
# The figures once more with the nets of every cell that legalization
# moved estimated from placement as well, for the record; nothing is
# repaired on them.
set moved_nets {}
set moved 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] master x y
  lassign [$inst getLocation] nx ny
  if {abs($nx - $x) + abs($ny - $y) > 1000} {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend moved_nets $net
      }
    }
  }
}
eco_restore_parasitics "after legalization, $moved cells moved over 1 um" [lsort -unique $moved_nets]
eco_figures "after legalization"

# Wires of every net on a new, moved or resized cell are taken up.
set touched_nets [dict create]
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
# the nets that took the loads of a clock pad taken out
foreach net $advance_nets {
  dict set touched_nets [$net getName] $net
}
foreach {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO: $changed new, resized or moved cells, [dict size $touched_nets] nets routed again"
global_route -end_incremental -allow_congestion

write_db $build/eco_placed.odb
