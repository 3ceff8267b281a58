# Copy of a database whose die and core are one site wider than the outline
# fixed at RTL freeze, so that the floorplan check is seen to fail on it

source [file join [file dirname [info script]] common.tcl]

read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place.odb"}]
set die [[block] getDieArea]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
[block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]]
set moved [[block] getDieArea]
puts [format "die widened from %.3f to %.3f um" [expr {[$die dx] / 1000.0}] [expr {[$moved dx] / 1000.0}]]
write_db $build/moved.odb
