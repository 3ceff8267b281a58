# Copy of the placed database with one feature bank flipped upside down, so
# that its clock and address pins face the die edge instead of the band

source [file join [file dirname [info script]] common.tcl]

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set inst [dict get [macro_roles] F2]
set box [$inst getBBox]
set x [$box xMin]
set y [$box yMin]
set flipped [dict get {R0 MX MX R0 MY R180 R180 MY} [$inst getOrient]]
puts "flipping [$inst getName] from [$inst getOrient] to $flipped"
$inst setPlacementStatus PLACED
$inst setOrient $flipped
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db $build/flipped.odb
