# Every signal pin goes where the slice's committed LEF has it, shape for
# shape, so that another speed grade keeps the footprint that chip
# integration placed. Fixed pins are left alone by the pin placer.
set file [open $::env(SLICE_PINS_LEF)]
set lines [split [read $file] "\n"]
close $file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set pin ""
set placed 0
foreach line $lines {
  if {[regexp {^  PIN (\S+)$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^    USE (POWER|GROUND) ;$} $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^      LAYER (\S+) ;$} $line -> layer]} {
  } elseif {$pin ne "" && [regexp {^        RECT +(\S+) (\S+) (\S+) (\S+) ;$} $line -> x0 y0 x1 y1]} {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      error "pins_from_lef: the slice has no port $pin"
    }
    set bpin [odb::dbBPin_create $bterm]
    set box [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}$box
    $bpin setPlacementStatus FIRM
    incr placed
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  }
}

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
if {$placed != $ports} {
  error "pins_from_lef: $placed pins placed from $::env(SLICE_PINS_LEF), the slice has $ports"
}
puts "pins_from_lef: $placed pins placed"
