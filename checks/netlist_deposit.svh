`ifndef NETLIST_DEPOSIT_SVH
`define NETLIST_DEPOSIT_SVH

// `deposit_register(PATH, VALUE) sets a register by its RTL name, such as
// dut.u_tile0.u_stats.g_line[0].count[1], to VALUE, which must have the register's width.
// Write PATH out in full, because the netlist build finds its flops by reading the call's text.
// Call it between two edges of the register's clock, as after @(negedge clk_core).
//
// The RTL form names the register and is compiled only with RTL_DEPOSIT defined, so that
// a bench built without it still elaborates on a netlist and reaches nothing inside dut.
// There the call stops the run with an error.
//
// In the netlist build the flops' inverted outputs are held until the flop's next clock edge
// has passed, since the cell models keep their state in a table that can only be loaded through
// its clock. The register therefore reads VALUE from the call on, as in the RTL.

`ifdef NETLIST_BENCH
`define deposit_register(path, value) \
  begin \
    arb_tb.netlist_deposit.put(`"path`", $bits(value), 1024'(value)); \
  end
`elsif RTL_DEPOSIT
`define deposit_register(path, value) \
  begin \
    if ($bits(path) != $bits(value)) \
      $error("deposit: %s has %0d bits, the value %0d", `"path`", $bits(path), $bits(value)); \
    force path = value; \
    release path; \
  end
`else
`define deposit_register(path, value) \
  begin \
    $error("deposit: %s needs a build with RTL_DEPOSIT or NETLIST_BENCH defined", `"path`"); \
  end
`endif

`endif
