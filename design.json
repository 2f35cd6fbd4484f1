{
  "top": "rcs2_combiner",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1rw1r_512x32.sv",
    "rtl/apb_cdc.sv",
    "rtl/apb_regs.sv",
    "rtl/ingress_lane.sv",
    "rtl/plan_table.sv",
    "rtl/write_xbar.sv",
    "rtl/soft_bank.sv",
    "rtl/burst_table.sv",
    "rtl/launch_sched.sv",
    "rtl/read_xbar.sv",
    "rtl/decoder_port.sv",
    "rtl/rcs2_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 13.02, "target_ns": 13.02},
    {"port": "apb_pclk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rcs2_combiner_tb",
    "files": ["tb/sram_model.v", "tb/rcs2_combiner_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rates",
      "+test=errors",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=stalls",
      "+test=review",
      "+test=descriptors",
      "+test=lane7_latency",
      "+test=event_paths"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rcs2_model.py",
  "macros": [
    {"name": "sky130_sram_2kbyte_1rw1r_32x512_8", "model": ["tb/sram_model.v"]}
  ],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_launch_latency_max", "claimed": 12},
  "lineage": {"kind": "own", "documents": []}
}
