set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set band [expr {10.0 * $units}]

# the observe flops are read from here on
set observe [get_cells -quiet -hierarchical *observe_*]
if {[llength $observe] > 0} {
  unset_dont_touch $observe
}

# serpentine over bands of 10 um
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set chains 0
while {[$block findBTerm "test_scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] == 0} {
  utl::error FLW 3 "no scan inputs or no scan flops to stitch"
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
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
  set net [$scan_in getNet]
  for {set index $first} {$index <= $last} {incr index} {
    set inst [lindex $flops $index 3]
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  # the RTL ties scan outputs low until now
  set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
  set old [$scan_out getNet]
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old
    }
  }
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}
