`timescale 1ps / 1ps

module tb_integration;
  import arb_pkg::*;

  localparam int CORE_HALF = 427;
  localparam int LINE_HALF = 1280;
  localparam int SKEW_FRAMES = 4;
  localparam int LOAD_FRAMES = 150;
  localparam int FIRST_NUMBER = 100;

  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_line_n = 1'b0;
  logic [31:0] line_valid = '0;
  logic [31:0] line_sop = '0;
  logic [31:0] line_eop = '0;
  logic [95:0] line_empty = '0;
  logic [31:0] line_error = '0;
  logic [2047:0] line_data = '0;
  logic host_valid = 1'b0;
  logic host_last = 1'b0;
  logic [63:0] host_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic out_last;
  logic out_error;
  logic [1:0] out_words;
  logic [2:0] out_empty;
  logic [2:0] out_feed;
  logic out_reply;
  logic [3:0] out_session;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  always #CORE_HALF clk_core = !clk_core;
  always #LINE_HALF clk_line = !clk_line;

  arb_top dut (.*);

  int errors = 0;
  int replies = 0;
  int core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  function automatic logic [31:0] identifier(int feed);
    return 32'hC0DE_0000 + 32'(feed);
  endfunction

  // minimum frame: UDP length 26, 60 bytes, body of word 6 and half of word 7
  function automatic logic [63:0] frame_word(int feed, int number, int index);
    logic [7:0] bytes [64];
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      bytes[i] = 8'(i * 13 + number * 5 + feed);
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[23] = 8'd17;
    bytes[36] = UDP_PORT_RESET[15:8];
    bytes[37] = UDP_PORT_RESET[7:0];
    bytes[38] = 8'd0;
    bytes[39] = 8'd26;
    for (int i = 0; i < 4; i++)
      bytes[42 + i] = identifier(feed)[31 - 8*i -: 8];
    for (int i = 0; i < 8; i++)
      bytes[48 + i] = 8'(64'(number) >> (56 - 8*i));
    for (int i = 60; i < 64; i++)
      bytes[i] = 8'd0;
    for (int i = 0; i < 8; i++)
      word[8*i +: 8] = bytes[8*index + i];
    return word;
  endfunction

  // feed 0 goes on from the skew run, the other feeds are adopted at their first frame
  function automatic int load_number(int feed, int n);
    return FIRST_NUMBER + SKEW_FRAMES + 1000 * feed + n;
  endfunction

  // line drivers, each line a queue of frame numbers and idle words
  int line_queue [32][$];

  initial begin
    forever begin
      @(negedge clk_line);
      for (int i = 0; i < 32; i++) begin
        line_valid[i] = 1'b0;
        line_sop[i] = 1'b0;
        line_eop[i] = 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_line
    initial begin
      forever begin
        @(negedge clk_line);
        #1;
        if (line_queue[i].size() != 0) begin
          int number;
          number = line_queue[i].pop_front();
          if (number >= 0) begin
            for (int k = 0; k < 8; k++) begin
              if (k != 0) begin
                @(negedge clk_line);
                #1;
              end
              line_valid[i] = 1'b1;
              line_sop[i] = k == 0;
              line_eop[i] = k == 7;
              line_empty[3*i +: 3] = k == 7 ? 3'd4 : 3'd0;
              line_data[64*i +: 64] = frame_word(i / 4, number, k);
            end
          end
        end
      end
    end
  end

  // host commands and their replies
  task automatic host_write(int target, logic [11:0] address, logic [63:0] data, int tag);
    @(negedge clk_core);
    host_valid = 1'b1;
    host_last = 1'b0;
    host_data = {8'h02, 8'(tag), 4'(target), 32'd0, address};
    @(negedge clk_core);
    host_last = 1'b1;
    host_data = data;
    @(negedge clk_core);
    host_valid = 1'b0;
    host_last = 1'b0;
  endtask

  // expected packets per feed
  int expected_number [FEEDS][$];
  logic [63:0] packet_words [FEEDS][$];
  int packets_out [FEEDS];
  int first_out_cycle = -1;
  int last_out_cycle = 0;

  always @(posedge clk_core) begin
    if (out_valid && out_ready) begin
      if (out_reply) begin
        replies++;
        if (out_data[43:40] != 4'd0)
          fail($sformatf("reply tag %0d status %0d", out_data[55:48], out_data[43:40]));
      end else begin
        int feed;
        feed = int'(out_feed);
        if (out_session != 4'd0)
          fail($sformatf("feed %0d session %0d", feed, out_session));
        for (int j = 0; j <= int'(out_words); j++)
          packet_words[feed].push_back(out_data[64*j +: 64]);
        if (out_last)
          check_packet(feed);
      end
    end
  end

  task automatic check_packet(int feed);
    int number;
    if (first_out_cycle < 0)
      first_out_cycle = core_cycle;
    last_out_cycle = core_cycle;
    packets_out[feed]++;
    if (expected_number[feed].size() == 0) begin
      fail($sformatf("feed %0d: packet %h not expected", feed, packet_words[feed][0]));
    end else begin
      number = expected_number[feed].pop_front();
      if (packet_words[feed].size() != 2 || out_error || out_empty != 3'd4
          || packet_words[feed][0] !== frame_word(feed, number, 6)
          || packet_words[feed][1][31:0] !== frame_word(feed, number, 7)[31:0])
        fail($sformatf("feed %0d number %0d: %0d words, first %h, error %b, empty %0d",
                       feed, number, packet_words[feed].size(), packet_words[feed][0], out_error, out_empty));
    end
    packet_words[feed].delete();
  endtask

  task automatic wait_drained(int limit);
    int waited;
    bit pending;
    waited = 0;
    do begin
      repeat (10) @(posedge clk_core);
      waited += 10;
      pending = 1'b0;
      for (int f = 0; f < FEEDS; f++)
        if (expected_number[f].size() != 0)
          pending = 1'b1;
    end while (pending && waited < limit);
  endtask

  initial begin
    int sent;
    int load_start;

    repeat (12) @(negedge clk_line);
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    repeat (12) @(negedge clk_core);

    // one session on every feed, each write answered before the next
    for (int f = 0; f < FEEDS; f++) begin
      host_write(f, 12'h000, {31'd0, 1'b1, identifier(f)}, f);
      for (int wait_cycles = 0; wait_cycles < 100 && replies <= f; wait_cycles++)
        @(negedge clk_core);
    end
    if (replies != FEEDS)
      fail($sformatf("%0d replies to %0d writes", replies, FEEDS));

    // feed 0, all four lines, line l starting l line cycles behind line 0
    for (int n = 0; n < SKEW_FRAMES; n++)
      expected_number[0].push_back(FIRST_NUMBER + n);
    for (int l = 0; l < LINES; l++) begin
      for (int k = 0; k < l; k++)
        line_queue[l].push_back(-1);
      for (int n = 0; n < SKEW_FRAMES; n++)
        line_queue[l].push_back(FIRST_NUMBER + n);
    end
    wait_drained(2000);
    repeat (50) @(negedge clk_core);
    if (packets_out[0] != SKEW_FRAMES || expected_number[0].size() != 0)
      fail($sformatf("skew run: %0d of %0d packets out", packets_out[0], SKEW_FRAMES));
    $display("skew run: %0d packets on feed 0", packets_out[0]);

    // all 32 lines at line rate, starting in one line cycle
    for (int f = 0; f < FEEDS; f++) begin
      packets_out[f] = 0;
      for (int n = 0; n < LOAD_FRAMES; n++)
        expected_number[f].push_back(load_number(f, n));
    end
    first_out_cycle = -1;
    load_start = core_cycle;
    for (int i = 0; i < 32; i++)
      for (int n = 0; n < LOAD_FRAMES; n++)
        line_queue[i].push_back(load_number(i / 4, n));
    wait_drained(20000);

    sent = 0;
    for (int f = 0; f < FEEDS; f++) begin
      sent += packets_out[f];
      if (packets_out[f] != LOAD_FRAMES || expected_number[f].size() != 0)
        fail($sformatf("load run: feed %0d gave %0d of %0d packets", f, packets_out[f], LOAD_FRAMES));
    end

    // eight words of a frame take 24 core cycles, so the output must finish close behind the input
    $display("load run: %0d packets in %0d core cycles (input takes %0d)",
             sent, last_out_cycle - load_start, LOAD_FRAMES * 8 * 3);
    if (last_out_cycle - load_start > LOAD_FRAMES * 8 * 3 + 100)
      fail("load run: output fell behind the lines");

    if (errors == 0)
      $display("INTEGRATION PASS");
    else
      $display("INTEGRATION FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    fail("time-out");
    $display("INTEGRATION FAIL: %0d errors", errors);
    $finish;
  end

endmodule
