rtl/arb_pkg.sv
rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/clock_gate.sv
rtl/sram_fifo_64x64.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/sram_64x28.sv
sim/fakeregfile_64x64.v
sim/fakeram_256x64.v
sim/fakeram_256x128.v
sim/fakeram7_64x28.v
rtl/line_capture.sv
rtl/line_framer.sv
rtl/line_fifo.sv
rtl/header_parse.sv
rtl/crc32c_64.sv
rtl/line_ingress.sv
rtl/seq_table_queue.sv
rtl/seq_table.sv
rtl/seq_engine.sv
rtl/body_alloc.sv
rtl/body_line_writer.sv
rtl/body_write_arbiter.sv
rtl/body_release.sv
rtl/body_egress.sv
rtl/body_buffer.sv
rtl/line_stats.sv
rtl/tile_config.sv
rtl/arb_tile.sv
rtl/line_edge.sv
rtl/merge_spine.sv
rtl/merge_packer.sv
rtl/merge_arbiter.sv
rtl/timestamp.sv
rtl/health_vote.sv
rtl/host_decoder.sv
rtl/arb_top.sv
tests/unit/top/tb_integration.sv
