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
  logic alloc_spare;
  logic rel_valid;
  logic [DESC_BITS-1:0] rel_desc;
  logic rel_spare;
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
  logic [2:0] ev_refused;
  logic [2:0] ev_beyond;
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
    .alloc_held(alloc_held), .alloc_spare(alloc_spare),
    .rel_valid(rel_valid), .rel_desc(rel_desc), .rel_spare(rel_spare),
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
  int held_allocations = 0;
  int spares = 0;
  int late_events [LINES];
  int first_events [LINES];
  int requests [LINES];
  int answers [LINES];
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
      requests[l] = 0;
      answers[l] = 0;
      late_events[l] = 0;
      first_events[l] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst) begin
      releases <= releases + int'(rel_valid);
      gap_losses <= gap_losses + int'(ev_gap_loss);
      expiries <= expiries + int'(ev_expiry);
      beyonds <= beyonds + int'(ev_beyond);
      refusals <= refusals + int'(ev_refused);
      held_allocations <= held_allocations + int'(alloc_valid && alloc_held);
      spares <= spares + int'(alloc_valid && alloc_spare);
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
        answers[l] <= answers[l] + int'(ans_valid[l]);
        late_events[l] <= late_events[l] + int'(ev_late[l]);
        first_events[l] <= first_events[l] + int'(ev_first[l]);
      end
    end
  end

  // a spare is allocated and put in the release list in the same cycle, never held
  always @(posedge clk)
    if (!rst && alloc_valid && alloc_spare && !(rel_valid && rel_spare && !alloc_held && rel_desc == next_desc)) begin
      failed++;
      $display("FAIL at %0t: spare allocation without its release entry", $time);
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

  task automatic show(input int line, input int session, input logic [63:0] number,
                      input bit inorder, input bit late);
    req_session[SESSION_BITS*line +: SESSION_BITS] = SESSION_BITS'(session);
    req_seq[64*line +: 64] = number;
    req_inorder[line] = inorder;
    req_late[line] = late;
    req_words[8*line +: 8] = 8'd2;
    req_empty[3*line +: 3] = 3'd4;
    req_ts[16*line +: 16] = now;
    req_valid[line] = 1'b1;
    requests[line]++;
  endtask

  // The request stays up through the cycle in which its answer is valid, as the ingress
  // drops it only at the next edge.
  task automatic await_answer(input int line, output answer_t kind, output int wait_cycles);
    wait_cycles = 0;
    do begin
      @(negedge clk);
      wait_cycles++;
    end while (!ans_valid[line]);
    kind = answer_t'(ans_kind[2*line +: 2]);
    @(negedge clk);
    req_valid[line] = 1'b0;
  endtask

  // flags from the expected value as the request shows
  task automatic request(input int line, input int session, input logic [63:0] number,
                         output answer_t kind, output int wait_cycles);
    @(negedge clk);
    show(line, session, number, number == expected_of(session), number < expected_of(session));
    await_answer(line, kind, wait_cycles);
  endtask

  // flags from the expected value two cycles before the request shows, as the ingress takes them
  // at word 6; called at a falling edge, it shows the request two cycles later
  task automatic present(input int line, input int session, input logic [63:0] number,
                         output answer_t kind, output int shown, output int answered);
    bit inorder;
    bit late;
    int wait_cycles;
    inorder = number == expected_of(session);
    late = number < expected_of(session);
    repeat (2) @(negedge clk);
    show(line, session, number, inorder, late);
    shown = now;
    await_answer(line, kind, wait_cycles);
    answered = shown + wait_cycles;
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

  logic [15:0] beyond_at;

  always @(negedge clk)
    if (ev_beyond)
      beyond_at = now;

  task automatic pulse_reset(input int session);
    session_reset[session] = 1'b1;
    @(negedge clk);
    session_reset[session] = 1'b0;
  endtask

  // The write meets the request in the selection cycle, the first loop cycle or the second.
  task automatic reset_in_loop(input int offset, input bit held);
    logic [63:0] number;
    answer_t kind;
    int shown;
    int answered;
    int runs_before;
    int held_before;
    int releases_before;
    string what;

    what = $sformatf("write %0d cycles after a %s request shows", offset, held ? "held" : "in-order");
    @(negedge clk);
    pulse_reset(6);
    expect_answer(0, 6, 64'd1000, ANS_FIRST, "adoption before the write");
    expect_answer(0, 6, 64'd1002, ANS_FIRST, "held before the write");
    number = held ? 64'd1003 : 64'd1001;
    settle(1);
    runs_before = runs;
    held_before = held_allocations;
    releases_before = releases;
    fork
      present(1, 6, number, kind, shown, answered);
      begin
        repeat (2 + offset) @(negedge clk);
        pulse_reset(6);
      end
    join
    settle(4);
    check(kind == ANS_FIRST && answered == shown + 3, $sformatf("%s: answered %s after %0d cycles",
          what, kind.name(), answered - shown));
    check(held_allocations == held_before && runs == runs_before && releases == releases_before + 1,
          $sformatf("%s: released at once, no held allocation and no run", what));
    check(expected_of(6) == number + 64'd1, $sformatf("%s: expected %0d", what, expected_of(6)));
    expect_answer(2, 6, number, ANS_SPARE, $sformatf("%s: second copy kept as the spare", what));
  endtask

  task automatic stale_flag;
    answer_t kinds [LINES];
    int shown [LINES];
    int answered [LINES];
    int count_before;
    logic [15:0] expiry_at;

    // Lines 1 and 3 take session 5 number 101 into the loop while the expiry of session 7 waits,
    // and lines 0 and 2 show two cycles later. Line 0's in-order flag is then stale.
    expect_answer(0, 5, 64'd100, ANS_FIRST, "adopt session 5");
    expect_answer(0, 6, 64'd200, ANS_FIRST, "adopt session 6");
    expect_answer(0, 7, 64'd300, ANS_FIRST, "adopt session 7");
    expect_answer(0, 7, 64'd400, ANS_DROP, "session 7 beyond the window");
    count_before = expiries;
    expiry_at = beyond_at + 16'(gap_limit) + 16'd1;
    while (now != expiry_at - 16'd2)
      @(negedge clk);
    fork
      present(1, 5, 64'd101, kinds[1], shown[1], answered[1]);
      present(3, 5, 64'd101, kinds[3], shown[3], answered[3]);
      begin
        repeat (2) @(negedge clk);
        present(0, 5, 64'd101, kinds[0], shown[0], answered[0]);
      end
      begin
        repeat (2) @(negedge clk);
        present(2, 6, 64'd201, kinds[2], shown[2], answered[2]);
      end
    join
    check(shown[1] == int'(expiry_at) && expiries == count_before + 1, "stale flag: expiry between the passes");
    check(kinds[1] == ANS_FIRST && kinds[3] == ANS_LATE && kinds[0] == ANS_SPARE && kinds[2] == ANS_FIRST,
          "stale flag: answers");
    check(answered[2] < answered[0] && answered[2] - shown[2] <= 6,
          $sformatf("stale flag: in-order request answered %0d cycles after it shows, stale copy %0d",
                    answered[2] - shown[2], answered[0] - shown[0]));
  endtask

  task automatic masking;
    answer_t kinds [LINES];
    int shown [LINES];
    int answered [LINES];

    // the answered line stays up for one cycle beside a new in-order request
    fork
      present(0, 5, 64'd102, kinds[0], shown[0], answered[0]);
      begin
        repeat (3) @(negedge clk);
        present(2, 6, 64'd202, kinds[2], shown[2], answered[2]);
      end
      begin
        repeat (6) @(negedge clk);
        present(1, 5, 64'd50, kinds[1], shown[1], answered[1]);
      end
    join
    settle(6);
    check(kinds[0] == ANS_FIRST && kinds[2] == ANS_FIRST && kinds[1] == ANS_LATE, "masking: answers");
    check(answered[2] == shown[2] + 3 && answered[1] == shown[1] + 1, "masking: no delay");
    check(answers[0] == requests[0] && answers[1] == requests[1] && answers[2] == requests[2],
          "masking: one answer per request");
  endtask

  task automatic late_flag_before_write;
    answer_t kinds [LINES];
    int shown [LINES];
    int answered [LINES];

    // A late flag taken before an identifier write is not trusted after the next adoption.
    expect_answer(0, 7, 64'd7000, ANS_FIRST, "adoption after the expiry");
    settle(2);
    fork
      present(0, 7, 64'd5, kinds[0], shown[0], answered[0]);
      begin
        @(negedge clk);
        pulse_reset(7);
      end
      begin
        @(negedge clk);
        present(1, 7, 64'd8, kinds[1], shown[1], answered[1]);
      end
      begin
        @(negedge clk);
        present(2, 6, expected_of(6), kinds[2], shown[2], answered[2]);
      end
    join
    check(kinds[0] == ANS_FIRST && kinds[2] == ANS_FIRST, "old late flag: adoption and in-order request");
    check(kinds[1] == ANS_FIRST && expected_of(7) == 64'd6,
          $sformatf("old late flag: number 8 answered %s", kinds[1].name()));
  endtask

  task automatic spare_copies;
    int spares_before;
    int releases_before;
    int late_before;
    int first_before;
    int refusals_before;
    int expiries_before;

    // a later copy of the number just released in order is kept once and counts as late
    pulse_reset(2);
    expect_answer(0, 2, 64'h1FF, ANS_FIRST, "spare: adoption");
    spares_before = spares;
    releases_before = releases;
    late_before = late_events[1];
    first_before = first_events[1];
    expect_answer(1, 2, 64'h1FF, ANS_SPARE, "spare: copy below a carry into the next byte");
    expect_answer(2, 2, 64'h1FF, ANS_LATE, "spare: only one");
    settle(2);
    check(spares == spares_before + 1 && releases == releases_before + 1,
          "spare: allocated and put in the release list");
    check(late_events[1] == late_before + 1 && first_events[1] == first_before, "spare: counted as a late copy");

    // none for an older number or a number released in a run
    expect_answer(0, 2, 64'h200, ANS_FIRST, "spare: next number");
    expect_answer(0, 2, 64'h201, ANS_FIRST, "spare: next number");
    expect_answer(1, 2, 64'h200, ANS_LATE, "spare: older number");
    expect_answer(0, 2, 64'h203, ANS_FIRST, "spare: held");
    expect_answer(1, 2, 64'h202, ANS_FIRST, "spare: gap filled, run behind it");
    expect_answer(2, 2, 64'h203, ANS_LATE, "spare: end of the run");
    expect_answer(2, 2, 64'h202, ANS_LATE, "spare: number that led the run");

    // a copy 64 numbers below shares the low bits, goes through the loop and is late
    expect_answer(0, 2, 64'h204, ANS_FIRST, "spare: in order");
    expect_answer(3, 2, 64'h1C4, ANS_LATE, "spare: same low bits, 64 below");
    expect_answer(3, 2, 64'h204, ANS_SPARE, "spare: still armed");

    // no room beyond the reserve gives a late answer, not a refusal
    expect_answer(0, 2, 64'h205, ANS_FIRST, "spare: in order");
    refusals_before = refusals;
    free_blocks = (BLOCK_BITS+1)'(RESERVE_BLOCKS);
    expect_answer(1, 2, 64'h205, ANS_LATE, "spare: no room beyond the reserve");
    free_blocks = (BLOCK_BITS+1)'(BLOCKS);
    settle(2);
    check(refusals == refusals_before, "spare: no refusal counted");
    expect_answer(2, 2, 64'h205, ANS_SPARE, "spare: room again");

    // an expiry disarms the session
    expect_answer(0, 2, 64'h206, ANS_FIRST, "spare: in order before the outage");
    expect_answer(0, 2, 64'h300, ANS_DROP, "spare: beyond the window");
    expiries_before = expiries;
    settle(60);
    check(expiries == expiries_before + 1, "spare: expiry with nothing held");
    expect_answer(1, 2, 64'h206, ANS_LATE, "spare: copy after the expiry");

    // a wide carry, and an identifier write disarms
    pulse_reset(2);
    expect_answer(0, 2, 64'h00FF_FFFF_FFFF_FFFF, ANS_FIRST, "spare: adoption below a long carry");
    expect_answer(3, 2, 64'h00FF_FFFF_FFFF_FFFF, ANS_SPARE, "spare: copy below a long carry");
    expect_answer(0, 2, 64'h0100_0000_0000_0000, ANS_FIRST, "spare: in order");
    pulse_reset(2);
    expect_answer(1, 2, 64'h0100_0000_0000_0000, ANS_FIRST, "spare: adoption after the write");
  endtask

  bit basic_done = 1'b0;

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
    check(kinds[0] == ANS_FIRST && kinds[1] == ANS_SPARE && kinds[2] == ANS_LATE && kinds[3] == ANS_LATE,
          "aligned copies: lowest line first, the next one spare, others late");
    check(waits[0] == waits[2] && waits[2] == waits[3] && waits[1] > waits[0] && waits[1] <= waits[0] + 3,
          $sformatf("aligned copies: one pass, the spare in the next, waited %0d %0d %0d %0d",
                    waits[0], waits[1], waits[2], waits[3]));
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
    expect_answer(2, 1, 64'd1001, ANS_SPARE, "mismatch copy");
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
    expect_answer(1, 1, 64'd1002, ANS_SPARE, "clean reference");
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
    basic_done = 1'b1;
  end

  // The cases below run in an initial block of their own, because the Verilator build
  // loses a fork's join when it splits a long block into several functions.
  initial begin
    int count_before;

    wait (basic_done);

    // an identifier write clears the expected value
    pulse_reset(3);
    check(expected_of(3) == 64'd0, "expected cleared by the write");
    expect_answer(1, 3, 64'd5, ANS_FIRST, "adoption below the old expected value");

    // expiry with nothing held, then a lagging copy of a released number
    expect_answer(2, 4, 64'd0, ANS_FIRST, "adoption from reset");
    expect_answer(0, 4, 64'd34, ANS_DROP, "beyond the window");
    count_before = expiries;
    settle(60);
    check(expiries == count_before + 1, "expiry with nothing held");
    count_before = releases;
    expect_answer(3, 4, 64'd0, ANS_LATE, "lagging copy after the expiry");
    settle(2);
    check(releases == count_before && expected_of(4) == 64'd1, "number 0 released once");
    expect_answer(3, 4, 64'd35, ANS_FIRST, "adoption above the expected value");
    settle(2);
    check(expected_of(4) == 64'd36, "expected after adoption above the gap");

    // a held request refused at the reserve starts the timer
    pulse_reset(4);
    expect_answer(1, 4, 64'd60, ANS_FIRST, "adoption before the refusal");
    free_blocks = (BLOCK_BITS+1)'(RESERVE_BLOCKS);
    count_before = expiries;
    expect_answer(1, 4, 64'd62, ANS_DROP, "held refused at the reserve");
    free_blocks = (BLOCK_BITS+1)'(BLOCKS);
    settle(60);
    check(expiries == count_before + 1, "timer started by the refusal");
    check(expected_of(4) == 64'd61, "expiry keeps the expected value");

    stale_flag();
    masking();

    // identifier writes that meet a request in the loop
    for (int offset = 0; offset < 3; offset++) begin
      reset_in_loop(offset, 1'b0);
      reset_in_loop(offset, 1'b1);
    end

    late_flag_before_write();
    spare_copies();

    settle(80);
    check(!engine_busy && !table_busy, "idle at the end");
    for (int l = 0; l < LINES; l++)
      check(answers[l] == requests[l], $sformatf("line %0d: %0d answers to %0d requests", l, answers[l], requests[l]));
    $display("seq unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "seq unit failed");
    $finish;
  end

endmodule
