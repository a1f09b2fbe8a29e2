# fan-in cones of the changed registers in the resynthesized netlist, written
# as a list of cells and connections that eco_apply.tcl copies into the
# routed database
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)
set block [ord::get_db_block]

proc boundary_master {master} {
  return [expr {[$master isBlock] || [regexp $::env(ECO_SEQUENTIAL) [$master getName]]}]
}

# the net's driver outside the cone, as the routed database names it
proc boundary_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [boundary_master [[$iterm getInst] getMaster]]} {
      return [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# roots
set roots {}
foreach pattern $::env(ECO_REGISTERS) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $::env(ECO_DATA_PIN)} {
          lappend roots [list [$inst getName] [$iterm getNet]]
          incr found
        }
      }
    }
  }
  if {$found == 0} {
    utl::error FLW 20 "eco cone: no register matches $pattern"
  }
}

# walk back to registers, macros and ports
set cone [dict create]
set queue {}
foreach root $roots {
  lappend queue [lindex $root 1]
}
set nets [dict create]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $nets [$net getName]]} {
    continue
  }
  dict set nets [$net getName] 1
  if {[llength [boundary_of $net]] > 0} {
    continue
  }
  set inst [driver_inst $net]
  if {$inst eq "NULL"} {
    utl::error FLW 21 "eco cone: net [$net getName] has no driver"
  }
  dict set cone [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}

# cells, their connections, then the roots
set out [open $::env(ECO_CONE) w]
set boundaries [dict create]
foreach name [lsort [dict keys $cone]] {
  set inst [dict get $cone $name]
  puts $out [list cell $name [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boundary [boundary_of $net]
    if {[llength $boundary] > 0} {
      dict set boundaries [$net getName] $boundary
      puts $out [list connect $name [[$iterm getMTerm] getName] boundary {*}$boundary]
    } else {
      puts $out [list connect $name [[$iterm getMTerm] getName] net [$net getName]]
    }
  }
}
foreach root $roots {
  lassign $root register net
  set boundary [boundary_of $net]
  if {[llength $boundary] > 0} {
    puts $out [list root $register $::env(ECO_DATA_PIN) boundary {*}$boundary]
  } else {
    puts $out [list root $register $::env(ECO_DATA_PIN) net [$net getName]]
  }
}
close $out

set internal [expr {[dict size $nets] - [dict size $boundaries]}]
puts "eco cone: [llength $roots] registers, [dict size $cone] cells, $internal nets inside, [dict size $boundaries] boundary nets"
