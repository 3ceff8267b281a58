# Wesel-TRK threshold-voltage swap on the final database: setup repair that
# needs no routing
#
# The kit's LVT and SLVT cells of one name have the same size, pins and
# metal (their LEF macros differ only in the implant layers of OBS), so a
# swap from _L to _SL leaves every wire as it is, and the parasitics that
# final.tcl extracted stay valid. The detailed route of the ECO stage moves
# paths by up to about 20 ps (runs/017), so the last setup misses are
# repaired here, on the extracted final database:
#  - each round takes the setup paths at SS that miss FLOW_VT_SETUP_MARGIN,
#    and swaps the slowest LVT cells of each one to SLVT until the swaps'
#    expected gain (a fifth of their delay) covers the miss twice over; the
#    launching register counts as a data cell (its clock-to-output), the
#    capturing one is taken last, with its setup time as its delay;
#  - a swapped cell whose pins then have less hold slack than
#    FLOW_VT_HOLD_MARGIN at any corner, in func or shift, goes back to LVT
#    and is never taken again, as does one that leaves a new pin over a
#    slew, capacitance or fanout limit at SS, TT or FF in either mode;
#  - the rounds end when no path misses the margin or no cell is left.
# The database, DEF and netlists are written again, with the patches that
# final.tcl kept (no extraction in this session).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] electrical.tcl]
source [file join [file dirname [info script]] clock_vt.tcl]

read_signoff_libraries
read_db $build/final.odb
source $::env(FLOW_RC_TCL)
set ::clock_tree_built 1
read_constraints $::env(FLOW_FUNC_SDC)

# Shift mode's hold checks join the functional ones, as in eco.tcl and
# hold.tcl; no setup check is added by them (min delays only).
set core_ref [at_mean_arrival core_clk]
set fabric_ref [at_mean_arrival fabric_clk]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_ref -min 0 $core_scan_in
set_input_delay {*}$fabric_ref -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$core_ref -min 0 [get_ports scan_en]
set_input_delay {*}$fabric_ref -min 0 [get_ports scan_en] -add_delay

foreach corner {slow typical fast} {
  if {![file exists $build/final_$corner.spef]} {
    fail "no parasitics $build/final_$corner.spef"
  }
  read_spef -corner $corner $build/final_$corner.spef
}

set setup_margin $::env(FLOW_VT_SETUP_MARGIN)
set hold_margin $::env(FLOW_VT_HOLD_MARGIN)
set db [ord::get_db]

proc vt_figures {label} {
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps SS; hold WNS %.1f ps SS, %.1f ps FF" $label \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

proc slvt_count {} {
  set count 0
  foreach inst [[block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# the SLVT twin of an LVT master, or ""
proc slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[$::db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# instances are kept as OpenSTA objects (names with brackets are patterns
# to get_cells) and reach the database through sta_to_db_inst
proc swap_master {inst master_name} {
  [sta::sta_to_db_inst $inst] swapMaster [$::db findMaster $master_name]
}

# Cells of a swap (name to master, twin and instance) with a pin on a net
# that has gained a pin over a slew, capacitance or fanout limit. An SLVT
# input carries a few percent more capacitance than its LVT twin, which can
# put the driver of the net over its limit at FF.
proc electrical_blame {before cells} {
  set nets [dict create]
  foreach pin [electrical_pins] {
    if {$pin in $before} {
      continue
    }
    set object [get_pins -quiet $pin]
    set net [expr {$object ne "" ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $pin]}]
    if {$net ne ""} {
      dict set nets [get_full_name $net] 1
    }
  }
  set blamed {}
  dict for {name masters} $cells {
    foreach pin [get_pins -of_objects [lindex $masters 2]] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [dict exists $nets [get_full_name $net]]} {
        lappend blamed $name
        break
      }
    }
  }
  return $blamed
}

# worst hold slack in ps over an instance's pins, every corner
proc hold_slack {inst} {
  set worst Inf
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

vt_figures "final, extracted"
electrical_report_file $build/vt_electrical.rpt
set electrical_before [electrical_report "final, extracted"]
set slvt_before [slvt_count]
set frozen [dict create]
set swapped [dict create]
set reverted 0
set reverted_electrical 0

# core_clk skew first (clock_vt.tcl), since it moves setup and hold
foreach item [clock_skew_step final $::env(FLOW_VT_CLOCK_SKEW) $::env(FLOW_VT_CLOCK_GUARD) \
    $::env(FLOW_VT_CLOCK_SLEW) $setup_margin $hold_margin] {
  lassign $item name master twin
  dict set swapped $name [list $master $twin]
}
vt_figures "after the clock skew step"
set electrical_before [electrical_pins]
for {set round 1} {$round <= 30} {incr round} {
  set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    break
  }
  set chosen [dict create]
  foreach end $ends {
    set need [expr {2.0 * ($setup_margin - [$end slack])}]
    # cell delays of the data path, from the startpoint (the launch
    # register's clock pin or an input port) on; the clock path before it
    # is never swapped
    set start [get_full_name [get_property $end startpoint]]
    set stages {}
    set previous ""
    set data 0
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {!$data} {
        if {[get_full_name $pin] eq $start} {
          set data 1
          set previous $arrival
        }
        continue
      }
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne "" && [get_property $pin direction] eq "output"} {
        lappend stages [list [get_full_name $inst] [get_property $inst ref_name] [expr {$arrival - $previous}] $inst]
      }
      set previous $arrival
    }
    if {!$data} {
      fail "path to [get_full_name [get_property $end endpoint]] does not pass its startpoint $start"
    }
    # the capturing register comes last, after every data cell: its
    # "delay" is its setup time, and the one-fifth rule holds for it too
    # (runs/023: SDFHx1 L to SL at u_fft/fin_im[14], setup time 53.9 ps
    # at 261 ps of data slew, gained 10.2 ps)
    set ordered [lsort -real -decreasing -index 2 $stages]
    set capture [get_cells -quiet -of_objects [get_property $end endpoint]]
    if {$capture ne ""} {
      lappend ordered [list [get_full_name $capture] [get_property $capture ref_name] \
        [sta::time_sta_ui [$end margin]] $capture]
    }
    set gain 0.0
    foreach stage $ordered {
      if {$gain >= $need} {
        break
      }
      lassign $stage name master delay inst
      if {[dict exists $chosen $name]} {
        set gain [expr {$gain + 0.2 * $delay}]
        continue
      }
      if {[dict exists $frozen $name]} {
        continue
      }
      set twin [slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      dict set chosen $name [list $master $twin $inst]
      set gain [expr {$gain + 0.2 * $delay}]
    }
  }
  if {![dict size $chosen]} {
    puts "VT round $round: [llength $ends] paths under the margin, no LVT cell left on them"
    break
  }
  dict for {name masters} $chosen {
    swap_master [lindex $masters 2] [lindex $masters 1]
  }
  # a swap that costs hold goes back, and so does one over a slew or load limit
  set back 0
  set kept [dict create]
  dict for {name masters} $chosen {
    if {[hold_slack [lindex $masters 2]] < $hold_margin} {
      swap_master [lindex $masters 2] [lindex $masters 0]
      dict set frozen $name 1
      incr back
    } else {
      dict set kept $name $masters
    }
  }
  set blamed [electrical_blame $electrical_before $kept]
  foreach name $blamed {
    swap_master [lindex [dict get $kept $name] 2] [lindex [dict get $kept $name] 0]
    dict set frozen $name 1
    dict unset kept $name
  }
  dict for {name masters} $kept {
    dict set swapped $name [lrange $masters 0 1]
  }
  set electrical_before [electrical_pins]
  incr reverted $back
  incr reverted_electrical [llength $blamed]
  vt_figures [format "VT round %d: %d paths under %.1f ps, %d cells to SLVT, %d back for hold, %d back for slew or load" \
    $round [llength $ends] $setup_margin [dict size $kept] $back [llength $blamed]]
}
# what setup the data cells left on SRAM read paths: earlier SRAM clocks by
# the VT of their own pads, inside the plan's window (0 to 30 ps before the
# mean register clock) and the skew aim (clock_vt.tcl)
ck_update [dict keys $::ck_pins]
lassign [ck_spread] low low_name high high_name
set sram_floor [expr {max([ck_register_mean] - 30.0, $high - $::env(FLOW_VT_CLOCK_SKEW) + $::env(FLOW_VT_CLOCK_GUARD))}]
foreach item [sram_clock_step final $setup_margin $hold_margin $sram_floor] {
  lassign $item name master twin
  dict set swapped $name [list $master $twin]
}
vt_figures "after the SRAM clock step"
# what setup is left: later capture clocks (clock_vt.tcl)
foreach item [clock_setup_step final $setup_margin $hold_margin $::env(FLOW_VT_CLOCK_SLEW) \
    $::env(FLOW_VT_CLOCK_GUARD)] {
  lassign $item name master twin
  dict set swapped $name [list $master $twin]
}
vt_figures "after the clock setup step"
set electrical_before [electrical_pins]

# Slew: the driver of a net whose load sees more than the slew limit in
# func or shift at any corner goes to its SLVT twin as well (after the ECO's
# reroute in runs/021 one INVx2 reached 321.3 ps of 320 at SS over 31 fF of
# wire), under the same hold and load rules; a driver without a twin is
# reported and left.
proc slew_drivers {} {
  set drivers [dict create]
  foreach mode {func shift} {
    electrical_mode $mode
    foreach pin [electrical_violators slew] {
      set object [get_pins -quiet $pin]
      set net [expr {$object ne "" ? [get_nets -quiet -of_objects $object] : [get_nets -quiet $pin]}]
      if {$net eq ""} {
        fail "slew violator $pin has no net"
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set inst [get_cells -of_objects $driver]
        dict set drivers [get_full_name $inst] [list $inst $pin]
      }
    }
  }
  electrical_mode flow
  return $drivers
}
set slew_swaps [dict create]
dict for {name entry} [slew_drivers] {
  lassign $entry inst pin
  set master [get_property $inst ref_name]
  set twin [slvt_twin $master]
  if {$twin eq "" || [dict exists $frozen $name]} {
    puts "VT slew: $name ($master) drives $pin over the slew limit and has no SLVT twin to take"
    continue
  }
  swap_master $inst $twin
  if {[hold_slack $inst] < $hold_margin} {
    swap_master $inst $master
    puts "VT slew: $name ($master) drives $pin over the slew limit; its SLVT twin costs hold and goes back"
    continue
  }
  dict set slew_swaps $name [list $master $twin $inst]
  puts "VT slew: $name $master -> $twin for $pin"
}
set blamed [electrical_blame $electrical_before $slew_swaps]
foreach name $blamed {
  lassign [dict get $slew_swaps $name] master twin inst
  swap_master $inst $master
  dict unset slew_swaps $name
  puts "VT slew: $name goes back to $master, its SLVT twin puts a pin over a limit"
}
dict for {name masters} $slew_swaps {
  dict set swapped $name [lrange $masters 0 1]
}
incr reverted_electrical [llength $blamed]
set left [electrical_report "after the swaps"]
puts "VT slew: [dict size $slew_swaps] drivers to SLVT, [llength $left] pins left over a slew, capacitance or fanout limit"

set slvt_after [slvt_count]
puts "VT swap: [dict size $swapped] cells LVT to SLVT, $reverted tried and taken back for hold, $reverted_electrical for slew or load; SLVT cells $slvt_before -> $slvt_after"
vt_figures "after the swaps"
report_checks -path_delay max -scenes slow -format end -group_path_count 5
report_checks -path_delay min -scenes fast -format end -group_path_count 5

# the swaps, for the run record
set stream [open $build/vt_swaps.txt w]
puts $stream "# generated by flow/scripts/vt.tcl: instance, master before, master after"
dict for {name masters} $swapped {
  puts $stream "$name [join $masters { }]"
}
close $stream

if {[dict size $swapped]} {
  write_db $build/final.odb
  write_def $build/final.def
  write_verilog $build/final.v
  write_verilog -include_pwr_gnd $build/final_pg.v
}
