include = "signoff/frc_slice.limits.toml"
design = "build/eco1/frc_slice.json"

[files]
synth = "build/eco1/synth/frc_slice.v"
def = "build/eco1/flow/results/asap7/frc_slice/base/6_final.def"
gds = "build/eco1/flow/results/asap7/frc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frc_slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/frc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frc_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "frc_bank"
lef = "views/frc_bank/frc_bank.lef"
report = "build/signoff/frc_bank/report.json"
gds = "build/frc_bank/flow/results/asap7/frc_bank/base/6_final.gds"
lib = { slow = "views/frc_bank/frc_bank_slow.lib", typical = "views/frc_bank/frc_bank_typical.lib", fast = "views/frc_bank/frc_bank_fast.lib" }

[[allow]]
what = "unread_input"
names = ["hdr_data[40]", "hdr_data[41]", "hdr_data[42]", "hdr_data[43]", "hdr_data[44]", "hdr_data[45]", "hdr_data[46]", "hdr_data[47]", "hdr_data[48]", "hdr_data[49]", "hdr_data[50]", "hdr_data[51]", "hdr_data[52]", "hdr_data[53]", "hdr_data[54]", "hdr_data[55]"]
reason = "The descriptor's length field (bits 55:40) is carried on the header port, but no function of the slice uses it (interface specification, section Messages)."

[[inserted]]
hold = { test_mode = 0, test_scan_en = 0, "u_bank*/test_scan_in*" = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched in layout, and the RTL ties test_scan_out low. Each bank's scan inputs are rewired in layout to the last flop of a segment of top flops; the bank reads them only while test_scan_en is high, so functional mode holds them."

[[rebuilt]]
committed = "views/frc_slice/frc_slice.lef"
built = "build/eco1/abstract/frc_slice.lef"

# The LEF is release 1.1's. The Liberty views of release 1.2 differ from
# release 1.1's in the four constraint tables of test_scan_in[19], by up to
# 3.5 ps at SS. That port's path was not rerouted, but the net behind its
# first buffer reads 0.9 fF less, because two nets that the ECO rerouted no
# longer run on the tracks beside it.
[[rebuilt]]
committed = "views/frc_slice_eco1/frc_slice_*.lib"
built = "build/eco1/abstract/frc_slice_*.lib"

# outline frozen at RTL freeze, a 2:1 rectangle with channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 114194.3

# ECO 1 on the routed slice of release 1.1
[frozen]
start = "build/frc_slice/flow/results/asap7/frc_slice/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_42473_", "_42474_", "_42475_", "_42476_", "_42477_", "_42478_", "_42479_", "_42480_", "_42481_"]
reason = "These nine gates of the release 1.1 compare drove only dns_d1, whose new cone replaces them; the ECO sweeps them as dead logic. Fill around the new cells was taken out and put back, and the frozen check does not count fill."

# The bounds follow from the cone written before the run: 34 cells and 34
# nets inside, read from 32 boundary nets, with 9 gates of the old cone
# that feed dns_d1 alone.

# every start cell is locked while the new cells are legalized
[[goal]]
figure = "cells_moved"
max = 0

# no start cell is resized; a repair would be run only for a miss that the
# ECO made
[[goal]]
figure = "cells_resized"
max = 0

# the cone's 34 cells and at most 6 repair cells
[[goal]]
figure = "cells_added"
max = 40

# the 9 gates of the old cone, listed under except
[[goal]]
figure = "cells_removed"
max = 9

# twice the new cone's 66 nets: the cone's own nets and its boundary nets,
# the nets of the swept gates, and neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 132
