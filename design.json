{
  "top": "vdb_top",
  "files": [
    "rtl/synchronizer.v",
    "rtl/reset_sync.v",
    "rtl/reset_flag.v",
    "rtl/clock_mux.v",
    "rtl/clock_gate.v",
    "rtl/handshake_tx.v",
    "rtl/handshake_rx.v",
    "rtl/domain_monitor.v",
    "rtl/reg_file.v",
    "rtl/adc_capture.v",
    "rtl/channel_correct.v",
    "rtl/format_table.v",
    "rtl/sync_separator.v",
    "rtl/format_detector.v",
    "rtl/level_measure.v",
    "rtl/coefficient_table.v",
    "rtl/line_lock.v",
    "rtl/phase_accumulator.v",
    "rtl/interpolator.v",
    "rtl/resampler.v",
    "rtl/fifo_write.v",
    "rtl/bist_write_stop.v",
    "rtl/line_ram.v",
    "rtl/mbist.v",
    "rtl/fifo_read.v",
    "rtl/output_timing.v",
    "rtl/status_send.v",
    "rtl/vdb_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "clk_pix",
      "period_ns": 12.121,
      "target_ns": 12.121
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vdb_tb",
    "files": [
      "tb/video_source.sv",
      "tb/pixel_checker.sv",
      "tb/vdb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/format_table.hex",
      "tests/cases/coefficients_taps4.hex",
      "tests/cases/coefficients_taps5.hex",
      "tests/cases/coefficients_taps6.hex",
      "tests/cases/correct_check.hex",
      "tests/cases/interp_check.hex",
      "tests/cases/wave_check.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=trilevel",
      "+test=bilevel",
      "+test=rgbhv",
      "+test=interlaced",
      "+test=format_change",
      "+test=core_reset",
      "+test=pixel_reset",
      "+test=pixel_clock_stop",
      "+test=bist",
      "+test=registers",
      "+test=peak"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vdb_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vdb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}