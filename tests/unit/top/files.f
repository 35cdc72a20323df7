rtl/arb_pkg.sv
rtl/sync_reset.sv
rtl/clock_gate.sv
rtl/line_edge.sv
rtl/merge_spine.sv
rtl/merge_packer.sv
rtl/merge_arbiter.sv
rtl/timestamp.sv
rtl/health_vote.sv
rtl/host_decoder.sv
rtl/arb_top.sv
tests/unit/top/tile_model.sv
tests/unit/top/tb_top.sv
