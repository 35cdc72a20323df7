{
  "top": "arb_tile",
  "files": [
    "rtl/arb_pkg.sv",
    "rtl/arb_tile.sv",
    "rtl/body_alloc.sv",
    "rtl/body_buffer.sv",
    "rtl/body_egress.sv",
    "rtl/body_line_writer.sv",
    "rtl/body_release.sv",
    "rtl/body_write_arbiter.sv",
    "rtl/clock_gate.sv",
    "rtl/crc32c_64.sv",
    "rtl/header_parse.sv",
    "rtl/line_capture.sv",
    "rtl/line_fifo.sv",
    "rtl/line_framer.sv",
    "rtl/line_ingress.sv",
    "rtl/line_stats.sv",
    "rtl/seq_engine.sv",
    "rtl/seq_table.sv",
    "rtl/seq_table_queue.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/sram_fifo_64x64.sv",
    "rtl/sync_bit.sv",
    "rtl/sync_reset.sv",
    "rtl/tile_config.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "clk_line",
      "period_ns": 2.56,
      "target_ns": 2.56
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "arb_tb",
    "files": [
      "rtl/arb_top.sv",
      "rtl/health_vote.sv",
      "rtl/host_decoder.sv",
      "rtl/line_edge.sv",
      "rtl/merge_arbiter.sv",
      "rtl/merge_packer.sv",
      "rtl/merge_spine.sv",
      "rtl/timestamp.sv",
      "tb/arb_tb_pkg.sv",
      "tb/arb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=partial",
      "+test=resets +seed=7",
      "+test=errors",
      "+test=gaps",
      "+test=lag",
      "+test=aligned",
      "+test=config",
      "+test=vote +watchdog_ns=120000",
      "+test=sessions",
      "+test=corrupt_first"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
