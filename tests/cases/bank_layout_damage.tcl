read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set tags {}
set results {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getHeight] > 60 * $units} {
      lappend tags $inst
    } else {
      lappend results $inst
    }
  }
}

# a tag SRAM turned round, so its pins face the die edge
set tag [lindex [lsort $tags] end]
lassign [$tag getLocation] x y
$tag setPlacementStatus PLACED
$tag setOrient R180
$tag setLocation $x $y
$tag setPlacementStatus FIRM

# a result stack pulled 5 um off the north edge
foreach inst $results {
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y - 5 * $units}]
  $inst setPlacementStatus FIRM
}

# a cell in the halo of the first SRAM
set sram [lindex $results 0]
set box [$sram getBBox]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + $units / 2}] [$box yMin]
    break
  }
}

# a pin on the east edge
set pin [lindex [[$block findBTerm rsp_hit] getBPins] 0]
set die [$block getDieArea]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] 50000 [$die xMax] 50050

# a chain cut in the middle
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_in [$inst findITerm SI]
    set net [$scan_in getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
      $scan_in disconnect
      break
    }
  }
}

write_db $::env(LAYOUT_DAMAGED)
