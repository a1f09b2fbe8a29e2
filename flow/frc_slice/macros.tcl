set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($units)}]
set height [expr {[$die yMax] / double($units)}]
set pin_step 0.192
set grid 0.432

proc size {inst} {
  global units
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}
proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# banks by size, then by name: 0 and 2 west, mirrored so that their pins face
# the spine, 1 and 3 east
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [size $inst] w h
    lappend macros [list [expr {$w * $h}] [$inst getName] $inst]
  }
}
set macros [lsort -real -decreasing -index 0 $macros]
set banks [lsort -dictionary -index 1 [lrange $macros 0 3]]
set srams [lrange $macros 4 end]
lassign [size [lindex $banks 0 2]] bank_width bank_height
set north [expr {floor(($height - $bank_height) / $pin_step) * $pin_step}]
set east [expr {$width - $bank_width}]

place [lindex $banks 0 2] 0 $north MY
place [lindex $banks 1 2] $east $north R0
place [lindex $banks 2 2] 0 0 MY
place [lindex $banks 3 2] $east 0 R0

# spine SRAMs: a facing pair in the north half for the pending table and the
# queue SRAMs, the filter SRAMs at the south edge, each 3 um clear of the banks
set west_column [expr {ceil(($bank_width + 3.0) / $grid) * $grid}]
foreach item $srams {
  set inst [lindex $item 2]
  lassign [size $inst] w h
  set name [$inst getName]
  if {[string match *filters* $name]} {
    lappend south $inst
  } elseif {$h > 60.0} {
    set pending $inst
  } else {
    lappend queue $inst
  }
}
set queue [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue]
set south [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $south]

lassign [size $pending] w h
place $pending $west_column [expr {floor(($height - $h) / $pin_step) * $pin_step}] MY

# the queue SRAMs stack 2.16 um apart, since abutted ones break M4 spacing
set top $height
set stack_gap 0.0
foreach inst $queue {
  lassign [size $inst] w h
  set x [expr {floor(($east - 3.0 - $w) / $grid) * $grid}]
  set top [expr {floor(($top - $stack_gap - $h) / $pin_step) * $pin_step}]
  place $inst $x $top R0
  set stack_gap 2.16
}

foreach inst $south {
  lassign [size $inst] w h
  if {$h > 20.0} {
    place $inst [expr {floor(($east - 3.0 - $w) / $grid) * $grid}] 0 R0
  } else {
    # The scan detector's SRAM is 6 um tall. On the south edge only one VDD
    # strap of M6 crossed its lower end, and its M5 straps dropped 3.5%, so
    # it stands 3.264 um up, where the M6 straps of both supplies cross its
    # middle.
    place $inst $west_column 3.264 MY
  }
}

# The channels between north and south banks get soft blockages. They carry
# the header, verdict and release buses, and cells that the placer spread into
# them took the horizontal tracks those buses need. Repair buffers may still
# be placed there.
foreach {x0 x1} [list 0 $bank_width $east $width] {
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $units)}] [expr {round($bank_height * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($north * $units)}]]
  $blockage setSoft
}
