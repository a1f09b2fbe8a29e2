set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm test_scan_en] getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $name -> drive suffix]} {
    # the twin has two more pins, which swapMaster refuses, so the flop is
    # built again under its own name
    set twin [$db findMaster SDFHx${drive}_$suffix]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    set keep [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setDoNotTouch $keep
    incr swapped
  } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
    lappend left [$inst getName]
  }
}
puts "scan: $swapped flops swapped"
if {[llength $left] > 0} {
  utl::error FLW 2 "registers without a scan twin: [lrange $left 0 9]"
}
