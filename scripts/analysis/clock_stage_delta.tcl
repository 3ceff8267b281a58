# Analysis (information only): core_clk arrival at each clock buffer and gate input
# at SS, placement estimates against global-route parasitics, largest changes first.
# make -C flow run SCRIPT=$PWD/scripts/analysis/clock_stage_delta.tcl METRICS_DB=<global-routed database>
source [file join [file dirname [info script]] .. metrics metrics.tcl]
load_corner $::env(METRICS_DB) slow
set block [block]
# tree: every clock repeater and clock-gate input pin, with its net and fanout
set stages {}
proc walk {net parent_pin} {
  global stages
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]; set m [$inst getMaster]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[is_clock_repeater $m]} {
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      lappend stages [list $pin [$net getName] [llength [$net getITerms]]]
      walk [$out getNet] $pin
    } elseif {[string match ICG* [$m getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend stages [list $pin [$net getName] [llength [$net getITerms]]]
      walk [[$inst findITerm GCLK] getNet] $pin
    }
  }
}
walk [[$block findBTerm core_clk] getNet] ""
set scale [expr {[sta::unit_scale time] / 1e-12}]
proc arr {pin} { return [expr {[get_property [get_pins $pin] arrival_max_rise] * $::scale}] }
set before [dict create]
foreach s $stages { dict set before [lindex $s 0] [arr [lindex $s 0]] }
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -global_routing
set rows {}
foreach s $stages {
  lassign $s pin net fanout
  set a [dict get $before $pin]; set b [arr $pin]
  lappend rows [list $pin $net $fanout $a $b [expr {$b - $a}]]
}
puts "clock repeater and gate inputs: [llength $rows]"
puts [format "%-50s %-36s %5s %8s %8s %8s" pin net fanout place grt delta]
foreach r [lrange [lsort -real -decreasing -index 5 $rows] 0 40] {
  puts [format "%-50s %-36s %5d %8.1f %8.1f %8.1f" {*}$r]
}
set sum 0; foreach r $rows { set sum [expr {$sum + [lindex $r 5]}] }
puts [format "mean delta %.1f ps" [expr {$sum / [llength $rows]}]]
