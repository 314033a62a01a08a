{
  "top": "rxss_top",
  "files": [
    "rtl/rxss_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/lockup_latch.sv",
    "rtl/lane_capture.sv",
    "rtl/elastic_buffer.sv",
    "rtl/deskew_buffer.sv",
    "rtl/chain_control.sv",
    "rtl/golay_correlator.sv",
    "rtl/energy_unit.sv",
    "rtl/rxss_chain.sv",
    "rtl/metric_ram.sv",
    "rtl/register_file.sv",
    "rtl/config_crossing.sv",
    "rtl/sweep_control.sv",
    "rtl/record_crossbar.sv",
    "rtl/bank_pipeline.sv",
    "rtl/beam_ranker.sv",
    "rtl/result_link.sv",
    "rtl/rxss_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "lane_rclk[0]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "lane_rclk[1]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "lane_rclk[2]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "lane_rclk[3]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "lane_rclk[4]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "lane_rclk[5]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "lane_rclk[6]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "lane_rclk[7]",
      "period_ns": 2.272,
      "target_ns": 2.272
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_lane_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxss_tb",
    "files": [
      "rtl/model/fakeram_256x64.sv",
      "tb/rxss_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+tests=passes,cfg_reset_command/gap_16 +stall=25 +pause=97 +seed=2",
      "+tests=skew,core_reset_command/reset_38,core_reset_command/reset_42,core_reset_command/reset_46,core_reset_command/reset_50 +pause=89 +seed=3",
      "+tests=tolerance,reset_window/close_early_3,reset_window/close_early_2,reset_window/close_early_1,reset_window/close_exact,reset_window/close_late_1,reset_window/close_late_2,reset_window/close_late_3,reset_window/window_slot_0,reset_window/window_slot_4 +seed=4",
      "+tests=faults,cfg_reset_command/gap_6 +stall=25 +pause=53 +seed=5",
      "+tests=rearm,window_limit/back_to_back_missing,window_limit/back_to_back_late +pause=71 +seed=6",
      "+tests=resets,cfg_reset_command/gap_26 +stall=10 +pause=97 +seed=7",
      "+tests=reset_all,restart/disarm_minus_1,restart/disarm,restart/disarm_plus_1,restart/disarm_plus_2,restart/disarm_plus_3,stop_after_count/late_384 +verilator+rand+reset+2 +seed=8",
      "+tests=conflicts,stop_after_count/unmarked_464,window_limit/first_stop +stall=50 +seed=9",
      "+tests=fullscale,window_limit/first_reset +pause=61 +seed=10",
      "+test=overflow +fast_lane=7 +seed=11",
      "+test=workload +stall=30 +pause=113 +verilator+rand+reset+2 +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxss_model.py",
  "macros": [
    "fakeram_256x64",
    "rxss_chain"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rxss_top/config.mk",
    "sdc": [
      "constraints/rxss_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_gsps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}