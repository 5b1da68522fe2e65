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
    "top": "rtmr_top_tb",
    "files": [
      "rtl/common/rtmr_sram_32x46.sv",
      "rtl/top/*.sv",
      "model/fakeregfile_32x46.sv",
      "model/rtmr_model_pkg.sv",
      "tb/rtmr_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=links",
      "+test=sris",
      "+test=skew",
      "+test=resets",
      "+test=idle",
      "+test=training",
      "+test=errors",
      "+test=polarity",
      "+test=ring",
      "+test=eieos_pair",
      "+test=partial_idle"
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
