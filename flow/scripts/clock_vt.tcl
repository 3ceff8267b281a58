# Wesel-TRK core_clk skew by the threshold voltage of clock buffers,
# sourced by eco.tcl and vt.tcl
#
# The skew of the core_clk sinks (register and SRAM clock pins, late
# arrivals with the SDC's derates, as scripts/metrics/clock_skew.tcl counts
# them) is judged at SS. The balance on the global routes aims at it, but
# the detailed route, the ECO's clock steps and its reroute move the sinks
# again (runs/028: 66.4 ps on the global routes, 82.0 ps at SS on the final
# extraction, limit 80). So the ECO stage narrows it on the routed
# database's extraction, ahead of its hold repair, and the final stage once
# more on the final extraction, which no later step changes.
#
# Where the skew is over the aim, the earliest sink is made later: of the
# SLVT clock buffers above it, the one nearest the root whose every sink
# stays a guard under the latest sink, by the expected gain of a fifth of
# its delay, goes to its LVT twin. Where no such buffer is left, the latest
# sink is made earlier: of the LVT clock buffers above it (balance pads,
# useful-skew buffers), the one nearest the root whose every sink stays a
# guard over the earliest sink goes to its SLVT twin. The twins have the
# same size, pins and metal (vt.tcl), so no wire changes and the extraction
# stays valid. A swap goes back, and the buffer is never taken again, when
# a sink below it then passes the guard, when the worst setup slack at SS
# falls below the setup margin (or below its value before the swap, if
# lower), when the worst hold slack at SS or FF does the same against the
# hold margin (the final stage only; the ECO's hold repair follows its
# step), when a register or SRAM clock pin below the buffer then sees more
# slew at SS than the slew limit (or than before), or when a load of a
# buffer that drives other clock buffers then goes over Liberty's slew
# limit at SS. The sign-off clocks check bounds the slew at clock pins (60
# ps at TT); pins inside the tree, the inputs of other clock buffers, are
# held to Liberty's limit as every data pin is, and upper nets run far
# slower than the leaves. The steps end when the skew is within the aim, or neither the earliest nor the
# latest sink has a buffer left to take.

proc ck_scale {} {
  return [expr {[sta::unit_scale time] / 1e-12}]
}

# STA pin of a database instance's pin
proc ck_pin {inst pin} {
  set found [get_pins -quiet [string map {\\ ""} "[$inst getName]/$pin"]]
  if {[llength $found] != 1} {
    fail "clock skew step: no single pin [$inst getName]/$pin"
  }
  return $found
}

# the clock buffers above a sink pin, from the root down; clock gates are
# passed through, and the walk ends at the port or at any other cell
proc ck_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set chain [linsert $chain 0 $inst]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return $chain
}

proc ck_update {names} {
  set scale [ck_scale]
  foreach name $names {
    set value [get_property [dict get $::ck_pins $name] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "clock skew step: no arrival at $name"
    }
    dict set ::ck_arrival $name [expr {$value * $scale}]
  }
}

# earliest and latest sink: {low low_name high high_name}
proc ck_spread {} {
  set low Inf
  set high -Inf
  set low_name ""
  set high_name ""
  dict for {name arrival} $::ck_arrival {
    if {$arrival < $low} {
      set low $arrival
      set low_name $name
    }
    if {$arrival > $high} {
      set high $arrival
      set high_name $name
    }
  }
  return [list $low $low_name $high $high_name]
}

proc ck_max_below {buffer} {
  set high -Inf
  foreach name [dict get $::ck_below $buffer] {
    set high [expr {max($high, [dict get $::ck_arrival $name])}]
  }
  return $high
}

# worst slew at SS over the register and SRAM clock pins below a buffer
proc ck_sinks_slew {buffer_name} {
  set scale [ck_scale]
  set worst 0.0
  foreach name [dict get $::ck_below $buffer_name] {
    set pin [dict get $::ck_pins $name]
    set worst [expr {max($worst, [get_property $pin slew_max_rise] * $scale, [get_property $pin slew_max_fall] * $scale)}]
  }
  return $worst
}

# The loads of a buffer that drives other clock buffers which are over
# Liberty's slew limit at SS; a leaf buffer's loads are the clock pins that
# ck_sinks_slew judges. Needs electrical.tcl.
proc ck_tree_slew_violators {inst} {
  set loads {}
  set leaf 1
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_sequential [$load getMaster]] || [[$load getMaster] isBlock]} {
      continue
    }
    set leaf 0
    lappend loads [string map {\\ ""} "[$load getName]/[[$iterm getMTerm] getName]"]
  }
  if {$leaf} {
    return {}
  }
  set over {}
  foreach pin [electrical_violators slew slow] {
    if {[string map {\\ ""} $pin] in $loads} {
      lappend over $pin
    }
  }
  return $over
}

# Called with the database instance after each swap and each swap taken
# back. Parasitics read from a SPEF stay with their nets when a cell's
# master changes, but a net estimated by the resizer loses its estimate;
# the ECO stage estimates such nets again here.
proc ck_after_swap {inst} {
}

proc ck_min_below {buffer} {
  set low Inf
  foreach name [dict get $::ck_below $buffer] {
    set low [expr {min($low, [dict get $::ck_arrival $name])}]
  }
  return $low
}

proc ck_slvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[$::db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

proc ck_lvt_twin {master_name} {
  if {![regsub {_ASAP7_75t_SL$} $master_name {_ASAP7_75t_L} twin]} {
    return ""
  }
  if {[$::db findMaster $twin] eq "NULL" || [get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

# label: for the log; aim, guard, slew_limit, setup_margin and hold_margin
# in ps; an empty hold_margin leaves hold to a later repair. Returns the
# swaps as {instance master twin}.
proc clock_skew_step {label aim guard slew_limit setup_margin hold_margin} {
  set scale [ck_scale]

  set ::ck_pins [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    dict set ::ck_pins [get_full_name $pin] $pin
  }
  if {![dict size $::ck_pins]} {
    fail "clock skew step: no core_clk register clock pins"
  }
  set ::ck_below [dict create]
  set ::ck_chains [dict create]
  set ::ck_insts [dict create]
  dict for {name pin} $::ck_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [lindex [split $name /] end]]
    if {$iterm eq "NULL"} {
      fail "clock skew step: no database pin for $name"
    }
    set chain {}
    foreach buffer [ck_chain $iterm] {
      set buffer_name [$buffer getName]
      lappend chain $buffer_name
      dict lappend ::ck_below $buffer_name $name
      dict set ::ck_insts $buffer_name $buffer
    }
    if {![llength $chain]} {
      fail "clock skew step: $name is reached through no clock buffer"
    }
    dict set ::ck_chains $name $chain
  }
  set ::ck_arrival [dict create]
  ck_update [dict keys $::ck_pins]
  lassign [ck_spread] low low_name high high_name
  puts [format "$label clock skew step: %d core_clk sinks below %d buffers, from %.1f ps (%s) to %.1f ps (%s) at SS, skew %.1f ps, aim %.1f ps" \
    [dict size $::ck_pins] [dict size $::ck_insts] $low $low_name $high $high_name [expr {$high - $low}] $aim]

  set frozen [dict create]
  set swaps {}
  set back 0
  for {set step 1} {$step <= 200} {incr step} {
    lassign [ck_spread] low low_name high high_name
    if {$high - $low <= $aim} {
      break
    }
    # the buffer nearest the root above the earliest sink whose sinks can
    # all take its expected gain; failing that, the one above the latest
    # sink whose sinks can all lose it
    set ceiling [expr {$high - $guard}]
    set floor [expr {$low + $guard}]
    set chosen ""
    foreach side {early late} sink [list $low_name $high_name] {
      foreach buffer_name [dict get $::ck_chains $sink] {
        if {[dict exists $frozen $buffer_name]} {
          continue
        }
        set inst [dict get $::ck_insts $buffer_name]
        set master [[$inst getMaster] getName]
        set twin [expr {$side eq "early" ? [ck_lvt_twin $master] : [ck_slvt_twin $master]}]
        if {$twin eq ""} {
          continue
        }
        set delay [expr {([get_property [ck_pin $inst Y] arrival_max_rise] - [get_property [ck_pin $inst A] arrival_max_rise]) * $scale}]
        if {$side eq "early" && [ck_max_below $buffer_name] + 0.2 * $delay > $ceiling} {
          continue
        }
        if {$side eq "late" && [ck_min_below $buffer_name] - 0.2 * $delay < $floor} {
          continue
        }
        set chosen $buffer_name
        break
      }
      if {$chosen ne ""} {
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "$label clock skew step: neither the earliest sink %s (%.1f ps) nor the latest %s (%.1f ps) has a buffer left to take" \
        $low_name $low $high_name $high]
      break
    }
    set inst [dict get $::ck_insts $chosen]
    set master [[$inst getMaster] getName]
    set setup_before [sta::worst_slack -max -corner slow]
    if {$hold_margin ne ""} {
      set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    }
    set slew_before [ck_sinks_slew $chosen]
    set tree_before [ck_tree_slew_violators $inst]
    set below_before [expr {$side eq "early" ? [ck_max_below $chosen] : [ck_min_below $chosen]}]
    $inst swapMaster [$::db findMaster $twin]
    ck_after_swap $inst
    ck_update [dict get $::ck_below $chosen]
    set below_after [expr {$side eq "early" ? [ck_max_below $chosen] : [ck_min_below $chosen]}]
    set setup_after [sta::worst_slack -max -corner slow]
    if {$hold_margin ne ""} {
      set hold_after [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    }
    set slew_after [ck_sinks_slew $chosen]
    set tree_after [ck_tree_slew_violators $inst]
    set reason ""
    if {$side eq "early" && $below_after > $ceiling} {
      set reason [format "a sink below reaches %.1f ps" $below_after]
    } elseif {$side eq "late" && $below_after < $floor} {
      set reason [format "a sink below falls to %.1f ps" $below_after]
    } elseif {$hold_margin ne "" && $hold_after < min($hold_before, $hold_margin)} {
      set reason [format "hold %.1f ps" $hold_after]
    } elseif {$setup_after < min($setup_before, $setup_margin)} {
      set reason [format "setup %.1f ps" $setup_after]
    } elseif {$slew_after > max($slew_before, $slew_limit)} {
      set reason [format "clock pin slew %.1f ps" $slew_after]
    } elseif {[llength $tree_after] > [llength $tree_before]} {
      set reason "a load over the slew limit ([lindex $tree_after 0])"
    }
    if {$reason ne ""} {
      $inst swapMaster [$::db findMaster $master]
      ck_after_swap $inst
      ck_update [dict get $::ck_below $chosen]
      dict set frozen $chosen 1
      incr back
      puts [format "$label clock skew step %d: %s (%d sinks) back to %s: %s" $step $chosen [llength [dict get $::ck_below $chosen]] $master $reason]
      continue
    }
    dict set frozen $chosen 1
    lappend swaps [list $chosen $master $twin]
    lassign [ck_spread] new_low new_low_name new_high new_high_name
    puts [format "$label clock skew step %d: %s %s -> %s, %d sinks, %s of them %.1f -> %.1f ps; skew %.1f ps (%.1f to %.1f)" \
      $step $chosen $master $twin [llength [dict get $::ck_below $chosen]] \
      [expr {$side eq "early" ? "latest" : "earliest"}] $below_before $below_after \
      [expr {$new_high - $new_low}] $new_low $new_high]
  }
  lassign [ck_spread] low low_name high high_name
  puts [format "$label clock skew step: %d clock buffers swapped, %d tried and taken back; sinks from %.1f ps (%s) to %.1f ps (%s) at SS, skew %.1f ps" \
    [llength $swaps] $back $low $low_name $high $high_name [expr {$high - $low}]]
  return $swaps
}

# Setup by the capture clock, for the final stage: for each endpoint at SS
# that still misses the setup margin after the data cells' swaps, the SLVT
# clock buffers above its capturing register, from the leaf up, go to their
# LVT twins one at a time, as long as every sink below stays the guard under
# the latest sink. A swap stays only if the worst setup slack at SS grows,
# hold at SS and FF keeps its margin (or its value before, if lower), and no
# clock load passes the slew limit; otherwise it goes back and the buffer is
# never taken again. The capture register of runs/029's worst path, a read
# of u_dbank.u_ram into u_fft/fin_im[16], hangs on a leaf that is among the
# earliest, 65 ps before the latest sink. clock_skew_step must have run
# first in the session, for the tree.
proc clock_setup_step {label setup_margin hold_margin slew_limit guard} {
  set scale [ck_scale]
  set frozen [dict create]
  set swaps {}
  set back 0
  lassign [ck_spread] low low_name high high_name
  set ceiling [expr {$high - $guard}]
  for {set round 1} {$round <= 40} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      break
    }
    # the endpoints' names first: a swap updates the timing, which frees
    # the path ends that find_timing_paths returned (a later get_property
    # on one stopped a session with signal 11 in Path::vertex)
    set end_pins {}
    foreach end $ends {
      lappend end_pins [get_full_name [get_property $end endpoint]]
    }
    set kept 0
    foreach pin $end_pins {
      set clock_pin "[file dirname $pin]/CLK"
      if {![dict exists $::ck_chains $clock_pin]} {
        continue
      }
      foreach buffer_name [lreverse [dict get $::ck_chains $clock_pin]] {
        if {[dict exists $frozen $buffer_name]} {
          continue
        }
        set inst [dict get $::ck_insts $buffer_name]
        set master [[$inst getMaster] getName]
        set twin [ck_lvt_twin $master]
        if {$twin eq ""} {
          continue
        }
        set delay [expr {([get_property [ck_pin $inst Y] arrival_max_rise] - [get_property [ck_pin $inst A] arrival_max_rise]) * $scale}]
        if {[ck_max_below $buffer_name] + 0.2 * $delay > $ceiling} {
          continue
        }
        set setup_before [sta::worst_slack -max -corner slow]
        set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
        set slew_before [ck_sinks_slew $buffer_name]
        set tree_before [ck_tree_slew_violators $inst]
        $inst swapMaster [$::db findMaster $twin]
        ck_after_swap $inst
        ck_update [dict get $::ck_below $buffer_name]
        set setup_after [sta::worst_slack -max -corner slow]
        set hold_after [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
        set slew_after [ck_sinks_slew $buffer_name]
        set tree_after [ck_tree_slew_violators $inst]
        dict set frozen $buffer_name 1
        set reason ""
        if {[ck_max_below $buffer_name] > $ceiling} {
          set reason [format "a sink below reaches %.1f ps" [ck_max_below $buffer_name]]
        } elseif {$setup_after <= $setup_before} {
          set reason [format "setup %.1f ps, %.1f before" $setup_after $setup_before]
        } elseif {$hold_after < min($hold_before, $hold_margin)} {
          set reason [format "hold %.1f ps" $hold_after]
        } elseif {$slew_after > max($slew_before, $slew_limit)} {
          set reason [format "clock pin slew %.1f ps" $slew_after]
        } elseif {[llength $tree_after] > [llength $tree_before]} {
          set reason "a load over the slew limit ([lindex $tree_after 0])"
        }
        if {$reason ne ""} {
          $inst swapMaster [$::db findMaster $master]
          ck_after_swap $inst
          ck_update [dict get $::ck_below $buffer_name]
          incr back
          puts [format "$label clock setup step %d: %s (%d sinks, above %s) back to %s: %s" \
            $round $buffer_name [llength [dict get $::ck_below $buffer_name]] $clock_pin $master $reason]
          continue
        }
        lappend swaps [list $buffer_name $master $twin]
        incr kept
        puts [format "$label clock setup step %d: %s %s -> %s above %s, %d sinks; setup %.1f -> %.1f ps at SS" \
          $round $buffer_name $master $twin $clock_pin [llength [dict get $::ck_below $buffer_name]] $setup_before $setup_after]
        break
      }
      if {$kept} {
        break
      }
    }
    if {!$kept} {
      break
    }
  }
  lassign [ck_spread] low low_name high high_name
  puts [format "$label clock setup step: %d clock buffers SLVT to LVT, %d tried and taken back; setup %.1f ps at SS; core_clk sinks from %.1f to %.1f ps, skew %.1f ps" \
    [llength $swaps] $back [sta::worst_slack -max -corner slow] $low $high [expr {$high - $low}]]
  return $swaps
}

# Slack in ps of the paths from an SRAM (direction "from": its read data) or
# into its inputs (direction "to"), worst of the given delay kind and corner
proc macro_slack {cell direction delay corner} {
  if {$direction eq "from"} {
    set paths [find_timing_paths -from $cell -path_delay $delay -corner $corner -group_path_count 1]
  } else {
    set paths [find_timing_paths -to [get_pins -of_objects $cell -filter "direction == input"] \
      -path_delay $delay -corner $corner -group_path_count 1]
  }
  set slack Inf
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
# balance pads between an SRAM's clock pin and the first net that also
# feeds something else, each with its delay at SS
proc exclusive_clock_pads {inst} {
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set pads {}
  set net [[$inst findITerm clk] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$driver eq "" || $loads != 1} {
      break
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    if {![is_repeater $master]} {
      break
    }
    if {[string match clkbal_pad_* [$cell getName]]} {
      set a [get_property [get_pins [$cell getName]/A] arrival_max_rise]
      set y [get_property [get_pins [$cell getName]/Y] arrival_max_rise]
      lappend pads [list $cell [expr {($y - $a) * $scale}]]
    }
    set net [[$cell findITerm A] getNet]
  }
  return $pads
}

# SRAM read paths by the VT of the SRAM's own clock pads. The plan clocks
# the SRAMs 0 to 30 ps before the mean register clock; the ECO takes whole
# balance pads out of an SRAM's exclusive clock path while its read paths
# miss setup, as far as that window, the setup into the SRAM and the hold
# from its outputs allow, and a whole pad (about 24 ps at SS) is a coarse
# step (runs/029: 32.6 ps of room, one pad out, 8.4 ps left unused, and the
# read of u_dbank.u_ram into u_fft/fin_im[16] still missed by 8.7 ps after
# the final stage's swaps). Here the LVT pads that stay on that path go to
# their SLVT twins one at a time, for a few ps each, while the read paths
# miss setup_margin. A swap goes back when the SRAM's clock would arrive
# before floor (ps at SS: the caller's bound from the plan's window and the
# skew aim) or the room that the setup into the SRAM and the hold from its
# outputs (hold_margin) leave is spent, when the read slack does not grow,
# or when the worst setup slack at SS, or the worst hold slack at SS and FF,
# falls below its margin or its value before. Returns the swaps as
# {instance master twin}.
proc sram_clock_step {label setup_margin hold_margin floor} {
  set scale [ck_scale]
  set swaps {}
  foreach inst [macro_instances] {
    set name [string map {\\ ""} [$inst getName]]
    set cell [get_cells $name]
    set clock_pin [get_pins $name/clk]
    set read [macro_slack $cell from max slow]
    if {$read >= $setup_margin} {
      continue
    }
    set write [macro_slack $cell to max slow]
    set hold [expr {min([macro_slack $cell from min fast], [macro_slack $cell from min slow])}]
    set arrival [expr {[get_property $clock_pin arrival_max_rise] * $scale}]
    set room [expr {min($write - $setup_margin, $hold - $hold_margin, $arrival - $floor)}]
    set start_read $read
    set start_arrival $arrival
    set taken 0
    foreach item [exclusive_clock_pads $inst] {
      if {$read >= $setup_margin || $room <= 0.0} {
        break
      }
      set pad [lindex $item 0]
      set master [[$pad getMaster] getName]
      set twin [ck_slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      set setup_before [sta::worst_slack -max -corner slow]
      set hold_before [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
      $pad swapMaster [$::db findMaster $twin]
      ck_after_swap $pad
      set new_arrival [expr {[get_property $clock_pin arrival_max_rise] * $scale}]
      set new_read [macro_slack $cell from max slow]
      set gain [expr {$arrival - $new_arrival}]
      set setup_after [sta::worst_slack -max -corner slow]
      set hold_after [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
      set reason ""
      if {$gain > $room} {
        set reason [format "%.1f ps of advance, %.1f ps of room" $gain $room]
      } elseif {$new_read <= $read} {
        set reason [format "read setup %.1f ps, %.1f before" $new_read $read]
      } elseif {$setup_after < min($setup_before, $setup_margin)} {
        set reason [format "setup %.1f ps" $setup_after]
      } elseif {$hold_after < min($hold_before, $hold_margin)} {
        set reason [format "hold %.1f ps" $hold_after]
      }
      if {$reason ne ""} {
        $pad swapMaster [$::db findMaster $master]
        ck_after_swap $pad
        puts "$label SRAM clock step: [$pad getName] above $name stays $master: $reason"
        continue
      }
      lappend swaps [list [$pad getName] $master $twin]
      incr taken
      set room [expr {$room - $gain}]
      set arrival $new_arrival
      set read $new_read
      puts [format "$label SRAM clock step: %s above %s %s -> %s, clock %.1f ps earlier, read setup %.1f ps, %.1f ps of room left" \
        [$pad getName] $name $master $twin $gain $read $room]
    }
    if {[info exists ::ck_pins] && [dict exists $::ck_pins $name/clk]} {
      ck_update [list $name/clk]
    }
    puts [format "$label SRAM clock step: %s read setup %.1f -> %.1f ps at SS, clock %.1f -> %.1f ps (floor %.1f), %d pads to SLVT" \
      $name $start_read $read $start_arrival $arrival $floor $taken]
  }
  return $swaps
}

# mean clock arrival at SS of the core_clk registers, SRAMs left out, as
# the skew steps last read them
proc ck_register_mean {} {
  set sum 0.0
  set count 0
  dict for {name pin} $::ck_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set sum [expr {$sum + [dict get $::ck_arrival $name]}]
    incr count
  }
  if {!$count} {
    fail "no core_clk register for the mean clock arrival"
  }
  return [expr {$sum / $count}]
}
