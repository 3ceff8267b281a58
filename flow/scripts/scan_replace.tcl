# Wesel-TRK scan replacement: every DFFHQN becomes an SDFH with SE on scan_en

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $build/pdn.odb

set scan_enable [[block] findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  fail "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]

set exceptions [scan_exceptions]
foreach inst $exceptions {
  odb::dbBoolProperty_create $inst scan_exempt 1
  puts "kept plain: [$inst getName] ([[$inst getMaster] getName])"
}

# Swap by a new instance of the same name. Until the chains are stitched,
# SI is tied to the flop's own QN, so no input floats.
set replaced 0
foreach inst [[block] getInsts] {
  set scan_master_name [scan_master_for [[$inst getMaster] getName]]
  if {$scan_master_name eq "" || $inst in $exceptions} {
    continue
  }
  set scan_master [[ord::get_db] findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    fail "no master $scan_master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  set qn [dict get $nets QN]
  if {$qn eq "NULL"} {
    fail "$name has no QN net"
  }
  [$scan_inst findITerm SI] connect $qn
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr replaced
}
global_connect

# what is left must be the exceptions
set left 0
foreach inst [[block] getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]] && [odb::dbBoolProperty_find $inst scan_exempt] eq "NULL"} {
    puts "not replaced: [$inst getName]"
    incr left
  }
}
if {$left} {
  fail "$left flops were not replaced"
}

# netlist area as floorplanned, without taps
set cell_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set_property_double scan_cell_area_um2 $cell_area
puts [format "replaced %d flops, kept %d plain; cell area %.1f um2 (plan %.1f um2)" \
  $replaced [llength $exceptions] $cell_area [get_property_double plan_cell_area_um2]]

write_db $build/scan.odb
