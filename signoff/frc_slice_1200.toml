include = "signoff/frc_slice_1200.limits.toml"
design = "build/g1200/frc_slice.json"

[files]
synth = "build/g1200/frc_slice/synth/frc_slice.v"
def = "build/g1200/frc_slice/flow/results/asap7/frc_slice/base/6_final.def"
gds = "build/g1200/frc_slice/flow/results/asap7/frc_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frc_slice.sdc"]
vars = { FRC_GRADE = "1200" }

[[mode]]
name = "bist"
sdc = ["constraints/frc_slice.sdc"]
vars = { FRC_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/frc_slice.sdc"]
vars = { FRC_GRADE = "1200" }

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
lef = "views/frc_bank_1200/frc_bank.lef"
report = "build/signoff/frc_bank_1200/report.json"
gds = "build/g1200/frc_bank/flow/results/asap7/frc_bank/base/6_final.gds"
lib = { slow = "views/frc_bank_1200/frc_bank_slow.lib", typical = "views/frc_bank_1200/frc_bank_typical.lib", fast = "views/frc_bank_1200/frc_bank_fast.lib" }

# Scan data moves only in shift, which the limits bind. In func and bist no
# receiver samples it, and the scan ports keep a nominal 10% of the period
# outside, so that their paths stay bounded without an exception (slice
# specification, section Port budgets at 1.2 GHz).
[[timing.port]]
name = ["test_scan_in*", "test_scan_out*"]
modes = ["func", "bist"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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
committed = "views/frc_slice_1200/frc_slice.lef"
built = "build/g1200/frc_slice/abstract/frc_slice.lef"

[[rebuilt]]
committed = "views/frc_slice_1200/frc_slice_*.lib"
built = "build/g1200/frc_slice/abstract/frc_slice_*.lib"

