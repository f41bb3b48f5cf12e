{
  "top": "tianguan_ccc",
  "files": [
    "rtl/ccc_pkg.sv",
    "rtl/bank_scheduler.sv",
    "rtl/bank_slice.sv",
    "rtl/bin_writer.sv",
    "rtl/claim_map_row.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/compressor_row.sv",
    "rtl/cone_lane.sv",
    "rtl/cone_lane_half.sv",
    "rtl/cone_sum.sv",
    "rtl/config_regs.sv",
    "rtl/find_first_set.sv",
    "rtl/lane_window.sv",
    "rtl/record_writer.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rf_128x64.sv",
    "rtl/rf_64x64.sv",
    "rtl/saturating_counter.sv",
    "rtl/sram_256x128.sv",
    "rtl/sync_2ff.sv",
    "rtl/tianguan_ccc.sv",
    "rtl/track_store.sv",
    "rtl/window_claim.sv"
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
      "tb/ccc_model_pkg.sv",
      "tb/tianguan_ccc_tb.sv"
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
  "model": "tb/ccc_model_pkg.sv",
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