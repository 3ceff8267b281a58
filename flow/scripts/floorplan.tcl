# Wesel-TRK floorplan: outline, macro rows, pins, halos, blockages, regions, taps

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/synth.odb
read_constraints $::env(FLOW_FUNC_SDC)
require_constrained

set site_name $::env(FLOW_SITE)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]

# Netlist area as floorplanned: standard cells after scan replacement, no taps
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set netlist_area $cell_area
set exceptions [scan_exceptions]
set scan_delta 0.0
set scan_count 0
foreach inst [[block] getInsts] {
  set scan_master [scan_master_for [[$inst getMaster] getName]]
  if {$scan_master eq "" || $inst in $exceptions} {
    continue
  }
  set new [[ord::get_db] findMaster $scan_master]
  set scan_delta [expr {$scan_delta + [master_area $new] - [master_area [$inst getMaster]]}]
  incr scan_count
}
set cell_area [expr {$cell_area + $scan_delta}]
puts [format "netlist cells %.1f um2, scan replacement of %d flops adds %.1f um2, macros %.1f um2" \
  $netlist_area $scan_count $scan_delta $macro_area]

# Outline fixed at RTL freeze (52% utilization at 1.6:1 for the netlist of
# that freeze): the core and die sizes are inputs, so that no later netlist
# change moves them; utilization is reported against them.
set utilization $::env(PLAN_UTILIZATION)
set core_width $::env(PLAN_CORE_WIDTH)
set core_height $::env(PLAN_CORE_HEIGHT)
set margin [expr {4 * $row_height}]
foreach {name value pitch} [list core_width $core_width $site_width core_height $core_height $row_height] {
  set steps [expr {$value / $pitch}]
  if {abs($steps - round($steps)) > 1e-6} {
    error "$name $value um is not a whole number of sites or rows ($pitch um)"
  }
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set actual_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "core %.3f x %.3f um (%.0f um2), die %.3f x %.3f um (%.1f um2), utilization %.2f%% (planned %.0f%%)" \
  $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100.0 * $actual_utilization}] [expr {100.0 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro rows. Pairs face each other across a channel and stand back to back
# with the next pair. F4, F5, N4 and N5 face the spine.
set roles [macro_roles]
set channel $::env(PLAN_CHANNEL)
set spine $::env(PLAN_SPINE)
set channels $::env(NUM_CHANNELS)
set macro_width [um [[[dict get $roles F0] getMaster] getWidth]]
set macro_height [um [[[dict get $roles F0] getMaster] getHeight]]
set core_left $margin
set core_bottom $margin
set core_top [expr {$margin + $core_height}]
set centre [expr {$margin + $core_width / 2.0}]
set band [expr {$core_height - 2 * $macro_height}]

# Each row lists {role pin_side} from the spine outwards. The west half holds
# one channel more than half of the banks, so that both halves of the north
# row carry the same number of macros.
set west_count [expr {($channels + 3) / 2}]
set east_count [expr {$channels - $west_count}]
set layout {}
foreach {row prefix extras} {north F {D SF} south N {SN}} {
  set west {}
  set side E
  for {set index [expr {$west_count - 1}]} {$index >= 0} {incr index -1} {
    lappend west [list $prefix$index $side]
    set side [expr {$side eq "E" ? "W" : "E"}]
  }
  set east {}
  set side W
  for {set index $west_count} {$index < $channels} {incr index} {
    lappend east [list $prefix$index $side]
    set side [expr {$side eq "E" ? "W" : "E"}]
  }
  foreach role $extras {
    lappend east [list $role $side]
    set side [expr {$side eq "E" ? "W" : "E"}]
  }
  dict set layout $row west $west
  dict set layout $row east $east
}

# x of each macro: walking away from the spine, a gap of one channel opens
# wherever the next macro's pins face the previous one's.
set placements {}
set row_span 0.0
dict for {row sides} $layout {
  foreach direction {west east} {
    set sequence [dict get $sides $direction]
    set edge [expr {$direction eq "west" ? $centre - $spine / 2.0 : $centre + $spine / 2.0}]
    set step [expr {$direction eq "west" ? -1 : 1}]
    set previous ""
    foreach item $sequence {
      lassign $item role side
      # pins facing back towards the previous macro need a channel
      set toward [expr {$direction eq "west" ? "E" : "W"}]
      if {$previous ne "" && $side eq $toward} {
        set edge [expr {$edge + $step * $channel}]
      }
      if {$direction eq "west"} {
        set x [expr {$edge - $macro_width}]
      } else {
        set x $edge
      }
      set edge [expr {$edge + $step * $macro_width}]
      lappend placements [list $role $row $side $x]
      set previous $role
    }
    # a last macro whose pins face outwards keeps its own channel
    set away [expr {$direction eq "west" ? "W" : "E"}]
    if {$side eq $away} {
      set edge [expr {$edge + $step * $channel}]
    }
    dict set extent $row $direction $edge
  }
}
set west_edge [expr {min([dict get $extent north west], [dict get $extent south west])}]
set east_edge [expr {max([dict get $extent north east], [dict get $extent south east])}]
set side_margin [expr {min($west_edge - $core_left, $margin + $core_width - $east_edge)}]
puts [format "macro rows span %.2f um, %.2f um left at the narrower end, band %.2f um" \
  [expr {$east_edge - $west_edge}] $side_margin $band]
if {$side_margin < 10.0} {
  fail "the macro rows need [format %.1f [expr {$east_edge - $west_edge + 20.0}]] um of core width"
}
if {$band < 20.0} {
  fail [format "the band between the macro rows is %.1f um, under 20 um" $band]
}

# The macro pins are 24 nm squares on M4. Between two M4 tracks the router
# finds no access to them, so each macro moves inward by less than a track
# pitch until its pins sit on the tracks.
set m4_tracks [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_y [$m4_tracks getGridY]
set m4_origin [lindex $m4_y 0]
set m4_pitch [expr {[lindex $m4_y 1] - $m4_origin}]

proc signal_pin_y {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  fail "[$inst getName] has no signal pin"
}

proc track_shift {inst direction} {
  global m4_origin m4_pitch
  set offset [expr {([signal_pin_y $inst] - $m4_origin) % $m4_pitch}]
  if {$offset == 0} {
    return 0
  }
  return [expr {$direction > 0 ? $m4_pitch - $offset : -$offset}]
}

foreach placement $placements {
  lassign $placement role row side x
  set inst [dict get $roles $role]
  set height [um [[$inst getMaster] getHeight]]
  # the clock, address and control pins sit at the top of an upright macro
  if {$row eq "north"} {
    set y [expr {$core_top - $height}]
    set orientation [expr {$side eq "W" ? "MX" : "R180"}]
  } else {
    set y $core_bottom
    set orientation [expr {$side eq "W" ? "R0" : "MY"}]
  }
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  set shift [track_shift $inst [expr {$row eq "north" ? -1 : 1}]]
  $inst setLocation [dbu $x] [expr {[dbu $y] + $shift}]
  $inst setPlacementStatus FIRM
  puts [format "%-4s %-36s %-5s x %8.3f y %8.3f pins %s" $role [$inst getName] $orientation $x [expr {$y + [um $shift]}] $side]
}

# Macro legality: inside the core, on the grid, no overlap, flush with an edge
set core [[block] getCoreArea]
set boxes {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {[$box yMin] - [$core yMin] >= $m4_pitch && [$core yMax] - [$box yMax] >= $m4_pitch} {
    fail "[$inst getName] is not flush with the north or south core edge"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [$inst getName] $box
}

# Rows end a halo away from the macros, and taps go in
set halo $::env(PLAN_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master $::env(FLOW_TAP_CELL) -endcap_master $::env(FLOW_TAP_CELL)

# Soft blockages at the channel mouths keep the band ends of the channels
# free for the wires into the macro pins.
set mouth 6.0
foreach placement $placements {
  lassign $placement role row side x
  set inst [dict get $roles $role]
  set box [$inst getBBox]
  set left [expr {$side eq "E" ? [um [$box xMax]] + $halo : [um [$box xMin]] - $channel + $halo}]
  set right [expr {$left + $channel - 2 * $halo}]
  if {$row eq "north"} {
    set bottom [expr {[um [$box yMin]] - $mouth}]
    set top [um [$box yMin]]
  } else {
    set bottom [um [$box yMax]]
    set top [expr {$bottom + $mouth}]
  }
  if {$left < [um [$core xMin]] || $right > [um [$core xMax]]} {
    continue
  }
  set blockage [odb::dbBlockage_create [block] [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
  $blockage setSoft
}

# Pins: pixel stream west, result stream and interrupt east, the rest in the
# spine on the south edge with core_clk at its centre
set spine_left [expr {$centre - $spine / 2.0 + 2.0}]
set spine_right [expr {$centre + $spine / 2.0 - 2.0}]
set_io_pin_constraint -pin_names [get_ports {pix_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {res_* irq}] -region right:*
set south [get_ports {ahb_* fabric_clk core_rst_n fabric_rst_n scan_*}]
set_io_pin_constraint -pin_names $south -region bottom:$spine_left-$spine_right
place_pin -pin_name core_clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.084} -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# Placement regions for the units that serve the pins: the AHB slave in the
# spine, the pixel front end at the west end of the band, the result stream
# at the east end. Each region holds its unit's area at the density cap.
# They are off by default because global placement diverges with them
# (GPL-0305, negative region utilization).
set density $::env(PLAN_DENSITY)
set unit_regions [expr {$::env(PLAN_REGIONS) ? {u_regs spine u_hog west u_result east} : {}}]
proc unit_area {prefix} {
  set area 0.0
  set members {}
  foreach inst [[block] getInsts] {
    if {[string match $prefix/* [$inst getName]]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
      lappend members $inst
    }
  }
  return [list $area $members]
}
set band_bottom [expr {$core_bottom + $macro_height + $halo}]
set band_top [expr {$core_top - $macro_height - $halo}]
set band_height [expr {$band_top - $band_bottom}]
foreach {unit anchor} $unit_regions {
  lassign [unit_area $unit] area members
  if {![llength $members]} {
    fail "no cells of $unit for its placement region"
  }
  set budget [expr {$area / $density}]
  switch $anchor {
    spine {
      set width [expr {$spine - 2 * $halo}]
      set left [expr {$centre - $width / 2.0}]
      set bottom $core_bottom
      set top [expr {$bottom + max($budget / $width, 10.0)}]
      set right [expr {$left + $width}]
    }
    west {
      set left $core_left
      set right [expr {$left + max($budget / $band_height, 10.0)}]
      set bottom $band_bottom
      set top $band_top
    }
    east {
      set right [expr {$margin + $core_width}]
      set left [expr {$right - max($budget / $band_height, 10.0)}]
      set bottom $band_bottom
      set top $band_top
    }
  }
  set region [odb::dbRegion_create [block] $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  set group [odb::dbGroup_create $region $unit]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %-9s %4d cells, %7.1f um2, box %.1f %.1f %.1f %.1f (%.0f um2 at %.0f%%)" $unit \
    [llength $members] $area $left $bottom $right $top [expr {($right - $left) * ($top - $bottom)}] [expr {100 * $density}]]
}

# figures for the later stages and the floorplan check
set_property_double plan_cell_area_um2 $cell_area
set_property_double plan_macro_area_um2 $macro_area
set_property_double plan_utilization $utilization
set_property_double plan_actual_utilization $actual_utilization
set_property_double plan_channel_um $channel
set_property_double plan_spine_um $spine
set_property_double plan_halo_um $halo
set_property_double plan_density $density

write_db $build/floorplan.odb
