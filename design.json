{
  "top": "apec",
  "files": [
    "rtl/apec_pkg.sv",
    "rtl/apec_sync.sv",
    "rtl/apec_reset_sync.sv",
    "rtl/apec_clock_gate.sv",
    "rtl/apec_sram_256x32.sv",
    "rtl/apec_sram_64x64.sv",
    "rtl/apec_stream_input.sv",
    "rtl/apec_rx_fifo.sv",
    "rtl/apec_history.sv",
    "rtl/apec_sequencer.sv",
    "rtl/apec_gram.sv",
    "rtl/apec_reciprocal.sv",
    "rtl/apec_solver.sv",
    "rtl/apec_residual_output.sv",
    "rtl/apec_tap_slice.sv",
    "rtl/apec_combine.sv",
    "rtl/apec_error_history.sv",
    "rtl/apec_channel.sv",
    "rtl/apec.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "adc_clk", "period_ns": 28.571, "target_ns": 28.571}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "adc_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "apec_tb",
    "files": ["tb/apec_ref_pkg.sv", "tb/apec_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=saturated",
      "+test=resets",
      "+test=backpressure",
      "+test=tx_gap",
      "+test=config_positions",
      "+test=delta_zero",
      "+test=converge",
      "+test=mixed,reset_sweep",
      "+test=mixed,reset_sweep +seed=2 +verilator+rand+reset+2",
      "+test=three_tones",
      "+test=long_stall"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/apec_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "apec_channel"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "blocks/apec/setup.tcl",
    "sdc": ["constraints/apec/func.sdc"]
  },
  "goal": {
    "figure": "bench_sample_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
