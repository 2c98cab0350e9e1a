{
  "top": "litija_isc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_256x256.sv",
    "rtl/fetch_unit.sv",
    "rtl/miss_coalescer.sv",
    "rtl/fill_crossbar.sv",
    "rtl/store_bank.sv",
    "rtl/store_control.sv",
    "rtl/ring_node.sv",
    "rtl/litija_isc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "litija_isc_tb",
    "files": ["tb/litija_isc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=latency", "+test=workload", "+test=core_reset,reset_edge,reset_write", "+test=ring_reset",
                 "+test=backpressure,full_table", "+test=locks,lock_last_entry,lock_jammed_fills,lock_fill_unwritten", "+test=replacement", "+test=ring", "+test=banks,bank_turns",
                 "+test=mixed +seed=1", "+test=mixed +seed=2",
                 "+test=fairness,miss_order"]
  },
  "spec": "doc/specification.rst",
  "model": "model/litija_isc_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "fakeram7_256x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/litija_isc_func.sdc"]},
  "goal": {"figure": "bench_hit_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
