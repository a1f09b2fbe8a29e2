set script_name clock_report
source [file join [file dirname [info script]] session.tcl]

set level [setting CLOCK_LEVEL]
set corner [setting CLOCK_CORNER]
if {$level ni {bank slice flat}} {
  error "clock_report: CLOCK_LEVEL must be bank, slice or flat, not $level"
}
set side [dict get {slow max fast min} $corner]
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

set out [open [setting CLOCK_REPORT].tmp w]
proc line {text} {
  puts $::out $text
  puts $text
}

# inputs
set libs [lmap lib [setting CLOCK_LIBS] { input_file $lib }]
set sdc [input_file [setting CLOCK_SDC]]
if {$level ne "slice"} {
  set bank_netlist [input_file [setting CLOCK_BANK_NETLIST]]
  set bank_spefs [lmap spef [setting CLOCK_BANK_SPEFS] { input_file $spef }]
}
if {$level ne "bank"} {
  set slice_netlist [input_file [setting CLOCK_SLICE_NETLIST]]
  set slice_spef [input_file [setting CLOCK_SLICE_SPEF]]
}

foreach lib $libs {
  read_liberty $lib
}
switch $level {
  bank {
    read_verilog $bank_netlist
    link_design frc_bank
    if {[llength $bank_spefs] != 1} {
      error "clock_report: the bank level takes one SPEF, not [llength $bank_spefs]"
    }
    read_spef $bank_spefs
    line "clock at the bank ($bank_netlist), corner $corner"
  }
  slice {
    if {![llength [get_lib_cells -quiet */frc_bank]]} {
      error "clock_report: the slice level needs the bank's timing view"
    }
    read_verilog $slice_netlist
    link_design frc_slice
    read_spef $slice_spef
    line "clock at the slice ($slice_netlist, banks by their view), corner $corner"
  }
  flat {
    if {[llength [get_lib_cells -quiet */frc_bank]]} {
      error "clock_report: a library defines frc_bank, so the banks would not be flat"
    }
    if {[llength $bank_spefs] != [llength $banks]} {
      error "clock_report: flat timing takes [llength $banks] bank SPEF files, not [llength $bank_spefs]"
    }
    read_verilog $bank_netlist
    read_verilog $slice_netlist
    link_design frc_slice
    read_spef $slice_spef
    foreach bank $banks spef $bank_spefs {
      read_spef -path $bank $spef
    }
    line "clock flat ($slice_netlist with $bank_netlist in each bank), corner $corner"
  }
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
line "latency is the [dict get {max late min early} $side] arrival of the rising clock edge at the register clock pin, in ps"

# latency of each edge-triggered register
set latency {}
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_property $pin instance] liberty_cell]
  if {[get_name $master] eq "frc_bank" || [get_property $master is_memory]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq "" || abs([sta::time_sta_ui [$path arrival]]) > 1e6} {
    incr unclocked
    continue
  }
  dict set latency [get_full_name [get_property $pin instance]] [sta::time_sta_ui [$path arrival]]
}
if {![dict size $latency]} {
  error "clock_report: no register has a clock arrival"
}
line "registers with a clock edge in mode [setting SIGNOFF_MODE]: [dict size $latency], without: $unclocked"
line ""

proc region {name} {
  if {[regexp {^(u_bank\d+)/} $name -> bank]} {
    return $bank
  }
  return top
}

# registers whose data pins the pins reach, leaving out pins held by case analysis
proc loads_of {pins} {
  set found {}
  foreach endpoint [get_fanout -from $pins -endpoints_only] {
    if {[get_property $endpoint is_port] || [sta::pin_sim_logic_value $endpoint] in {0 1}} {
      continue
    }
    set instance [get_full_name [get_property $endpoint instance]]
    if {[dict exists $::latency $instance]} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}

proc drivers_of {pins} {
  set found {}
  foreach startpoint [get_fanin -to $pins -startpoints_only] {
    if {[get_property $startpoint is_port]} {
      continue
    }
    set instance [get_full_name [get_property $startpoint instance]]
    if {[dict exists $::latency $instance]} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}

set format "%-34s %9s %8s %8s %8s %8s"
proc header {} {
  line [format $::format group registers min mean max skew]
}
proc group {label instances} {
  if {![llength $instances]} {
    error "clock_report: no register in group $label"
  }
  set values [lsort -real [lmap instance $instances { dict get $::latency $instance }]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  line [format $::format $label [llength $values] [format %.1f [lindex $values 0]] [format %.1f $mean] \
    [format %.1f [lindex $values end]] [format %.1f [expr {[lindex $values end] - [lindex $values 0]}]]]
}

# ports of this level
set inputs [get_ports -filter "direction == input" *]
set inputs [lsearch -all -inline -not -exact [lmap port $inputs { get_full_name $port }] clk]
set input_registers [loads_of [get_ports $inputs]]
set output_registers [drivers_of [all_outputs]]
set own_registers [lmap instance [dict keys $latency] { expr {[region $instance] eq "top" ? $instance : [continue]} }]
set own_inputs [lmap instance $input_registers { expr {[region $instance] eq "top" ? $instance : [continue]} }]
set own_outputs [lmap instance $output_registers { expr {[region $instance] eq "top" ? $instance : [continue]} }]

header
if {$level eq "bank"} {
  group "every register" $own_registers
  group "registers at input ports" $own_inputs
  group "registers at output ports" $own_outputs
  group "at input and output ports" [lsort -unique [concat $own_inputs $own_outputs]]
} else {
  group "every top register" $own_registers
  group "top registers at input ports" $own_inputs
  group "top registers at output ports" $own_outputs
  group "top at input and output ports" [lsort -unique [concat $own_inputs $own_outputs]]
}

# clock pins of the banks, which the top tree reaches as macro pins
if {$level eq "slice"} {
  line ""
  foreach bank $banks {
    set pin [get_pins $bank/clk]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
    if {$path eq "NULL" || $path eq ""} {
      error "clock_report: no clock arrival at $bank/clk"
    }
    line [format "%-34s %9s %8.1f" "$bank/clk pin" 1 [sta::time_sta_ui [$path arrival]]]
  }
}

# Across the bank boundary, every register that sends to a bank port is paired with every register that the port reaches on the other side. The skew of a pair is the capture latency less the launch latency.
if {$level eq "flat"} {
  foreach bank $banks {
    group "every register of $bank" [lmap instance [dict keys $latency] { expr {[region $instance] eq $bank ? $instance : [continue]} }]
  }
  set crossing {}
  foreach bank $banks {
    set cell [get_cells $bank]
    foreach direction {input output} {
      set pairs {}
      foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
        if {[get_name $pin] eq "clk"} {
          continue
        }
        foreach launch [drivers_of $pin] {
          foreach capture [loads_of $pin] {
            if {[region $launch] ne [region $capture]} {
              dict set pairs "$launch $capture" [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
              dict set crossing $direction launch $launch 1
              dict set crossing $direction capture $capture 1
            }
          }
        }
      }
      dict set crossing $bank $direction $pairs
    }
  }
  group "top registers sending to banks" [dict keys [dict get $crossing input launch]]
  group "bank registers taking from top" [dict keys [dict get $crossing input capture]]
  group "bank registers sending to top" [dict keys [dict get $crossing output launch]]
  group "top registers taking from banks" [dict keys [dict get $crossing output capture]]

  line ""
  line [format "%-34s %9s %8s %8s %8s  %s" "skew across the boundary" pairs "min" mean max "pair of the largest skew"]
  foreach bank $banks {
    foreach direction {input output} {
      set pairs [dict get $crossing $bank $direction]
      set label [expr {$direction eq "input" ? "top to $bank" : "$bank to top"}]
      if {![dict size $pairs]} {
        error "clock_report: no register pair $label"
      }
      set skews [dict values $pairs]
      set mean [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}]
      set widest ""
      set widest_skew 0
      dict for {pair skew} $pairs {
        if {$widest eq "" || abs($skew) > abs($widest_skew)} {
          set widest $pair
          set widest_skew $skew
        }
      }
      line [format "%-34s %9d %8.1f %8.1f %8.1f  %s -> %s" $label [dict size $pairs] \
        [tcl::mathfunc::min {*}$skews] $mean [tcl::mathfunc::max {*}$skews] {*}$widest]
    }
  }
}

close $out
file rename -force [setting CLOCK_REPORT].tmp [setting CLOCK_REPORT]
