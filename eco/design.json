{
  "top": "tianguan_ccc",
  "files": [
    "build/eco1/src/rtl/ccc_pkg.sv",
    "build/eco1/src/rtl/bank_scheduler.sv",
    "build/eco1/src/rtl/bank_slice.sv",
    "build/eco1/src/rtl/bin_writer.sv",
    "build/eco1/src/rtl/claim_map_row.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/clock_mux.sv",
    "build/eco1/src/rtl/compressor_row.sv",
    "build/eco1/src/rtl/cone_lane.sv",
    "build/eco1/src/rtl/cone_lane_half.sv",
    "build/eco1/src/rtl/cone_sum.sv",
    "build/eco1/src/rtl/config_regs.sv",
    "build/eco1/src/rtl/find_first_set.sv",
    "build/eco1/src/rtl/lane_window.sv",
    "build/eco1/src/rtl/record_writer.sv",
    "build/eco1/src/rtl/reg_port.sv",
    "build/eco1/src/rtl/reset_sync.sv",
    "build/eco1/src/rtl/rf_128x64.sv",
    "build/eco1/src/rtl/rf_64x64.sv",
    "build/eco1/src/rtl/saturating_counter.sv",
    "build/eco1/src/rtl/sram_256x128.sv",
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/tianguan_ccc.sv",
    "build/eco1/src/rtl/track_store.sv",
    "build/eco1/src/rtl/window_claim.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.693,
      "target_ns": 0.693
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tianguan_ccc_tb",
    "files": [
      "build/eco1/src/tb/ccc_model_pkg.sv",
      "build/eco1/src/tb/tianguan_ccc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=directed",
      "+test=stall",
      "+test=framing",
      "+test=config",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=sweep",
      "+test=test_clocks",
      "+test=capacity"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/tb/ccc_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_event_cycles",
    "claimed": 648
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
