source [file join [file dirname [info script]] .. keep_observe.tcl]

set utilization 0.56
set sram_height 84.0
set south_min 23.0
set tap_pitch 25.0

# the height is a whole number of rows and of M4 tracks, so that SRAMs flush
# with the north edge have their pins on track
set height_grid 2.16

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($units)}]
set row_height [expr {[$site getHeight] / double($units)}]

# scan flops count at their scan size
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $units / $units}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Clock tree, hold buffers and repair grew the cells from 3,855.0 um2 in the
# scan netlist to 4,236.9 um2 routed once hold was repaired only on the
# extracted routes (run hold recovery 1), so the outline allows for that
# growth and the routed bank lands at the planned utilization.
set growth 1.099

# the width holds the west strip and three pin channels of 30 um between the
# SRAM columns, and the height follows from the utilization
set west_min 14.0
set channel 30.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_width [expr {[$master getWidth] / double($units)}]
  }
}
set width [expr {$west_min + 3 * ($sram_width + $channel) + 3 * $sram_width}]
set width [expr {ceil($width / $site_width) * $site_width}]

set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap getWidth] * double([$tap getHeight]) / $units / $units}]
set height [expr {($cell_area * $growth + $sram_area) / $utilization / $width}]
for {set pass 0} {$pass < 3} {incr pass} {
  set rows [expr {int(ceil($height / $row_height))}]
  set taps [expr {$rows * (ceil($width / $tap_pitch) + 2)}]
  set height [expr {($cell_area * $growth + $sram_area + $taps * $tap_area) / $utilization / $width}]
}
set height [expr {max(round($height / $height_grid), ceil(($sram_height + $south_min) / $height_grid)) * $height_grid}]

puts [format "outline: cells %.1f um2, taps %.1f um2, SRAMs %.1f um2, growth %.3f" $cell_area [expr {$taps * $tap_area}] $sram_area $growth]
puts [format "outline: %.3f x %.3f um" $width $height]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
