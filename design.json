{
  "top": "mollymawk",
  "files": [
    "rtl/mollymawk_pkg.sv",
    "rtl/canceller.sv",
    "rtl/chan_input.sv",
    "rtl/clock_gate.sv",
    "rtl/dump_reader.sv",
    "rtl/estimator_compare.sv",
    "rtl/integrator.sv",
    "rtl/kurtosis.sv",
    "rtl/mollymawk.sv",
    "rtl/passthrough.sv",
    "rtl/ram_1p_512x64.sv",
    "rtl/ram_2p_1024x32.sv",
    "rtl/request_responder.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/separator.sv",
    "rtl/sequencer.sv",
    "rtl/sum_adder.sv",
    "rtl/sum_convert.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 10, "target_ns": 10},
    {"port": "clk_fmt", "period_ns": 25, "target_ns": 25},
    {"port": "clk_ring", "period_ns": 100, "target_ns": 100}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fmt_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "mollymawk_tb",
    "files": ["tb/sync_late.sv", "tb/mollymawk_model.sv", "tb/mollymawk_tb.sv"],
    "defines": ["SYNC_LATE_HOOK"],
    "inc": ["tb"],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +fmt_ns=24.987 +ring_ns=99.83",
      "+test=passthrough +period_ns=10.029 +fmt_ns=25.061 +ring_ns=100.61",
      "+test=resets,ring_resets +period_ns=10.041 +fmt_ns=25.017 +ring_ns=99.47",
      "+test=constants +period_ns=10.007 +fmt_ns=25.089 +ring_ns=30.07",
      "+test=ring +period_ns=10.026 +fmt_ns=25.043 +ring_ns=100.41",
      "+test=flags +period_ns=10.052 +fmt_ns=25.023 +ring_ns=29.83",
      "+test=backpressure,fmt_resets +period_ns=10.018 +fmt_ns=25.113 +ring_ns=30.19",
      "+test=ownership +period_ns=10.034 +fmt_ns=25.049 +ring_ns=29.91",
      "+test=framing +period_ns=10.061 +fmt_ns=25.071 +ring_ns=30.11",
      "+test=stopstart +ring_ns=12.04 +period_ns=10.023 +fmt_ns=25.031",
      "+test=commit,core_resets +period_ns=10.047 +fmt_ns=25.097 +ring_ns=100.83",
      "+test=windows +sync_late_seed=1 +period_ns=10.037 +fmt_ns=25.011 +ring_ns=99.62"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mollymawk_model.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mollymawk_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_spectrum", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
