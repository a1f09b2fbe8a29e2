include = "signoff/frc_bank_1200.limits.toml"
design = "build/g1200/frc_bank.json"

[files]
synth = "build/g1200/frc_bank/synth/frc_bank.v"
def = "build/g1200/frc_bank/flow/results/asap7/frc_bank/base/6_final.def"
gds = "build/g1200/frc_bank/flow/results/asap7/frc_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/frc_bank.sdc"]
vars = { FRC_GRADE = "1200" }

[[mode]]
name = "bist"
sdc = ["constraints/frc_bank.sdc"]
vars = { FRC_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/frc_bank.sdc"]
vars = { FRC_GRADE = "1200" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# the top's SRAMs, for the slice testbench that tests the bank in place
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# bank budgets at 833 ps, 60% of the period outside the block, and inputs
# no earlier than 15 ps after the mean clock
[[timing.port]]
name = ["lkp_*", "rsp_*", "ins_*", "clr_*", "bist_*", "test_*", "rst_n"]
modes = ["func", "bist"]
input_ns = [0.015, 0.500]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["lkp_*", "rsp_*", "ins_*", "clr_*", "bist_*", "test_*", "rst_n"]
modes = ["shift"]
input_ns = [0.015, 3.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["clk"]
modes = ["func", "bist", "shift"]
driver = "BUFx4_ASAP7_75t_L"

[[inserted]]
hold = { test_mode = 0, test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and the chains stitched in layout, and the RTL ties test_scan_out low."

# the committed LEF and Liberty that the slice and chip integration read
[[rebuilt]]
committed = "views/frc_bank_1200/frc_bank.lef"
built = "build/g1200/frc_bank/abstract/frc_bank.lef"

[[rebuilt]]
committed = "views/frc_bank_1200/frc_bank_*.lib"
built = "build/g1200/frc_bank/abstract/frc_bank_*.lib"

