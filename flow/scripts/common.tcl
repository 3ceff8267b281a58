# Wesel-TRK: set-up shared by the openroad stages

set build $::env(FLOW_BUILD)
set num_cores $::env(NUM_CORES)
set_thread_count $num_cores

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

proc read_libraries {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  # The RVT fast views lack some XOR arcs of the slow ones; RVT is only
  # loaded for the port drivers and never placed.
  suppress_message STA 1111
  define_corners slow fast
  foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_physical {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
  }
}

proc load_stage {odb} {
  read_libraries
  read_db $odb
}

# Any warning while the SDC is read (a name that matches nothing, an empty
# object list) stops the flow.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts $log
  if {$failed} {
    fail "reading $sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[?WARNING.*$|^Warning:.*$} $log]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings while reading $sdc"
  }
}

proc require_constrained {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set log [utl::redirectStringEnd]
  puts $log
  if {[regexp -line {^Warning: There (is|are) \d+ (unconstrained endpoints?|unclocked register|.*)} $log] || \
      [regexp -nocase {unconstrained endpoint} $log]} {
    fail "check_setup found problems"
  }
  if {[string trim $log] ne ""} {
    fail "check_setup found problems"
  }
}

proc set_flow_dont_use {} {
  foreach pattern $::env(FLOW_DONT_USE) {
    if {[string match SDF* $pattern]} {
      continue
    }
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

proc block {} {
  return [ord::get_db_block]
}

proc macro_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Macro roles by master and name: F0..F7, N0..N7, D, SN, SF.
proc macro_roles {} {
  set roles [dict create]
  foreach inst [macro_instances] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {g_chan\\?\[(\d+)\\?\][./]u_fbank} $name -> channel] && $master eq "fakeram_256x128"} {
      dict set roles F$channel $inst
    } elseif {[regexp {g_chan\\?\[(\d+)\\?\][./]u_nbank} $name -> channel] && $master eq "fakeram_256x128"} {
      dict set roles N$channel $inst
    } elseif {[string match *u_dbank*u_ram $name] && $master eq "fakeram_256x128"} {
      dict set roles D $inst
    } elseif {[string match *u_snbank*u_ram $name] && $master eq "fakeram_256x128"} {
      dict set roles SN $inst
    } elseif {[string match *u_sfbank*u_ram $name] && $master eq "fakeram_256x64"} {
      dict set roles SF $inst
    } else {
      fail "macro $name ($master) has no place in the plan"
    }
  }
  set channels $::env(NUM_CHANNELS)
  set expected [expr {2 * $channels + 3}]
  if {[dict size $roles] != $expected} {
    fail "found [dict size $roles] macros, the plan has $expected"
  }
  return $roles
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc is_sequential {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [string match DFF* $name] || [string match SDF* $name]}]
}

# The clock port that reaches a register's clock pin, through buffers,
# inverters and clock gates.
proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_source_traced {iterm} {
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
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
    set next ""
    foreach name {CLK A} {
      set candidate [$inst findITerm $name]
      if {$candidate ne "NULL"} {
        set next $candidate
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Clock nets have thousands of pins before the tree is built, so the trace
# is kept per net; a script that rewires a clock net must clear the cache.
proc clock_source {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {![info exists ::clock_source_of($key)]} {
    set ::clock_source_of($key) [clock_source_traced $iterm]
  }
  return $::clock_source_of($key)
}

proc is_repeater {master} {
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]}]
}

# The pin or port that drives a net, looking through buffers and inverters
proc source_through_repeaters {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return $bterm
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_repeater [[$driver getInst] getMaster]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The input pins that a net reaches through buffers and inverters, and
# whether it also reaches a port
proc loads_through_repeaters {net} {
  set loads {}
  set ports 0
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    incr ports [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater [$inst getMaster]]} {
        set out [$inst findITerm Y]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $ports]
}

# Registers that stay plain flops: the reset synchronizer and the first stage
# of every two-flop synchronizer. A first stage samples a register of the
# other clock, or an asynchronous input, with nothing but buffers and
# inverters on its D pin, and drives only the D pin of a second flop on its
# own clock the same way.
proc scan_exceptions {} {
  set async_ports {core_rst_n}
  set found {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match *u_core_rst_sync* [$inst getName]] && [is_sequential $master]} {
      lappend found $inst
      continue
    }
    if {![string match DFFHQN* [$master getName]]} {
      continue
    }
    set d_net [[$inst findITerm D] getNet]
    set q_net [[$inst findITerm QN] getNet]
    if {$d_net eq "NULL" || $q_net eq "NULL"} {
      continue
    }
    set own_clock [clock_source [$inst findITerm CLK]]
    set source [source_through_repeaters $d_net]
    if {$source eq ""} {
      continue
    }
    if {[string match *dbBTerm* $source]} {
      set source_clock [expr {[$source getName] in $async_ports ? "async" : ""}]
    } elseif {[is_sequential [[$source getInst] getMaster]]} {
      set source_clock [clock_source [clock_pin [$source getInst]]]
    } else {
      continue
    }
    if {$source_clock eq "" || $source_clock eq $own_clock} {
      continue
    }
    lassign [loads_through_repeaters $q_net] loads ports
    if {$ports || [llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] eq "D" && [is_sequential [[$load getInst] getMaster]] && \
        [clock_source [clock_pin [$load getInst]]] eq $own_clock} {
      lappend found $inst
    }
  }
  return $found
}

proc scan_master_for {master_name} {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc set_property_double {name value} {
  set property [odb::dbDoubleProperty_find [block] $name]
  if {$property eq "NULL"} {
    odb::dbDoubleProperty_create [block] $name $value
  } else {
    $property setValue $value
  }
}

proc get_property_double {name} {
  set property [odb::dbDoubleProperty_find [block] $name]
  if {$property eq "NULL"} {
    return ""
  }
  return [$property getValue]
}

proc um {dbu} {
  return [expr {$dbu / double([[block] getDbUnitsPerMicron])}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# every supply pin of every instance on a net
proc check_supply_pins {} {
  set open_pins 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open_pins
      }
    }
  }
  if {$open_pins} {
    fail "$open_pins supply pins are unconnected"
  }
}
