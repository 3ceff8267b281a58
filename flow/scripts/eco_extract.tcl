# Wesel-TRK: parasitics of the routed database for the ECO stage
#
# Extracted in a session of its own: extract_parasitics drops every patch
# (RECT) from the wires that it reads (see final.tcl), so the ECO session
# that writes eco.odb must never extract. It reads this SPEF instead.

source [file join [file dirname [info script]] common.tcl]

read_db $build/route.odb
# The platform gives M8 and M9 no resistance.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $::env(FLOW_RCX_RULES)
write_spef $build/eco_route.spef
puts "parasitics of the routed database written to $build/eco_route.spef"
