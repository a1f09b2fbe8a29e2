set slvt_max 0.32
set utilization_min 0.55
set utilization_max 0.57
set channel_max 10.0
set bank_master frc_bank

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

# inputs
set lefs $::env(FINAL_LEFS)
set def $::env(FINAL_DEF)
set checks $::env(FINAL_CHECKS)
foreach path [concat $lefs [list $def]] {
  if {![file isfile $path] || ![file readable $path]} {
    puts "FAIL cannot read $path"
    puts "check_final: stopped on a missing input"
    exit 1
  }
}
foreach check $checks {
  if {$check ni {flavour utilization channels}} {
    puts "FAIL no check called $check"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global units
  return [expr {$value / $units}]
}
proc um2 {value} {
  global units
  return [expr {$value / ($units * $units)}]
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts "design [$block getName], [file normalize $def]"

# instances by kind, with fill and decap both CORE SPACER in the kit
set count [dict create LVT 0 RVT 0 SLVT 0 fill 0 tap 0 macro 0]
set area [dict create cell 0 tap 0 macro 0]
set unknown {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set size [expr {[$master getWidth] * [$master getHeight]}]
  set type [$master getType]
  if {[$master isBlock]} {
    dict incr count macro
    dict incr area macro $size
    if {$name eq $bank_master} {
      lappend banks $inst
    }
  } elseif {$type eq "CORE_SPACER"} {
    dict incr count fill
  } elseif {$type eq "CORE_WELLTAP"} {
    dict incr count tap
    dict incr area tap $size
  } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    dict incr count [dict get {L LVT R RVT SL SLVT} $suffix]
    dict incr area cell $size
  } else {
    dict incr unknown "$name ($type)"
  }
}
dict for {name number} $unknown {
  fail "$number instances of $name are neither macro, fill, tap nor a cell of a known flavour"
}

# flavour shares over every standard cell except fill, decap and tap
if {"flavour" in $checks} {
  set cells [expr {[dict get $count LVT] + [dict get $count RVT] + [dict get $count SLVT]}]
  puts [format "cells counted %d, left out %d fill and decap, %d tap" \
    $cells [dict get $count fill] [dict get $count tap]]
  if {$cells == 0} {
    fail "no standard cells to count"
  } else {
    puts [format "%-6s %8s %8s" flavour cells share]
    foreach flavour {LVT RVT SLVT} {
      set number [dict get $count $flavour]
      puts [format "%-6s %8d %7.2f%%" $flavour $number [expr {100.0 * $number / $cells}]]
    }
    set share [expr {double([dict get $count SLVT]) / $cells}]
    if {$share > $slvt_max} {
      fail [format "SLVT share %.2f%%, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_max}]]
    } else {
      pass [format "SLVT share %.2f%%, at most %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_max}]]
    }
  }
}

# cells, taps and macros over the core
if {"utilization" in $checks} {
  set core_area [expr {[$core dx] * [$core dy]}]
  puts [format "%-12s %12.2f um2" "cell area" [um2 [dict get $area cell]]]
  puts [format "%-12s %12.2f um2" "tap area" [um2 [dict get $area tap]]]
  puts [format "%-12s %12.2f um2 (%d macros)" "macro area" [um2 [dict get $area macro]] [dict get $count macro]]
  puts [format "%-12s %12.2f um2 (%.3f x %.3f um)" "core area" [um2 $core_area] [um [$core dx]] [um [$core dy]]]
  puts [format "%-12s %12.2f um2 (%.3f x %.3f um)" "die area" [um2 [$die area]] [um [$die dx]] [um [$die dy]]]
  if {$core_area == 0} {
    fail "the layout has no core area"
  } elseif {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    fail "the core reaches outside the die"
  } else {
    set used [expr {[dict get $area cell] + [dict get $area tap] + [dict get $area macro]}]
    set utilization [expr {double($used) / $core_area}]
    set text [format "utilization %.2f%%, target %.1f%% to %.1f%%" [expr {100 * $utilization}] \
      [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
    if {$utilization < $utilization_min || $utilization > $utilization_max} {
      fail $text
    } else {
      pass $text
    }
  }
}

# channels between north and south banks, and margins to the die edges
if {"channels" in $checks} {
  set unplaced 0
  foreach inst $banks {
    if {![$inst isPlaced]} {
      fail "[$inst getName] is not placed"
      incr unplaced
    }
  }
  if {[llength $banks] != 4} {
    fail "[llength $banks] instances of $bank_master, not 4"
  } elseif {$unplaced == 0} {
    set order {}
    foreach inst $banks {
      set box [$inst getBBox]
      lappend order [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}] $inst]
    }
    set order [lsort -integer -index 0 $order]
    set west [lsort -integer -index 1 [lrange $order 0 1]]
    set east [lsort -integer -index 1 [lrange $order 2 3]]
    set first [[lindex $banks 0] getMaster]
    puts [format "bank %.3f x %.3f um from its LEF" [um [$first getWidth]] [um [$first getHeight]]]

    foreach side {west east} {
      set south [lindex [set $side] 0 2]
      set north [lindex [set $side] 1 2]
      set south_box [$south getBBox]
      set north_box [$north getBBox]
      set label "$side channel"
      set pair "[$north getName] [$south getName]"
      if {[$north_box xMin] >= [$south_box xMax] || [$south_box xMin] >= [$north_box xMax]} {
        fail "$pair are not one above the other"
        continue
      }
      set width [um [expr {[$north_box yMin] - [$south_box yMax]}]]
      if {$width < 0} {
        fail [format "%s: %s overlap by %.3f um" $label $pair [expr {-$width}]]
      } elseif {$width > $channel_max} {
        fail [format "%s %.3f um (%s), above %.1f um" $label $width $pair $channel_max]
      } else {
        pass [format "%s %.3f um (%s)" $label $width $pair]
      }
    }

    foreach item [concat $west $east] {
      set inst [lindex $item 2]
      set box [$inst getBBox]
      if {$item in $west} {
        set gaps [list west [expr {[$box xMin] - [$die xMin]}]]
      } else {
        set gaps [list east [expr {[$die xMax] - [$box xMax]}]]
      }
      if {$item eq [lindex $west 0] || $item eq [lindex $east 0]} {
        lappend gaps south [expr {[$box yMin] - [$die yMin]}]
      } else {
        lappend gaps north [expr {[$die yMax] - [$box yMax]}]
      }
      foreach {edge gap} $gaps {
        set width [um $gap]
        set label "[$inst getName] to $edge edge"
        if {$width < 0} {
          fail [format "%s lies %.3f um outside the die" [$inst getName] [expr {-$width}]]
        } elseif {$width > $channel_max} {
          fail [format "%s %.3f um, above %.1f um" $label $width $channel_max]
        } else {
          pass [format "%s %.3f um" $label $width]
        }
      }
    }

    # the spine holds the top logic from bank edge to bank edge, so it is
    # reported but has no channel limit
    set west_edge [expr {max([[[lindex $west 0 2] getBBox] xMax], [[[lindex $west 1 2] getBBox] xMax])}]
    set east_edge [expr {min([[[lindex $east 0 2] getBBox] xMin], [[[lindex $east 1 2] getBBox] xMin])}]
    set spine [um [expr {$east_edge - $west_edge}]]
    puts [format "spine %.3f um between the west and east banks" $spine]
    if {$spine < 0} {
      fail [format "west and east banks overlap by %.3f um" [expr {-$spine}]]
    }
  }
}

puts "check_final: $failures failures"
exit [expr {$failures > 0}]
