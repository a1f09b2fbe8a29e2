# Chains keep the flops that the placement stitch gave them, but once the
# tree is built each segment is ordered again by clock arrival at FF, latest
# first, so that a link never captures on a later edge than it launches.
# Among registers within SCAN_ORDER_WINDOW of the next one in that order, the
# nearest comes next, which keeps the flops of one leaf together and the
# links short.
set block [ord::get_db_block]
set window [expr {[info exists ::env(SCAN_ORDER_WINDOW)] ? $::env(SCAN_ORDER_WINDOW) : 2.0}]

proc is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# the next scan element behind a net, through buffers and pairs of
# inverters that the placement repair put in: a flop's SI pin, a bank's scan
# input or a scan output port, with the load on this net that leads there
proc scan_loads {net {inverted 0}} {
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $term $term $inverted]
    } elseif {[[$inst getMaster] isBlock] && [string match test_scan_in* $pin]} {
      lappend found [list end $term $term $inverted]
    } elseif {[is_buffer $inst] || [is_inverter $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach item [scan_loads $output [expr {$inverted ^ [is_inverter $inst]}]] {
          lappend found [lreplace $item 2 2 $term]
        }
      }
    }
  }
  foreach term [$net getBTerms] {
    if {[string match test_scan_out* [$term getName]]} {
      lappend found [list end $term $term $inverted]
    }
  }
  return $found
}

proc follow_chain {net} {
  set flops {}
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      utl::error FLW 20 "scan order: [llength $loads] scan loads on [$net getName]"
    }
    lassign [lindex $loads 0] kind term entry inverted
    if {$inverted} {
      utl::error FLW 21 "scan order: odd inversion behind [$net getName]"
    }
    if {$kind eq "end"} {
      return [list $flops $entry]
    }
    set inst [$term getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
}

proc clock_arrival {inst} {
  set pin [get_pins [string map {\\ ""} [$inst getName]]/CLK]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
  if {$path eq "NULL" || $path eq ""} {
    return 0.0
  }
  sta::time_sta_ui [$path arrival]
}

proc place_of {object} {
  if {[string match *dbBTerm* $object]} {
    lassign [$object getFirstPinLocation] found x y
  } else {
    lassign [$object getAvgXY] found x y
  }
  list $x $y
}

# drop buffers that fed nothing but a moved SI pin
proc remove_dangling {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          incr loads
        }
      }
      set driver [driver_of $net]
      if {$loads > 0 || $driver eq "" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} {
        continue
      }
      set inst [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      if {$input ne "NULL"} {
        lappend next $input
      }
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

estimate_parasitics -placement

set starts {}
foreach term [$block getBTerms] {
  if {[regexp {^test_scan_in\[(\d+)\]$} [$term getName] -> index]} {
    lappend starts [list $index $term]
  }
}

set links 0
set removed 0
foreach start [lsort -integer -index 0 $starts] {
  lassign $start index port
  set head [$port getNet]
  lassign [follow_chain $head] flops end
  if {[llength $flops] == 0} {
    continue
  }

  # the net into the first flop stays the head, past any port buffer
  set first_net [[[lindex $flops 0] findITerm SI] getNet]

  set items {}
  foreach inst $flops {
    lassign [place_of [$inst findITerm CLK]] x y
    lappend items [list [$inst getName] $inst [clock_arrival $inst] $x $y]
  }

  # Built from the chain's end back to its start, earliest arrival first.
  # The stitch's last flop stays last: it sits near the scan output or the
  # bank's scan input, and its output may also feed logic through the
  # buffers that lead to that pin, which must not move.
  set last [lindex $items end]
  set items [lrange $items 0 end-1]
  set order [list $last]
  lassign [lrange $last 3 4] at_x at_y
  while {[llength $items] > 0} {
    set earliest [tcl::mathfunc::min {*}[lmap item $items {lindex $item 2}]]
    set best ""
    set best_distance 0
    foreach item $items {
      if {[lindex $item 2] <= $earliest + $window} {
        set distance [expr {abs([lindex $item 3] - $at_x) + abs([lindex $item 4] - $at_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $item
          set best_distance $distance
        }
      }
    }
    set items [lsearch -all -inline -not -exact $items $best]
    lappend order $best
    lassign [lrange $best 3 4] at_x at_y
  }
  set order [lreverse $order]

  # restitch; the end stays on the last flop's output
  set old_nets {}
  foreach inst $flops {
    lappend old_nets [[$inst findITerm SI] getNet]
  }
  set net $first_net
  foreach item $order {
    [[lindex $item 1] findITerm SI] connect $net
    set net [[[lindex $item 1] findITerm QN] getNet]
    incr links
  }
  incr removed [remove_dangling [lsort -unique $old_nets]]
  puts [format "scan order: chain %d, %d flops, arrival %.1f to %.1f ps" $index [llength $order] \
    [lindex $order end 2] [lindex $order 0 2]]
}
puts "scan order: $links links, $removed buffers removed"
