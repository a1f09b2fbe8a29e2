# functional ECO on the routed slice: the cones written by eco_cone.tcl
# replace those of the same registers, the gates that no longer drive
# anything are swept, the new cells are legalized beside the old cone with
# every other cell locked, and only the nets whose pins changed are routed
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START) $::env(ECO_START_SDC)
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set sequential $::env(ECO_SEQUENTIAL)

proc boundary_master {master} {
  return [expr {[$master isBlock] || [regexp $::sequential [$master getName]]}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc touch_net {net} {
  dict set ::touched [$net getName] 1
}

# the cone list
set cells {}
set connections {}
set roots {}
set file [open $::env(ECO_CONE)]
foreach line [split [read $file] "\n"] {
  if {$line eq ""} {
    continue
  }
  switch [lindex $line 0] {
    cell {lappend cells [lrange $line 1 end]}
    connect {lappend connections [lrange $line 1 end]}
    root {lappend roots [lrange $line 1 end]}
    default {utl::error FLW 30 "eco apply: unknown line $line"}
  }
}
close $file
if {[llength $cells] == 0 || [llength $roots] == 0} {
  utl::error FLW 31 "eco apply: empty cone list"
}

# old cones, from each root's data pin back to registers, macros and ports
set old_cone [dict create]
foreach root $roots {
  set inst [$block findInst [lindex $root 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 32 "eco apply: register [lindex $root 0] is not in the database"
  }
  set queue [list [[$inst findITerm [lindex $root 1]] getNet]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]] || [llength [$net getBTerms]] > 0} {
      continue
    }
    dict set seen [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [boundary_master [[$driver getInst] getMaster]]} {
      continue
    }
    set cell [$driver getInst]
    dict set old_cone [$cell getName] $cell
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
set x 0
set y 0
dict for {name cell} $old_cone {
  set box [$cell getBBox]
  set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
  set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
}
set count [dict size $old_cone]
if {$count == 0} {
  utl::error FLW 33 "eco apply: the old cone is empty"
}
set target_x [expr {$x / $count}]
set target_y [expr {$y / $count}]
puts "eco apply: old cone of $count cells around ([ord::dbu_to_microns $target_x], [ord::dbu_to_microns $target_y]) um"

# A boundary signal is taken from the copy of the register's output, behind
# plain buffers only, whose driver lies nearest the old cone.
proc boundary_net {inst_name pin_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 34 "eco apply: boundary cell $inst_name is not in the database"
  }
  set net [[$inst findITerm $pin_name] getNet]
  set best $net
  set best_distance inf
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set location [[driver_iterm $net] getAvgXY]
    set distance [expr {abs([lindex $location 1] - $::target_x) + abs([lindex $location 2] - $::target_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match $::env(ECO_BUFFERS) [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

proc cone_net {kind args} {
  if {$kind eq "boundary"} {
    lassign $args what first second
    if {$what eq "port"} {
      return [[$::block findBTerm $first] getNet]
    }
    return [boundary_net $first $second]
  }
  set name $::prefix[lindex $args 0]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    incr ::nets_added
  }
  return $net
}

# start state of every cell, then the fill to take out around the old cone
set statuses [dict create]
foreach inst [$block getInsts] {
  dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set fill_masters [dict create]
set window [ord::microns_to_dbu $::env(ECO_WINDOW)]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_FILL) [$inst getName]]} {
    continue
  }
  dict set fill_masters [[$inst getMaster] getName] 1
  set box [$inst getBBox]
  if {[$box xMax] > $target_x - $window && [$box xMin] < $target_x + $window
      && [$box yMax] > $target_y - $window && [$box yMin] < $target_y + $window} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}

global_route -start_incremental

# new cells and their connections
set touched [dict create]
set nets_added 0
foreach cell $cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 35 "eco apply: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $prefix$name]
  $inst setLocation $target_x $target_y
  $inst setPlacementStatus PLACED
}
foreach connection $connections {
  set inst [$block findInst $prefix[lindex $connection 0]]
  set net [cone_net {*}[lrange $connection 2 end]]
  [$inst findITerm [lindex $connection 1]] connect $net
  touch_net $net
}
foreach root $roots {
  set inst [$block findInst [lindex $root 0]]
  set iterm [$inst findITerm [lindex $root 1]]
  touch_net [$iterm getNet]
  $iterm disconnect
  set net [cone_net {*}[lrange $root 2 end]]
  $iterm connect $net
  touch_net $net
}

# sweep the old cones' gates that drive nothing now
set swept {}
set changed 1
while {$changed} {
  set changed 0
  dict for {name cell} $old_cone {
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set used 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs [$iterm getNet]
      } else {
        lappend inputs [$iterm getNet]
      }
    }
    lappend swept [list $name [[$cell getMaster] getName]]
    odb::dbInst_destroy $cell
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    foreach net $inputs {
      touch_net $net
    }
    set changed 1
  }
}

# legalize the new cells with every start cell locked, then set them back
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $statuses [$inst getName]]} {
    $inst setPlacementStatus [dict get $statuses [$inst getName]]
  }
}
check_placement
filler_placement [dict keys $fill_masters]
global_connect

# route only the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::env(ECO_ROUTE_ARGS)

# what changed, for the record
set added 0
set fill_added 0
foreach inst [$block getInsts] {
  if {![dict exists $statuses [$inst getName]]} {
    if {[string match $::env(ECO_FILL) [$inst getName]]} {
      incr fill_added
    } else {
      incr added
    }
  }
}
set report [open $::env(ECO_REPORT) w]
puts $report "cells added: $added"
puts $report "nets added: $nets_added"
puts $report "cells swept: [llength $swept]"
puts $report "fill removed: $fill_removed"
puts $report "fill added: $fill_added"
puts $report "nets with changed pins: [dict size $touched]"
foreach item $swept {
  puts $report "swept: [join $item { }]"
}
foreach name [lsort [dict keys $touched]] {
  puts $report "net: $name"
}
close $report
puts "eco apply: $added cells and $nets_added nets added, [llength $swept] cells swept, fill $fill_removed out and $fill_added in, [dict size $touched] nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
