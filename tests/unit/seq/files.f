rtl/arb_pkg.sv
sim/fakeram_256x64.v
rtl/sram_256x64.sv
rtl/seq_table_queue.sv
rtl/seq_table.sv
rtl/seq_engine.sv
tests/unit/seq/tb_seq.sv
