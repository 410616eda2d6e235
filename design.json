{
  "top": "eam_chip",
  "files": [
    "rtl/adc_capture.sv",
    "rtl/adc_fifo.sv",
    "rtl/agc.sv",
    "rtl/alerts.sv",
    "rtl/bist_collar.sv",
    "rtl/carrier_loop.sv",
    "rtl/cic.sv",
    "rtl/clock_gate_cell.sv",
    "rtl/clock_mux_cell.sv",
    "rtl/deinterleaver.sv",
    "rtl/demapper.sv",
    "rtl/eam_chip.sv",
    "rtl/eam_core.sv",
    "rtl/equalizer.sv",
    "rtl/fft.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle.sv",
    "rtl/halfband.sv",
    "rtl/lane.sv",
    "rtl/mbist.sv",
    "rtl/nco.sv",
    "rtl/ram_ring.sv",
    "rtl/ram_sp.sv",
    "rtl/regs.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_writer.sv",
    "rtl/scan_out_gate.sv",
    "rtl/sis_check.sv",
    "rtl/spi_target.sv",
    "rtl/sync.sv",
    "rtl/sync_arbiter.sv",
    "rtl/sync_canceller.sv",
    "rtl/sync_cell.sv",
    "rtl/sync_search.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_best.sv",
    "rtl/viterbi_butterfly.sv",
    "rtl/viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.398,
      "target_ns": 8.398
    },
    {
      "port": "adc_dclk",
      "period_ns": 268.8,
      "target_ns": 268.8
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "spi_cs_n",
      "active": "high",
      "sync": false
    }
  ],
  "bench": {
    "top": "eam_chip_tb",
    "files": [
      "tb/eam_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 90,
    "plusargs": [
      "+test=workload",
      "+test=retune_cancel,lane_match,decode_margin",
      "+test=bist",
      "+test=spi +seed=1 +shared_bus",
      "+test=resets,resets,phases,fifo,test_mode,estimate_level +seed=1",
      "+test=drift +adc_ppm=300",
      "+test=drift +adc_ppm=-300",
      "+test=drift +clk_ppm=300 +bist_cut=6000",
      "+test=drift +clk_ppm=-300",
      "+test=recovery",
      "+test=starts +parts=15",
      "+test=starts +parts=96"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eam_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/eam_chip_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}