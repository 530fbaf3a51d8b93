{
  "top": "outrigger",
  "files": [
    "rtl/mce_clock_gate.sv",
    "rtl/mce_reset_sync.sv",
    "rtl/mce_sram_1rw.sv",
    "rtl/mce_rf_1r1w.sv",
    "rtl/mce_hash_fold.sv",
    "rtl/mce_direct_bank.sv",
    "rtl/mce_set_bank.sv",
    "rtl/mce_cost_unit.sv",
    "rtl/mce_field_assembly.sv",
    "rtl/mce_matcher.sv",
    "rtl/mce_ingress.sv",
    "rtl/mce_page_buffer.sv",
    "rtl/mce_packer.sv",
    "rtl/mce_out_buffer.sv",
    "rtl/mce_egress.sv",
    "rtl/mce_counters.sv",
    "rtl/mce_csr.sv",
    "rtl/outrigger.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "aclk", "period_ns": 1.886, "target_ns": 1.886}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "outrigger_tb",
    "files": ["tb/outrigger_tb_pkg.sv", "tb/outrigger_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=boundary",
      "+test=forwarding",
      "+test=raw_after_zero",
      "+test=exact512",
      "+test=tail",
      "+test=backpressure",
      "+test=framing",
      "+test=axi",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=reset_crossing"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mce_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_page_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
