# Instance boxes of a database for the placement pictures: name, master, class, box in um
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_TSV) w]
set die [$block getDieArea]
puts $out "die\t-\t-\t[expr {[$die xMin] / $scale}]\t[expr {[$die yMin] / $scale}]\t[expr {[$die xMax] / $scale}]\t[expr {[$die yMax] / $scale}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macro" : [$master getType]}]
  puts $out "[$inst getName]\t[$master getName]\t$kind\t[expr {[$box xMin] / $scale}]\t[expr {[$box yMin] / $scale}]\t[expr {[$box xMax] / $scale}]\t[expr {[$box yMax] / $scale}]"
}
close $out
