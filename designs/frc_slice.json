{
  "top": "frc_slice",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/frc_secded_pkg.sv",
    "rtl/frc_bank.sv",
    "rtl/frc_bank_bist.sv",
    "rtl/frc_bank_lru.sv",
    "rtl/frc_bank_queue.sv",
    "rtl/frc_bank_repair.sv",
    "rtl/frc_bank_select.sv",
    "rtl/frc_bank_tag_check.sv",
    "rtl/frc_clock_gate.sv",
    "rtl/frc_crc32.sv",
    "rtl/frc_front_bist.sv",
    "rtl/frc_front_config.sv",
    "rtl/frc_front_counters.sv",
    "rtl/frc_front_hash.sv",
    "rtl/frc_front_header.sv",
    "rtl/frc_front_reset.sv",
    "rtl/frc_front_slots.sv",
    "rtl/frc_front_verdict.sv",
    "rtl/frc_miss_bist_compare.sv",
    "rtl/frc_miss_closing_table.sv",
    "rtl/frc_miss_decision.sv",
    "rtl/frc_miss_fifo.sv",
    "rtl/frc_miss_filters.sv",
    "rtl/frc_miss_free_list.sv",
    "rtl/frc_miss_handler.sv",
    "rtl/frc_miss_insert_port.sv",
    "rtl/frc_miss_node_store.sv",
    "rtl/frc_miss_pending_table.sv",
    "rtl/frc_miss_release.sv",
    "rtl/frc_miss_result_path.sv",
    "rtl/frc_secded_decode.sv",
    "rtl/frc_secded_encode.sv",
    "rtl/frc_slice.sv",
    "rtl/frc_sram.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "frc_slice_tb",
    "files": ["tb/frc_ref_model.sv", "tb/frc_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=reset",
      "+test=bist_entry",
      "+test=backpressure,max_rate",
      "+test=collision,duplicate",
      "+test=hot_bank,queue_timing",
      "+test=ecc",
      "+test=filters",
      "+test=config",
      "+test=drain",
      "+test=lru,lru_timing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/frc_ref_model.sv",
  "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_64x28", "frc_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/frc_slice/config.mk", "sdc": ["constraints/frc_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
