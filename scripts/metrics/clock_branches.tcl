# core_clk latency per branch at one corner (METRICS_CORNER): one row per
# clock gate and for the free-running root, with the sinks behind it, their
# earliest, mean and latest arrival and the buffer levels on the way.
# Information only; the limits are judged by clock_skew.tcl and
# insertion_delay.tcl.

source [file join [file dirname [info script]] metrics.tcl]

set database [metrics_database]
set corner [metrics_corner]
load_corner $database $corner
puts "database: $database, corner $corner, $::parasitics"

set arrivals [clock_arrivals core_clk]
set arrival_of [dict create]
foreach {pin time} [concat [dict get $arrivals register] [dict get $arrivals macro]] {
  dict set arrival_of [string map {\\ ""} $pin] $time
}

# The branch of a sink is the last clock gate on its way from the port, or
# the root buffer of the free-running registers, or the port itself.
proc branch_sinks {net branch depth result_var} {
  upvar $result_var result
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_clock_repeater $master]} {
      set out [$inst findITerm Y]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        continue
      }
      set next_branch [expr {[$inst getName] eq "core_clk_free_root" ? "free-running (core_clk_free_root)" : $branch}]
      branch_sinks [$out getNet] $next_branch [expr {$depth + 1}] result
    } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [$inst findITerm GCLK]
      if {[$out getNet] ne "NULL"} {
        branch_sinks [$out getNet] "gate [$inst getName]" 0 result
      }
    } else {
      dict lappend result $branch [list [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] $depth]
    }
  }
}
set port [[block] findBTerm core_clk]
set branches [dict create]
branch_sinks [$port getNet] "port core_clk" 0 branches

puts [format "%-48s %6s %8s %8s %8s %8s %7s" branch sinks earliest mean latest spread levels]
set rows {}
dict for {branch sinks} $branches {
  set times {}
  set levels {}
  foreach sink $sinks {
    lassign $sink pin depth
    if {[dict exists $arrival_of $pin]} {
      lappend times $pin [dict get $arrival_of $pin]
      lappend levels $depth
    }
  }
  if {![llength $times]} {
    continue
  }
  lassign [spread $times] low high mean low_pin high_pin
  lappend rows [list $branch [llength $sinks] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $low_pin $high_pin]
}
foreach row [lsort -real -decreasing -index 4 $rows] {
  lassign $row branch count low mean high spread min_level max_level low_pin high_pin
  puts [format "%-48s %6d %8.1f %8.1f %8.1f %8.1f %3d-%-3d" $branch $count $low $mean $high $spread $min_level $max_level]
  puts [format "    earliest %s, latest %s" $low_pin $high_pin]
}
finish
