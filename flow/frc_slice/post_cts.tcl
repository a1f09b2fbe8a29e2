# SRAM clocks join the leaf net of the nearest register on the same branch
# of the tree: the nearest register may sit behind a clock gate, which the
# SRAM must not
proc clock_root {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match *BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set block [ord::get_db_block]
set sinks {}
set roots [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set pin [$inst findITerm CLK]
    set net [$pin getNet]
    if {$net ne "NULL"} {
      if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [clock_root $net]
      }
      lassign [$pin getAvgXY] found x y
      lappend sinks [list $x $y $net [dict get $roots [$net getName]]]
    }
  }
}
foreach item $::detached_sram_clocks {
  lassign $item name old_net
  set root [clock_root [$block findNet $old_net]]
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach sink $sinks {
    lassign $sink x y net sink_root
    if {$sink_root ne $root} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 6 "no register on the clock branch $root of $name"
  }
  $pin connect $best
  puts [format "cts: %s clock on %s under %s, %.1f um from its register" $name [$best getName] $root \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]

  # The SRAM's clock pin is about 25 fF, as much as a whole leaf of
  # registers, so it gets a buffer of its own at the pin. Without it the
  # free list's leaf went 1.6 ps over the 60 ps clock slew limit at TT.
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $name/clk] -buffer_name ${name}_clock \
    -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}]]
}

# port budgets count from the mean clock arrival, so the constraints are read
# again once the tree exists
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

# Test mode is left free so that the collar observe flops get hold repair on
# their scan links, and the BIST enable so that its register gets hold repair
# too: shift mode times that input, and the functional constraints hold it.
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports test_bist_en]

# The placer's port buffering skipped the BIST enable, which was held by case
# analysis at the time.
set pin [[ord::get_db_block] findBTerm test_bist_en]
lassign [$pin getFirstPinLocation] found pin_x pin_y
set units [[ord::get_db_block] getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$pin getNet] getName] -buffer_name test_bist_en_buffer \
  -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units) + 1.0}]]

source [file join [file dirname [file dirname [info script]]] scan_order.tcl]

# setup only: hold is repaired once, on the extracted routes
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
