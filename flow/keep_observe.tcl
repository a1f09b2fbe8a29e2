# the collar observe flops are read only by scan chains, which do not exist
# yet, so dead logic removal would take them out
set observe [get_cells -quiet -hierarchical *observe_*]
if {[llength $observe] > 0} {
  set_dont_touch $observe
}
puts "scan: [llength $observe] observe flops kept"
