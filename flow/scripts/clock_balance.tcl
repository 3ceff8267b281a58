# Wesel-TRK core_clk balancing on the global-routed tree, sourced by grt.tcl
#
# The tree builder balances its branches on a placement estimate with the
# clock wires on M5, but the global route puts the leaf nets on M2 and M3
# and stretches some upper nets of the FFT branch, so that the sinks spread
# over 300 ps at SS (runs/015). Here the tree is read with global-route
# parasitics at the slow corner and mended in two steps:
#   1. a leaf net whose own sinks spread by more than CLOCK_SPLIT_SPREAD is
#      split: the group of sinks around the farthest one gets a buffer of
#      its own beside them, a sibling of the leaf buffer;
#   2. every branch is delayed up to the latest sink: at each tree node the
#      delay that all sinks below it still lack is inserted once, as a chain
#      of small buffers in front of the node, so a branch that is early as
#      a whole is padded at its top and not at each leaf.
# Each step ends with an incremental global route of the changed nets.
# Insertion delay does not fall here: the latest sink sets the target.
#
# A pad changes the pins of the net it goes on, so the incremental global
# route routes that net again on what capacity is left. On a long upper net
# the new route can detour: in a trial on the runs/025 tree, one pad in
# front of clkbuf_2_1_0_fft_clk made clknet_0_fft_clk (169 um across) 53 ps
# slower at that load (slew 54 to 205 ps), and the whole branch below came
# 124 ps late. So after each round the wire delay from each padded net's
# driver to its first pads and to its other loads is compared with the
# wire delay to the same loads before the round; where one grew by more
# than CLOCK_REROUTE_LIMIT, the round's pads on that net are taken out
# again and the net is frozen: later rounds pad below it instead.

set clock_pad_cell BUFx2_ASAP7_75t_L
set clock_group_cell BUFx16f_ASAP7_75t_SL
set clock_split_spread 15.0
# slew at SS above which a leaf net is split; the clocks check allows 60 ps
# at TT, and SS reads about a fifth slower
set clock_split_slew 70.0
set clock_pad_floor 6.0
# The plan clocks the SRAMs 0 to 30 ps before the registers; their target
# is this much earlier than the registers' (runs/016: an SRAM padded to the
# registers' arrival lost the skew that its read paths had lived on).
set clock_macro_early 20.0
# growth of a padded net's wire delay to any of its loads (ps, SS) above
# which that round's pads on it are taken out
set clock_reroute_limit 10.0

proc cb_scale {} {
  return [expr {[sta::unit_scale time] / 1e-12}]
}

proc cb_pin {iterm} {
  return [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# how much earlier than the registers a sink is aimed
proc cb_early {iterm} {
  return [expr {[[[$iterm getInst] getMaster] isBlock] ? $::clock_macro_early : 0.0}]
}

proc cb_arrival {iterm} {
  set value [get_property [cb_pin $iterm] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "clock balance: no arrival at [[$iterm getInst] getName]"
  }
  return [expr {$value * [cb_scale]}]
}

proc cb_is_buffer {master} {
  return [expr {[string match BUF* [$master getName]] && ![$master isBlock]}]
}

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The tree below the core_clk port: for each net its loads sorted into
# nodes (buffer inputs and gate clock pins, with the net they drive) and
# sinks (register and SRAM clock pins).
proc cb_tree {} {
  set port [[block] findBTerm core_clk]
  set root [$port getNet]
  set tree [dict create]
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set nodes {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[cb_is_buffer $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
      } elseif {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set out [[$inst findITerm GCLK] getNet]
        if {$out eq "NULL"} {
          continue
        }
      } elseif {[$master isBlock] || [is_sequential $master]} {
        lappend sinks $iterm
        continue
      } elseif {([string match INV* [$master getName]] || [string match CKINV* [$master getName]]) \
          && [[$inst findITerm Y] getNet] eq "NULL"} {
        # a dummy load that the tree builder added for balance
        continue
      } else {
        fail "clock balance: [$inst getName] ([$master getName]) on the clock net [$net getName]"
      }
      lappend nodes [list $iterm $out]
      lappend pending $out
    }
    dict set tree [$net getName] [dict create net $net nodes $nodes sinks $sinks]
  }
  return [list $root $tree]
}

# latest sink arrival in ps, an SRAM's counted with its early aim added
proc cb_latest {tree} {
  set latest -Inf
  dict for {name entry} $tree {
    foreach sink [dict get $entry sinks] {
      set latest [expr {max($latest, [cb_arrival $sink] + [cb_early $sink])}]
    }
  }
  return $latest
}

proc cb_spread {tree} {
  set low Inf
  set high -Inf
  dict for {name entry} $tree {
    foreach sink [dict get $entry sinks] {
      set a [cb_arrival $sink]
      set low [expr {min($low, $a)}]
      set high [expr {max($high, $a)}]
    }
  }
  return [list $low $high]
}

proc cb_existing {} {
  set names [dict create]
  foreach inst [[block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells that stood before a step are locked while the new ones are legalized.
proc cb_hold_existing {existing} {
  set held {}
  foreach inst [[block] getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  return $held
}

proc cb_release {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Step 1: split leaf nets whose own sinks spread too far.
proc cb_split {tree spread_limit} {
  set count 0
  dict for {name entry} $tree {
    set sinks [dict get $entry sinks]
    if {[llength $sinks] < 6} {
      continue
    }
    set arrivals {}
    set slew 0.0
    foreach sink $sinks {
      lappend arrivals [cb_arrival $sink]
      set slew [expr {max($slew, [get_property [cb_pin $sink] slew_max_rise] * [cb_scale])}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$spread <= $spread_limit && $slew <= $::clock_split_slew} {
      continue
    }
    set net [dict get $entry net]
    set driver [cb_driver $net]
    if {$driver eq "" || ![cb_is_buffer [[$driver getInst] getMaster]]} {
      continue
    }
    # two groups by location, seeded by the latest sink and the sink nearest the driver
    lassign [$driver getAvgXY] -> dx dy
    set far ""
    set near ""
    set far_arrival -Inf
    set near_distance Inf
    foreach sink $sinks a $arrivals {
      lassign [$sink getAvgXY] -> x y
      if {$a > $far_arrival} {
        set far_arrival $a
        set far [list $x $y]
      }
      set d [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$d < $near_distance} {
        set near_distance $d
        set near [list $x $y]
      }
    }
    for {set round 0} {$round < 8} {incr round} {
      set group_far {}
      set group_near {}
      foreach sink $sinks {
        lassign [$sink getAvgXY] -> x y
        set d_far [expr {abs($x - [lindex $far 0]) + abs($y - [lindex $far 1])}]
        set d_near [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
        if {$d_far < $d_near} {
          lappend group_far $sink
        } else {
          lappend group_near $sink
        }
      }
      if {![llength $group_far] || ![llength $group_near]} {
        break
      }
      foreach group {group_far group_near} centre {far near} {
        set sx 0
        set sy 0
        foreach sink [set $group] {
          lassign [$sink getAvgXY] -> x y
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
        }
        set n [llength [set $group]]
        set $centre [list [expr {round($sx / $n)}] [expr {round($sy / $n)}]]
      }
    }
    if {![llength $group_far] || ![llength $group_near]} {
      continue
    }
    set leaf_inst [$driver getInst]
    set input [[$leaf_inst findITerm A] getNet]
    set buffer [odb::dbInst_create [block] [$leaf_inst getMaster] "clkbal_split_$::cb_splits"]
    set split_net [odb::dbNet_create [block] "clkbal_split_net_$::cb_splits"]
    $split_net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $split_net
    foreach sink $group_far {
      $sink disconnect
      $sink connect $split_net
    }
    $buffer setLocation [lindex $far 0] [lindex $far 1]
    $buffer setPlacementStatus PLACED
    puts [format "clock balance: %s split, %d of %d sinks (spread %.1f ps, slew %.1f ps) on clkbal_split_%d at %.1f %.1f um" \
      $name [llength $group_far] [llength $sinks] $spread $slew $::cb_splits \
      [expr {[lindex $far 0] / 1000.0}] [expr {[lindex $far 1] / 1000.0}]]
    incr count
    incr ::cb_splits
  }
  return $count
}

# Step 2: pad each node by what every sink below it still lacks. Returns
# the number of buffers inserted.
proc cb_need {tree net_name target needs_var} {
  upvar $needs_var needs
  set entry [dict get $tree $net_name]
  set need Inf
  foreach sink [dict get $entry sinks] {
    set need [expr {min($need, $target - [cb_early $sink] - [cb_arrival $sink])}]
  }
  foreach node [dict get $entry nodes] {
    set child [[lindex $node 1] getName]
    set need [expr {min($need, [cb_need $tree $child $target needs])}]
  }
  dict set needs $net_name $need
  return $need
}

proc cb_pad {tree root target step cell floor single} {
  set needs [dict create]
  cb_need $tree [$root getName] $target needs
  # sink arrivals with global-route parasitics, before anything changes
  set arrival [dict create]
  dict for {name entry} $tree {
    foreach sink [dict get $entry sinks] {
      dict set arrival $sink [expr {[cb_arrival $sink] + [cb_early $sink]}]
    }
  }
  # wire delay from each net's driver to each load, before anything changes
  set wire [dict create]
  dict for {name entry} $tree {
    set driver [cb_driver [dict get $entry net]]
    if {$driver eq ""} {
      continue
    }
    set out [cb_arrival $driver]
    foreach node [dict get $entry nodes] {
      set iterm [lindex $node 0]
      dict set wire $name [cb_key $iterm] [expr {[cb_arrival $iterm] - $out}]
    }
    foreach sink [dict get $entry sinks] {
      dict set wire $name [cb_key $sink] [expr {[cb_arrival $sink] - $out}]
    }
  }
  set ::cb_round [dict create]
  set ::cb_wire $wire
  # The resizer cannot insert into global-route parasitics outside its own
  # repairs (EST-0104), so the buffers go in over placement estimates; the
  # incremental global route and a new estimate follow in the caller.
  estimate_parasitics -placement
  set inserted 0
  set pending [list [list [$root getName] 0.0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net_name above
    set entry [dict get $tree $net_name]
    # Sinks on a net that also feeds nodes, or on a net that a gate or the
    # port drives, get a chain of their own when the whole group is early.
    set sinks [dict get $entry sinks]
    if {[llength $sinks]} {
      set lack Inf
      set sx 0
      set sy 0
      foreach sink $sinks {
        set lack [expr {min($lack, $target - [dict get $arrival $sink])}]
        lassign [$sink getAvgXY] -> x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set lack [expr {$lack - $above}]
      # The group gets a driver of the tree's own leaf size beside it, and
      # the pads go in front of that driver, so that no pad drives more than
      # one input. The group driver's own delay counts as one step.
      if {$lack >= $floor + $step && ![dict exists $::cb_frozen $net_name]} {
        set count [expr {int(floor(($lack + 0.3 * $step) / $step)) - 1}]
        # the group driver's input is the first new load of this net; its
        # wire delay before is that of the group's earliest-reached sink
        set before Inf
        foreach sink $sinks {
          if {[dict exists $wire $net_name [cb_key $sink]]} {
            set before [expr {min($before, [dict get $wire $net_name [cb_key $sink]])}]
          }
        }
        set x [expr {$sx / [llength $sinks] / 1000.0}]
        set y [expr {$sy / [llength $sinks] / 1000.0}]
        set net [dict get $entry net]
        set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
        if {[llength $sta_net] != 1} {
          fail "clock balance: no single net [$net getName]"
        }
        insert_buffer -net $sta_net -load_pins [lmap sink $sinks {cb_pin $sink}] \
          -buffer_cell $::clock_group_cell -location [list $x $y] \
          -buffer_name "clkbal_group_$::cb_groups" -net_name "clkbal_group_net_$::cb_groups"
        incr ::cb_groups
        set group_net [[lindex $sinks 0] getNet]
        $group_net setSigType CLOCK
        set group_driver [[cb_driver $group_net] getInst]
        set iterm [$group_driver findITerm A]
        set net [$iterm getNet]
        set added_cells [list [$group_driver getName]]
        for {set i 0} {$i < $count} {incr i} {
          set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
          if {[llength $sta_net] != 1} {
            fail "clock balance: no single net [$net getName]"
          }
          insert_buffer -net $sta_net -load_pins [cb_pin $iterm] -buffer_cell $cell -location [list $x $y] \
            -buffer_name "clkbal_pad_$::cb_pads" -net_name "clkbal_pad_net_$::cb_pads"
          lappend added_cells [[[cb_driver [$iterm getNet]] getInst] getName]
          incr ::cb_pads
          set net [$iterm getNet]
          $net setSigType CLOCK
        }
        # each pad goes between the one before and the group driver, so the
        # first pad stays on the padded net, or the group driver if none
        if {$before < Inf} {
          dict lappend ::cb_round $net_name [list [lindex $added_cells [expr {$count ? 1 : 0}]] $before $added_cells]
        }
        incr inserted [expr {$count + 1}]
        set above_sinks [expr {$above + ($count + 1) * $step}]
      } else {
        set above_sinks $above
      }
      # In the last round a sink that is still early on its own, behind a
      # leaf whose other sinks are later, gets pads of its own.
      if {$single} {
        foreach sink $sinks {
          set own [expr {$target - [dict get $arrival $sink] - $above_sinks}]
          if {$own < 1.5 * $step} {
            continue
          }
          set count [expr {int(floor(($own + 0.3 * $step) / $step))}]
          lassign [$sink getAvgXY] -> x y
          for {set i 0} {$i < $count} {incr i} {
            set net [$sink getNet]
            set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
            if {[llength $sta_net] != 1} {
              fail "clock balance: no single net [$net getName]"
            }
            insert_buffer -net $sta_net -load_pins [cb_pin $sink] -buffer_cell $cell \
              -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
              -buffer_name "clkbal_pad_$::cb_pads" -net_name "clkbal_pad_net_$::cb_pads"
            incr ::cb_pads
            [$sink getNet] setSigType CLOCK
          }
          incr inserted $count
        }
      }
    }
    foreach node [dict get $entry nodes] {
      lassign $node iterm out
      set child [$out getName]
      set lack [expr {[dict get $needs $child] - $above}]
      set added 0.0
      set inst [$iterm getInst]
      if {$lack >= $floor && [cb_is_buffer [$inst getMaster]] && ![dict exists $::cb_frozen $net_name]} {
        set count [expr {int(floor(($lack + 0.3 * $step) / $step))}]
        lassign [$iterm getAvgXY] -> x y
        set net [$iterm getNet]
        set node_cells {}
        for {set i 0} {$i < $count} {incr i} {
          set name "clkbal_pad_$::cb_pads"
          set sta_net [get_nets -quiet [string map {\\ ""} [$net getName]]]
          if {[llength $sta_net] != 1} {
            fail "clock balance: no single net [$net getName]"
          }
          insert_buffer -net $sta_net \
            -load_pins [cb_pin $iterm] -buffer_cell $cell \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name $name -net_name "clkbal_pad_net_$::cb_pads"
          lappend node_cells [[[cb_driver [$iterm getNet]] getInst] getName]
          incr ::cb_pads
          set net [$iterm getNet]
          $net setSigType CLOCK
        }
        # each pad goes between the one before and the node, so the first
        # one inserted stays on the padded net
        if {[llength $node_cells] && [dict exists $wire $net_name [cb_key $iterm]]} {
          dict lappend ::cb_round $net_name [list [lindex $node_cells 0] [dict get $wire $net_name [cb_key $iterm]] $node_cells]
        }
        incr inserted $count
        set added [expr {$count * $step}]
      }
      lappend pending [list $child [expr {$above + $added}]]
    }
  }
  return $inserted
}

set cb_pads 0
set cb_groups 0
set cb_splits 0
# nets that take no more pads, and this round's pads by the net they went on
set cb_frozen [dict create]
set cb_round [dict create]
set cb_wire [dict create]

proc cb_key {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Estimates every net again after cells were taken out. The global-route
# estimate alone leaves the removed cells' nets marked invalid, and the next
# repair stops on EST-0104 (runs/026); the placement estimate clears them.
proc cb_estimate_after_removal {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Takes a buffer out: its loads go back on its input net.
proc cb_remove {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "clock balance: no cell $name to take out"
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# After a round: a padded net whose wire delay to its first new load grew
# by more than the limit loses that round's pads on it and is frozen.
# Returns the number of cells taken out.
proc cb_check_reroutes {} {
  set removed 0
  set frozen_now {}
  dict for {net_name items} $::cb_round {
    # the net's wire delay to its new first cells and to its other loads,
    # each against the same load's before the round
    set worst -Inf
    set before_of [dict create]
    set net ""
    foreach item $items {
      lassign $item first before cells
      set inst [[block] findInst $first]
      if {$inst eq "NULL"} {
        fail "clock balance: no cell $first on $net_name"
      }
      dict set before_of "$first/A" $before
      set net [[$inst findITerm A] getNet]
    }
    set driver [cb_driver $net]
    if {$driver eq ""} {
      continue
    }
    set out [cb_arrival $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set key [cb_key $iterm]
      if {[dict exists $before_of $key]} {
        set before [dict get $before_of $key]
      } elseif {[dict exists $::cb_wire $net_name $key]} {
        set before [dict get $::cb_wire $net_name $key]
      } else {
        continue
      }
      set worst [expr {max($worst, [cb_arrival $iterm] - $out - $before)}]
    }
    if {$worst <= $::clock_reroute_limit} {
      continue
    }
    set count 0
    foreach item $items {
      foreach name [lindex $item 2] {
        cb_remove $name
        incr count
      }
    }
    dict set ::cb_frozen $net_name 1
    lappend frozen_now $net_name
    incr removed $count
    puts [format "clock balance: %s routed again %.1f ps slower to its new loads; %d cells taken out, the net takes no more pads"       $net_name $worst $count]
  }
  return $removed
}

# mean delay of the pad buffers at SS, 0 if there are none
proc cb_pad_delay {} {
  set total 0.0
  set count 0
  foreach inst [[block] getInsts] {
    if {![string match clkbal_pad_* [$inst getName]]} {
      continue
    }
    # pads that drive one input; a pad on a sink group would read long
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] != 2} {
      continue
    }
    set a [cb_arrival [$inst findITerm A]]
    set y [cb_arrival [$inst findITerm Y]]
    set total [expr {$total + $y - $a}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# the earliest sinks and the cells that drive them
proc cb_report_earliest {tree count} {
  set found {}
  dict for {name entry} $tree {
    foreach sink [dict get $entry sinks] {
      lappend found [list [cb_arrival $sink] $sink $name]
    }
  }
  set sorted [lsort -real -index 0 $found]
  foreach item [concat [lrange $sorted 0 [expr {$count - 1}]] [lrange $sorted end-[expr {$count - 1}] end]] {
    lassign $item a sink net_name
    set driver [cb_driver [[block] findNet $net_name]]
    set driver_name [expr {$driver eq "" ? "port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
    puts [format "  sink %.1f ps: %s/%s on %s from %s" $a [[$sink getInst] getName] [[$sink getMTerm] getName] $net_name $driver_name]
  }
}

proc clock_balance {} {
  set scale [cb_scale]
  lassign [cb_tree] root tree
  lassign [cb_spread $tree] low high
  puts [format "clock balance: core_clk sinks from %.1f to %.1f ps at SS (skew %.1f)" $low $high [expr {$high - $low}]]

  # step 1, twice, since a split half can still be too wide
  foreach pass {1 2} {
    set existing [cb_existing]
    global_route -start_incremental
    set splits [cb_split $tree $::clock_split_spread]
    set held [cb_hold_existing $existing]
    detailed_placement
    cb_release $held
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    lassign [cb_tree] root tree
    lassign [cb_spread $tree] low high
    puts [format "clock balance split pass %d: %d leaf nets split; sinks from %.1f to %.1f ps (skew %.1f)" $pass $splits $low $high [expr {$high - $low}]]
  }

  # Step 2 in five rounds. The first assumes a pad delay above any seen,
  # so that it falls short everywhere; the later rounds take the mean delay
  # of the pads already in and add what is still lacking. Pads are never
  # taken out, so no round may overshoot on purpose.
  set step 30.0
  foreach round {1 2 3 4 5} {
    set target [cb_latest $tree]
    set skew_before [expr {$high - $low}]
    set existing [cb_existing]
    global_route -start_incremental
    set count [cb_pad $tree $root $target $step $::clock_pad_cell $::clock_pad_floor [expr {$round == 5}]]
    set held [cb_hold_existing $existing]
    detailed_placement
    cb_release $held
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    lassign [cb_tree] root tree
    lassign [cb_spread $tree] low high
    set measured [cb_pad_delay]
    puts [format "clock balance round %d: %d pad buffers (%.1f ps each assumed, %.1f ps measured) to %.1f ps; sinks from %.1f to %.1f ps (skew %.1f)" \
      $round $count $step $measured $target $low $high [expr {$high - $low}]]
    global_route -start_incremental
    set removed [cb_check_reroutes]
    global_route -end_incremental -allow_congestion
    if {$removed} {
      cb_estimate_after_removal
    } else {
      estimate_parasitics -global_routing
    }
    if {$removed} {
      lassign [cb_tree] root tree
      lassign [cb_spread $tree] low high
      puts [format "clock balance round %d: %d cells taken out; sinks from %.1f to %.1f ps (skew %.1f)" \
        $round $removed $low $high [expr {$high - $low}]]
    }

    # A round that leaves the skew wider than it found it is undone, and the
    # balance ends there. In runs/026 the last round took the skew from 51.1
    # to 71.8 ps, with the latest sinks 27 ps past their target.
    if {$high - $low > $skew_before} {
      global_route -start_incremental
      set new_pads {}
      foreach inst [[block] getInsts] {
        set name [$inst getName]
        if {[string match clkbal_pad_* $name] && ![dict exists $existing $name]} {
          lappend new_pads $name
        }
      }
      foreach name $new_pads {
        cb_remove $name
      }
      set undone [llength $new_pads]
      global_route -end_incremental -allow_congestion
      cb_estimate_after_removal
      lassign [cb_tree] root tree
      lassign [cb_spread $tree] low high
      puts [format "clock balance round %d undone: %d pads taken out, since the skew had grown from %.1f ps; sinks from %.1f to %.1f ps (skew %.1f)" \
        $round $undone $skew_before $low $high [expr {$high - $low}]]
      cb_report_earliest $tree 5
      break
    }
    cb_report_earliest $tree 5
    if {$measured > 0} {
      set step $measured
    }
  }
}
