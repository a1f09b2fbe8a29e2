set block [ord::get_db_block]

# the observe flops are read from here on
set observe [get_cells -quiet -hierarchical *observe_*]
if {[llength $observe] > 0} {
  unset_dont_touch $observe
}

# Each chain is a stripe of flops running towards the edge of the scan
# outputs (SCAN_OUT_EDGE), so that its last flop sits near the pin: the last
# flop's output is functional and its path to test_scan_out is timed.
set edge $::env(SCAN_OUT_EDGE)
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    switch $edge {
      left {lappend flops [list $y [expr {-$x}] [$inst getName] $inst]}
      right {lappend flops [list $y $x [$inst getName] $inst]}
      bottom {lappend flops [list $x [expr {-$y}] [$inst getName] $inst]}
      top {lappend flops [list $x $y [$inst getName] $inst]}
    }
  }
}
set flops [lsort -integer -index 0 $flops]

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $qn connect $net
  }
  return $net
}

# The slice holds more flops than its own ten chains of 600 can take, so the
# chains of the banks start with a short segment of top flops, which enters
# the bank at its scan input. Each segment takes the flops nearest that pin,
# and its size balances the top's chains against the banks' ones.
if {[info exists ::env(SCAN_BANK_FLOPS)]} {
  set bank_chains $::env(SCAN_FIRST_CHAIN)
  set bank_chain [expr {int(ceil($::env(SCAN_BANK_FLOPS) / double($::env(SCAN_CHAINS))))}]
  set segment_size [expr {max(0, int(round(([llength $flops] - $::env(SCAN_CHAINS) * $bank_chain) / double($bank_chains + $::env(SCAN_CHAINS)))))}]
  set taken [dict create]
  for {set chain 0} {$chain < $bank_chains} {incr chain} {
    set bank [$block findInst "u_bank[expr {$chain / $::env(SCAN_CHAINS)}]"]
    if {$bank eq "NULL"} {
      utl::error FLW 5 "no bank for chain $chain"
    }
    set pin [$bank findITerm "test_scan_in\[[expr {$chain % $::env(SCAN_CHAINS)}]\]"]
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest {}
    foreach flop $flops {
      set name [lindex $flop 2]
      if {[dict exists $taken $name] || [string match *observe_* $name]} {
        continue
      }
      lassign [[lindex $flop 3] getLocation] x y
      lappend nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $name [lindex $flop 3]]
    }
    set nearest [lrange [lsort -integer -index 0 $nearest] 0 [expr {$segment_size - 1}]]

    # farthest first, so the last flop sits at the bank's pin
    set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
    $pin disconnect
    foreach item [lsort -integer -decreasing -index 0 $nearest] {
      set inst [lindex $item 2]
      [$inst findITerm SI] connect $net
      set net [output_net $block $inst]
      dict set taken [lindex $item 1] 1
    }
    $pin connect $net
    puts "scan: chain $chain starts with [llength $nearest] top flops"
  }
  set remaining {}
  foreach flop $flops {
    if {![dict exists $taken [lindex $flop 2]]} {
      lappend remaining $flop
    }
  }
  set flops $remaining
}

# the level's own chains: the slice leaves the first 40 scan ports to its banks
set first $::env(SCAN_FIRST_CHAIN)
set chains $::env(SCAN_CHAINS)
for {set chain $first} {$chain < $first + $chains} {incr chain} {
  if {[$block findBTerm "test_scan_in\[$chain\]"] eq "NULL"} {
    utl::error FLW 3 "no port test_scan_in\[$chain\]"
  }
}
if {[llength $flops] == 0} {
  utl::error FLW 4 "no scan flops to stitch"
}

# sdfh has qn only, so every flop inverts the shifted data
set count [llength $flops]
for {set index 0} {$index < $chains} {incr index} {
  set chain [expr {$first + $index}]
  set start [expr {$index * $count / $chains}]
  set last [expr {($index + 1) * $count / $chains - 1}]

  # A collar observe flop is clocked only in test mode, so a chain that ends
  # on one leaves its scan output without an arc in the functional views.
  set segment [lsort -integer -index 1 [lrange $flops $start $last]]
  for {set tail [expr {[llength $segment] - 1}]} {$tail >= 0} {incr tail -1} {
    if {![string match *observe_* [lindex $segment $tail 2]]} {
      break
    }
  }
  if {$tail >= 0} {
    set segment [concat [lreplace $segment $tail $tail] [list [lindex $segment $tail]]]
  }

  set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
  set net [$scan_in getNet]
  foreach flop $segment {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # the RTL ties scan outputs low until now
  set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set cell [[$driver getMaster] getName]
    if {![string match TIE* $cell] && ![string match BUF* $cell]} {
      break
    }
    set next "NULL"
    if {[string match BUF* $cell]} {
      set next [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  puts "scan: chain $chain has [expr {$last - $start + 1}] flops"
}
