{
  "top": "mvu_stripe",
  "files": [
    "rtl/mvu_clock_gate.sv",
    "rtl/mvu_sram_512x64.sv",
    "rtl/mvu_sram_256x32.sv",
    "rtl/mvu_stripe_luma_in.sv",
    "rtl/mvu_stripe_vector_in.sv",
    "rtl/mvu_stripe_config.sv",
    "rtl/mvu_stripe_line_schedule.sv",
    "rtl/mvu_stripe_write_queue.sv",
    "rtl/mvu_stripe_store.sv",
    "rtl/mvu_stripe_sequencer.sv",
    "rtl/mvu_stripe_stream.sv",
    "rtl/mvu_stripe_frame_window.sv",
    "rtl/mvu_stripe_evaluator.sv",
    "rtl/mvu_stripe_select.sv",
    "rtl/mvu_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mvu_tb",
    "files": [
      "rtl/mvu_sync.sv",
      "rtl/mvu_reset_sync.sv",
      "rtl/mvu_top_input.sv",
      "rtl/mvu_top_output.sv",
      "rtl/mvu_top_histogram.sv",
      "rtl/mvu_top_commit.sv",
      "rtl/mvu_top_ring_node.sv",
      "rtl/mvu_top.sv",
      "model/mvu_ref_pkg.sv",
      "tb/mvu_tb.sv"
    ],
    "instance": "dut.u_stripe0",
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=dr1_banks",
      "+test=dr2_vectors",
      "+test=dr3_resets",
      "+test=dr4_gap",
      "+test=edges",
      "+test=ring",
      "+test=dr13_commit_states",
      "+test=dr14_half_set",
      "+test=frame_rows",
      "+test=scan_pause",
      "+test=frame_rows_early"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mvu_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mvu_stripe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
