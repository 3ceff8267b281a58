# Wesel-TRK floorplan check on a placed database: openroad -exit scripts/check_floorplan.tcl
# (database from CHECK_DB, default build/flow/place.odb)

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/place.odb"}]
set utilization_target 0.52
set utilization_tolerance 0.01
# outline fixed at RTL freeze
set die_size {387.342 243.000}
set core_size {385.182 240.840}
set channel_range {16.0 20.0}
set spine_range {36.0 44.0}
set centre_tolerance 1.0
set halo 2.0
set signal_top_layer M7
set supply_top_layer M9

set passed 0
set failed 0
proc result {ok item detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    incr failed
    puts [format "FAIL  %-22s %s" $item $detail]
  }
}
proc finish {} {
  global passed failed
  puts "floorplan check: $passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

if {[catch {read_db $database} message]} {
  result 0 database "$database: $message"
  finish
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::units)}]
}
proc property {name} {
  set found [odb::dbDoubleProperty_find $::block $name]
  return [expr {$found eq "NULL" ? "" : [$found getValue]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set centre [um [expr {([$die xMin] + [$die xMax]) / 2.0}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# outline fixed at RTL freeze, to the nanometre
set outline_ok [expr {abs([um [$die dx]] - [lindex $die_size 0]) < 0.0005 && abs([um [$die dy]] - [lindex $die_size 1]) < 0.0005 \
  && abs([um [$core dx]] - [lindex $core_size 0]) < 0.0005 && abs([um [$core dy]] - [lindex $core_size 1]) < 0.0005}]
result $outline_ok outline [format "die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um; fixed die %s x %s, core %s x %s" \
  [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}] [um [$core dx]] [um [$core dy]] \
  {*}$die_size {*}$core_size]

# utilization of the floorplanned netlist
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set cell_area [property scan_cell_area_um2]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {$cell_area eq ""} {
  result 0 utilization "no floorplanned cell area recorded in the database"
} else {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  result [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] utilization \
    [format "(%.1f + %.1f) / %.1f um2 = %.2f%%, target %.0f%% +- %.0f%%" $cell_area $macro_area $core_area \
      [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

# macros: rows, orientation, pin sides, pins on the M4 tracks; a macro
# counts as flush when it lies less than one M4 pitch from the edge
set m4_y [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set m4_origin [lindex $m4_y 0]
set m4_pitch [expr {[lindex $m4_y 1] - $m4_origin}]
set rows [dict create north {} south {}]
set bad_edge {}
set bad_orientation {}
set off_track {}
foreach inst $macros {
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_origin) % $m4_pitch != 0} {
      lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[$core yMax] - [$box yMax] < $m4_pitch && [$box yMax] <= [$core yMax]} {
    set row north
    set allowed {MX R180}
  } elseif {[$box yMin] - [$core yMin] < $m4_pitch && [$box yMin] >= [$core yMin]} {
    set row south
    set allowed {R0 MY}
  } else {
    lappend bad_edge [$inst getName]
    continue
  }
  if {$orientation ni $allowed} {
    lappend bad_orientation "[$inst getName] $orientation"
  }
  set pins [expr {$orientation in {R0 MX} ? "W" : "E"}]
  dict lappend rows $row [list [um [$box xMin]] [um [$box xMax]] $pins [$inst getName]]
}
result [expr {[llength $macros] > 0 && ![llength $bad_edge]}] "macro rows" \
  [format "%d macros, %d north, %d south, not flush: %s" [llength $macros] \
    [llength [dict get $rows north]] [llength [dict get $rows south]] [expr {[llength $bad_edge] ? $bad_edge : "none"}]]
result [expr {![llength $bad_orientation]}] "macro orientation" \
  [expr {[llength $bad_orientation] ? "pins away from the band: $bad_orientation" : "clock and address pins face the band"}]
result [expr {[llength $macros] > 0 && ![llength $off_track]}] "macro pins on tracks" \
  [expr {[llength $off_track] ? "[llength $off_track] pins between M4 tracks: [lrange $off_track 0 4]" : "every signal pin centred on an M4 track"}]

set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  if {[$a xMin] < [$core xMin] || [$a xMax] > [$core xMax]} {
    lappend overlaps "[[lindex $macros $i] getName] outside the core"
  }
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
result [expr {![llength $overlaps]}] "macro overlap" [expr {[llength $overlaps] ? $overlaps : "none"}]

# Channels and spine. Along each row, a gap must be a channel (16 to 20 um)
# with both pin sides facing it, the spine at the centre, or zero where two
# backs abut. A macro at the end of a row whose pins face outwards needs a
# channel's width of free core beyond it.
set channel_errors {}
set channel_widths {}
set spines {}
dict for {row list} $rows {
  set sorted [lsort -real -index 0 $list]
  set widest 0.0
  set spine ""
  for {set i 0} {$i + 1 < [llength $sorted]} {incr i} {
    lassign [lindex $sorted $i] left_x0 left_x1 left_pins
    lassign [lindex $sorted [expr {$i + 1}]] right_x0 right_x1 right_pins
    set gap [expr {$right_x0 - $left_x1}]
    if {$gap > $widest} {
      set widest $gap
      set spine [list [expr {($left_x1 + $right_x0) / 2.0}] $gap $left_pins $right_pins]
    }
  }
  lappend spines $row $spine
  for {set i 0} {$i + 1 < [llength $sorted]} {incr i} {
    lassign [lindex $sorted $i] left_x0 left_x1 left_pins left_name
    lassign [lindex $sorted [expr {$i + 1}]] right_x0 right_x1 right_pins right_name
    set gap [expr {$right_x0 - $left_x1}]
    if {$gap == $widest} {
      continue
    }
    if {abs($gap) < 0.001} {
      if {$left_pins ne "W" || $right_pins ne "E"} {
        lappend channel_errors "$left_name and $right_name abut with pins between them"
      }
    } elseif {$left_pins eq "E" && $right_pins eq "W"} {
      lappend channel_widths [format %.2f $gap]
      if {$gap < [lindex $channel_range 0] || $gap > [lindex $channel_range 1]} {
        lappend channel_errors [format "%s to %s: %.2f um" $left_name $right_name $gap]
      }
    } else {
      lappend channel_errors [format "%s to %s: %.2f um gap without facing pins" $left_name $right_name $gap]
    }
  }
  lassign [lindex $sorted 0] x0 x1 pins name
  if {$pins eq "W" && $x0 - [um [$core xMin]] < [lindex $channel_range 0]} {
    lappend channel_errors "$name faces the west edge without a channel"
  }
  lassign [lindex $sorted end] x0 x1 pins name
  if {$pins eq "E" && [um [$core xMax]] - $x1 < [lindex $channel_range 0]} {
    lappend channel_errors "$name faces the east edge without a channel"
  }
}
result [expr {![llength $channel_errors]}] channels \
  [expr {[llength $channel_errors] ? $channel_errors : "widths [lsort -unique $channel_widths] um, backs abut elsewhere"}]

set spine_errors {}
set spine_report {}
foreach {row spine} $spines {
  lassign $spine middle width left_pins right_pins
  lappend spine_report [format "%s %.2f um wide at x %.2f" $row $width $middle]
  if {abs($middle - $centre) > $centre_tolerance} {
    lappend spine_errors "$row spine off the centre"
  }
  if {$width < [lindex $spine_range 0] || $width > [lindex $spine_range 1]} {
    lappend spine_errors "$row spine width"
  }
  if {$left_pins ne "E" || $right_pins ne "W"} {
    lappend spine_errors "$row spine macros do not face it"
  }
}
result [expr {![llength $spine_errors]}] spine [format "%s, die centre %.2f %s" [join $spine_report ", "] $centre $spine_errors]

# Halos: no row reaches into a macro's halo, and once cells are legalized
# none lies there. Global placement leaves cells unlegalized, so before
# detailed placement only the rows are judged.
set legalized [expr {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL)}]
set h [expr {round($halo * $units)}]
proc in_halo {box} {
  foreach macro $::macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $::h && [$m xMin] - $::h < [$box xMax] && [$box yMin] < [$m yMax] + $::h && [$m yMin] - $::h < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set row_intruders 0
foreach row [$block getRows] {
  incr row_intruders [in_halo [$row getBBox]]
}
set intruders 0
if {$legalized} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      incr intruders [in_halo [$inst getBBox]]
    }
  }
}
result [expr {$row_intruders == 0 && $intruders == 0}] halos [format "%d rows and %s within %.1f um of a macro" \
  $row_intruders [expr {$legalized ? "$intruders cells" : "no cells judged (not legalized)"}] $halo]

# pin sides
set pin_errors {}
set core_clk_x ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } else {
    set side none
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match pix_* $name]} {
    set wanted west
  } elseif {[string match res_* $name] || $name eq "irq"} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    lappend pin_errors "$name on $side"
  } elseif {$wanted eq "south"} {
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    if {abs($x - $centre) > [lindex $spine_range 1] / 2.0} {
      lappend pin_errors [format "%s outside the spine (x %.2f)" $name $x]
    }
    if {$name eq "core_clk"} {
      set core_clk_x $x
    }
  }
}
if {$core_clk_x eq "" || abs($core_clk_x - $centre) > $centre_tolerance} {
  lappend pin_errors "core_clk not at the centre of the south edge"
}
result [expr {![llength $pin_errors]}] "pin sides" \
  [expr {[llength $pin_errors] ? [lrange $pin_errors 0 9] : [format "pix west, res and irq east, the rest south in the spine, core_clk at x %.2f" $core_clk_x]}]

# routing layers
set tech [[ord::get_db] getTech]
set top_signal 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [odb::getWireShapes $wire] {
      set top_signal [expr {max($top_signal, [[$shape getTechLayer] getRoutingLevel])}]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set top_signal [expr {max($top_signal, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set signal_limit [[$tech findLayer $signal_top_layer] getRoutingLevel]
set settings_top [expr {[info exists ::env(FLOW_MAX_ROUTING_LAYER)] ? $::env(FLOW_MAX_ROUTING_LAYER) : ""}]
set top_signal_name [[$tech findRoutingLayer $top_signal] getName]
result [expr {$top_signal > 0 && $top_signal <= $signal_limit && ($settings_top eq "" || $settings_top eq $signal_top_layer)}] \
  "signal layers" "highest signal shape on $top_signal_name, flow limit [expr {$settings_top eq "" ? "not given" : $settings_top}], allowed $signal_top_layer"

set supply_top ""
set supply_pins {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$supply_top eq "" || $level > $supply_top} {
        set supply_top $level
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_limit [[$tech findLayer $supply_top_layer] getRoutingLevel]
set supply_pin_layers [lsort -unique $supply_pins]
result [expr {$supply_top eq $supply_limit && $supply_pin_layers eq $supply_top_layer}] "supply layers" \
  "top supply layer [expr {$supply_top eq "" ? "none" : [[$tech findRoutingLayer $supply_top] getName]}], block pins on [expr {[llength $supply_pin_layers] ? $supply_pin_layers : "none"}]"

# scan: every flop but the recorded exceptions is a scan flop on scan_en
proc driver_through_buffers {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]] || [string match HB* [$master getName]]} {
      set iterm [[$driver getInst] findITerm A]
      continue
    }
    return "inst [[$driver getInst] getName] [[$driver getMTerm] getName]"
  }
  return ""
}
set plain {}
set exempt {}
set scan_flops {}
set off_enable {}
set stitched 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set is_exempt [expr {[odb::dbBoolProperty_find $inst scan_exempt] ne "NULL"}]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[driver_through_buffers [$inst findITerm SE]] ne "port scan_en"} {
      lappend off_enable [$inst getName]
    }
    set si_driver [driver_through_buffers [$inst findITerm SI]]
    if {$si_driver ne "inst [$inst getName] QN"} {
      incr stitched
    }
  } elseif {$is_exempt} {
    lappend exempt $inst
  } else {
    lappend plain "[$inst getName] ($master)"
  }
}
set reset_sync 0
foreach inst $exempt {
  if {[string match *u_core_rst_sync* [$inst getName]]} {
    incr reset_sync
  }
}
result [expr {[llength $scan_flops] > 0 && ![llength $plain] && ![llength $off_enable]}] "scan flops" \
  [format "%d scan flops, %d kept plain (%d reset synchronizer, %d synchronizer first stages), %d other plain flops %s, %d not on scan_en" \
    [llength $scan_flops] [llength $exempt] $reset_sync [expr {[llength $exempt] - $reset_sync}] [llength $plain] \
    [lrange $plain 0 4] [llength $off_enable]]

# The clock port behind a clock pin, through buffers, inverters and clock
# gates. Before the tree a clock net has thousands of pins, so the answer
# is kept per net.
proc clock_port {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists ::clock_port_of($key)]} {
    set ::clock_port_of($key) [clock_port_traced $iterm]
  }
  return $::clock_port_of($key)
}

proc clock_port_traced {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# SI pins and ports that a net reaches through buffers
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {([string match BUF* $master] || [string match HB* $master]) && [[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Walk each chain from its scan_in port: one SI load per link, one clock
# domain per chain, no excepted flop, and every scan flop on exactly one chain.
set require_chains [expr {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS)}]
if {$require_chains || $stitched} {
  set chain_errors {}
  set on_chain [dict create]
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set expected [expr {$chain < 15 ? "core_clk" : "fabric_clk"}]
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_errors "no net on scan_in\[$chain\]"
      continue
    }
    set loads [scan_loads [$bterm getNet]]
    set length 0
    while {[llength $loads] == 1 && ![string match "port *" [lindex $loads 0]]} {
      set inst [lindex $loads 0]
      if {[dict exists $on_chain [$inst getName]]} {
        lappend chain_errors "[$inst getName] twice on the chains"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set domain [clock_port [$inst findITerm CLK]]
      if {$domain ne $expected} {
        lappend chain_errors "chain $chain: [$inst getName] on '$domain', not $expected"
      }
      set loads [scan_loads [[$inst findITerm QN] getNet]]
      set loads [lsearch -all -inline -not -glob $loads "port *"]
    }
    if {[llength $loads] > 1} {
      lappend chain_errors "chain $chain forks after $length flops"
    }
    if {$length == 0} {
      lappend chain_errors "chain $chain is empty"
    }
    lappend lengths $length
  }
  set missing [expr {[llength $scan_flops] - [dict size $on_chain]}]
  if {$missing} {
    lappend chain_errors "$missing scan flops on no chain"
  }
  set detail [expr {[llength $chain_errors] ? [lrange $chain_errors 0 4] : \
    "16 chains, [dict size $on_chain] flops, lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"}]
  result [expr {![llength $chain_errors]}] "scan chains" $detail
} else {
  puts "note  scan chains           not stitched yet, every SI is tied to its own QN; not counted"
}

finish
