# Wesel-TRK scan stitching: 16 chains ordered by placement, each ending in its scan tail

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/global.odb

set core_chains 15
set chain_count [expr {$core_chains + 1}]

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no net on port $name"
  }
  return [$bterm getNet]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# whether a net reaches a port through at most a few cells
proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [is_sequential [$inst getMaster]]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Serpentine order in an even number of vertical strips, so that a chain
# starts and ends at the bottom of its group, next to the scan pins.
proc serpentine {flops} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs [lsort -integer [lmap flop $flops {lindex $flop 1}]]
  set ys [lsort -integer [lmap flop $flops {lindex $flop 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set strips [expr {2 * max(1, round(sqrt($count * $width / (3.0 * $height)) / 2.0))}]
  set strips [expr {min($strips, max(1, $count))}]
  set by_x [lsort -integer -index 1 $flops]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 2 [lrange $by_x $first $last]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# scan ports
set scan_enable_net [port_net scan_en]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_net($chain) [port_net "scan_in\[$chain\]"]
  port_net "scan_out\[$chain\]"
}

# the scan tails: the one scan flop whose D samples scan_in[i]
set tails [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set found {}
  lassign [loads_through_repeaters $scan_in_net($chain)] loads
  foreach load $loads {
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "D" && [string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "scan_in\[$chain\] reaches the D pin of [llength $found] scan flops, not one tail"
  }
  set tail($chain) [lindex $found 0]
  dict set tails [$tail($chain) getName] $chain
}

# scan flops by clock domain
set core_flops {}
set fabric_flops {}
set unplaced 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![string match SDFH* [$master getName]]} {
    if {[is_sequential $master] && ![$master isBlock] && [odb::dbBoolProperty_find $inst scan_exempt] eq "NULL"} {
      fail "plain flop [$inst getName] is not marked scan_exempt"
    }
    continue
  }
  set name [$inst getName]
  if {[odb::dbBoolProperty_find $inst scan_exempt] ne "NULL"} {
    fail "$name is a scan flop but marked scan_exempt"
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable_net} {
    fail "$name has SE off scan_en"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {[dict exists $tails $name]} {
    set tail_domain([dict get $tails $name]) $domain
    continue
  }
  lassign [center $inst] x y
  switch -- $domain {
    core_clk {lappend core_flops [list $inst $x $y]}
    fabric_clk {lappend fabric_flops [list $inst $x $y]}
    default {fail "$name is clocked from '$domain', not from core_clk or fabric_clk"}
  }
}
if {$unplaced} {
  fail "$unplaced scan flops are not placed"
}
puts [format "scan flops: %d on core_clk, %d on fabric_clk, %d tails" \
  [llength $core_flops] [llength $fabric_flops] [dict size $tails]]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
  if {$tail_domain($chain) ne $expected} {
    fail "scan tail [$tail($chain) getName] of chain $chain is on $tail_domain($chain), not $expected"
  }
  if {![reaches_port [[$tail($chain) findITerm QN] getNet] "scan_out\[$chain\]" 3]} {
    fail "scan tail [$tail($chain) getName] does not drive scan_out\[$chain\]"
  }
}

# Split the core flops into a grid of groups of equal count, columns by x
# and rows by y within each column, with cells about as wide as high.
set core_box [[block] getCoreArea]
set core_width [expr {[$core_box xMax] - [$core_box xMin]}]
set core_height [expr {[$core_box yMax] - [$core_box yMin]}]
set best ""
for {set columns 1} {$columns <= $core_chains} {incr columns} {
  if {$core_chains % $columns} {
    continue
  }
  set rows [expr {$core_chains / $columns}]
  set skew [expr {abs(log(($core_width / double($columns)) / ($core_height / double($rows))))}]
  if {$best eq "" || $skew < [lindex $best 0]} {
    set best [list $skew $columns $rows]
  }
}
lassign $best -> columns rows

set core_count [llength $core_flops]
set by_x [lsort -integer -index 1 $core_flops]
set chain 0
for {set column 0} {$column < $columns} {incr column} {
  set column_flops [lrange $by_x [expr {$column * $core_count / $columns}] [expr {($column + 1) * $core_count / $columns - 1}]]
  set column_count [llength $column_flops]
  set by_y [lsort -integer -index 2 $column_flops]
  for {set row 0} {$row < $rows} {incr row} {
    set group [lrange $by_y [expr {$row * $column_count / $rows}] [expr {($row + 1) * $column_count / $rows - 1}]]
    set order($chain) [serpentine $group]
    incr chain
  }
}
set order($core_chains) [serpentine $fabric_flops]

# stitch: scan_in, the ordered flops, then the tail
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend order($chain) $tail($chain)
  set previous $scan_in_net($chain)
  foreach inst $order($chain) {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
}

# Walk every chain again from its port: each net must feed exactly one SI
# pin, and the walk must reach the tail with every scan flop seen once.
set scan_total 0
foreach inst [[block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_total
  }
}
set seen [dict create]
set chain_file [open $build/scan_chains.txt w]
puts $chain_file "# scan chain order written by flow/scripts/scan_stitch.tcl from $build/global.odb"
puts $chain_file "# chain position instance domain"
set lengths {}
set wire_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set expected [expr {$chain < $core_chains ? "core_clk" : "fabric_clk"}]
  set net $scan_in_net($chain)
  set position 0
  set pin_box [[[block] findBTerm "scan_in\[$chain\]"] getBBox]
  set here [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set wire 0
  while 1 {
    set pins {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
    if {[llength $pins] != 1} {
      fail "chain $chain, position $position: net [$net getName] feeds [llength $pins] SI pins"
    }
    set inst [[lindex $pins 0] getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      fail "chain $chain passes $name twice"
    }
    dict set seen $name $chain
    set domain [clock_source [$inst findITerm CLK]]
    if {$domain ne $expected} {
      fail "chain $chain mixes domains: $name is on $domain"
    }
    puts $chain_file "$chain $position $name $domain"
    set next [center $inst]
    incr wire [expr {abs([lindex $next 0] - [lindex $here 0]) + abs([lindex $next 1] - [lindex $here 1])}]
    set here $next
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_position $position
    incr position
    if {$inst eq $tail($chain)} {
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$position < 2} {
    fail "chain $chain holds no flop but its tail"
  }
  lappend lengths $position
  lappend wire_lengths [um $wire]
  odb::dbIntProperty_create [block] "scan_chain_length_$chain" $position
}
close $chain_file

if {[dict size $seen] != $scan_total} {
  fail "[expr {$scan_total - [dict size $seen]}] of $scan_total scan flops are left off the chains"
}

set core_lengths [lrange $lengths 0 end-1]
puts [format "stitched %d scan flops into %d chains (%d x %d core groups)" $scan_total $chain_count $columns $rows]
puts [format "core chains 0-%d: length %d to %d" [expr {$core_chains - 1}] \
  [tcl::mathfunc::min {*}$core_lengths] [tcl::mathfunc::max {*}$core_lengths]]
puts [format "fabric chain %d: length %d" $core_chains [lindex $lengths end]]
puts "chain lengths: $lengths"
puts "chain wire, scan_in to tail, Manhattan (um): [lmap wire $wire_lengths {format %.0f $wire}]"
puts "chain order in $build/scan_chains.txt"

write_db $build/stitch.odb
