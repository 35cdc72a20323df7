module tb_body_buffer;
  import arb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [LINES-1:0] line_reset = '0;
  logic [LINES-1:0] wr_valid = '0;
  logic [LINES-1:0] wr_last = '0;
  logic [LINES-1:0] wr_bad = '0;
  logic [LINES-1:0] wr_abort = '0;
  logic [LINES*64-1:0] wr_data = '0;
  logic [LINES*DESC_BITS-1:0] wr_desc = '0;
  logic [LINES-1:0] wr_ready;
  logic [BLOCK_BITS:0] free_blocks;
  logic [DESC_BITS:0] free_descs;
  logic [DESC_BITS-1:0] next_desc;
  logic alloc_valid = 1'b0;
  logic [7:0] alloc_words = '0;
  logic [2:0] alloc_empty = '0;
  logic [SESSION_BITS-1:0] alloc_session = '0;
  logic [WINDOW_BITS-1:0] alloc_seq_low = '0;
  logic [1:0] alloc_line = '0;
  logic alloc_held = 1'b0;
  logic alloc_spare = 1'b0;
  logic [15:0] alloc_ts = '0;
  logic [SESSIONS-1:0] session_reset = '0;
  logic rel_valid = 1'b0;
  logic [DESC_BITS-1:0] rel_desc = '0;
  logic rel_spare = 1'b0;
  logic run_valid = 1'b0;
  logic [SESSION_BITS-1:0] run_session = '0;
  logic [WINDOW_BITS-1:0] run_first_low = '0;
  logic [WINDOW_BITS:0] run_count = '0;
  logic run_ready;
  logic egr_valid;
  logic egr_ready = 1'b1;
  logic [63:0] egr_data;
  logic egr_first;
  logic egr_last;
  logic [2:0] egr_empty;
  logic egr_error;
  logic [SESSION_BITS-1:0] egr_session;
  logic [15:0] ts_value = '0;
  logic busy;

  int errors = 0;
  int cycle = 0;
  int first_write_cycle [int];

  typedef struct {
    int seq;
    int words;
    int empty;
    int session;
    bit error;
  } packet_t;

  packet_t expected_queue [$];

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    ts_value <= ts_value + 16'd1;
  end

  body_buffer dut (.*);

  function automatic logic [63:0] pattern(int seq, int index);
    return {16'hB0D1, 16'(seq), 16'(index), 16'(seq ^ index)};
  endfunction

  // allocation returns the descriptor that the buffer offered
  task automatic allocate(input int line, input int words, input int empty, input int session,
                          input int seq, input bit held, output int desc, input bit spare = 1'b0);
    @(negedge clk);
    desc = int'(next_desc);
    alloc_valid = 1'b1;
    alloc_words = 8'(words);
    alloc_empty = 3'(empty);
    alloc_session = SESSION_BITS'(session);
    alloc_seq_low = WINDOW_BITS'(seq);
    alloc_line = 2'(line);
    alloc_held = held;
    alloc_spare = spare;
    alloc_ts = ts_value;
    @(negedge clk);
    alloc_valid = 1'b0;
    alloc_spare = 1'b0;
    @(negedge clk);
  endtask

  task automatic release_one(input int desc, input bit spare = 1'b0);
    @(negedge clk);
    rel_valid = 1'b1;
    rel_desc = DESC_BITS'(desc);
    rel_spare = spare;
    @(negedge clk);
    rel_valid = 1'b0;
    rel_spare = 1'b0;
  endtask

  // a first copy and its spare allocated and released back to back, as the engine does
  task automatic allocate_spare(input int line, input int words, input int empty, input int session,
                                input int seq, output int desc);
    allocate(line, words, empty, session, seq, 1'b0, desc, 1'b1);
    release_one(desc, 1'b1);
  endtask

  task automatic release_run(input int session, input int first, input int count);
    @(negedge clk);
    while (!run_ready)
      @(negedge clk);
    run_valid = 1'b1;
    run_session = SESSION_BITS'(session);
    run_first_low = WINDOW_BITS'(first);
    run_count = (WINDOW_BITS + 1)'(count);
    @(negedge clk);
    run_valid = 1'b0;
  endtask

  // sends words 0..sent-1; end_kind 0 clean last, 1 bad last, 2 abort after the words, 3 no end
  task automatic write_copy(input int line, input int desc, input int seq, input int sent,
                            input int end_kind, input int gap);
    for (int i = 0; i < sent; i++) begin
      @(negedge clk);
      wr_valid[line] = 1'b1;
      wr_data[64*line +: 64] = pattern(seq, i);
      wr_desc[DESC_BITS*line +: DESC_BITS] = DESC_BITS'(desc);
      wr_last[line] = (i == sent - 1) && end_kind < 2;
      wr_bad[line] = (i == sent - 1) && end_kind == 1;
      wr_abort[line] = 1'b0;
      @(posedge clk);
      while (!wr_ready[line])
        @(posedge clk);
      if (i == 0)
        first_write_cycle[seq] = cycle;
      if (gap > 0 || i == sent - 1) begin
        @(negedge clk);
        wr_valid[line] = 1'b0;
        repeat (gap - 1)
          @(negedge clk);
      end
    end
    if (end_kind == 2) begin
      @(negedge clk);
      wr_valid[line] = 1'b1;
      wr_abort[line] = 1'b1;
      wr_last[line] = 1'b1;
      wr_bad[line] = 1'b1;
      wr_desc[DESC_BITS*line +: DESC_BITS] = DESC_BITS'(desc);
      @(posedge clk);
      while (!wr_ready[line])
        @(posedge clk);
      @(negedge clk);
      wr_valid[line] = 1'b0;
      wr_abort[line] = 1'b0;
    end
  endtask

  function automatic void expect_packet(int seq, int words, int empty, int session, bit error);
    packet_t p;
    p.seq = seq;
    p.words = words;
    p.empty = empty;
    p.session = session;
    p.error = error;
    expected_queue.push_back(p);
  endfunction

  // egress checker
  int word_index = 0;
  int worst_latency = 0;

  always @(posedge clk) begin
    if (!rst && egr_valid && egr_ready) begin
      if (expected_queue.size() == 0) begin
        $error("unexpected egress word %h", egr_data);
        errors++;
      end else begin
        packet_t p;
        bit last;
        p = expected_queue[0];
        last = word_index == p.words - 1;
        if (egr_data !== pattern(p.seq, word_index) || egr_first !== (word_index == 0)
            || egr_last !== last || egr_session !== SESSION_BITS'(p.session)
            || (last && egr_error !== p.error) || (!last && egr_error)
            || (last && !p.error && egr_empty !== 3'(p.empty))) begin
          $error("seq %0d word %0d: data %h first %b last %b error %b empty %0d", p.seq, word_index,
                 egr_data, egr_first, egr_last, egr_error, egr_empty);
          errors++;
        end
        if (word_index == 0 && first_write_cycle.exists(p.seq)
            && cycle - first_write_cycle[p.seq] > worst_latency)
          worst_latency = cycle - first_write_cycle[p.seq];
        if (last) begin
          word_index = 0;
          void'(expected_queue.pop_front());
        end else begin
          word_index++;
        end
      end
    end
  end

  initial begin
    int d [16];

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // in-order minimum packet on an idle buffer
    allocate(0, 2, 4, 1, 0, 1'b0, d[0]);
    expect_packet(0, 2, 4, 1, 1'b0);
    release_one(d[0]);
    write_copy(0, d[0], 0, 2, 0, 0);
    repeat (12) @(negedge clk);
    $display("FIGURE body_first_word_latency %0d", worst_latency);
    if (worst_latency > 6) begin
      $error("first word took %0d cycles from the first write", worst_latency);
      errors++;
    end

    // packets across block boundaries, lines in parallel
    expect_packet(1, 17, 0, 2, 1'b0);
    expect_packet(2, 40, 3, 2, 1'b0);
    allocate(1, 17, 0, 2, 1, 1'b0, d[1]);
    fork
      begin
        release_one(d[1]);
        allocate(2, 40, 3, 2, 2, 1'b0, d[2]);
        fork
          release_one(d[2]);
          write_copy(2, d[2], 2, 40, 0, 0);
        join
      end
      write_copy(1, d[1], 1, 17, 0, 2);
    join

    // held packets released as a run behind an in-order one
    allocate(1, 5, 1, 3, 5, 1'b1, d[3]);
    allocate(2, 3, 2, 3, 6, 1'b1, d[4]);
    fork
      write_copy(1, d[3], 5, 5, 0, 0);
      write_copy(2, d[4], 6, 3, 0, 1);
    join
    allocate(0, 4, 0, 3, 4, 1'b0, d[5]);
    expect_packet(4, 4, 0, 3, 1'b0);
    expect_packet(5, 5, 1, 3, 1'b0);
    expect_packet(6, 3, 2, 3, 1'b0);
    fork
      begin
        release_one(d[5]);
        release_run(3, 5, 2);
      end
      write_copy(0, d[5], 4, 4, 0, 0);
    join

    // a copy that ends bad on its fourth word and one aborted after three
    allocate(3, 10, 0, 4, 7, 1'b0, d[6]);
    expect_packet(7, 4, 0, 4, 1'b1);
    release_one(d[6]);
    write_copy(3, d[6], 7, 4, 1, 1);
    allocate(3, 10, 0, 4, 8, 1'b0, d[7]);
    expect_packet(8, 3, 0, 4, 1'b1);
    release_one(d[7]);
    write_copy(3, d[7], 8, 3, 2, 0);

    // a copy cut by a line reset after twenty words
    allocate(0, 30, 0, 5, 9, 1'b0, d[8]);
    expect_packet(9, 20, 0, 5, 1'b1);
    release_one(d[8]);
    write_copy(0, d[8], 9, 21, 3, 0);
    line_reset[0] = 1'b1;
    repeat (3) @(negedge clk);
    line_reset[0] = 1'b0;

    // egress back-pressure on a long packet
    allocate(1, 60, 5, 6, 10, 1'b0, d[9]);
    expect_packet(10, 60, 5, 6, 1'b0);
    release_one(d[9]);
    fork
      write_copy(1, d[9], 10, 60, 0, 0);
      repeat (60) begin
        @(negedge clk);
        egr_ready = ($urandom_range(0, 2) != 0);
      end
    join
    egr_ready = 1'b1;

    // A session reset discards its held packets: one complete, one still
    // open, one allocated two cycles after the reset and one of the run
    // the engine decided earlier. Another session's held packet survives.
    allocate(1, 20, 0, 7, 20, 1'b1, d[10]);
    allocate(2, 40, 0, 7, 21, 1'b1, d[11]);
    allocate(3, 6, 2, 6, 3, 1'b1, d[12]);
    fork
      write_copy(1, d[10], 20, 20, 0, 0);
      write_copy(2, d[11], 21, 9, 3, 1);
      write_copy(3, d[12], 3, 6, 0, 0);
    join
    @(negedge clk);
    session_reset[7] = 1'b1;
    @(negedge clk);
    session_reset[7] = 1'b0;
    allocate(0, 3, 0, 7, 22, 1'b1, d[13]);
    write_copy(0, d[13], 22, 3, 0, 0);
    release_run(7, 20, 3);

    // the egress keeps going while the discarded copy is still open
    allocate(0, 24, 1, 6, 2, 1'b0, d[14]);
    expect_packet(2, 24, 1, 6, 1'b0);
    expect_packet(3, 6, 2, 6, 1'b0);
    fork
      begin
        release_one(d[14]);
        release_run(6, 3, 1);
      end
      write_copy(0, d[14], 2, 24, 0, 0);
    join
    repeat (60) @(negedge clk);
    if (expected_queue.size() != 0) begin
      $error("the egress waited for a discarded copy");
      errors++;
    end
    if (free_descs != DESCRIPTORS - 1) begin
      $error("%0d descriptors free while one discarded copy is open", free_descs);
      errors++;
    end
    write_copy(2, d[11], 21, 0, 2, 0);

    // a first copy that ends bad is followed by its spare, then by the next number
    expect_packet(30, 12, 0, 1, 1'b1);
    expect_packet(30, 20, 0, 1, 1'b0);
    expect_packet(31, 4, 0, 1, 1'b0);
    allocate(0, 20, 0, 1, 30, 1'b0, d[0]);
    fork
      begin
        release_one(d[0]);
        write_copy(0, d[0], 30, 12, 1, 1);
      end
      begin
        allocate_spare(1, 20, 0, 1, 30, d[1]);
        fork
          write_copy(1, d[1], 30, 20, 0, 2);
          begin
            allocate(2, 4, 0, 1, 31, 1'b0, d[2]);
            release_one(d[2]);
            write_copy(2, d[2], 31, 4, 0, 0);
          end
        join
      end
    join
    repeat (40) @(negedge clk);
    if (expected_queue.size() != 0) begin
      $error("%0d packets left after a bad first copy and its spare", expected_queue.size());
      errors++;
    end

    // a spare behind a clean first copy is dropped without holding up the next number
    expect_packet(40, 6, 2, 2, 1'b0);
    expect_packet(41, 3, 0, 2, 1'b0);
    allocate(0, 6, 2, 2, 40, 1'b0, d[3]);
    fork
      begin
        release_one(d[3]);
        write_copy(0, d[3], 40, 6, 0, 0);
      end
      begin
        allocate_spare(3, 6, 2, 2, 40, d[4]);
        fork
          write_copy(3, d[4], 40, 3, 3, 4);
          begin
            allocate(1, 3, 0, 2, 41, 1'b0, d[5]);
            release_one(d[5]);
            write_copy(1, d[5], 41, 3, 0, 0);
          end
        join
      end
    join
    repeat (30) @(negedge clk);
    if (expected_queue.size() != 0) begin
      $error("the egress waited for a dropped spare");
      errors++;
    end
    write_copy(3, d[4], 40, 0, 2, 0);

    // a spare that ends bad too is closed with the error, and an aborted first copy counts as bad
    expect_packet(50, 3, 0, 3, 1'b1);
    expect_packet(50, 8, 0, 3, 1'b1);
    allocate(2, 8, 0, 3, 50, 1'b0, d[6]);
    fork
      begin
        release_one(d[6]);
        write_copy(2, d[6], 50, 3, 2, 0);
      end
      begin
        allocate_spare(0, 8, 0, 3, 50, d[7]);
        write_copy(0, d[7], 50, 8, 1, 1);
      end
    join

    repeat (200) @(negedge clk);
    if (expected_queue.size() != 0) begin
      $error("%0d packets never left", expected_queue.size());
      errors++;
    end
    if (free_blocks != BLOCKS || free_descs != DESCRIPTORS || busy) begin
      $error("buffer not empty at the end: %0d blocks %0d descriptors busy %b", free_blocks,
             free_descs, busy);
      errors++;
    end
    if (errors == 0)
      $display("1 passed, 0 failed");
    else
      $display("0 passed, 1 failed");
    $finish;
  end

endmodule
