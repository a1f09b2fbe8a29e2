# SRAM clocks join the leaf net of the nearest register
set block [ord::get_db_block]
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne "NULL"} {
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $x $y [$pin getNet]]
    }
  }
}
foreach item $::detached_sram_clocks {
  lassign $item name old_net
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its register" $name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source [file join [file dirname [info script]] .. post_cts.tcl]
