foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros, no grid, and the clock wires only for a routed layout
set clock [expr {[info exists ::env(LAYOUT_CLOCK)] ? "true" : "false"}]
set options {}
foreach {control value} [list Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock $clock Layers/* $clock \
    Misc/Instances/Pins false Misc/Instances/Names false Misc/Instances/Blockages false Instances/Physical/* false] {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_PNG)
