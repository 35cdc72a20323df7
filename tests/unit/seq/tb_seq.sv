module tb_seq;
  import arb_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #1 clk = !clk;

  // engine side
  logic [LINES-1:0] req_valid = '0;
  logic [LINES*SESSION_BITS-1:0] req_session = '0;
  logic [LINES*64-1:0] req_seq = '0;
  logic [LINES-1:0] req_inorder = '0;
  logic [LINES-1:0] req_late = '0;
  logic [LINES*8-1:0] req_words = '0;
  logic [LINES*3-1:0] req_empty = '0;
  logic [LINES*16-1:0] req_ts = '0;
  logic [LINES-1:0] ans_valid;
  logic [LINES*2-1:0] ans_kind;
  logic [LINES*DESC_BITS-1:0] ans_desc;
  logic [SESSIONS*64-1:0] expected;
  logic [SESSIONS-1:0] session_reset = '0;
  logic [19:0] gap_limit = 20'd40;
  logic [BLOCK_BITS:0] free_blocks = (BLOCK_BITS+1)'(BLOCKS);
  logic [DESC_BITS:0] free_descs = (DESC_BITS+1)'(DESCRIPTORS);
  logic [DESC_BITS-1:0] next_desc = '0;
  logic alloc_valid;
  logic [7:0] alloc_words;
  logic [2:0] alloc_empty;
  logic [SESSION_BITS-1:0] alloc_session;
  logic [WINDOW_BITS-1:0] alloc_seq_low;
  logic [1:0] alloc_line;
  logic alloc_held;
  logic rel_valid;
  logic [DESC_BITS-1:0] rel_desc;
  logic run_valid;
  logic [SESSION_BITS-1:0] run_session;
  logic [WINDOW_BITS-1:0] run_first_low;
  logic [WINDOW_BITS:0] run_count;
  logic slot_valid;
  logic [SESSION_BITS-1:0] slot_session;
  logic [63:0] slot_seq;
  logic [1:0] slot_line;
  logic [15:0] slot_ts;
  logic ev_gap_loss;
  logic ev_refused;
  logic ev_beyond;
  logic ev_expiry;
  logic [LINES-1:0] ev_first;
  logic [LINES-1:0] ev_late;
  logic engine_busy;

  // table side
  logic [LINES-1:0] done_valid = '0;
  logic [LINES*SESSION_BITS-1:0] done_session = '0;
  logic [LINES*64-1:0] done_seq = '0;
  logic [LINES*32-1:0] done_hash = '0;
  logic [LINES-1:0] done_clean = '0;
  logic [LINES-1:0] done_first = '0;
  logic [LINES*16-1:0] done_ts = '0;
  logic [LINES-1:0] ev_loss;
  logic [LINES-1:0] ev_mismatch;
  logic [LINES-1:0] ev_too_late;
  logic [LINES-1:0] ev_bad_end;
  logic [LINES-1:0] ev_latency_valid;
  logic [LINES*16-1:0] ev_latency;
  logic table_busy;

  seq_engine u_seq (
    .clk(clk), .rst(rst),
    .req_valid(req_valid), .req_session(req_session), .req_seq(req_seq),
    .req_inorder(req_inorder), .req_late(req_late), .req_words(req_words),
    .req_empty(req_empty), .req_ts(req_ts),
    .ans_valid(ans_valid), .ans_kind(ans_kind), .ans_desc(ans_desc),
    .expected(expected), .session_reset(session_reset), .gap_limit(gap_limit),
    .free_blocks(free_blocks), .free_descs(free_descs), .next_desc(next_desc),
    .alloc_valid(alloc_valid), .alloc_words(alloc_words), .alloc_empty(alloc_empty),
    .alloc_session(alloc_session), .alloc_seq_low(alloc_seq_low), .alloc_line(alloc_line),
    .alloc_held(alloc_held),
    .rel_valid(rel_valid), .rel_desc(rel_desc),
    .run_valid(run_valid), .run_session(run_session), .run_first_low(run_first_low),
    .run_count(run_count), .run_ready(1'b1),
    .slot_valid(slot_valid), .slot_session(slot_session), .slot_seq(slot_seq),
    .slot_line(slot_line), .slot_ts(slot_ts),
    .ev_gap_loss(ev_gap_loss), .ev_refused(ev_refused), .ev_beyond(ev_beyond),
    .ev_expiry(ev_expiry), .ev_first(ev_first), .ev_late(ev_late),
    .busy(engine_busy)
  );

  seq_table u_seqtab (
    .clk(clk), .rst(rst),
    .slot_valid(slot_valid), .slot_session(slot_session), .slot_seq(slot_seq),
    .slot_line(slot_line), .slot_ts(slot_ts),
    .done_valid(done_valid), .done_session(done_session), .done_seq(done_seq),
    .done_hash(done_hash), .done_clean(done_clean), .done_first(done_first),
    .done_ts(done_ts),
    .ev_loss(ev_loss), .ev_mismatch(ev_mismatch), .ev_too_late(ev_too_late),
    .ev_bad_end(ev_bad_end), .ev_latency_valid(ev_latency_valid), .ev_latency(ev_latency),
    .busy(table_busy)
  );

  // time and descriptors
  logic [15:0] now = '0;
  always @(posedge clk) begin
    now <= now + 16'd1;
    if (alloc_valid)
      next_desc <= next_desc + 1'b1;
  end

  // event tallies
  int passed = 0;
  int failed = 0;
  int releases = 0;
  int runs = 0;
  int gap_losses = 0;
  int expiries = 0;
  int beyonds = 0;
  int refusals = 0;
  int losses [LINES];
  int mismatches [LINES];
  int too_late [LINES];
  int bad_ends [LINES];
  int latencies [LINES];
  logic [WINDOW_BITS-1:0] last_run_first;
  logic [WINDOW_BITS:0] last_run_count;
  logic [SESSION_BITS-1:0] last_run_session;

  initial begin
    for (int l = 0; l < LINES; l++) begin
      losses[l] = 0;
      mismatches[l] = 0;
      too_late[l] = 0;
      bad_ends[l] = 0;
      latencies[l] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      releases <= releases + int'(rel_valid);
      gap_losses <= gap_losses + int'(ev_gap_loss);
      expiries <= expiries + int'(ev_expiry);
      beyonds <= beyonds + int'(ev_beyond);
      refusals <= refusals + int'(ev_refused);
      if (run_valid) begin
        runs <= runs + 1;
        last_run_first <= run_first_low;
        last_run_count <= run_count;
        last_run_session <= run_session;
      end
      for (int l = 0; l < LINES; l++) begin
        losses[l] <= losses[l] + int'(ev_loss[l]);
        mismatches[l] <= mismatches[l] + int'(ev_mismatch[l]);
        too_late[l] <= too_late[l] + int'(ev_too_late[l]);
        bad_ends[l] <= bad_ends[l] + int'(ev_bad_end[l]);
        latencies[l] <= latencies[l] + int'(ev_latency_valid[l]);
      end
    end
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  function automatic logic [63:0] expected_of(input int session);
    return expected[64*session +: 64];
  endfunction

  // a request held until answered, as the ingress does it
  task automatic request(input int line, input int session, input logic [63:0] number,
                         output answer_t kind, output int wait_cycles);
    @(negedge clk);
    req_session[SESSION_BITS*line +: SESSION_BITS] = SESSION_BITS'(session);
    req_seq[64*line +: 64] = number;
    req_inorder[line] = number == expected_of(session);
    req_late[line] = number < expected_of(session);
    req_words[8*line +: 8] = 8'd2;
    req_empty[3*line +: 3] = 3'd4;
    req_ts[16*line +: 16] = now;
    req_valid[line] = 1'b1;
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!ans_valid[line]);
    kind = answer_t'(ans_kind[2*line +: 2]);
    req_valid[line] = 1'b0;
  endtask

  task automatic expect_answer(input int line, input int session, input logic [63:0] number,
                               input answer_t want, input string what);
    answer_t kind;
    int wait_cycles;
    request(line, session, number, kind, wait_cycles);
    check(kind == want, $sformatf("%s: line %0d number %0d answered %s", what, line, number, kind.name()));
  endtask

  task automatic done(input int line, input int session, input logic [63:0] number,
                      input logic [31:0] hash, input bit clean, input bit first);
    done_valid[line] = 1'b1;
    done_session[SESSION_BITS*line +: SESSION_BITS] = SESSION_BITS'(session);
    done_seq[64*line +: 64] = number;
    done_hash[32*line +: 32] = hash;
    done_clean[line] = clean;
    done_first[line] = first;
    done_ts[16*line +: 16] = now;
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    answer_t kinds [LINES];
    int waits [LINES];
    int count_before;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    settle(2);

    // in-order stream
    expect_answer(0, 0, 64'd100, ANS_FIRST, "adoption");
    expect_answer(0, 0, 64'd101, ANS_FIRST, "in order");
    expect_answer(0, 0, 64'd102, ANS_FIRST, "in order");
    settle(2);
    check(expected_of(0) == 64'd103, "expected after three in order");
    check(releases == 3, $sformatf("three releases, saw %0d", releases));
    expect_answer(1, 0, 64'd101, ANS_LATE, "late copy");

    // gap filled by another line
    expect_answer(0, 0, 64'd104, ANS_FIRST, "held ahead of gap");
    check(expected_of(0) == 64'd103, "expected stays at the gap");
    count_before = runs;
    expect_answer(1, 0, 64'd103, ANS_FIRST, "gap filled");
    settle(3);
    check(expected_of(0) == 64'd105, "expected past the filled gap");
    check(runs == count_before + 1 && last_run_first == 5'(104) && last_run_count == 1, "run of one after fill");

    // gap declared lost by the timer
    expect_answer(0, 0, 64'd106, ANS_FIRST, "held before loss");
    settle(60);
    check(gap_losses == 1 && expiries == 1, "gap declared lost");
    check(expected_of(0) == 64'd107, "expected past the lost number and the run");
    check(last_run_first == 5'(106) && last_run_count == 1, "run after loss");

    // held run of three released in one pass
    expect_answer(1, 0, 64'd108, ANS_FIRST, "held run");
    expect_answer(2, 0, 64'd109, ANS_FIRST, "held run");
    expect_answer(3, 0, 64'd110, ANS_FIRST, "held run");
    expect_answer(1, 0, 64'd109, ANS_LATE, "held duplicate");
    count_before = runs;
    expect_answer(0, 0, 64'd107, ANS_FIRST, "gap before run");
    settle(3);
    check(expected_of(0) == 64'd111, "expected past the run of three");
    check(runs == count_before + 1 && last_run_first == 5'(108) && last_run_count == 3, "run of three in one pass");

    // beyond the window, then expiry and adoption
    expect_answer(2, 0, 64'd151, ANS_DROP, "beyond window");
    settle(1);
    check(beyonds == 1, "beyond counted");
    settle(60);
    check(expiries == 2 && gap_losses == 1, "expiry with nothing held");
    expect_answer(2, 0, 64'd500, ANS_FIRST, "adoption after expiry");
    settle(2);
    check(expected_of(0) == 64'd501, "expected after new adoption");

    // four aligned copies answered in one pass, ending in the same cycle
    @(negedge clk);
    fork
      request(0, 1, 64'd1000, kinds[0], waits[0]);
      request(1, 1, 64'd1000, kinds[1], waits[1]);
      request(2, 1, 64'd1000, kinds[2], waits[2]);
      request(3, 1, 64'd1000, kinds[3], waits[3]);
    join
    check(kinds[0] == ANS_FIRST && kinds[1] == ANS_LATE && kinds[2] == ANS_LATE && kinds[3] == ANS_LATE,
          "aligned copies: lowest line first, others late");
    check(waits[0] == waits[1] && waits[1] == waits[2] && waits[2] == waits[3], "aligned copies answered in one pass");
    settle(4);
    @(negedge clk);
    for (int l = 0; l < LINES; l++)
      done(l, 1, 64'd1000, 32'h1234_5678, 1'b1, l == 0);
    @(negedge clk);
    done_valid = '0;
    settle(20);
    check(mismatches[0] + mismatches[1] + mismatches[2] + mismatches[3] == 0, "aligned copies: no mismatch");
    check(latencies[0] == 0 && latencies[1] == 1 && latencies[2] == 1 && latencies[3] == 1, "latency for later copies");

    // a real mismatch
    expect_answer(0, 1, 64'd1001, ANS_FIRST, "mismatch number");
    expect_answer(2, 1, 64'd1001, ANS_LATE, "mismatch copy");
    settle(4);
    @(negedge clk);
    done(0, 1, 64'd1001, 32'hCAFE_0001, 1'b1, 1'b1);
    @(negedge clk);
    done_valid = '0;
    done(2, 1, 64'd1001, 32'hCAFE_0002, 1'b1, 1'b0);
    @(negedge clk);
    done_valid = '0;
    settle(10);
    check(mismatches[2] == 1 && mismatches[0] == 0, "mismatch on line 2");

    // a bad first copy takes its hash from the next clean copy
    expect_answer(0, 1, 64'd1002, ANS_FIRST, "bad first copy");
    expect_answer(1, 1, 64'd1002, ANS_LATE, "clean reference");
    expect_answer(3, 1, 64'd1002, ANS_LATE, "clean compare");
    settle(4);
    @(negedge clk);
    done(0, 1, 64'd1002, 32'hDEAD_0000, 1'b0, 1'b1);
    @(negedge clk);
    done_valid = '0;
    done(1, 1, 64'd1002, 32'h0BAD_F00D, 1'b1, 1'b0);
    @(negedge clk);
    done_valid = '0;
    done(3, 1, 64'd1002, 32'h0BAD_F00D, 1'b1, 1'b0);
    @(negedge clk);
    done_valid = '0;
    settle(10);
    check(bad_ends[0] == 1, "bad end counted");
    check(mismatches[1] == 0 && mismatches[3] == 0, "clean copies agree after a bad first copy");

    // a copy 40 numbers late finds its slot reused
    for (int n = 1003; n <= 1041; n++)
      expect_answer(0, 1, 64'(n), ANS_FIRST, "stream to 1041");
    settle(10);
    check(losses[0] == 0 && losses[1] == 8 && losses[2] == 8 && losses[3] == 8,
          $sformatf("slot reuse: loss on lines missing from 1001, saw %0d %0d %0d %0d",
                    losses[0], losses[1], losses[2], losses[3]));
    expect_answer(3, 1, 64'd1001, ANS_LATE, "copy 40 numbers late");
    @(negedge clk);
    done(3, 1, 64'd1001, 32'hCAFE_0001, 1'b1, 1'b0);
    @(negedge clk);
    done_valid = '0;
    settle(10);
    check(too_late[3] == 1 && mismatches[3] == 0, "too late, not compared");

    // an in-order request wins over three candidates of another session
    expect_answer(0, 3, 64'd7000, ANS_FIRST, "adopt session 3");
    expect_answer(0, 2, 64'd9000, ANS_FIRST, "adopt session 2");
    @(negedge clk);
    fork
      request(0, 3, 64'd7002, kinds[0], waits[0]);
      request(1, 3, 64'd7003, kinds[1], waits[1]);
      request(2, 3, 64'd7004, kinds[2], waits[2]);
      request(3, 2, 64'd9001, kinds[3], waits[3]);
    join
    check(kinds[3] == ANS_FIRST && waits[3] < waits[0] && waits[3] < waits[1] && waits[3] < waits[2],
          $sformatf("in-order request first, waited %0d against %0d %0d %0d", waits[3], waits[0], waits[1], waits[2]));
    check(waits[3] <= 3, "in-order answer within three cycles");

    // a session reset starts over with adoption
    @(negedge clk);
    session_reset[3] = 1'b1;
    @(negedge clk);
    session_reset[3] = 1'b0;
    expect_answer(1, 3, 64'd20, ANS_FIRST, "adoption after session reset");
    settle(2);
    check(expected_of(3) == 64'd21, "expected after session reset");

    // no room beyond the reserve refuses a held packet
    free_blocks = (BLOCK_BITS+1)'(RESERVE_BLOCKS);
    expect_answer(2, 3, 64'd23, ANS_DROP, "held refused at the reserve");
    expect_answer(2, 3, 64'd21, ANS_FIRST, "in order takes the reserve");
    free_blocks = (BLOCK_BITS+1)'(BLOCKS);
    check(refusals == 1, "refusal counted");

    settle(80);
    check(!engine_busy && !table_busy, "idle at the end");
    $display("seq unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "seq unit failed");
    $finish;
  end

endmodule
