# Each port's buffer goes next to its pin once global placement is done. The
# nets from the ports are kept, so no repair could shorten a long one later,
# and sign-off found the slew of two such nets over the limit.
set block [ord::get_db_block]
set core [$block getCoreArea]
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![$net isDoNotTouch]} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  set master [$inst getMaster]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr placed
}
puts "port buffers: $placed placed at their pins"
