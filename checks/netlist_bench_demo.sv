`include "netlist_deposit.svh"

// runs beside the idle run, whose host commands share the bench's command queue with these reads
module netlist_bench_demo;

  task automatic expect_count(int feed, int line, int kind, longint unsigned expected, string what);
    longint unsigned seen;
    arb_tb.read_count(feed, line, kind, seen);
    if (seen != expected)
      arb_tb.fail($sformatf("deposit demo: %s read %h, expected %h", what, seen, expected));
    else
      $display("deposit demo: %s read %h at %0.3f ns", what, seen, $realtime);
  endtask

  initial begin
    // the tiles leave their synchronized resets some cycles after the ports
    wait (arb_tb.monitor_on);
    arb_tb.wait_core(32);

    // feed 0, line 0, late copies
    @(negedge arb_tb.clk_core);
    `deposit_register(dut.u_tile0.u_stats.g_line[0].count[1], 32'hFFFF_FFFF)
    expect_count(0, 0, 1, 64'hFFFF_FFFF, "tile 0 line 0 late count");
    arb_tb.wait_core(64);
    expect_count(0, 0, 1, 64'hFFFF_FFFF, "tile 0 line 0 late count 64 cycles on");

    @(negedge arb_tb.clk_core);
    `deposit_register(dut.u_tile0.u_stats.g_line[0].count[1], 32'hA5A5_5A5A)
    expect_count(0, 0, 1, 64'hA5A5_5A5A, "tile 0 line 0 late count");
    @(negedge arb_tb.clk_core);
    `deposit_register(dut.u_tile0.u_stats.g_line[0].count[1], 32'h5A5A_A5A5)
    expect_count(0, 0, 1, 64'h5A5A_A5A5, "tile 0 line 0 late count");

    // the design takes the register over again once the deposit is released
    arb_tb.cfg_write(0, arb_tb.line_count_address(0, 1), 64'd0);
    expect_count(0, 0, 1, 64'h0, "tile 0 line 0 late count after a clearing write");

    // feed 5, line 2, mismatches, with the line's other counters left at zero
    @(negedge arb_tb.clk_core);
    `deposit_register(dut.u_tile5.u_stats.g_line[2].count[3], 32'h8000_0001)
    expect_count(5, 2, 3, 64'h8000_0001, "tile 5 line 2 mismatch count");
    expect_count(5, 2, 2, 64'h0, "tile 5 line 2 loss count");
    $display("deposit demo: done");
  end

endmodule

bind arb_tb netlist_bench_demo deposit_demo ();
