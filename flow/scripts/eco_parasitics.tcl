# Wesel-TRK parasitics of the ECO stage's repairs, sourced by eco.tcl
#
# The ECO repairs the routed database over the extraction of its wires
# (eco_extract.tcl), and the whole die is routed again after it. A net
# whose pins are the ones that it had when it was routed keeps its wire in
# that reroute, also when a repair resized one of its cells: a resize
# changes a pin's capacitance, which the Liberty views give, and not the
# wire. Such a net is therefore judged on its extracted parasitics. Only a
# net with a new pin, a lost pin or a new name (a buffer's, a clock step's)
# has no wire of its own yet and is estimated from placement.
#
# The resizer estimates every net that it changes from placement while it
# works, also the resized ones (runs/028: a resized load of d_rdata[49] put
# that net on a placement estimate of 17.6 fF where the extraction read
# 32.7, the repair saw its path met, and the path missed setup by 40.1 ps on
# the final extraction). So after each repair by the resizer
# (repair_design, repair_timing -setup) the extraction is read again, the
# nets with changed pins are estimated once more, and the caller repairs
# again while the restored figures still miss; a setup pass reads only the
# slow corner again, and the other corners are read once after the last
# pass. Steps that change the netlist by insert_buffer, odb edits or master
# swaps, and the hold repair, which only inserts buffers, estimate the nets
# with changed pins without reading the file. The whole file is
# read, not the sections of the nets that the repair changed: the resizer
# also estimates nets that it only visits (repair_design) or whose moves it
# tries and takes back, which leave no trace in the database. In a trial on
# global-route parasitics written as a SPEF, reading only the nets of cells
# that had changed left the setup figure at +22.3 ps where the whole file
# gave -77.1.
#
# Globals: eco_spef (the extraction's SPEF) and eco_spef_corners (the STA
# corners that read it; empty for a single-corner session).

# the sorted instance/pin and port names of a database net
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# every signal net's pins as routed, before any repair
proc eco_parasitics_snapshot {} {
  set ::eco_routed_pins [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set ::eco_routed_pins [$net getName] [eco_net_pins $net]
  }
  puts "ECO parasitics: pins of [dict size $::eco_routed_pins] routed nets noted"
}

# the STA net of a database net
proc eco_sta_net {net} {
  set found [get_nets -quiet [string map {\\ ""} [$net getName]]]
  if {[llength $found] != 1} {
    fail "ECO parasitics: no single STA net for [$net getName]"
  }
  return $found
}

# whether a database net has the pins that it had when routed
proc eco_net_as_routed {net} {
  set name [$net getName]
  return [expr {[dict exists $::eco_routed_pins $name] && [dict get $::eco_routed_pins $name] eq [eco_net_pins $net]}]
}

# Reads the extraction again for the given STA corners (every corner of
# eco_spef_corners if none are given) and estimates the nets whose pins
# changed, and any database nets given in extra, from placement at every
# corner. A setup pass needs only the slow corner read again; the corners
# left out keep the resizer's estimates until a later read. Returns the
# number of nets estimated.
proc eco_restore_parasitics {label {extra {}} {corners {}}} {
  if {![info exists ::eco_routed_pins]} {
    fail "ECO parasitics: no snapshot of the routed nets"
  }
  if {![file exists $::eco_spef]} {
    fail "ECO parasitics: no extraction $::eco_spef"
  }
  set start [clock milliseconds]
  # a pin that a repair moved to another net is named in the old net's
  # section; such a net is estimated below, so the warning is not printed
  suppress_message STA 1651
  if {[llength $::eco_spef_corners]} {
    if {![llength $corners]} {
      set corners $::eco_spef_corners
    }
    foreach corner $corners {
      if {$corner ni $::eco_spef_corners} {
        fail "ECO parasitics: $corner is not a corner of the extraction"
      }
      read_spef -corner $corner $::eco_spef
    }
  } else {
    set corners {}
    read_spef $::eco_spef
  }
  unsuppress_message STA 1651
  set read_ms [expr {[clock milliseconds] - $start}]
  lassign [eco_estimate_changed $extra] kept estimated
  puts [format "ECO parasitics, %s: extraction read again (%s), %d nets as routed, %d with changed pins estimated from placement (%.0f s read, %.0f s in all)" \
    $label [expr {[llength $corners] ? [join $corners ,] : "every corner"}] $kept $estimated \
    [expr {$read_ms / 1000.0}] [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $estimated
}

# Estimates from placement the nets whose pins changed since the snapshot,
# and the database nets given in extra; every other net keeps what it has.
# After a step that edits the netlist without the resizer (insert_buffer,
# odb edits, master swaps) only nets with changed pins have lost their
# extraction, so this stands in for a read. Returns {kept estimated}.
proc eco_estimate_changed {{extra {}}} {
  set forced [dict create]
  foreach net $extra {
    dict set forced [$net getName] 1
  }
  set kept 0
  set estimated 0
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $forced [$net getName]] && [eco_net_as_routed $net]} {
      incr kept
      continue
    }
    est::estimate_parasitic_net [eco_sta_net $net]
    incr estimated
  }
  sta::delays_invalid
  return [list $kept $estimated]
}

# eco_estimate_changed with a line for the log
proc eco_estimate_step {label {extra {}}} {
  set start [clock milliseconds]
  lassign [eco_estimate_changed $extra] kept estimated
  puts [format "ECO parasitics, %s: %d nets as routed kept, %d with changed pins estimated from placement (%.0f s)" \
    $label $kept $estimated [expr {([clock milliseconds] - $start) / 1000.0}]]
  return $estimated
}
