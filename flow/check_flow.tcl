set problems 0
proc problem {message} {
  global problems
  puts "FAIL $message"
  incr problems
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# queries that find nothing
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command found_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [found_COMMAND {*}$args]
    if {[llength $result] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $result
  }]
}

# an endpoint fails only if no mode times it: the collar observe flops are
# clocked in shift alone, because func and bist hold test_mode low
set untimed {}
foreach mode $::env(CHECK_MODES) {
  set ::env(SIGNOFF_MODE) $mode
  foreach port [get_ports -quiet {test_mode test_scan_en test_bist_en}] {
    unset_case_analysis $port
  }
  read_sdc $::env(CHECK_SDC)
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set report [sta::redirect_string_end]
  set listing 0
  set count 0
  foreach line [split $report "\n"] {
    if {[string match "Warning:*unconstrained endpoints*" $line]} {
      set listing 1
    } elseif {[string match "Warning:*" $line]} {
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      dict incr untimed [string trim $line]
      incr count
    }
  }
  puts "$mode: $count unconstrained endpoints"
}
set modes [llength $::env(CHECK_MODES)]
set never 0
dict for {endpoint seen} $untimed {
  if {$seen == $modes} {
    if {$never < 10} {
      problem "endpoint $endpoint is timed in no mode"
    }
    incr never
  }
}
if {$never > 0} {
  problem "$never endpoints are timed in no mode"
}
foreach query [lsort -unique $::unmatched] {
  problem "constraint query matches nothing: $query"
}

# macros
set macros {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    problem "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    problem "macro [$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      problem "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  problem "check_placement: $message"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        problem "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
      incr open
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    problem "grid $net: $message"
  }
}

if {$problems > 0} {
  puts "check_flow: [$block getName] FAILED, $problems problems"
  exit 1
}
puts "check_flow: [$block getName] passed"
exit 0
