set script_name hold_buffers
source [file join [file dirname [info script]] session.tcl]

set odb [input_file [setting HOLD_ODB]]
set prefix [setting HOLD_PREFIX]
foreach lib [setting HOLD_LIBS] {
  read_liberty [input_file $lib]
}
read_db $odb
set block [ord::get_db_block]

set out [open [setting HOLD_REPORT] w]
proc line {text} {
  puts $::out $text
  puts $text
}

# The timing repair names each buffer that it inserts for hold with its own
# prefix and a number.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp "^${prefix}\\d+\$" [$inst getName]]} {
    dict set buffers [$inst getName] $inst
  }
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      if {[$term getIoType] eq "INPUT"} { incr inputs }
      if {[$term getIoType] eq "OUTPUT"} { incr outputs }
    }
  }
  expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|HB)} [$master getName]]}
}

proc signal_terms {inst io} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL" && [[$term getMTerm] getIoType] eq $io} {
      lappend terms $term
    }
  }
  return $terms
}

proc term_name {term} {
  string map {\\ ""} "[[$term getInst] getName]/[[$term getMTerm] getName]"
}

# chain ends: the loads after each buffer, past further buffers and
# inverters, such as the port buffers and the repair's own rebuffering
proc is_repeater {inst} {
  expr {[is_buffer $inst] || [regexp {^INV} [[$inst getMaster] getName]]}
}

proc ends_of_net {net} {
  global ends
  set key [$net getName]
  if {[dict exists $ends $key]} {
    return [dict get $ends $key]
  }
  dict set ends $key {}
  set found {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[is_repeater $inst]} {
      set next [[lindex [signal_terms $inst OUTPUT] 0] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[ends_of_net $next]
      }
    } else {
      lappend found [list pin $term]
    }
  }
  foreach term [$net getBTerms] {
    if {[$term getIoType] eq "OUTPUT"} {
      lappend found [list port [$term getName]]
    }
  }
  dict set ends $key $found
  return $found
}

proc ends_of {name} {
  global buffers
  set net [[lindex [signal_terms [dict get $buffers $name] OUTPUT] 0] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  ends_of_net $net
}

# chain head: the driver before the first hold buffer
proc head_of {name} {
  global buffers
  set seen {}
  while 1 {
    if {[dict exists $seen $name]} {
      error "hold_buffers: hold buffers in a loop at $name"
    }
    dict set seen $name 1
    set net [[lindex [signal_terms [dict get $buffers $name] INPUT] 0] getNet]
    if {$net eq "NULL"} {
      return [list none $name]
    }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [list port [$term getName]]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return [list none $name]
    }
    set inst [$driver getInst]
    if {![dict exists $buffers [$inst getName]]} {
      # a port buffer counts as the port
      if {[is_buffer $inst]} {
        set before [[lindex [signal_terms $inst INPUT] 0] getNet]
        foreach term [$before getBTerms] {
          if {[$term getIoType] eq "INPUT"} {
            return [list port [$term getName]]
          }
        }
      }
      return [list pin $driver]
    }
    set name [$inst getName]
  }
}

proc is_register {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# A register is a port register when an input port other than the clock
# starts a path to its D pin.
proc port_register_pin {name} {
  global port_cone
  if {![dict exists $port_cone $name]} {
    set from ""
    foreach start [get_fanin -to [get_pins $name] -startpoints_only -flat -trace_arcs all] {
      if {[$start is_top_level_port] && [get_full_name $start] ne "clk"} {
        set from [get_full_name $start]
        break
      }
    }
    dict set port_cone $name $from
  }
  dict get $port_cone $name
}

# the endpoints that a chain reaches through logic
proc logic_ends {name} {
  global logic_cache
  if {![dict exists $logic_cache $name]} {
    set found {}
    foreach pin [get_fanout -from [get_pins $name] -endpoints_only -flat -trace_arcs all] {
      lappend found [get_full_name $pin]
    }
    dict set logic_cache $name $found
  }
  dict get $logic_cache $name
}

proc endpoint_kind {name} {
  if {[llength [get_ports -quiet $name]]} {
    return port_register
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "hold_buffers: endpoint $name not found"
  }
  set inst [get_property $pin instance]
  set master [get_property $inst ref_name]
  set lib_pin [get_property $pin lib_pin_name]
  if {[string match SDFH* $master] && $lib_pin eq "SI"} {
    return scan_link
  }
  if {[string match fakeram* $master]} {
    return sram_pin
  }
  if {$master eq "frc_bank"} {
    return bank_pin
  }
  if {[string match SDFH* $master] && $lib_pin eq "D" && [port_register_pin $name] ne ""} {
    return port_register
  }
  return other
}

set ends {}
set port_cone {}
set logic_cache {}
set causes {port_register scan_link sram_pin bank_pin other}
set cause_titles {
  port_register "port registers"
  scan_link     "scan links"
  sram_pin      "SRAM pins"
  bank_pin      "bank pins"
  other         "other"
}
set listing [open [setting HOLD_LIST] w]
set count {}
set cause_of {}
set other_heads {}
set masters {}
set samples {}
set unclassified {}
dict for {name inst} $buffers {
  if {![is_buffer $inst]} {
    lappend unclassified "$name is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  set head [head_of $name]
  set loads [ends_of $name]
  if {[lindex $head 0] eq "none" || ![llength $loads]} {
    lappend unclassified "$name has no driver or no load"
    continue
  }

  set kinds {}
  foreach load $loads {
    lassign $load kind object
    if {$kind eq "port"} {
      dict set kinds port_register 1
      continue
    }
    set inst [$object getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      dict set kinds [endpoint_kind [term_name $object]] 1
    } else {
      foreach endpoint [logic_ends [term_name $object]] {
        dict set kinds [endpoint_kind $endpoint] 1
      }
    }
  }
  set from_bank [expr {[lindex $head 0] eq "pin" && [[[[lindex $head 1] getInst] getMaster] getName] eq "frc_bank"}]
  if {[dict exists $kinds scan_link]} {
    set cause scan_link
  } elseif {[dict exists $kinds sram_pin]} {
    set cause sram_pin
  } elseif {[dict exists $kinds bank_pin] || $from_bank} {
    set cause bank_pin
  } elseif {[lindex $head 0] eq "port" || [dict exists $kinds port_register]} {
    set cause port_register
  } else {
    set cause other
  }
  dict incr count $cause
  dict set cause_of $name $cause
  if {$cause eq "other"} {
    if {[lindex $head 0] eq "pin"} {
      set driver [[lindex $head 1] getInst]
      if {[[$driver getMaster] isBlock]} {
        dict incr other_heads "from SRAM outputs"
      } elseif {[is_register $driver]} {
        dict incr other_heads "from registers"
      } else {
        dict incr other_heads "from logic"
      }
    }
  }
  dict incr masters [[[dict get $buffers $name] getMaster] getName]

  set from [expr {[lindex $head 0] eq "port" ? "port [lindex $head 1]" : [term_name [lindex $head 1]]}]
  set load [lindex $loads 0]
  set to [expr {[lindex $load 0] eq "port" ? "port [lindex $load 1]" : [term_name [lindex $load 1]]}]
  puts $listing "$name [[[dict get $buffers $name] getMaster] getName] $cause from $from to $to"

  # the longest chain of each cause is kept as a sample
  set length 1
  set first $name
  while 1 {
    set net [[lindex [signal_terms [dict get $buffers $first] INPUT] 0] getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [[$term getInst] getName]
      }
    }
    if {![dict exists $buffers $driver]} {
      break
    }
    set first $driver
    incr length
  }
  if {![dict exists $samples $cause] || [lindex [dict get $samples $cause] 0] < $length} {
    dict set samples $cause [list $length $from $first $name $to]
  }
}

close $listing

set total [dict size $buffers]
line "hold buffers of [$block getName] in $odb"
line "named ${prefix}<n>: $total, of [llength [$block getInsts]] instances"
line ""
line [format "%-16s %8s %7s" cause buffers share]
foreach cause $causes {
  set value [expr {[dict exists $count $cause] ? [dict get $count $cause] : 0}]
  line [format "%-16s %8d %6.1f%%" [dict get $cause_titles $cause] $value [expr {$total ? 100.0 * $value / $total : 0}]]
}
foreach {head value} [lsort -stride 2 -index 1 -integer -decreasing $other_heads] {
  line [format "  other, %-18s %5d" $head $value]
}
line ""
line [format "%-22s %8s" master buffers]
foreach {master value} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
  line [format "%-22s %8d" $master $value]
}
line ""
line "longest chain of each cause, as last buffer back to the first"
foreach cause $causes {
  if {[dict exists $samples $cause]} {
    lassign [dict get $samples $cause] length from first last to
    line "  [dict get $cause_titles $cause]: $length buffers from $from through $first to $last, then $to"
  }
}

# timed sample paths, through the last buffer of each longest chain
if {[info exists ::env(HOLD_SDC)] && $total} {
  read_spef [input_file [setting HOLD_SPEF]]
  set ::clock_tree_built 1
  read_sdc [input_file [setting HOLD_SDC]]
  set_propagated_clock [all_clocks]
  read_spef [setting HOLD_SPEF]
  set paths [open [setting HOLD_PATHS] w]
  foreach cause $causes {
    if {[dict exists $samples $cause]} {
      set last [lindex [dict get $samples $cause] 3]
      sta::redirect_string_begin
      report_checks -through [get_pins $last/Y] -path_delay min -fields {fanout cap slew} -digits 1
      puts $paths "[dict get $cause_titles $cause]\n[sta::redirect_string_end]"
    }
  }
  close $paths

  # Hold slack of the worst path through each buffer shows how much of the
  # chain the routed layout still needs.
  set bins {10 20 30 50}
  set spread {}
  foreach {name cause} $cause_of {
    set slack [get_property [get_pins $name/Y] slack_min]
    if {![string is double -strict $slack] || abs($slack) >= 1e6} {
      set bin untimed
    } else {
      set bin ">=50"
      foreach edge $bins {
        if {$slack < $edge} {
          set bin "<$edge"
          break
        }
      }
    }
    dict incr spread [list $cause $bin]
  }
  line ""
  line "hold slack in ps of the worst path through each buffer, at the fast corner in shift mode"
  set columns [list {*}[lmap edge $bins { string cat < $edge }] ">=50" untimed]
  line [format "%-16s %7s %7s %7s %7s %7s %8s" cause {*}$columns]
  foreach cause $causes {
    if {![dict exists $count $cause]} {
      continue
    }
    set row [list [dict get $cause_titles $cause]]
    foreach column $columns {
      set key [list $cause $column]
      lappend row [expr {[dict exists $spread $key] ? [dict get $spread $key] : 0}]
    }
    line [format "%-16s %7d %7d %7d %7d %7d %8d" {*}$row]
  }
}

set failures {}
if {!$total} {
  lappend failures "no instance is named ${prefix}<n>"
}
if {$total > $::env(HOLD_MAX)} {
  lappend failures "$total hold buffers, above $::env(HOLD_MAX)"
}
foreach item $unclassified {
  lappend failures $item
}
line ""
foreach failure [lrange $failures 0 9] {
  line "FAIL $failure"
}
if {[llength $failures] > 10} {
  line "FAIL and [expr {[llength $failures] - 10}] more"
}
line "hold buffers [expr {[llength $failures] ? "FAIL" : "PASS"}]"
close $out
exit [expr {[llength $failures] ? 1 : 0}]
