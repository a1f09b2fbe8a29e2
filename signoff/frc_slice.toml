include = "signoff/frc_slice.limits.toml"
design = "build/eco1/frc_slice.json"

[files]
synth = "build/frc_slice/synth/frc_slice.v"
def = "build/frc_slice/flow/results/asap7/frc_slice/base/6_final.def"
gds = "build/frc_slice/flow/results/asap7/frc_slice/base/6_final.gds"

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
built = "build/frc_slice/abstract/frc_slice.lef"

[[rebuilt]]
committed = "views/frc_slice/frc_slice_*.lib"
built = "build/frc_slice/abstract/frc_slice_*.lib"

# outline frozen at RTL freeze, a 2:1 rectangle with channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max = 114194.3
