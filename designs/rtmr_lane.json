{
  "top": "rtmr_lane",
  "files": [
    "rtl/common/rtmr_pkg.sv",
    "rtl/common/rtmr_sync.sv",
    "rtl/common/rtmr_reset_sync.sv",
    "rtl/common/rtmr_clock_mux.sv",
    "rtl/common/rtmr_clock_gate.sv",
    "rtl/common/rtmr_gray_pointer.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "rx_clk", "period_ns": 0.995, "target_ns": 0.995},
    {"port": "tx_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "tx_rst_n", "active": "low", "sync": true},
    {"port": "ring_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "rtmr_lane_tb",
    "files": [
      "model/rtmr_model_pkg.sv",
      "tests/lane/rtmr_lane_model_pkg.sv",
      "tests/lane/rtmr_lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +lane=5 +seed=9",
      "+test=receive +lane=5 +seed=1 +then=skp_lost:6:13",
      "+test=receive +lane=10 +seed=2 +invert=1",
      "+test=errors +lane=4 +seed=10 +then=skp_error:3:12,skp_relock:2:19,header_relock:6:20",
      "+test=polarity +lane=3 +seed=3",
      "+test=overflow +lane=1 +seed=4 +core_ns=1.5",
      "+test=transmit +lane=6 +seed=5",
      "+test=skp_close +lane=0 +seed=11 +then=lane_change:2:16",
      "+test=idle +lane=2 +seed=6 +then=count_eios:1:14,idle_stop:3:18",
      "+test=resets +lane=7 +seed=7 +then=count_noise:5:15",
      "+test=ring +lane=4 +seed=8 +then=status_release"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rtmr_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["sdc/rtmr_lane.func.sdc"]},
  "goal": {"figure": "bench_words_per_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
