set targets {
  frc_bank {
    utilization {0.50 0.55}
    aspect {}
    pin_rules {* left}
    pin_layers {M4 M6}
    macro_orients {* {R0 MY}}
    macro_halo 2.0
    facing_min 4.0
    south_rows 14.0
    flush_north 1
    min_layer M2
    max_layer M6
    first_chain 0
    chains 10
    chain_max 600
    segments 0
    segment_max 0
  }
  frc_slice {
    utilization {}
    aspect {2.0 0.001}
    pin_rules {hdr_* left vrd_* right rel_* right mis_* top res_* top test_* bottom clk bottom rst_n bottom}
    pin_layers {M4 M5 M6 M7}
    macro_orients {u_bank0 MY u_bank2 MY u_bank1 R0 u_bank3 R0 * {R0 MY}}
    macro_halo 2.0
    facing_min 2.5
    south_rows 0.0
    flush_north 0
    min_layer M2
    max_layer M7
    first_chain 40
    chains 10
    chain_max 600
    segments 40
    segment_max 67
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set design [$block getName]
if {![dict exists $targets $design]} {
  puts "FAIL no targets for $design"
  exit 1
}
set target [dict get $targets $design]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global units
  return [expr {$value / $units}]
}

# flow settings
set settings {}
set config [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach {name key} {MIN_ROUTING_LAYER min_layer MAX_ROUTING_LAYER max_layer} {
  set want [dict get $target $key]
  if {![dict exists $settings $name]} {
    fail "$name is not set in the flow settings"
  } elseif {[dict get $settings $name] ne $want} {
    fail "$name is [dict get $settings $name], not $want"
  } else {
    pass "$name $want"
  }
}

# utilization: cells, taps and macros over the core
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$used / $core_area}]
if {[llength [dict get $target utilization]] == 2} {
  lassign [dict get $target utilization] low high
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
  } else {
    pass [format "utilization %.3f" $utilization]
  }
}
if {[llength [dict get $target aspect]] == 2} {
  lassign [dict get $target aspect] ratio tolerance
  set aspect [expr {double([$die dx]) / [$die dy]}]
  if {abs($aspect - $ratio) > $tolerance} {
    fail [format "die aspect %.4f, not %.1f" $aspect $ratio]
  } else {
    pass [format "die aspect %.4f" $aspect]
  }
}

# macros: placed, inside the die, orientation, pin edge facing a channel
set halo [dict get $target macro_halo]
proc allowed_orients {name} {
  global target
  foreach {pattern orients} [dict get $target macro_orients] {
    if {[string match $pattern $name]} {
      return $orients
    }
  }
  return {}
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  set orient [$inst getOrient]
  if {$orient ni [allowed_orients $name]} {
    fail "$name has orientation $orient"
  }
  # flush with the north edge, alone or at most 2.16 um under another macro
  # of its stack
  if {[dict get $target flush_north] && [$box yMax] != [$die yMax]} {
    set stacked 0
    foreach other $macros {
      set other_box [$other getBBox]
      set gap [um [expr {[$other_box yMin] - [$box yMax]}]]
      if {$gap >= 0 && $gap <= 2.16 && [$other_box xMin] == [$box xMin] && [$other_box yMax] == [$die yMax]} {
        set stacked 1
      }
    }
    if {!$stacked} {
      fail "$name is not flush with the north edge"
    }
  }
  if {[$box yMin] > [$die yMin] && [um [expr {[$box yMin] - [$die yMin]}]] < [dict get $target south_rows]} {
    fail "$name leaves less than [dict get $target south_rows] um of rows to the south"
  }
  # the pin edge is west in R0 and east in MY
  set pin_x [expr {$orient eq "MY" ? [$box xMax] : [$box xMin]}]
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "$name overlaps [$other getName]"
    }
    set gap [expr {$orient eq "MY" ? [$other_box xMin] - $pin_x : $pin_x - [$other_box xMax]}]
    if {$gap >= 0 && [um $gap] < [dict get $target facing_min] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      fail "pin edge of $name faces [$other getName] at [um $gap] um"
    }
  }
}
pass "[llength $macros] macros checked for position and orientation"

# keep-outs: no cell within the halo of a macro
set halo_dbu [expr {round($halo * $units)}]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_dbu}]
  set y0 [expr {[$box yMin] - $halo_dbu}]
  set x1 [expr {[$box xMax] + $halo_dbu}]
  set y1 [expr {[$box yMax] + $halo_dbu}]
  foreach cell $cells {
    if {![$cell isPlaced]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      if {$intruders < 5} {
        fail "[$cell getName] lies within $halo um of [$inst getName]"
      }
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass "no cell within $halo um of a macro"
} else {
  fail "$intruders cells within the macro halos"
}

# pins: edge and layer
proc pin_edge {name} {
  global target
  foreach {pattern edge} [dict get $target pin_rules] {
    if {[string match $pattern $name]} {
      return $edge
    }
  }
  return none
}
set layers [dict get $target pin_layers]
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin [$bterm getName] is not placed"
    incr misplaced
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set edge none
      if {[$box xMin] <= [$die xMin]} {
        set edge left
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge right
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge bottom
      } elseif {[$box yMax] >= [$die yMax]} {
        set edge top
      }
      if {$edge ne [pin_edge [$bterm getName]] || $layer ni $layers} {
        if {$misplaced < 5} {
          fail "pin [$bterm getName] on the $edge edge in $layer"
        }
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "every pin on its edge in $layers"
} else {
  fail "$misplaced pins off their edge or layer"
}

# scan chains, traced from each scan input through SI and QN; buffers and
# inverters that repair put on the way are followed
proc fanout {net} {
  set sinks {}
  set ports {}
  set block_pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[[$inst getMaster] isBlock]} {
        lappend block_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $sinks $ports $block_pins]
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# follows a chain from a scan input to where it leaves the level: the
# length, a problem or nothing, and the ports and block pins it ends on
proc follow {net scan_flops} {
  set length 0
  while 1 {
    lassign [fanout $net] sinks ports block_pins
    if {[llength $sinks] == 0} {
      return [list $length "" $ports [string map {\\ ""} $block_pins]]
    }
    if {[llength $sinks] > 1} {
      return [list $length forks]
    }
    if {$length > $scan_flops} {
      return [list $length loops]
    }
    incr length
    set net [[[lindex $sinks 0] findITerm QN] getNet]
    if {$net eq "NULL"} {
      return [list $length "has an open QN"]
    }
  }
}

set chained 0
set first [dict get $target first_chain]
for {set chain $first} {$chain < $first + [dict get $target chains]} {incr chain} {
  set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
  set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $chain has no scan ports"
    continue
  }
  lassign [follow [$scan_in getNet] $scan_flops] length problem ports
  if {$problem ne ""} {
    fail "chain $chain $problem after $length flops"
  } elseif {[lsearch $ports $scan_out] < 0} {
    fail "chain $chain does not reach test_scan_out\[$chain\] after $length flops"
  } elseif {$length > [dict get $target chain_max]} {
    fail "chain $chain has $length flops, over [dict get $target chain_max]"
  } else {
    pass "chain $chain has $length flops"
  }
  incr chained $length
}

# The slice's first chains carry a segment of top flops from the slice's
# scan input to a bank's scan input, 600 less the bank's longest chain of 533
# at most.
for {set chain 0} {$chain < [dict get $target segments]} {incr chain} {
  set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
  set bank_pin "u_bank[expr {$chain / 10}]/test_scan_in\[[expr {$chain % 10}]\]"
  if {$scan_in eq "NULL"} {
    fail "chain $chain has no scan input"
    continue
  }
  lassign [follow [$scan_in getNet] $scan_flops] length problem ports block_pins
  if {$problem ne ""} {
    fail "segment $chain $problem after $length flops"
  } elseif {[lsearch -exact $block_pins $bank_pin] < 0} {
    fail "segment $chain does not reach $bank_pin after $length flops"
  } elseif {$length > [dict get $target segment_max]} {
    fail "segment $chain has $length flops, over [dict get $target segment_max]"
  } else {
    pass "segment $chain has $length flops into $bank_pin"
  }
  incr chained $length
}

if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on a chain"
} else {
  pass "all $scan_flops scan flops are on a chain"
}

if {$failures > 0} {
  puts "check_layout: $design FAILED, $failures problems"
  exit 1
}
puts "check_layout: $design passed"
exit 0
