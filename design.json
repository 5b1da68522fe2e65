{
  "top": "rtmr_top",
  "files": [
    "rtl/common/rtmr_pkg.sv",
    "rtl/common/rtmr_sync.sv",
    "rtl/common/rtmr_reset_sync.sv",
    "rtl/common/rtmr_clock_mux.sv",
    "rtl/common/rtmr_clock_gate.sv",
    "rtl/common/rtmr_gray_pointer.sv",
    "rtl/common/rtmr_sram_32x46.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk_0", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "rx_clk_1", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "rx_clk_2", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "rx_clk_3", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "rx_clk_4", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "rx_clk_5", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "rx_clk_6", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "rx_clk_7", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "tx_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tx_rst_n", "active": "low", "sync": false},
    {"port": "ring_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n_0", "active": "low", "sync": false},
    {"port": "rx_rst_n_1", "active": "low", "sync": false},
    {"port": "rx_rst_n_2", "active": "low", "sync": false},
    {"port": "rx_rst_n_3", "active": "low", "sync": false},
    {"port": "rx_rst_n_4", "active": "low", "sync": false},
    {"port": "rx_rst_n_5", "active": "low", "sync": false},
    {"port": "rx_rst_n_6", "active": "low", "sync": false},
    {"port": "rx_rst_n_7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rtmr_top_tb",
    "files": ["model/rtmr_model_pkg.sv", "tb/rtmr_top_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=links +then=map_moves_lane",
      "+test=sris +then=deskew_stall,late_rejoin",
      "+test=skew +then=deskew_full,deskew_stale",
      "+test=resets +then=core_reset_status,transmit_reset",
      "+test=idle +then=stale_inside",
      "+test=training +then=drain_end,lane_number_writes",
      "+test=errors +then=malformed_idle,malformed_wake,malformed_partial,malformed_live,header_starts,malformed_pair",
      "+test=polarity +then=eieos_header,eieos_single_header",
      "+test=ring +then=reform_header,reform_x1,ring_status,status_release",
      "+test=eieos_pair +then=header_twice",
      "+test=partial_idle +then=capture,drain_header"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtmr_model_pkg.sv",
  "macros": ["fakeregfile_32x46", "rtmr_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["sdc/rtmr_top.func.sdc"]},
  "goal": {"figure": "bench_words_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
