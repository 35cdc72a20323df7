`timescale 1ns/1ps

module four_state_tb;
  import arb_pkg::*;

  parameter realtime CORE_PERIOD = 0.8533ns;
  parameter realtime LINE_PERIOD = 2.56ns;
  parameter realtime RESET_LENGTH = 24ns;
  parameter int CYCLES = 256;

  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_line_n = 1'b0;

  logic [FEEDS*LINES-1:0] line_valid = '0;
  logic [FEEDS*LINES-1:0] line_sop = '0;
  logic [FEEDS*LINES-1:0] line_eop = '0;
  logic [FEEDS*LINES*3-1:0] line_empty = '0;
  logic [FEEDS*LINES-1:0] line_error = '0;
  logic [FEEDS*LINES*64-1:0] line_data = '0;
  logic host_valid = 1'b0;
  logic host_last = 1'b0;
  logic [63:0] host_data = '0;
  logic out_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  logic out_valid;
  logic [255:0] out_data;
  logic out_last;
  logic out_error;
  logic [1:0] out_words;
  logic [2:0] out_empty;
  logic [2:0] out_feed;
  logic out_reply;
  logic [3:0] out_session;
  logic [TOP_CHAINS-1:0] scan_out;

  int unknown [string];
  realtime first_unknown [string];

  arb_top dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(LINE_PERIOD / 2) clk_line = ~clk_line;

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
      end
      unknown[name]++;
    end
  endtask

  // both resets held for their minimum length from an unknown start, released on no edge of either clock
  initial begin
    #(CORE_PERIOD / 4);
    if (!$isunknown({out_valid, out_reply, out_last, out_error}))
      $error("four state: the outputs are known before the first clock edge, so the start is not unknown");

    #(RESET_LENGTH - CORE_PERIOD / 4);
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    $display("four state: resets released at %0.3f ns", $realtime);

    // read the outputs at the falling core edge, away from every capture
    repeat (CYCLES) begin
      @(negedge clk_core);
      check("out_valid", out_valid);
      check("out_reply", out_reply);
      check("out_last", out_last);
      check("out_error", out_error);
    end

    foreach (unknown[name])
      $error("four state: %s unknown in %0d of %0d cycles, first at %0.3f ns",
             name, unknown[name], CYCLES, first_unknown[name]);
    if (unknown.num() == 0)
      $display("four state: out_valid, out_reply, out_last and out_error known in all %0d cycles after reset", CYCLES);
    $display("four state: %s", unknown.num() == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
