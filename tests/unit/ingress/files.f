rtl/arb_pkg.sv
rtl/sync_bit.sv
rtl/sync_reset.sv
rtl/clock_gate.sv
sim/fakeregfile_64x64.v
rtl/sram_fifo_64x64.sv
rtl/line_capture.sv
rtl/line_framer.sv
rtl/line_fifo.sv
rtl/header_parse.sv
rtl/crc32c_64.sv
rtl/line_ingress.sv
tests/unit/ingress/tb_line_ingress.sv
