# Wesel-TRK diagnostic: the detailed router's design-rule check in one box
# of a database, the same engine as sign-off's routing check, for tracing a
# marker to the stage that made it (runs/022: the M2 corner spacing was
# absent from the ECO database and present after the final stage).
# Not a check: it reports, and exits 1 only when it cannot run.
#   DRC_BOX_ODB  database to read
#   DRC_BOX      x0 y0 x1 y1 in um
#   DRC_BOX_OUT  report written by drt::check_drc
# openroad -exit -threads 4 scripts/analysis/drc_box.tcl
foreach name {DRC_BOX_ODB DRC_BOX DRC_BOX_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts "ERROR: $name is not set"; exit 1 }
}
if {[llength $::env(DRC_BOX)] != 4} { puts "ERROR: DRC_BOX needs four numbers"; exit 1 }
read_db $::env(DRC_BOX_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set box [lmap v $::env(DRC_BOX) { expr {int(round($v * $units))} }]
file delete -force $::env(DRC_BOX_OUT)
drt::check_drc -box $box -output_file $::env(DRC_BOX_OUT) -marker_name drc_box
set category [$block findMarkerCategory drc_box]
set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "drc_box: $count markers in $::env(DRC_BOX) um of $::env(DRC_BOX_ODB), report $::env(DRC_BOX_OUT)"
