# Wesel-TRK: grid via pads for the final stage (sourced by final.tcl)
#
# M5.AUX.3 (M5 shapes are rectangles, LEF58_RECTONLY): under each M7
# strap the grid's single-cut stack has a 24 nm M5 wire from its VIA45 and,
# at the generated V5 via, an M5 pad and an M5 patch 46 nm wide (a width
# outside M5's width table), so the M5 outline steps. Such vias get a copy
# with the kit's own VIA56 M5 pad (24 x 54 nm, no side enclosure), and the
# patch the same 24 nm; the M6 pad stays.
proc narrow_v5_pads {} {
  set block [block]
  set wide [$block findVia via5_6_24_32_1_1_78_78]
  if {$wide eq "NULL"} {
    fail "no via5_6_24_32_1_1_78_78 in the database"
  }
  set params [$wide getViaParams]
  if {[$params getXCutSize] != 24 || [$params getXBottomEnclosure] != 11} {
    fail "via5_6_24_32_1_1_78_78 is not the 24 x 32 nm cut with an 11 nm M5 side enclosure"
  }
  set narrow [odb::dbVia_create $block via5_6_24_32_1_1_78_78_m5w24]
  $narrow setViaGenerateRule [$wide getViaGenerateRule]
  $params setXBottomEnclosure 0
  $narrow setViaParams $params
  # M5 wires 24 nm wide, by their centre line
  set m5 [[ord::get_db_tech] findLayer M5]
  set wires [dict create]
  set vias {}
  set patches [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          if {[$sbox getBlockVia] eq $wide} {
            lappend vias $sbox
          }
        } elseif {[$sbox getTechLayer] eq $m5 && [$sbox getDX] == 24} {
          dict lappend wires [expr {[$sbox xMin] + 12}] [list [$sbox yMin] [$sbox yMax]]
        } elseif {[$sbox getTechLayer] eq $m5 && [$sbox getDX] == 46 && [$sbox getDY] == 54} {
          dict set patches [expr {[$sbox xMin] + 23}],[expr {[$sbox yMin] + 27}] $sbox
        }
      }
    }
  }
  set swapped 0
  set narrowed 0
  foreach sbox $vias {
    lassign [$sbox getViaXY] x y
    if {![dict exists $wires $x]} {
      continue
    }
    set touching 0
    foreach span [dict get $wires $x] {
      lassign $span lo hi
      if {$lo <= $y + 27 && $hi >= $y - 27} {
        set touching 1
        break
      }
    }
    if {!$touching} {
      continue
    }
    set swire [$sbox getSWire]
    set type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $narrow $x $y $type
    incr swapped
    if {[dict exists $patches $x,$y]} {
      set patch [dict get $patches $x,$y]
      set swire [$patch getSWire]
      set type [$patch getWireShapeType]
      odb::dbSBox_destroy $patch
      odb::dbSBox_create $swire $m5 [expr {$x - 12}] [expr {$y - 27}] [expr {$x + 12}] [expr {$y + 27}] $type
      incr narrowed
    }
  }
  puts "M5.AUX.3: $swapped of [llength $vias] grid V5 vias on a 24 nm M5 wire take the 24 nm M5 pad, $narrowed M5 patches narrowed to 24 nm"
  return $swapped
}
