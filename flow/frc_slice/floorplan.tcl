source [file join [file dirname [info script]] .. keep_observe.tcl]

# the north banks sit on a step of 0.192 um, which keeps their pins on the
# top's M4 and M6 tracks
set channel_max 10.0
set pin_step 0.192

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [expr {[$site getHeight] / double($units)}]

set bank_width 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getWidth] / double($units) > $bank_width} {
    set bank_width [expr {[$master getWidth] / double($units)}]
    set bank_height [expr {[$master getHeight] / double($units)}]
  }
}

set height [expr {floor((2 * $bank_height + $channel_max) / $row_height) * $row_height}]
set width [expr {2 * $height}]
set north [expr {floor(($height - $bank_height) / $pin_step) * $pin_step}]
puts [format "outline: %.3f x %.3f um, spine %.3f um, channel %.3f um" $width $height \
  [expr {$width - 2 * $bank_width}] [expr {$north - $bank_height}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) $::env(DIE_AREA)
