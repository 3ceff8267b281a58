# Wesel-TRK metric scripts: database, cell classes, clock arrivals and verdicts

source [file join [file dirname [info script]] .. .. flow scripts common.tcl]

set figures_failed 0

# One line per figure. The limit is "max N", "below N", "within A B" or
# "info"; the make fragment copies these lines into the summary.
proc figure {name value unit limit {detail ""}} {
  lassign $limit kind first second
  switch -- $kind {
    max {set ok [expr {$value <= $first}]}
    below {set ok [expr {$value < $first}]}
    within {set ok [expr {$value >= $first && $value <= $second}]}
    info {set ok 1}
    default {fail "figure $name has no limit kind $kind"}
  }
  set verdict [expr {$kind eq "info" ? "info" : ($ok ? "pass" : "FAIL")}]
  if {$kind eq "info"} {
    set limit -
  }
  if {!$ok} {
    incr ::figures_failed
  }
  set digits [expr {$unit eq "" ? 3 : 2}]
  puts [string trimright [format "figure %-30s %9.*f %-3s %-18s %-4s %s" $name $digits $value $unit $limit $verdict $detail]]
}

proc finish {} {
  if {$::figures_failed} {
    puts "figures over their limits: $::figures_failed"
    exit 1
  }
  puts "every figure within its limit"
  exit 0
}

proc metrics_database {} {
  if {![info exists ::env(METRICS_DB)] || $::env(METRICS_DB) eq ""} {
    fail "METRICS_DB is not set"
  }
  set path $::env(METRICS_DB)
  if {![file readable $path]} {
    fail "no database $path"
  }
  return $path
}

# Standard cells are every instance but macros, well taps and spacers. The
# kit's fillers and decaps are both CLASS CORE SPACER.
proc is_standard_cell {master} {
  set type [$master getType]
  return [expr {[string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

proc standard_cells {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[is_standard_cell [$inst getMaster]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    fail "the database has no standard cells"
  }
  return $found
}

# Hold repair names its buffers hold<n>, and HB cells are the kit's delay
# cells. The name alone is not enough because RTL registers such as
# hold_ring and hold_a start with "hold" too.
proc is_hold_cell {inst} {
  set master [$inst getMaster]
  set leaf [lindex [split [$inst getName] /] end]
  return [expr {([regexp {^hold\d+$} $leaf] && [is_repeater $master]) || [string match HB* [$master getName]]}]
}

proc percent {part whole} {
  return [expr {100.0 * $part / $whole}]
}

# Timing at one corner

proc metrics_corner {} {
  set corner [expr {[info exists ::env(METRICS_CORNER)] ? $::env(METRICS_CORNER) : ""}]
  if {$corner ni {slow typical fast}} {
    fail "METRICS_CORNER must be slow, typical or fast, not '$corner'"
  }
  return $corner
}

# Parasitics: METRICS_PARASITICS is "auto" (default: the SPEF beside the
# database if there is one, else placement estimates) or "global_route"
# (estimates from the global routes stored in the database, which must
# have them).
proc metrics_parasitics {} {
  set kind [expr {[info exists ::env(METRICS_PARASITICS)] && $::env(METRICS_PARASITICS) ne "" ? $::env(METRICS_PARASITICS) : "auto"}]
  if {$kind ni {auto global_route}} {
    fail "METRICS_PARASITICS must be auto or global_route, not '$kind'"
  }
  return $kind
}

# Only the one corner is defined, so that every arrival that OpenSTA
# reports belongs to it.
proc load_corner {database corner} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  suppress_message STA 1111
  define_corners $corner
  set libraries [dict get [list slow $::env(FLOW_SLOW_LIBS) typical $::env(FLOW_TYP_LIBS) fast $::env(FLOW_FAST_LIBS)] $corner]
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
  read_db $database

  source $::env(FLOW_RC_TCL)
  set ::clock_tree_built 1
  read_constraints $::env(FLOW_FUNC_SDC)
  set_propagated_clock [all_clocks]

  # SPEF beside the database, named <stage>_<corner>.spef
  set spef "[file rootname $database]_$corner.spef"
  if {[metrics_parasitics] eq "global_route"} {
    if {![grt::have_routes]} {
      fail "METRICS_PARASITICS is global_route, but $database holds no global routes"
    }
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -global_routing
    set ::parasitics "global-route parasitics"
    puts "parasitics: estimated from the global routes in $database"
  } elseif {[file exists $spef]} {
    read_spef -corner $corner $spef
    set ::parasitics "SPEF"
    puts "parasitics: $spef"
  } else {
    estimate_parasitics -placement
    set ::parasitics "estimated parasitics"
    puts "parasitics: estimated from placement, no $spef"
  }
}

proc is_clock_repeater {master} {
  return [expr {[is_repeater $master] || [string match CKINVDC* [$master getName]]}]
}

# The buffers, inverters and clock gates of a clock from its port, and the
# pins it reaches beyond them. A repeater with nothing on its output is a
# dummy load that CTS added for balance.
proc clock_network {port_name} {
  set port [[block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no net on port $port_name"
  }
  set repeaters 0
  set dummies 0
  set gates 0
  set sinks {}
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_clock_repeater $master]} {
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} {
          incr dummies
          continue
        }
        incr repeaters
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        set out [$inst findITerm GCLK]
      } else {
        lappend sinks [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      if {[$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
  return [list $repeaters $dummies $gates $sinks]
}

# Late arrival of the rising edge in ps, {register {pin ps ...} macro {...}}
proc clock_arrivals {clock_name} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "no clock $clock_name"
  }
  if {![$clock is_propagated]} {
    fail "$clock_name is not propagated"
  }
  lassign [clock_network $clock_name] repeaters dummies gates sinks
  puts "$clock_name network: $repeaters buffers and inverters, $dummies dummy loads, $gates clock gates, [llength $sinks] sink pins"
  if {!$repeaters} {
    fail "$clock_name reaches its [llength $sinks] sinks through no buffer, so there is no clock tree to measure"
  }

  set pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
  set rising [all_registers -rise_clock $clock_name -edge_triggered -clock_pins]
  if {[llength $rising] != [llength $pins]} {
    fail "[expr {[llength $pins] - [llength $rising]}] registers on $clock_name do not take its rising edge"
  }

  # Every pin that the network reaches must be timed as a register clock
  # pin. Names are compared without the escapes, which differ between the
  # database and OpenSTA.
  set timed [dict create]
  foreach pin $pins {
    dict set timed [string map {\\ ""} [get_full_name $pin]] 1
  }
  set untimed {}
  foreach sink $sinks {
    if {![dict exists $timed $sink]} {
      lappend untimed $sink
    }
  }
  if {[llength $untimed] || [llength $sinks] != [llength $pins]} {
    fail "$clock_name reaches [llength $sinks] pins and times [llength $pins] register clock pins; not timed: [lrange $untimed 0 4]"
  }

  set macro_masters [dict create]
  foreach inst [macro_instances] {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
  set scale [expr {[sta::unit_scale time] / 1e-12}]
  set arrivals [dict create register {} macro {}]
  foreach pin $pins {
    set group [expr {[dict exists $macro_masters [[[$pin instance] cell] name]] ? "macro" : "register"}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no $clock_name arrival at [get_full_name $pin]: '$arrival'"
    }
    dict lappend arrivals $group [get_full_name $pin] [expr {$arrival * $scale}]
  }

  set macro_count [llength [macro_instances]]
  set macro_pins [expr {[llength [dict get $arrivals macro]] / 2}]
  set register_pins [expr {[llength [dict get $arrivals register]] / 2}]
  puts "$clock_name sinks timed: $register_pins register clock pins, $macro_pins SRAM clock pins"
  if {$macro_pins != $macro_count} {
    fail "$clock_name reaches $macro_pins SRAM clock pins, the database has $macro_count SRAMs"
  }
  if {!$register_pins} {
    fail "$clock_name reaches no register"
  }
  return $arrivals
}

# {min max mean min_pin max_pin} of a {pin ps ...} list
proc spread {arrivals} {
  set low Inf
  set high -Inf
  set sum 0.0
  foreach {pin time} $arrivals {
    if {$time < $low} {
      set low $time
      set low_pin $pin
    }
    if {$time > $high} {
      set high $time
      set high_pin $pin
    }
    set sum [expr {$sum + $time}]
  }
  return [list $low $high [expr {$sum / ([llength $arrivals] / 2)}] $low_pin $high_pin]
}
