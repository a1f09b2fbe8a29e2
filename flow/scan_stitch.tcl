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

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]"]
    $qn connect $net
  }
  return $net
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
