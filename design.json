{
  "top": "ccal",
  "files": [
    "rtl/ccal_reset_sync.v",
    "rtl/ccal_clock_gate.v",
    "rtl/ccal_sram_256x64.v",
    "rtl/ccal_sram_256x128.v",
    "rtl/ccal_sram_128x64.v",
    "rtl/ccal_lane.v",
    "rtl/ccal_recip.v",
    "rtl/ccal_solver.v",
    "rtl/ccal_neq.v",
    "rtl/ccal_corr.v",
    "rtl/ccal_ingest.v",
    "rtl/ccal_output.v",
    "rtl/ccal_status.v",
    "rtl/ccal_spare_island.v",
    "rtl/ccal.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8138,
      "target_ns": 0.8138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ccal_tb",
    "files": [
      "tb/ccal_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=malformed",
      "+test=numerics",
      "+test=control",
      "+test=reset_packet",
      "+test=reset_solve",
      "+test=reset_first",
      "+test=irq",
      "+test=reset_first +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mask_ingest",
      "+test=mask_result"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ccal_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ccal_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
