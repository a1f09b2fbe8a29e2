# SRAMs: two result stacks facing each other nearest the west pins, then two
# facing pairs of tag SRAMs, all flush with the north edge
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]

# M5 track and site grid in common
set grid 0.432

set tags {}
set results {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set size [expr {[$master getHeight] / double($units)}]
  if {$size > 60.0} {
    lappend tags [$inst getName]
  } else {
    lappend results [$inst getName]
  }
}
set tags [lsort -dictionary $tags]
set results [lsort -dictionary $results]
if {[llength $tags] != 4 || [llength $results] != 4} {
  utl::error FLW 1 "expected 4 tag and 4 result SRAMs, found [llength $tags] and [llength $results]"
}

set sram [[$block findInst [lindex $tags 0]] getMaster]
set sram_width [expr {[$sram getWidth] / double($units)}]
set tag_height [expr {[$sram getHeight] / double($units)}]
set result_height [expr {$tag_height / 2.0}]

# three channels share what is left after a west strip of at least 14 um;
# backs of facing pairs abut, rounded up to the grid
set west_min 14.0
set span [expr {ceil($sram_width / $grid) * $grid}]
set x5 [expr {floor(($width - $sram_width) / $grid) * $grid}]
set across [expr {floor(($x5 - 2 * $span - $west_min) / 3.0 / $grid) * $grid}]
set channel [expr {$across - $sram_width}]
set x4 [expr {$x5 - $across}]
set x3 [expr {$x4 - $span}]
set x2 [expr {$x3 - $across}]
set x1 [expr {$x2 - $span}]
set x0 [expr {$x1 - $across}]
puts [format "macros: west strip %.3f um, channels %.3f um" $x0 $channel]

set top [expr {$height - $tag_height}]
set middle [expr {$height - $result_height}]

# The lower SRAM of each result stack stands 2.16 um (8 rows, 45 M4 tracks)
# below the upper one. The upper SRAM has pins 0.048 um above its south edge,
# and abutted stacks left wires to them too close to the lower obstruction.
set stack_gap 2.16
set lower [expr {$middle - $stack_gap - $result_height}]

proc place_sram {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# result stacks, pins facing each other across the first channel
place_sram [lindex $results 0] $x0 $middle MY
place_sram [lindex $results 1] $x0 $lower MY
place_sram [lindex $results 2] $x1 $middle R0
place_sram [lindex $results 3] $x1 $lower R0

# tag pairs
place_sram [lindex $tags 0] $x2 $top MY
place_sram [lindex $tags 1] $x3 $top R0
place_sram [lindex $tags 2] $x4 $top MY
place_sram [lindex $tags 3] $x5 $top R0

# sliver east of the last column
if {$width - ($x5 + $sram_width) > 0.01} {
  create_blockage -region [list [expr {$x5 + $sram_width}] $top $width $height]
}
