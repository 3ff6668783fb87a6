{
  "top": "whithorn_pkf",
  "files": [
    "rtl/pkf_clock_gate.v",
    "rtl/pkf_reset_sync.v",
    "rtl/pkf_sram_2p_256x16.v",
    "rtl/pkf_sram_2p_256x32.v",
    "rtl/pkf_pixel_in.v",
    "rtl/pkf_row_store.v",
    "rtl/pkf_window_stats.v",
    "rtl/pkf_pixel_out.v",
    "rtl/pkf_merge_table.v",
    "rtl/pkf_labeler.v",
    "rtl/pkf_record_engine.v",
    "rtl/pkf_peak_queue.v",
    "rtl/pkf_regs.v",
    "rtl/whithorn_pkf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.2727, "target_ns": 7.2727},
    {"port": "axil_clk", "period_ns": 14.5454, "target_ns": 14.5454}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axil_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "whithorn_pkf_tb",
    "files": ["tb/whithorn_pkf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=reset_core",
      "+test=reset_axil",
      "+test=registers",
      "+test=backpressure",
      "+test=overflow",
      "+test=framing",
      "+test=merges_flush",
      "+test=pixels",
      "+test=thresholds",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pkf_model.py",
  "macros": ["RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/whithorn_pkf.sdc"]},
  "goal": {"figure": "bench_frame_rate_hz", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
