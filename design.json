{
  "top": "drm_scanner",
  "files": [
    "rtl/drm_scanner_pkg.sv",
    "rtl/acquisition.sv",
    "rtl/acquisition_cordic.sv",
    "rtl/acquisition_multiplier.sv",
    "rtl/capture.sv",
    "rtl/clock_gate.sv",
    "rtl/corrections.sv",
    "rtl/demapper.sv",
    "rtl/demapper_address.sv",
    "rtl/demapper_soft.sv",
    "rtl/drm_scanner.sv",
    "rtl/equalizer.sv",
    "rtl/equalizer_multiplier.sv",
    "rtl/equalizer_range.sv",
    "rtl/event_out.sv",
    "rtl/fft.sv",
    "rtl/fft_address.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_twiddle.sv",
    "rtl/pilot_search.sv",
    "rtl/pilot_search_compare.sv",
    "rtl/pilot_search_power.sv",
    "rtl/pilot_search_table.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_node_registers.sv",
    "rtl/scorer.sv",
    "rtl/scorer_secded_decode.sv",
    "rtl/scorer_secded_encode.sv",
    "rtl/sequencer.sv",
    "rtl/sram_1p_1024x16.sv",
    "rtl/sram_1p_1024x32.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sync_cell.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_branch.sv",
    "rtl/viterbi_crc.sv",
    "rtl/viterbi_traceback.sv",
    "rtl/viterbi_trellis.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "sample_clk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drm_scanner_tb",
    "files": [
      "tb/drm_tb_pkg.sv",
      "tb/front_end.sv",
      "tb/ring_master.sv",
      "tb/event_monitor.sv",
      "tb/drm_scanner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mode_c",
      "+test=mode_d",
      "+test=nosignal",
      "+test=ring_regs",
      "+test=ecc",
      "+test=stale_tag",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=low_snr"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/drm_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/drm_scanner_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_trellis_steps_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
