# picture of an ECO's region: the new cells and their nets highlighted,
# the other cells and signal wires as they are
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

set x_min inf
set y_min inf
set x_max -inf
set y_max -inf
foreach inst [$block getInsts] {
  if {![string match $::env(LAYOUT_ECO_CELLS) [$inst getName]]} {
    continue
  }
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  set x_min [expr {min($x_min, [$box xMin])}]
  set y_min [expr {min($y_min, [$box yMin])}]
  set x_max [expr {max($x_max, [$box xMax])}]
  set y_max [expr {max($y_max, [$box yMax])}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      gui::highlight_net [$net getName] 1
    }
  }
}
if {$x_min == inf} {
  error "eco_image: no cell matches $::env(LAYOUT_ECO_CELLS)"
}

set margin [ord::microns_to_dbu $::env(LAYOUT_MARGIN)]
set area [list [ord::dbu_to_microns [expr {$x_min - $margin}]] [ord::dbu_to_microns [expr {$y_min - $margin}]] \
  [ord::dbu_to_microns [expr {$x_max + $margin}]] [ord::dbu_to_microns [expr {$y_max + $margin}]]]
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Nets/Signal false Nets/Clock false Misc/Instances/Names false Instances/Physical/* false} {
  lappend options -display_option [list $control $value]
}
save_image -area $area -resolution $::env(LAYOUT_RESOLUTION) {*}$options $::env(LAYOUT_PNG)
