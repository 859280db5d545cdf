{
  "top": "wml_quad",
  "files": [
    "rtl/wml_pkg.sv",
    "rtl/wml_tile_pkg.sv",
    "rtl/wml_allocator.sv",
    "rtl/wml_apb_regs.sv",
    "rtl/wml_clock_gate.sv",
    "rtl/wml_crossbar.sv",
    "rtl/wml_desc_queue.sv",
    "rtl/wml_done_merge.sv",
    "rtl/wml_done_router.sv",
    "rtl/wml_fetch.sv",
    "rtl/wml_injector.sv",
    "rtl/wml_input_buffer.sv",
    "rtl/wml_push_receiver.sv",
    "rtl/wml_quad.sv",
    "rtl/wml_read_port.sv",
    "rtl/wml_regfile_128x64.sv",
    "rtl/wml_report_buffer.sv",
    "rtl/wml_reset_sync.sv",
    "rtl/wml_reset_view.sv",
    "rtl/wml_round_robin.sv",
    "rtl/wml_route.sv",
    "rtl/wml_router.sv",
    "rtl/wml_sram_256x128.sv",
    "rtl/wml_sram_64x28.sv",
    "rtl/wml_staging.sv",
    "rtl/wml_status_sender.sv",
    "rtl/wml_sync2.sv",
    "rtl/wml_tile.sv",
    "rtl/wml_weight_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "wml_quad_tb",
    "files": [
      "tb/wml_tb_pkg.sv",
      "tb/wml_tb_axi.sv",
      "tb/wml_tb_pe.sv",
      "tb/wml_tb_neighbor.sv",
      "tb/wml_quad_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=unicast",
      "+test=multicast",
      "+test=mixed",
      "+test=crossing",
      "+test=bank_hold",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=axi_errors",
      "+test=limits",
      "+test=queue_full",
      "+test=links",
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wml_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "wml_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wml_quad.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_flits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
