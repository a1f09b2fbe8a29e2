lassign $argv kind source target
if {$kind ni {slvt shrink move} || $target eq ""} {
  puts stderr "usage: tclsh final_bad_defs.tcl slvt|shrink|move SOURCE.def TARGET.def"
  exit 2
}

set input [open $source]
set output [open $target w]
set units 0
set section ""
set changes 0
set logic 0

while {[gets $input line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+) ;} $line -> units
  regexp {^(COMPONENTS|END COMPONENTS)} $line -> section

  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$} $line -> x0 y0 x1 y1]} {

    # shrink: die 5% narrower
    if {$kind eq "shrink"} {
      set x1 [expr {$x0 + int(0.95 * ($x1 - $x0))}]
      set line "DIEAREA ( $x0 $y0 ) ( $x1 $y1 ) ;"
      incr changes
    }

    # move: die 5 um taller, so the moved bank stays inside
    if {$kind eq "move"} {
      set line "DIEAREA ( $x0 $y0 ) ( $x1 [expr {$y1 + 5 * $units}] ) ;"
    }
    set die_right $x1

  } elseif {$kind eq "shrink" && [string match "ROW *" $line]} {

    # rows cut back to the narrower die, since the core is their outline
    if {![regexp {^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$} $line -> name site x y orient count step]} {
      puts stderr "unexpected row: $line"
      exit 1
    }
    set count [expr {min($count, ($die_right - $x) / $step)}]
    if {$count <= 0} {
      continue
    }
    set line "ROW $name $site $x $y $orient DO $count BY 1 STEP $step 0 ;"

  } elseif {$section eq "COMPONENTS" && [regexp {^(\s*- \S+ )(\S+)(_ASAP7_75t_L)( .*)?$} $line -> head cell suffix tail]} {

    # slvt: every third logic cell, a share of 33%
    if {$kind eq "slvt" && ![regexp {^(FILLER|DECAP|TAPCELL)} $cell]} {
      if {[incr logic] % 3 == 0} {
        set line "$head${cell}_ASAP7_75t_SL$tail"
        incr changes
      }
    }

  } elseif {$kind eq "move" && [regexp {^(\s*- u_bank0 \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) .*)$} $line -> head x y tail]} {

    # move: the north-west bank 5 um further north
    set line "$head$x [expr {$y + 5 * $units}]$tail"
    incr changes
  }
  puts $output $line
}
close $input
close $output

if {$units == 0 || $changes == 0} {
  puts stderr "$source: nothing changed for $kind"
  exit 1
}
puts "$target: $kind, $changes changes"
