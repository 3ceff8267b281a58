# Analysis (information only): supply shapes on M3 to M6 inside the core and the
# routing tracks they reach. PDN_DB=<database> openroad -no_init -exit scripts/analysis/pdn_blockage.tcl
read_db $::env(PDN_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
foreach lname {M3 M4 M5 M6} {
  set layer [$tech findLayer $lname]
  set area 0.0
  set tracks [dict create]
  set tg [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [expr {$vertical ? [$tg getGridX] : [$tg getGridY]}]
  set origin [lindex $grid 0]; set pitch [expr {[lindex $grid 1] - $origin}]
  foreach netname {VDD VSS} {
    foreach sw [[$block findNet $netname] getSWires] {
      foreach b [$sw getWires] {
        set shapes {}
        if {[$b isVia]} {
          set v [$b getTechVia]; if {$v eq "NULL"} {set v [$b getBlockVia]}
          set cx [expr {([$b xMin]+[$b xMax])/2}]; set cy [expr {([$b yMin]+[$b yMax])/2}]
          foreach vb [$v getBoxes] {
            if {[$vb getTechLayer] eq $layer} { lappend shapes [list [expr {$cx+[$vb xMin]}] [expr {$cy+[$vb yMin]}] [expr {$cx+[$vb xMax]}] [expr {$cy+[$vb yMax]}]] }
          }
        } elseif {[$b getTechLayer] eq $layer} {
          lappend shapes [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        }
        foreach s $shapes {
          lassign $s x0 y0 x1 y1
          if {$x1 < [$core xMin] || $x0 > [$core xMax] || $y1 < [$core yMin] || $y0 > [$core yMax]} continue
          set area [expr {$area + ($x1-$x0)*($y1-$y0)/1e6}]
          # track centres within the shape widened by half a wire width (9 nm) and the spacing (18 nm)
          set lo [expr {$vertical ? $x0 : $y0}]; set hi [expr {$vertical ? $x1 : $y1}]
          set k0 [expr {int(ceil(($lo - 27 - $origin) / double($pitch)))}]
          set k1 [expr {int(floor(($hi + 27 - $origin) / double($pitch)))}]
          for {set k $k0} {$k <= $k1} {incr k} { dict set tracks $k 1 }
        }
      }
    }
  }
  set total [expr {int(($vertical ? [$core dx] : [$core dy]) / double($pitch))}]
  puts [format "%s: supply shapes %.1f um2 in the core, %d of %d %s tracks touched (%.1f%%)" $lname $area [dict size $tracks] $total [expr {$vertical ? "vertical" : "horizontal"}] [expr {100.0*[dict size $tracks]/$total}]]
}
