{
  "top": "virden_ctm",
  "files": [
    "rtl/virden_ctm_pkg.sv",
    "rtl/backwall_gates.sv",
    "rtl/buffer_sets.sv",
    "rtl/clock_gate.sv",
    "rtl/converter.sv",
    "rtl/correlator.sv",
    "rtl/divider.sv",
    "rtl/echo_buffers.sv",
    "rtl/echo_ram.sv",
    "rtl/encoder.sv",
    "rtl/event_output.sv",
    "rtl/fifo_ram.sv",
    "rtl/front_end.sv",
    "rtl/glitch_filter.sv",
    "rtl/grid.sv",
    "rtl/grid_ram.sv",
    "rtl/lane.sv",
    "rtl/lane_array.sv",
    "rtl/peak_search.sv",
    "rtl/register_block.sv",
    "rtl/reset_sync.sv",
    "rtl/row_fifo.sv",
    "rtl/status_block.sv",
    "rtl/synchronizer.sv",
    "rtl/template_broadcast.sv",
    "rtl/virden_ctm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "pclk",
      "period_ns": 15.384,
      "target_ns": 15.384
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "virden_ctm_tb",
    "files": [
      "tb/axi_lite_checker.sv",
      "tb/link_checker.sv",
      "tb/virden_ctm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stall +row_end_stall=1",
      "+test=config,sweep +seed=2",
      "+test=overlap,retire +backpressure=1 +seed=3",
      "+test=flush,encoder,corners +backpressure=1 +seed=4",
      "+test=reset,drops,counts +backpressure=1 +seed=5",
      "+test=reset_pclk +case=workload",
      "+test=reset_clk +case=stall",
      "+test=reset_random +case=flush +seed=1",
      "+test=reset_random +case=overlap +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/virden_ctm_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/virden_ctm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_cycles",
    "claimed": 768
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
