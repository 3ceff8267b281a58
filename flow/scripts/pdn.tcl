# Wesel-TRK power grid: M1/M2 rails, M7 straps (over the macros too), M8 and M9 straps, pins on M9

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/floorplan.odb

# M8 and M9 have no resistance in the platform, which stops power analysis.
source $::env(FLOW_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}

# The stacked vias up to M7 stand closer than the V6 spacing rule allows
# unless their cut pitch is given; the same holds for V8. Each stack from an
# M2 rail to an M7 strap is one cut wide and sits on the M3 to M6 routing
# tracks: with the full-width arrays (seven cuts, pads 0.5 um across on M3
# to M6) the stacks under the straps touched 10.4% of the M3 tracks, and the
# router left 4,537 shorts of signal wires on M3 against them (runs/014);
# with single cuts on the tracks they touch 2.0% (M3 supply area in the core
# 736 to 54 um2, M5 1,704 to 604 um2, M6 1,562 to 605 um2). The drop across
# one stack stays far below that of the rails (a few microamperes a stack).
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078} -max_columns 1 -ongrid {M3 M4 M5 M6}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs: their supply pins are horizontal M4 stripes, reached by M7 straps
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.96 -pitch 5.4 -offset 1.35
add_pdn_connect -grid macros -layers {M4 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid macros -layers {M7 M8}

pdngen

# every supply pin on a net, and every net reaching its pins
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
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/pdn_$net.rpt} message]} {
    fail "power grid $net: $message"
  }
}

write_db $build/pdn.odb
