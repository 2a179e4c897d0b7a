{
  "top": "isb_top",
  "files": [
    "rtl/isb_pkg.sv",
    "rtl/isb_clock_gate.sv",
    "rtl/isb_sync2.sv",
    "rtl/isb_reset_sync.sv",
    "rtl/isb_rf_128x64.sv",
    "rtl/isb_sram_256x64.sv",
    "rtl/isb_sram_256x34.sv",
    "rtl/isb_fill_fifo.sv",
    "rtl/isb_fill.sv",
    "rtl/isb_merge_node.sv",
    "rtl/isb_merge_subtree.sv",
    "rtl/isb_merge_tree.sv",
    "rtl/isb_leaf.sv",
    "rtl/isb_bank_arbiter.sv",
    "rtl/isb_return_xbar.sv",
    "rtl/isb_tile_seq.sv",
    "rtl/isb_raster_out.sv",
    "rtl/isb_slice.sv",
    "rtl/isb_ingress.sv",
    "rtl/isb_run_former.sv",
    "rtl/isb_run_leaf.sv",
    "rtl/isb_run_merger.sv",
    "rtl/isb_seg_alloc.sv",
    "rtl/isb_scatter_queue.sv",
    "rtl/isb_fill_stream.sv",
    "rtl/isb_fill_channel.sv",
    "rtl/isb_scatter.sv",
    "rtl/isb_event_counter.sv",
    "rtl/isb_core_regs.sv",
    "rtl/isb_apb_regs.sv",
    "rtl/isb_scan_stage.sv",
    "rtl/isb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isb_tb",
    "files": [
      "model/isb_ref_model.sv",
      "tb/isb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=frames,overflow_stall +seed=3",
      "+test=frame_ends +seed=4",
      "+test=stalls +seed=5",
      "+test=single_leaf,cold_tile +seed=6",
      "+test=resets_core +seed=7",
      "+test=resets_apb,abandoned_access +seed=8",
      "+test=resets_both,scan_session +seed=9",
      "+test=apb +seed=10",
      "+test=shapes +seed=11",
      "+test=contention,tile_gaps +seed=100"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/isb_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x34",
    "isb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/isb_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles_2048",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
