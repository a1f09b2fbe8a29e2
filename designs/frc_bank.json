{
  "top": "frc_bank",
  "files": ["rtl/frc_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "frc_slice_tb",
    "files": ["tb/frc_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": ["+test=workload", "+test=bist", "+test=reset", "+test=bist_entry", "+test=backpressure", "+test=collision",
                 "+test=hot_bank", "+test=ecc", "+test=filters", "+test=config", "+test=drain"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/frc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/frc_bank/config.mk", "sdc": ["constraints/frc_bank.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
