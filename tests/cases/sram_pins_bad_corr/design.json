{
  "top": "asi_top",
  "files": [
    "rtl/asi_pkg.sv",
    "rtl/asi_sync.sv",
    "rtl/asi_async_fifo.sv",
    "rtl/asi_clock_gate.sv",
    "rtl/asi_corr_chain.sv",
    "rtl/asi_corr_fanout.sv",
    "rtl/asi_corr_select.sv",
    "rtl/asi_corr_fetch.sv",
    "rtl/asi_corr_ring.sv",
    "rtl/asi_corr_store.sv",
    "rtl/asi_lane.sv",
    "rtl/asi_sram_1p.sv",
    "tests/cases/sram_pins_bad_corr/asi_corr.sv",
    "rtl/asi_peak_stream.sv",
    "rtl/asi_replay.sv",
    "rtl/asi_reset_sync.sv",
    "rtl/asi_reset_ctrl.sv",
    "rtl/asi_ring_hub.sv",
    "rtl/asi_sample_writer.sv",
    "rtl/asi_scheduler.sv",
    "rtl/asi_sorter.sv",
    "rtl/asi_sram_2p.sv",
    "rtl/asi_sweep.sv",
    "rtl/asi_table_port.sv",
    "rtl/asi_top_node.sv",
    "rtl/asi_top.sv"
  ],
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "asi_corr"
  ],
  "bench": {
    "top": "asi_tb",
    "files": [
      "tb/asi_tb_pkg.sv",
      "tb/asi_tb_ring.sv",
      "tb/asi_tb_sample.sv",
      "tb/asi_tb_peak.sv",
      "tb/asi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=predchange",
      "+test=run_stop",
      "+test=reset_core",
      "+test=reset_sample",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=tables",
      "+test=longdwell",
      "+test=allrows",
      "+test=sweep_ring",
      "+test=reset_sram"
    ]
  }
}
