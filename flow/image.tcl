foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells and macros, no grid and no signal wires
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false Layers/* false Misc/Instances/Pins false Misc/Instances/Names false Misc/Instances/Blockages false Instances/Physical/* false} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_PNG)
