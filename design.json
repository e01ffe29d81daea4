{
  "top": "xcvr",
  "files": [
    "rtl/xcvr_pkg.sv",
    "rtl/sram_64x64.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/booth_recoder.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_multiplier.sv",
    "rtl/apb_interface.sv",
    "rtl/core_access.sv",
    "rtl/decision_feedback_bank.sv",
    "rtl/echo_lane.sv",
    "rtl/error_scaler.sv",
    "rtl/fe_interface.sv",
    "rtl/feed_forward_equalizer.sv",
    "rtl/fr_interface.sv",
    "rtl/frame_timer.sv",
    "rtl/hub.sv",
    "rtl/loop_bank_control.sv",
    "rtl/marker_detector.sv",
    "rtl/pair_adder.sv",
    "rtl/precoder.sv",
    "rtl/receive_decoder.sv",
    "rtl/receive_loop.sv",
    "rtl/sequencer.sv",
    "rtl/timing_recovery.sv",
    "rtl/training_source.sv",
    "rtl/transmit_path.sv",
    "rtl/trellis_encoder.sv",
    "rtl/tx_fifo.sv",
    "rtl/viterbi_decoder.sv",
    "rtl/xcvr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "preset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcvr_tb",
    "files": [
      "tb/xcvr_tb_pkg.sv",
      "tb/xcvr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 16,
    "plusargs": [
      "+test=workload",
      "+test=resets,handshake,nco_reset",
      "+test=latency",
      "+test=loop",
      "+test=phase_sweep",
      "+test=echo_startup",
      "+test=echo_modulo",
      "+test=retrain",
      "+test=gain_track",
      "+test=fifo_framer",
      "+test=registers,hold_access",
      "+test=match"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/xcvr_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/xcvr.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
