`timescale 1ps/1ps

module tb_arb_tile;
  import arb_pkg::*;

  localparam logic [31:0] SESSION_IDENTIFIER = 32'h1234_5678;
  localparam int FIRST_SEQ = 100;
  localparam int FRAMES = 4;

  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_line_n = 1'b0;
  logic [LINES-1:0] line_valid = '0;
  logic [LINES-1:0] line_sop = '0;
  logic [LINES-1:0] line_eop = '0;
  logic [LINES-1:0] line_error = '0;
  logic [LINES*3-1:0] line_empty = '0;
  logic [LINES*64-1:0] line_data = '0;
  logic egr_valid;
  logic egr_ready = 1'b1;
  logic [63:0] egr_data;
  logic egr_first;
  logic egr_last;
  logic [2:0] egr_empty;
  logic egr_error;
  logic [SESSION_BITS-1:0] egr_session;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [63:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [63:0] cfg_rdata;
  logic cfg_error;
  logic [63:0] ts_value = '0;
  logic [LINES-1:0] stat_loss;
  logic [LINES-1:0] stat_mismatch;
  logic stat_active;
  logic [LINES-1:0] vote_healthy = '1;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS-1:0] scan_in = '0;
  logic [TILE_CHAINS-1:0] scan_out;

  int errors = 0;
  int core_cycle = 0;
  int word6_cycle [$];
  int packets_seen = 0;
  int word_index = 0;
  int worst_latency = 0;
  int worst_stamp_latency = 0;
  logic [15:0] stamp_queue [$];
  int expected_seq [$];
  bit expected_error [$];
  bit timed = 1'b1;

  // word 6 readable stamp of each request, for the tile latency figure
  always @(posedge clk_core) begin
    if (rst_core_n && timed && dut.req_valid[0] && dut.ans_valid[0])
      stamp_queue.push_back(dut.req_ts[15:0]);
  end

  // core clock three times the word rate
  always #427 clk_core = ~clk_core;
  always #1280 clk_line = ~clk_line;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (!rst_core_n)
      ts_value <= '0;
    else
      ts_value <= ts_value + 64'd1;
  end

  arb_tile dut (.*);

  // minimum frame: UDP length 26, 60 bytes, body of two words
  function automatic logic [63:0] frame_word(int seq, int index);
    logic [7:0] bytes [64];
    logic [63:0] word;
    for (int i = 0; i < 64; i++)
      bytes[i] = 8'(i * 7 + seq);
    bytes[12] = 8'h08;
    bytes[13] = 8'h00;
    bytes[14] = 8'h45;
    bytes[16] = 8'd0;
    bytes[17] = 8'd46;
    bytes[23] = 8'd17;
    bytes[36] = UDP_PORT_RESET[15:8];
    bytes[37] = UDP_PORT_RESET[7:0];
    bytes[38] = 8'd0;
    bytes[39] = 8'd26;
    for (int i = 0; i < 4; i++)
      bytes[42 + i] = SESSION_IDENTIFIER[31 - 8*i -: 8];
    for (int i = 0; i < 8; i++)
      bytes[48 + i] = 8'(64'(seq) >> (56 - 8*i));
    for (int i = 60; i < 64; i++)
      bytes[i] = 8'd0;
    for (int i = 0; i < 8; i++)
      word[8*i +: 8] = bytes[8*index + i];
    return word;
  endfunction

  task automatic send_frame(input int seq, input int line = 0, input bit mac_error = 1'b0);
    for (int k = 0; k < 8; k++) begin
      @(negedge clk_line);
      line_valid[line] = 1'b1;
      line_sop[line] = k == 0;
      line_eop[line] = k == 7;
      line_error[line] = k == 7 && mac_error;
      line_empty[3*line +: 3] = k == 7 ? 3'd4 : 3'd0;
      line_data[64*line +: 64] = frame_word(seq, k);
      if (k == 6 && timed)
        word6_cycle.push_back(core_cycle);
    end
    @(negedge clk_line);
    line_valid[line] = 1'b0;
    line_sop[line] = 1'b0;
    line_eop[line] = 1'b0;
    line_error[line] = 1'b0;
  endtask

  function automatic void expect_packet(int seq, bit error = 1'b0);
    expected_seq.push_back(seq);
    expected_error.push_back(error);
  endfunction

  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [63:0] wdata,
                            output logic [63:0] rdata, output logic error);
    @(negedge clk_core);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(posedge clk_core);
    while (!cfg_ack)
      @(posedge clk_core);
    rdata = cfg_rdata;
    error = cfg_error;
    @(negedge clk_core);
    cfg_req = 1'b0;
    @(negedge clk_core);
  endtask

  // egress checker
  always @(posedge clk_core) begin
    if (rst_core_n && egr_valid && egr_ready) begin
      int seq;
      bit error;
      seq = expected_seq.size() != 0 ? expected_seq[0] : -1;
      error = expected_error.size() != 0 ? expected_error[0] : 1'b0;
      if (word_index == 0 && word6_cycle.size() != 0) begin
        int latency;
        latency = core_cycle - word6_cycle.pop_front();
        if (latency > worst_latency)
          worst_latency = latency;
      end
      if (word_index == 0 && stamp_queue.size() != 0) begin
        int latency;
        latency = int'(16'(ts_value[15:0] - stamp_queue.pop_front()));
        if (latency > worst_stamp_latency)
          worst_stamp_latency = latency;
      end
      if ((word_index == 0 && egr_data !== frame_word(seq, 6))
          || (word_index == 1 && egr_data[31:0] !== frame_word(seq, 7)[31:0])
          || egr_first !== (word_index == 0) || egr_last !== (word_index == 1)
          || egr_error !== (word_index == 1 && error) || egr_session !== '0
          || (word_index == 1 && !error && egr_empty !== 3'd4)) begin
        $error("packet %0d word %0d: data %h first %b last %b error %b empty %0d session %0d",
               seq, word_index, egr_data, egr_first, egr_last, egr_error, egr_empty, egr_session);
        errors++;
      end
      if (word_index == 1) begin
        word_index = 0;
        packets_seen++;
        if (expected_seq.size() != 0) begin
          void'(expected_seq.pop_front());
          void'(expected_error.pop_front());
        end
      end else begin
        word_index++;
      end
    end
  end

  initial begin
    logic [63:0] rdata;
    logic error;

    repeat (8) @(negedge clk_line);
    rst_core_n = 1'b1;
    rst_line_n = 1'b1;
    repeat (20) @(negedge clk_core);

    // session identifier written and read back
    cfg_access(1'b1, 12'h000, {31'd0, 1'b1, SESSION_IDENTIFIER}, rdata, error);
    cfg_access(1'b0, 12'h000, '0, rdata, error);
    if (error || rdata !== {31'd0, 1'b1, SESSION_IDENTIFIER}) begin
      $error("SESSION_ID[0] read back %h error %b", rdata, error);
      errors++;
    end
    cfg_access(1'b0, 12'h7FF, '0, rdata, error);
    if (!error) begin
      $error("no error for an unmapped address");
      errors++;
    end

    // in-order minimum frames with three idle line cycles between them
    for (int f = 0; f < FRAMES; f++) begin
      expect_packet(FIRST_SEQ + f);
      send_frame(FIRST_SEQ + f);
      repeat (3) @(negedge clk_line);
    end
    repeat (200) @(negedge clk_core);

    cfg_access(1'b0, 12'h080, '0, rdata, error);
    if (rdata !== 64'(FRAMES)) begin
      $error("LINE_COUNT[0][0] is %0d after %0d frames", rdata, FRAMES);
      errors++;
    end
    cfg_access(1'b1, 12'h080, '0, rdata, error);
    cfg_access(1'b0, 12'h080, '0, rdata, error);
    if (rdata !== 64'd0 || error) begin
      $error("LINE_COUNT[0][0] is %0d after its clear", rdata);
      errors++;
    end
    cfg_access(1'b0, 12'h040, '0, rdata, error);
    if (rdata !== 64'(FIRST_SEQ + FRAMES)) begin
      $error("EXPECTED[0] is %0d", rdata);
      errors++;
    end
    if (packets_seen != FRAMES) begin
      $error("%0d of %0d packets left the tile", packets_seen, FRAMES);
      errors++;
    end

    // held frames of a session whose identifier is written again are
    // discarded and their space returns; the next frame is adopted
    send_frame(FIRST_SEQ + FRAMES + 2);
    repeat (3) @(negedge clk_line);
    send_frame(FIRST_SEQ + FRAMES + 3);
    repeat (200) @(negedge clk_core);
    cfg_access(1'b0, 12'h022, '0, rdata, error);
    if (rdata[18:12] !== 7'(DESCRIPTORS - 2) || rdata[11:4] !== 8'(BLOCKS - 2)) begin
      $error("STATUS %h with two packets held", rdata);
      errors++;
    end
    cfg_access(1'b1, 12'h000, {31'd0, 1'b1, SESSION_IDENTIFIER}, rdata, error);
    repeat (50) @(negedge clk_core);
    cfg_access(1'b0, 12'h022, '0, rdata, error);
    if (rdata[18:12] !== 7'(DESCRIPTORS) || rdata[11:4] !== 8'(BLOCKS)) begin
      $error("STATUS %h after the session reset", rdata);
      errors++;
    end
    word6_cycle.delete();
    stamp_queue.delete();
    expect_packet(3 * FIRST_SEQ);
    send_frame(3 * FIRST_SEQ);
    repeat (200) @(negedge clk_core);
    cfg_access(1'b0, 12'h080, '0, rdata, error);
    if (rdata !== 64'd3) begin
      $error("LINE_COUNT[0][0] is %0d with three first copies since its clear", rdata);
      errors++;
    end
    cfg_access(1'b0, 12'h040, '0, rdata, error);
    if (rdata !== 64'(3 * FIRST_SEQ + 1) || packets_seen != FRAMES + 1) begin
      $error("EXPECTED[0] is %0d with %0d packets out after the session reset", rdata, packets_seen);
      errors++;
    end

    // a first copy with a MAC error is followed by the spare from line 1, then by the next number
    timed = 1'b0;
    word6_cycle.delete();
    stamp_queue.delete();
    expect_packet(3 * FIRST_SEQ + 1, 1'b1);
    expect_packet(3 * FIRST_SEQ + 1);
    expect_packet(3 * FIRST_SEQ + 2);
    fork
      begin
        send_frame(3 * FIRST_SEQ + 1, 0, 1'b1);
        send_frame(3 * FIRST_SEQ + 2, 0);
      end
      begin
        repeat (2) @(negedge clk_line);
        send_frame(3 * FIRST_SEQ + 1, 1);
      end
    join
    repeat (200) @(negedge clk_core);
    if (packets_seen != FRAMES + 4 || expected_seq.size() != 0) begin
      $error("%0d packets out, %0d still expected after the bad first copy", packets_seen, expected_seq.size());
      errors++;
    end
    cfg_access(1'b0, 12'h088, '0, rdata, error);
    if (rdata !== 64'd0) begin
      $error("LINE_COUNT[1][0] is %0d, a spare is no first copy", rdata);
      errors++;
    end
    cfg_access(1'b0, 12'h089, '0, rdata, error);
    if (rdata !== 64'd1) begin
      $error("LINE_COUNT[1][1] is %0d, the spare is a late copy", rdata);
      errors++;
    end
    cfg_access(1'b0, 12'h084, '0, rdata, error);
    if (rdata !== 64'd1) begin
      $error("LINE_COUNT[0][4] is %0d after one bad end", rdata);
      errors++;
    end
    cfg_access(1'b0, 12'h08B, '0, rdata, error);
    if (rdata !== 64'd0) begin
      $error("LINE_COUNT[1][3] is %0d, the spare's hash is the first clean one", rdata);
      errors++;
    end
    cfg_access(1'b0, 12'h022, '0, rdata, error);
    if (rdata[18:12] !== 7'(DESCRIPTORS) || rdata[11:4] !== 8'(BLOCKS)) begin
      $error("STATUS %h after the spare left", rdata);
      errors++;
    end

    $display("FIGURE tile_word6_line_to_egress_cycles %0d", worst_latency);
    $display("FIGURE tile_word6_readable_to_egress_cycles %0d", worst_stamp_latency);
    if (worst_stamp_latency > 16) begin
      $error("word 6 took %0d core cycles from the FIFO to the egress", worst_stamp_latency);
      errors++;
    end
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

  initial begin
    #2000000;
    $error("time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
