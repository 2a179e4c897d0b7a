{
  "top": "isb_top",
  "files": [
    "build/isb_top_eco1/src/rtl/isb_pkg.sv",
    "build/isb_top_eco1/src/rtl/isb_clock_gate.sv",
    "build/isb_top_eco1/src/rtl/isb_sync2.sv",
    "build/isb_top_eco1/src/rtl/isb_reset_sync.sv",
    "build/isb_top_eco1/src/rtl/isb_rf_128x64.sv",
    "build/isb_top_eco1/src/rtl/isb_sram_256x64.sv",
    "build/isb_top_eco1/src/rtl/isb_sram_256x34.sv",
    "build/isb_top_eco1/src/rtl/isb_fill_fifo.sv",
    "build/isb_top_eco1/src/rtl/isb_fill.sv",
    "build/isb_top_eco1/src/rtl/isb_merge_node.sv",
    "build/isb_top_eco1/src/rtl/isb_merge_subtree.sv",
    "build/isb_top_eco1/src/rtl/isb_merge_tree.sv",
    "build/isb_top_eco1/src/rtl/isb_leaf.sv",
    "build/isb_top_eco1/src/rtl/isb_bank_arbiter.sv",
    "build/isb_top_eco1/src/rtl/isb_return_xbar.sv",
    "build/isb_top_eco1/src/rtl/isb_tile_seq.sv",
    "build/isb_top_eco1/src/rtl/isb_raster_out.sv",
    "build/isb_top_eco1/src/rtl/isb_slice.sv",
    "build/isb_top_eco1/src/rtl/isb_ingress.sv",
    "build/isb_top_eco1/src/rtl/isb_run_former.sv",
    "build/isb_top_eco1/src/rtl/isb_run_leaf.sv",
    "build/isb_top_eco1/src/rtl/isb_run_merger.sv",
    "build/isb_top_eco1/src/rtl/isb_seg_alloc.sv",
    "build/isb_top_eco1/src/rtl/isb_scatter_queue.sv",
    "build/isb_top_eco1/src/rtl/isb_fill_stream.sv",
    "build/isb_top_eco1/src/rtl/isb_fill_channel.sv",
    "build/isb_top_eco1/src/rtl/isb_scatter.sv",
    "build/isb_top_eco1/src/rtl/isb_event_counter.sv",
    "build/isb_top_eco1/src/rtl/isb_core_regs.sv",
    "build/isb_top_eco1/src/rtl/isb_apb_regs.sv",
    "build/isb_top_eco1/src/rtl/isb_scan_stage.sv",
    "build/isb_top_eco1/src/rtl/isb_top.sv"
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
      "build/isb_top_eco1/src/model/isb_ref_model.sv",
      "build/isb_top_eco1/src/tb/isb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=frames +seed=3",
      "+test=frame_ends +seed=4",
      "+test=stalls +seed=5",
      "+test=single_leaf +seed=6",
      "+test=resets_core +seed=7",
      "+test=resets_apb +seed=8",
      "+test=resets_both +seed=9",
      "+test=apb +seed=10",
      "+test=shapes +seed=11",
      "+test=contention +seed=100"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/isb_top_eco1/src/model/isb_ref_model.sv",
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
