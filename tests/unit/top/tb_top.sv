`timescale 1ps / 1ps

module tb_top;
  import arb_pkg::*;

  localparam int CORE_HALF = 427;
  localparam int LINE_HALF = 1280;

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
  int beats = 0;
  int replies = 0;

  // expected packets per feed, as the tile model makes them
  int packets [FEEDS];
  int min_words [FEEDS];
  int max_words [FEEDS];
  bit with_errors [FEEDS];
  int number [FEEDS];
  int index [FEEDS];
  int received [FEEDS];

  function automatic int body_words(int feed, int n);
    return min_words[feed] + (n * 7 + feed * 3) % (max_words[feed] - min_words[feed] + 1);
  endfunction

  task automatic fail(string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // word-6 latency from the tile port to out_, while out_ready stays high
  int core_cycle = 0;
  int entered [FEEDS][$];
  int worst_latency = 0;
  bit stall_on = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int feed = 0; feed < FEEDS; feed++) begin
      if (dut.egr_valid[feed] && dut.egr_ready[feed] && dut.egr_first[feed]) begin
        entered[feed].push_back(core_cycle);
      end
    end
  end

  task automatic time_packet(int feed);
    int latency;
    if (entered[feed].size() == 0) begin
      fail($sformatf("feed %0d: packet start on out_ without word 6 at the tile port", feed));
      return;
    end
    latency = core_cycle - entered[feed].pop_front();
    if (!stall_on && latency > worst_latency) begin
      worst_latency = latency;
    end
    if (!stall_on && latency > 14) begin
      fail($sformatf("feed %0d: word 6 took %0d cycles through the top", feed, latency));
    end
  endtask

  // expected replies by tag
  logic [127:0] expected_reply [256];
  bit reply_pending [256];
  int reply_dropped_allowed = 0;

  always @(posedge clk_core) begin
    if (out_valid && out_ready) begin
      beats++;
      if (out_reply) begin
        replies++;
        check_reply();
      end else begin
        check_beat();
      end
    end
  end

  task automatic check_reply();
    logic [7:0] tag;
    tag = out_data[55:48];
    if (!reply_pending[tag]) begin
      fail($sformatf("reply with unexpected tag %0d", tag));
    end else if (out_data[127:0] != expected_reply[tag]) begin
      fail($sformatf("reply tag %0d: got %h expected %h", tag, out_data[127:0], expected_reply[tag]));
    end
    if (!out_last || out_words != 2'd1 || out_feed != out_data[46:44]) begin
      fail($sformatf("reply tag %0d: bad beat fields", tag));
    end
    reply_pending[tag] = 0;
  endtask

  task automatic check_beat();
    int feed;
    int words;
    bit has_first;
    feed = out_feed;
    has_first = 0;
    for (int lane = 0; lane <= int'(out_words); lane++) begin
      logic [63:0] word;
      word = out_data[64*lane+:64];
      words = body_words(feed, number[feed]);
      if (word[58:56] != feed[2:0] || word[55:40] != 16'(number[feed]) || word[39:32] != 8'(index[feed])
          || word[31:24] != 8'(words)) begin
        fail($sformatf("feed %0d: lane %0d holds %h, expected packet %0d word %0d", feed, lane, word,
                       number[feed], index[feed]));
        return;
      end
      if (index[feed] == 0) begin
        if (lane != 0) begin
          fail($sformatf("feed %0d: packet %0d starts in lane %0d", feed, number[feed], lane));
        end
        has_first = 1;
        time_packet(feed);
        if (out_session != 4'((number[feed] + feed) % 12)) begin
          fail($sformatf("feed %0d: packet %0d session %0d", feed, number[feed], out_session));
        end
      end
      if (index[feed] == words - 1) begin
        if (lane != int'(out_words) || !out_last) begin
          fail($sformatf("feed %0d: packet %0d last word not closing the beat", feed, number[feed]));
        end
        if (out_error != (with_errors[feed] && number[feed] % 4 == 3)) begin
          fail($sformatf("feed %0d: packet %0d error flag %0d", feed, number[feed], out_error));
        end
        if (out_empty != 3'(number[feed] + feed)) begin
          fail($sformatf("feed %0d: packet %0d empty %0d", feed, number[feed], out_empty));
        end
        number[feed]++;
        index[feed] = 0;
        received[feed]++;
      end else begin
        index[feed]++;
      end
    end
    if (!out_last && !has_first && out_words != 2'd3) begin
      fail($sformatf("feed %0d: middle beat with %0d words", feed, out_words + 1));
    end
    if (!out_last && out_error) begin
      fail($sformatf("feed %0d: error outside the last beat", feed));
    end
  endtask

  // host packets
  int next_tag = 1;

  task automatic host_word(logic [63:0] data, logic last);
    host_valid <= 1'b1;
    host_last <= last;
    host_data <= data;
    @(posedge clk_core);
    host_valid <= 1'b0;
    host_last <= 1'b0;
  endtask

  function automatic logic [63:0] header(logic [7:0] opcode, logic [7:0] tag, logic [3:0] target,
                                         logic [11:0] address);
    return {opcode, tag, target, 32'd0, address};
  endfunction

  task automatic expect_reply(logic [63:0] head, logic [3:0] status, logic [63:0] data);
    logic [63:0] reply_head;
    reply_head = head;
    reply_head[43:40] = status;
    expected_reply[head[55:48]] = {data, reply_head};
    reply_pending[head[55:48]] = 1;
  endtask

  // the host keeps at most four commands unanswered
  task automatic wait_room();
    int pending;
    forever begin
      pending = 0;
      for (int tag = 0; tag < 256; tag++) begin
        pending += int'(reply_pending[tag]);
      end
      if (pending < 4) begin
        return;
      end
      @(posedge clk_core);
    end
  endtask

  task automatic host_read(logic [3:0] target, logic [11:0] address, logic [3:0] status, logic [63:0] data);
    logic [63:0] head;
    wait_room();
    head = header(8'h01, 8'(next_tag), target, address);
    next_tag++;
    expect_reply(head, status, data);
    host_word(head, 1'b1);
  endtask

  task automatic host_write(logic [3:0] target, logic [11:0] address, logic [63:0] value, logic [3:0] status);
    logic [63:0] head;
    wait_room();
    head = header(8'h02, 8'(next_tag), target, address);
    next_tag++;
    expect_reply(head, status, 64'd0);
    host_word(head, 1'b0);
    host_word(value, 1'b1);
  endtask

  task automatic wait_replies(int limit);
    int pending;
    for (int cycle = 0; cycle < limit; cycle++) begin
      pending = 0;
      for (int tag = 0; tag < 256; tag++) begin
        pending += int'(reply_pending[tag]);
      end
      if (pending == 0) begin
        return;
      end
      @(posedge clk_core);
    end
    fail($sformatf("%0d replies missing", pending));
    for (int tag = 0; tag < 256; tag++) begin
      reply_pending[tag] = 0;
    end
  endtask

  function automatic logic [63:0] tile_default(int feed, logic [11:0] address);
    return {8'hC0, 5'd0, 3'(feed), 36'd0, address};
  endfunction

  // traffic phases
  task automatic start_traffic(int count, int low, int high, int word_gap, int packet_gap, bit errors_on);
    for (int feed = 0; feed < FEEDS; feed++) begin
      packets[feed] = count;
      min_words[feed] = low;
      max_words[feed] = high;
      with_errors[feed] = errors_on;
      number[feed] = 0;
      index[feed] = 0;
      received[feed] = 0;
      line_data[256*feed+:64] <= {15'd0, errors_on, 8'(packet_gap), 8'(word_gap), 8'(high), 8'(low),
                                  8'(count), 5'd0, 3'(feed)};
    end
    @(posedge clk_core);
    for (int feed = 0; feed < FEEDS; feed++) begin
      line_valid[4*feed] <= 1'b1;
    end
  endtask

  task automatic finish_traffic(int limit);
    bit done;
    for (int cycle = 0; cycle < limit; cycle++) begin
      done = 1;
      for (int feed = 0; feed < FEEDS; feed++) begin
        done &= received[feed] == packets[feed];
      end
      if (done) begin
        break;
      end
      @(posedge clk_core);
    end
    for (int feed = 0; feed < FEEDS; feed++) begin
      if (received[feed] != packets[feed]) begin
        fail($sformatf("feed %0d: %0d of %0d packets", feed, received[feed], packets[feed]));
      end
    end
    for (int feed = 0; feed < FEEDS; feed++) begin
      line_valid[4*feed] <= 1'b0;
    end
    // the tile model restarts only after a reset
    rst_core_n <= 1'b0;
    repeat (6) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (6) @(posedge clk_core);
  endtask

  task automatic set_stats(int feed, logic [3:0] bad_lines, bit active);
    line_data[256*feed+64+:16] <= {8'd15, 2'b00, 1'b0, active, bad_lines};
    line_valid[4*feed+1] <= 1'b1;
  endtask

  // each phase starts a fresh window of 300 cycles and reads the result after two
  task automatic vote_phase(logic [3:0] bad_lines, int bad_tiles, bit active, logic [63:0] result);
    for (int feed = 0; feed < FEEDS; feed++) begin
      set_stats(feed, feed < bad_tiles ? bad_lines : 4'b0000, active);
    end
    host_write(4'd8, 12'h000, 64'd300, 4'd0);
    repeat (700) @(posedge clk_core);
    host_read(4'd8, 12'h002, 4'd0, result);
    wait_replies(200);
  endtask

  // line words reach the tile pins one line cycle after the ports
  logic [31:0] port_valid;
  logic [31:0] port_sop;
  logic [31:0] port_eop;
  logic [31:0] port_error;
  logic [95:0] port_empty;
  logic [2047:0] port_data;
  logic port_reset;
  logic [31:0] port_valid_before = '0;
  int edge_words = 0;
  int edge_wakes = 0;

  always @(posedge clk_line) begin
    port_valid_before = port_valid;
    port_valid = line_valid;
    port_sop = line_sop;
    port_eop = line_eop;
    port_error = line_error;
    port_empty = line_empty;
    port_data = line_data;
    port_reset = dut.rst_line;
    #100;
    if (port_reset === 1'b1) begin
      if (dut.edge_valid !== '0) begin
        fail($sformatf("line valids %h at the tile pins in a line reset", dut.edge_valid));
      end
    end else if (port_reset === 1'b0) begin
      for (int line = 0; line < 32; line++) begin
        if (dut.edge_valid[line] !== port_valid[line]) begin
          fail($sformatf("line %0d: valid %b at the tile pins after %b at the port", line,
                         dut.edge_valid[line], port_valid[line]));
        end else if (port_valid[line]) begin
          edge_words++;
          edge_wakes += int'(!port_valid_before[line]);
          if (dut.edge_sop[line] !== port_sop[line] || dut.edge_eop[line] !== port_eop[line]
              || dut.edge_error[line] !== port_error[line]
              || dut.edge_empty[3*line+:3] !== port_empty[3*line+:3]
              || dut.edge_data[64*line+:64] !== port_data[64*line+:64]) begin
            fail($sformatf("line %0d: word at the tile pins differs from the port's", line));
          end
        end
      end
    end
  end

  // random words with idle gaps on paths 2 and 3, which the tile model leaves unused
  bit side_traffic = 0;

  always @(negedge clk_line) begin
    if (side_traffic) begin
      for (int feed = 0; feed < FEEDS; feed++) begin
        for (int path = 2; path < LINES; path++) begin
          line_valid[4*feed+path] <= $urandom_range(4) > 1;
          line_sop[4*feed+path] <= $urandom_range(1);
          line_eop[4*feed+path] <= $urandom_range(1);
          line_error[4*feed+path] <= $urandom_range(1);
          line_empty[3*(4*feed+path)+:3] <= 3'($urandom_range(7));
          line_data[256*feed+64*path+:64] <= {$urandom, $urandom};
        end
      end
    end
  end

  // random backpressure
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk_core) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    out_ready <= stall_on ? (lfsr[2:0] != 3'd0 && lfsr[5:3] != 3'd0) | lfsr[8] : 1'b1;
  end

  initial begin
    for (int tag = 0; tag < 256; tag++) begin
      reply_pending[tag] = 0;
    end
    // The tile model reads its feed number from line 0's data, which now reaches
    // it only with a valid word, so send one while the model is held in reset.
    for (int feed = 0; feed < FEEDS; feed++) begin
      line_data[256*feed+:3] = 3'(feed);
    end
    repeat (8) @(posedge clk_core);
    for (int feed = 0; feed < FEEDS; feed++) begin
      line_valid[4*feed] <= 1'b1;
    end
    repeat (4) @(posedge clk_core);
    for (int feed = 0; feed < FEEDS; feed++) begin
      line_valid[4*feed] <= 1'b0;
    end
    repeat (18) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_line_n <= 1'b1;
    repeat (8) @(posedge clk_core);
    side_traffic = 1;

    // top registers after reset
    host_read(4'd8, 12'h000, 4'd0, 64'd65536);
    host_read(4'd8, 12'h001, 4'd0, 64'd0);
    host_read(4'd8, 12'h002, 4'd0, 64'hF);
    host_read(4'd8, 12'h003, 4'd0, 64'd0);
    host_read(4'd8, 12'h005, 4'd2, 64'd0);
    wait_replies(200);

    // tile accesses and malformed packets
    for (int feed = 0; feed < FEEDS; feed++) begin
      host_read(4'(feed), 12'h021, 4'd0, tile_default(feed, 12'h021));
    end
    wait_replies(400);
    for (int feed = 0; feed < FEEDS; feed++) begin
      host_write(4'(feed), 12'h010 + 12'(feed), 64'h1234_0000_0000_0000 + 64'(feed), 4'd0);
    end
    for (int feed = 0; feed < FEEDS; feed++) begin
      host_read(4'(feed), 12'h010 + 12'(feed), 4'd0, 64'h1234_0000_0000_0000 + 64'(feed));
    end
    host_read(4'd3, 12'h200, 4'd2, 64'd0);
    host_read(4'd9, 12'h000, 4'd2, 64'd0);
    begin
      logic [63:0] head;
      wait_room();
      head = header(8'h07, 8'(next_tag), 4'd2, 12'h021);
      next_tag++;
      expect_reply(head, 4'd1, 64'd0);
      host_word(head, 1'b1);
      wait_room();
      head = header(8'h02, 8'(next_tag), 4'd2, 12'h021);
      next_tag++;
      expect_reply(head, 4'd1, 64'd0);
      host_word(head, 1'b1);
      wait_room();
      head = header(8'h01, 8'(next_tag), 4'd8, 12'h000);
      next_tag++;
      expect_reply(head, 4'd1, 64'd0);
      host_word(head, 1'b0);
      host_word(64'd5, 1'b0);
      host_word(64'd6, 1'b1);
    end
    wait_replies(400);

    // all eight tiles release word 6 in one cycle, minimum frames at line rate
    start_traffic(24, 2, 2, 2, 18, 0);
    finish_traffic(4000);
    $display("minimum frames in step: %0d beats so far, worst word-6 latency %0d cycles", beats, worst_latency);

    // bursts of mixed lengths at one word per cycle under backpressure, with bad ends
    stall_on = 1;
    start_traffic(30, 2, 37, 0, 3, 1);
    finish_traffic(40000);
    stall_on = 0;
    $display("mixed bursts: %0d beats so far", beats);

    // a burst of six commands to one tile fills the queue, the last two are dropped and counted
    for (int count = 0; count < 6; count++) begin
      logic [63:0] head;
      head = header(8'h01, 8'(next_tag), 4'd5, 12'h001 + 12'(count));
      if (count < 4) begin
        expect_reply(head, 4'd0, tile_default(5, 12'h001 + 12'(count)));
      end
      next_tag++;
      host_word(head, 1'b1);
    end
    wait_replies(300);
    host_read(4'd8, 12'h003, 4'd0, 64'd2);
    wait_replies(200);

    // while the output stalls, the output register and its skid entry hold two replies besides the queue
    stall_on = 0;
    force out_ready = 1'b0;
    for (int count = 0; count < 8; count++) begin
      logic [63:0] head;
      head = header(8'h01, 8'(next_tag), 4'd8, 12'h001);
      if (count < 6) begin
        expect_reply(head, 4'd0, 64'd0);
      end
      next_tag++;
      host_word(head, 1'b1);
    end
    repeat (4) @(posedge clk_core);
    release out_ready;
    wait_replies(200);
    host_read(4'd8, 12'h003, 4'd0, 64'd4);
    wait_replies(200);

    // vote: five tiles see line 1 bad, three see it good
    host_write(4'd8, 12'h001, 64'd2, 4'd0);
    vote_phase(4'b0010, 5, 1'b1, 64'hD);

    // a tie on line 2 is unhealthy, line 1 recovers
    vote_phase(4'b0100, 4, 1'b1, 64'hB);

    // bad lines in tiles that accept nothing do not vote, the result stays
    vote_phase(4'b1111, 8, 1'b0, 64'hB);

    // a line reset clears the capture stage while words keep coming
    rst_line_n <= 1'b0;
    repeat (30) @(posedge clk_core);
    rst_line_n <= 1'b1;
    repeat (60) @(posedge clk_core);
    side_traffic = 0;
    $display("capture stage: %0d words, %0d after an idle line cycle", edge_words, edge_wakes);
    if (edge_wakes == 0) begin
      fail("no word after an idle line cycle");
    end

    if (errors == 0 && replies > 0 && beats > 0) begin
      $display("PASS: %0d beats, %0d replies", beats, replies);
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1, "top unit test failed");
    end
    $finish;
  end

endmodule
