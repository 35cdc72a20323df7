module seq_engine import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [LINES-1:0] req_valid,
  input  logic [LINES*SESSION_BITS-1:0] req_session,
  input  logic [LINES*64-1:0] req_seq,
  input  logic [LINES-1:0] req_inorder,
  input  logic [LINES-1:0] req_late,
  input  logic [LINES*8-1:0] req_words,
  input  logic [LINES*3-1:0] req_empty,
  input  logic [LINES*16-1:0] req_ts,
  output logic [LINES-1:0] ans_valid,
  output logic [LINES*2-1:0] ans_kind,
  output logic [LINES*DESC_BITS-1:0] ans_desc,
  output logic [SESSIONS*64-1:0] expected,
  input  logic [SESSIONS-1:0] session_reset,
  input  logic [19:0] gap_limit,
  input  logic [BLOCK_BITS:0] free_blocks,
  input  logic [DESC_BITS:0] free_descs,
  input  logic [DESC_BITS-1:0] next_desc,
  output logic alloc_valid,
  output logic [7:0] alloc_words,
  output logic [2:0] alloc_empty,
  output logic [SESSION_BITS-1:0] alloc_session,
  output logic [WINDOW_BITS-1:0] alloc_seq_low,
  output logic [1:0] alloc_line,
  output logic alloc_held,
  output logic alloc_spare,
  output logic rel_valid,
  output logic [DESC_BITS-1:0] rel_desc,
  output logic rel_spare,
  output logic run_valid,
  output logic [SESSION_BITS-1:0] run_session,
  output logic [WINDOW_BITS-1:0] run_first_low,
  output logic [WINDOW_BITS:0] run_count,
  input  logic run_ready,
  output logic slot_valid,
  output logic [SESSION_BITS-1:0] slot_session,
  output logic [63:0] slot_seq,
  output logic [1:0] slot_line,
  output logic [15:0] slot_ts,
  output logic ev_gap_loss,
  output logic [2:0] ev_refused,
  output logic [2:0] ev_beyond,
  output logic ev_expiry,
  output logic [LINES-1:0] ev_first,
  output logic [LINES-1:0] ev_late,
  output logic busy
);

  // checks start once a reset has been held for eight cycles, since a random start
  // can show the synchronized resets for up to six
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst === 1'b1 ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3])
      checks_armed <= 1'b1;
  end

  // numbers up to WINDOW ahead fit in STEP_BITS, so the new expected value is a short add
  localparam int STEP_BITS = WINDOW_BITS + 1;
  localparam int NEED_BITS = BLOCK_BITS + 1;
  localparam int BYTES = 8;

  // session state; the gap timer counts down from the limit
  logic [63:0] expected_q [SESSIONS];
  logic [WINDOW-1:0] held_q [SESSIONS];
  logic [19:0] timer_q [SESSIONS];
  logic [SESSIONS-1:0] adopted_q;
  logic [SESSIONS-1:0] beyond_q;
  logic [SESSIONS-1:0] timer_run_q;
  logic [SESSIONS-1:0] timer_expired;
  logic [SESSIONS-1:0] timer_expired_q;

  // A session is armed while the number below its expected value was released in order and has
  // no spare yet. The low bits of that number let the late path pick out copies that may be a spare.
  logic [SESSIONS-1:0] armed_q;
  logic [STEP_BITS-1:0] armed_low_q [SESSIONS];

  for (genvar s = 0; s < SESSIONS; s++) begin : g_session_view
    assign expected[64*s +: 64] = expected_q[s];
    assign timer_expired[s] = timer_run_q[s] && timer_q[s] == '0;
  end

  // request fields per line
  logic [SESSION_BITS-1:0] line_session [LINES];
  logic [63:0] line_seq [LINES];
  logic [SESSIONS-1:0] line_session_onehot [LINES];
  logic [LINES-1:0] line_taken_q;
  logic [LINES-1:0] line_open;
  logic [LINES-1:0] late_path;
  logic [LINES-1:0] candidate;
  logic [LINES-1:0] urgent;
  logic [LINES-1:0] ahead;
  logic [LINES-1:0] spare_probe;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      line_session[l] = req_session[SESSION_BITS*l +: SESSION_BITS];
      line_seq[l] = req_seq[64*l +: 64];
      for (int s = 0; s < SESSIONS; s++)
        line_session_onehot[l][s] = line_session[l] == SESSION_BITS'(s);
    end
  end

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      spare_probe[l] = 1'b0;
      for (int s = 0; s < SESSIONS; s++)
        if (line_session_onehot[l][s] && armed_q[s] && line_seq[l][STEP_BITS-1:0] == armed_low_q[s])
          spare_probe[l] = 1'b1;
    end
  end

  // A request arrives with flags compared two cycles earlier and keeps them while it waits. A line
  // is marked once its session's expected value has moved since then, so that a stale in-order
  // flag gets no priority. Only an identifier write lowers the expected value, so only a write
  // since then makes a late flag untrustworthy.
  logic [SESSIONS-1:0] moved;
  logic [SESSIONS-1:0] moved_recent_q;
  logic [SESSIONS-1:0] moved_older_q;
  logic [SESSIONS-1:0] reset_recent_q;
  logic [SESSIONS-1:0] reset_older_q;
  logic [LINES-1:0] flags_stale;
  logic [LINES-1:0] flags_stale_q;
  logic [LINES-1:0] late_stale;
  logic [LINES-1:0] late_stale_q;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      flags_stale[l] = flags_stale_q[l] || |(line_session_onehot[l] & (moved_recent_q | moved_older_q));
      late_stale[l] = late_stale_q[l] || |(line_session_onehot[l] & (reset_recent_q | reset_older_q));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      moved_recent_q <= '0;
      moved_older_q <= '0;
      reset_recent_q <= '0;
      reset_older_q <= '0;
      flags_stale_q <= '0;
      late_stale_q <= '0;
    end else begin
      moved_recent_q <= moved | session_reset;
      moved_older_q <= moved_recent_q;
      reset_recent_q <= session_reset;
      reset_older_q <= reset_recent_q;
      flags_stale_q <= req_valid & flags_stale;
      late_stale_q <= req_valid & late_stale;
    end
  end

  // a line answered this cycle still shows its old request
  assign line_open = req_valid & ~line_taken_q & ~ans_valid;

  assign late_path = line_open & req_late & ~late_stale & ~spare_probe;
  assign candidate = line_open & ~late_path;
  assign urgent = line_open & ~req_late & req_inorder & ~flags_stale;
  assign ahead = line_open & ~req_late;

  // loop pipeline registers
  logic sel_valid;
  logic sel_expiry;
  logic [SESSION_BITS-1:0] sel_session;
  logic [SESSIONS-1:0] sel_session_onehot;
  logic [LINES-1:0] sel_match;
  logic [1:0] sel_first;
  logic [LINES-1:0] sel_second;
  logic [63:0] sel_seq;
  logic [7:0] sel_words;
  logic [2:0] sel_empty;
  logic [2:0] sel_requests;

  // requests stay up until answered, so the first line's fields are read in cycle 1
  assign sel_words = req_words[8*sel_first +: 8];
  assign sel_empty = req_empty[3*sel_first +: 3];

  always_comb begin
    sel_requests = '0;
    for (int l = 0; l < LINES; l++)
      sel_requests = sel_requests + 3'(sel_match[l]);
  end

  // The slot's first arrival is the earliest word-6 stamp of the pass, which can be on a line above
  // the FIRST copy's. Stamps wrap, so a stamp is earlier when their difference is negative. Cycle 1
  // orders the lines and cycle 2 picks the stamp, because a subtraction and the pick in one cycle
  // missed the clock. Equal stamps give their common value through the OR.
  logic [15:0] line_ts [LINES];
  logic [LINES*LINES-1:0] stamp_earlier;

  always_comb begin
    for (int l = 0; l < LINES; l++)
      line_ts[l] = req_ts[16*l +: 16];
    for (int a = 0; a < LINES; a++)
      for (int b = 0; b < LINES; b++)
        stamp_earlier[LINES*a + b] = line_ts[a][15] ^ line_ts[b][15] ^ (line_ts[a][14:0] < line_ts[b][14:0]);
  end

  logic cmp_valid;
  logic cmp_expiry;
  logic cmp_cancel;
  logic [SESSION_BITS-1:0] cmp_session;
  logic [SESSIONS-1:0] cmp_session_onehot;
  logic [LINES-1:0] cmp_match;
  logic [2:0] cmp_requests;
  logic [1:0] cmp_first;
  logic [LINES-1:0] cmp_second;
  logic cmp_armed;
  logic [BYTES-1:0] cmp_byte_step;
  logic [BYTES-1:0] cmp_byte_wrap;
  logic [63:0] cmp_seq;
  logic [63:0] cmp_seq_next;
  logic [7:0] cmp_words;
  logic [2:0] cmp_empty;
  logic [LINES*LINES-1:0] cmp_stamp_earlier;
  logic [NEED_BITS-1:0] cmp_need;
  logic [NEED_BITS:0] cmp_need_reserve;
  logic cmp_adopted;
  logic [BYTES-1:0] cmp_byte_less;
  logic [BYTES-1:0] cmp_byte_equal;
  logic cmp_beyond_flag;
  logic cmp_timer_run;
  logic cmp_expired;
  logic [WINDOW-1:0] cmp_held;
  logic [63:0] cmp_expected;
  logic [63-STEP_BITS:0] cmp_expected_high_next;
  logic [WINDOW_BITS:0] cmp_run;
  logic [WINDOW_BITS-1:0] cmp_gap;

  logic run_clear;
  logic sel_fire;
  logic sel_load;

  assign run_clear = !run_valid || run_ready;
  assign sel_fire = sel_valid && !cmp_valid && run_clear;
  assign sel_load = !sel_valid || sel_fire;

  // arbitration
  logic [LINES-1:0] pool;
  logic [LINES-1:0] winner;
  logic [LINES-1:0] same_packet [LINES];
  logic [LINES-1:0] match;
  logic [LINES-1:0] first_onehot;
  logic [LINES-1:0] second_pool;
  logic [LINES-1:0] second_onehot;
  logic [1:0] first_index;
  logic [1:0] winner_index;
  logic [SESSIONS-1:0] expiry_busy;
  logic [SESSIONS-1:0] expiry_request;
  logic [SESSIONS-1:0] expiry_onehot;
  logic [SESSION_BITS-1:0] expiry_session;

  always_comb begin
    for (int w = 0; w < LINES; w++)
      for (int l = 0; l < LINES; l++)
        same_packet[w][l] = candidate[l] && line_session[l] == line_session[w] && line_seq[l] == line_seq[w];

    // a late flag older than an identifier write goes through the loop, last
    if (|urgent)
      pool = urgent;
    else if (|ahead)
      pool = ahead;
    else
      pool = candidate;
    winner = pool & ~(pool - 1'b1);

    match = '0;
    for (int w = 0; w < LINES; w++)
      if (winner[w])
        match = same_packet[w];

    first_onehot = match & ~(match - 1'b1);
    second_pool = match & ~first_onehot;
    second_onehot = second_pool & ~(second_pool - 1'b1);
    first_index = '0;
    winner_index = '0;
    for (int l = 0; l < LINES; l++) begin
      if (first_onehot[l])
        first_index = 2'(l);
      if (winner[l])
        winner_index = 2'(l);
    end
  end

  always_comb begin
    expiry_busy = '0;
    if (sel_valid && sel_expiry)
      expiry_busy = expiry_busy | sel_session_onehot;
    if (cmp_valid && cmp_expiry)
      expiry_busy = expiry_busy | cmp_session_onehot;
    expiry_request = timer_expired_q & ~expiry_busy;
    expiry_onehot = expiry_request & ~(expiry_request - 1'b1);
    expiry_session = '0;
    for (int s = 0; s < SESSIONS; s++)
      if (expiry_onehot[s])
        expiry_session = SESSION_BITS'(s);
  end

  // expiry requests come from a registered copy of the timers; the second cycle checks the live state
  always_ff @(posedge clk) begin
    if (rst)
      timer_expired_q <= '0;
    else
      timer_expired_q <= timer_expired;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid <= 1'b0;
      line_taken_q <= '0;
    end else begin
      if (sel_load) begin
        sel_valid <= |candidate || |expiry_request;
        sel_expiry <= !(|candidate);
        sel_match <= match;
        sel_first <= first_index;
        sel_second <= second_onehot;
        sel_seq <= line_seq[winner_index];
        if (|candidate) begin
          sel_session <= line_session[winner_index];
          sel_session_onehot <= line_session_onehot[winner_index];
        end else begin
          sel_session <= expiry_session;
          sel_session_onehot <= expiry_onehot;
        end
      end
      line_taken_q <= (line_taken_q | (sel_load && |candidate ? match : '0)) & ~(cmp_valid ? cmp_match : '0);
    end
  end

  // loop cycle 1: select the session and precompute
  logic [63:0] pick_expected;
  logic [WINDOW-1:0] pick_held;
  logic [WINDOW:0] run_mask;
  logic [WINDOW:0] gap_mask;
  logic [WINDOW_BITS:0] run_length;
  logic [WINDOW_BITS-1:0] gap_length;

  // run of held numbers after expected, and zeros below the lowest held one
  assign run_mask[0] = 1'b1;
  assign gap_mask[0] = 1'b1;
  for (genvar i = 0; i < WINDOW; i++) begin : g_prefix
    assign run_mask[i+1] = run_mask[i] && pick_held[i];
    assign gap_mask[i+1] = gap_mask[i] && !pick_held[i];
  end

  always_comb begin
    pick_expected = '0;
    pick_held = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      pick_expected = pick_expected | (sel_session_onehot[s] ? expected_q[s] : 64'd0);
      pick_held = pick_held | (sel_session_onehot[s] ? held_q[s] : '0);
    end

    run_length = '0;
    gap_length = '0;
    for (int i = 1; i <= WINDOW; i++) begin
      if (run_mask[i])
        run_length = (WINDOW_BITS+1)'(i);
      if (gap_mask[i] && i < WINDOW)
        gap_length = WINDOW_BITS'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= sel_fire;
      if (sel_fire) begin
        cmp_expiry <= sel_expiry;
        cmp_cancel <= |(session_reset & sel_session_onehot);
        cmp_session <= sel_session;
        cmp_session_onehot <= sel_session_onehot;
        cmp_match <= sel_expiry ? '0 : sel_match;
        cmp_requests <= sel_expiry ? '0 : sel_requests;
        cmp_first <= sel_first;
        cmp_second <= sel_second;
        cmp_armed <= |(armed_q & sel_session_onehot);
        cmp_seq <= sel_seq;
        cmp_seq_next <= sel_seq + 64'd1;
        cmp_words <= sel_words;
        cmp_empty <= sel_empty;
        cmp_stamp_earlier <= stamp_earlier;
        cmp_need <= NEED_BITS'((sel_words + 8'd15) >> 4);
        cmp_need_reserve <= (NEED_BITS+1)'((sel_words + 8'd15) >> 4) + (NEED_BITS+1)'(RESERVE_BLOCKS);
        cmp_adopted <= |(adopted_q & sel_session_onehot);
        for (int b = 0; b < BYTES; b++) begin
          cmp_byte_less[b] <= sel_seq[8*b +: 8] < pick_expected[8*b +: 8];
          cmp_byte_equal[b] <= sel_seq[8*b +: 8] == pick_expected[8*b +: 8];
          cmp_byte_step[b] <= {1'b0, sel_seq[8*b +: 8]} + 9'd1 == {1'b0, pick_expected[8*b +: 8]};
          cmp_byte_wrap[b] <= sel_seq[8*b +: 8] == 8'hFF && pick_expected[8*b +: 8] == 8'h00;
        end
        cmp_beyond_flag <= |(beyond_q & sel_session_onehot);
        cmp_timer_run <= |(timer_run_q & sel_session_onehot);
        cmp_expired <= |(timer_expired & sel_session_onehot);
        cmp_held <= pick_held;
        cmp_expected <= pick_expected;
        cmp_expected_high_next <= pick_expected[63:STEP_BITS] + 1'b1;
        cmp_run <= run_length;
        cmp_gap <= gap_length;
      end
    end
  end

  // loop cycle 2: compare and decide
  logic [STEP_BITS-1:0] low_diff;
  logic low_borrow;
  logic high_equal;
  logic high_next;
  logic cmp_below;
  logic reset_hit;
  logic adopted_now;
  logic below_now;
  logic is_equal;
  logic is_window;
  logic [WINDOW-1:0] window_bit;
  logic already_held;
  logic inorder_room;
  logic held_room;
  logic case_adopt;
  logic case_inorder;
  logic case_held;
  logic case_duplicate;
  logic case_late;
  logic case_beyond;
  logic case_spare;
  logic [BYTES-1:0] wrap_below;
  logic [BYTES-1:0] equal_above;
  logic seq_previous;
  logic grant_inorder;
  logic grant_held;
  logic grant_spare;
  logic first_granted;
  logic arm;
  logic disarm;
  logic [LINES-1:0] withheld;
  answer_t pass_kind;
  logic expiry_live;
  logic expiry_empty;
  logic expiry_align;
  logic expiry_release;
  logic advance;
  logic [WINDOW_BITS:0] step;
  logic step_carry;
  logic [STEP_BITS:0] low_sum;
  logic [63:0] advanced_expected;
  logic [WINDOW-1:0] advanced_held;
  logic [LINES-1:0] first_line_onehot;
  logic [LINES-1:0] earliest;
  logic [15:0] first_ts;

  always_comb begin
    // the distance to a number in the window fits the low bits, whichever high part it has
    {low_borrow, low_diff} = {1'b0, cmp_seq[STEP_BITS-1:0]} - {1'b0, cmp_expected[STEP_BITS-1:0]};
    high_equal = cmp_seq[63:STEP_BITS] == cmp_expected[63:STEP_BITS];
    high_next = cmp_seq[63:STEP_BITS] == cmp_expected_high_next;
    is_equal = high_equal && low_diff == '0 && !low_borrow;
    is_window = (low_borrow ? high_next : high_equal) && low_diff != '0 && low_diff <= STEP_BITS'(WINDOW);
    for (int i = 0; i < WINDOW; i++)
      window_bit[i] = low_diff == STEP_BITS'(i + 1);
    already_held = |(cmp_held & window_bit);

    inorder_room = free_blocks >= (BLOCK_BITS+1)'(cmp_need) && free_descs >= (DESC_BITS+1)'(1);
    held_room = (NEED_BITS+1)'(free_blocks) >= cmp_need_reserve && free_descs >= (DESC_BITS+1)'(2);

    // The number is compared with the expected value byte by byte in cycle 1 and the bytes are
    // joined here, because the session select and a whole 64-bit compare miss the clock in one cycle.
    cmp_below = 1'b0;
    for (int b = 0; b < BYTES; b++)
      cmp_below = cmp_byte_less[b] || (cmp_byte_equal[b] && cmp_below);

    // the number is one below the expected value when one byte steps up by one, every byte
    // below it wraps from 0xFF to 0x00 and every byte above it is equal
    wrap_below[0] = 1'b1;
    equal_above[BYTES-1] = 1'b1;
    for (int b = 1; b < BYTES; b++) begin
      wrap_below[b] = wrap_below[b-1] && cmp_byte_wrap[b-1];
      equal_above[BYTES-1-b] = equal_above[BYTES-b] && cmp_byte_equal[BYTES-b];
    end
    seq_previous = |(cmp_byte_step & wrap_below & equal_above);

    // An identifier write that meets the pass in either loop cycle has cleared the state read in
    // cycle 1, so the request is decided as the first arrival after the write.
    reset_hit = cmp_cancel || |(session_reset & cmp_session_onehot);
    adopted_now = cmp_adopted && !reset_hit;
    below_now = cmp_below && !reset_hit;

    case_adopt = !cmp_expiry && !adopted_now && !below_now;
    case_inorder = !cmp_expiry && adopted_now && is_equal;
    case_held = !cmp_expiry && adopted_now && is_window && !already_held;
    case_duplicate = !cmp_expiry && adopted_now && is_window && already_held;
    case_late = !cmp_expiry && below_now;
    case_beyond = !cmp_expiry && adopted_now && !below_now && !is_equal && !is_window;
    case_spare = case_late && seq_previous && cmp_armed;

    grant_inorder = (case_adopt || case_inorder) && inorder_room;
    grant_held = case_held && held_room;
    grant_spare = case_spare && held_room;
    first_granted = grant_inorder || grant_held;
    if (first_granted)
      pass_kind = ANS_FIRST;
    else if (grant_spare)
      pass_kind = ANS_SPARE;
    else if (case_duplicate || case_late)
      pass_kind = ANS_LATE;
    else
      pass_kind = ANS_DROP;

    expiry_live = cmp_expiry && cmp_expired && !reset_hit;
    expiry_empty = expiry_live && cmp_held == '0;
    expiry_align = expiry_live && cmp_held != '0 && !cmp_held[0];
    expiry_release = expiry_live && cmp_held[0];

    // An in-order release without a run arms the session for a spare. The next copy of the same
    // pass is then left unanswered, so that it comes back as a spare in a later pass.
    arm = grant_inorder && (case_adopt || cmp_run == '0);
    disarm = grant_spare || grant_inorder || expiry_live;
    withheld = arm ? cmp_second : '0;

    // expected moves by step (plus one past a filled number): in order, release, or align on the lowest held
    advance = (case_inorder && inorder_room) || expiry_release || expiry_align;
    step = expiry_align ? (WINDOW_BITS+1)'(cmp_gap) : cmp_run;
    step_carry = !expiry_align;
    low_sum = (STEP_BITS+1)'(cmp_expected[STEP_BITS-1:0]) + (STEP_BITS+1)'(step) + (STEP_BITS+1)'(step_carry);
    advanced_expected = {low_sum[STEP_BITS] ? cmp_expected_high_next : cmp_expected[63:STEP_BITS], low_sum[STEP_BITS-1:0]};
    advanced_held = (step_carry ? cmp_held >> 1 : cmp_held) >> step;

    first_line_onehot = '0;
    first_line_onehot[cmp_first] = 1'b1;

    first_ts = '0;
    for (int a = 0; a < LINES; a++) begin
      earliest[a] = cmp_match[a];
      for (int b = 0; b < LINES; b++)
        if (cmp_match[b] && cmp_stamp_earlier[LINES*b + a])
          earliest[a] = 1'b0;
      if (earliest[a])
        first_ts = first_ts | line_ts[a];
    end
  end

  // session state update
  logic adopt_write;
  logic pass_write;

  assign adopt_write = cmp_valid && case_adopt && inorder_room;
  assign pass_write = cmp_valid && (first_granted || case_held || case_beyond || expiry_live);
  assign moved = cmp_valid && (grant_inorder || expiry_release || expiry_align) ? cmp_session_onehot : '0;

  // An adoption in the cycle of an identifier write is the first arrival after it, so it wins.
  // A running timer counts down in every cycle that does not reload or stop it, passes included.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (timer_run_q[s] && !timer_expired[s])
        timer_q[s] <= timer_q[s] - 20'd1;

      if (rst) begin
        expected_q[s] <= '0;
        held_q[s] <= '0;
        timer_q[s] <= '0;
        adopted_q[s] <= 1'b0;
        beyond_q[s] <= 1'b0;
        timer_run_q[s] <= 1'b0;
      end else if (adopt_write && cmp_session_onehot[s]) begin
        expected_q[s] <= cmp_seq_next;
        held_q[s] <= '0;
        adopted_q[s] <= 1'b1;
        beyond_q[s] <= 1'b0;
        timer_run_q[s] <= 1'b0;
        timer_q[s] <= '0;
      end else if (session_reset[s]) begin
        expected_q[s] <= '0;
        held_q[s] <= '0;
        timer_q[s] <= '0;
        adopted_q[s] <= 1'b0;
        beyond_q[s] <= 1'b0;
        timer_run_q[s] <= 1'b0;
      end else if (pass_write && cmp_session_onehot[s]) begin
        if (advance) begin
          expected_q[s] <= advanced_expected;
          held_q[s] <= advanced_held;
          if (!expiry_align) begin
            timer_q[s] <= gap_limit;
            timer_run_q[s] <= advanced_held != '0 || (expiry_release && cmp_beyond_flag);
            if (case_inorder && advanced_held == '0)
              beyond_q[s] <= 1'b0;
          end
        end else if (expiry_empty) begin
          adopted_q[s] <= 1'b0;
          beyond_q[s] <= 1'b0;
          timer_run_q[s] <= 1'b0;
          timer_q[s] <= '0;
        end else begin
          if (grant_held)
            held_q[s] <= cmp_held | window_bit;
          if (case_beyond)
            beyond_q[s] <= 1'b1;
          if (!cmp_timer_run) begin
            timer_run_q[s] <= 1'b1;
            timer_q[s] <= gap_limit;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (rst) begin
        armed_q[s] <= 1'b0;
      end else if (cmp_valid && cmp_session_onehot[s] && arm) begin
        armed_q[s] <= 1'b1;
        armed_low_q[s] <= cmp_seq[STEP_BITS-1:0];
      end else if (session_reset[s] || (cmp_valid && cmp_session_onehot[s] && disarm)) begin
        armed_q[s] <= 1'b0;
      end
    end
  end

  // The table keeps only the tag and the slot of a number, so the upper bits are not registered.
  localparam int SLOT_NUMBER_BITS = TAG_BITS + WINDOW_BITS;
  logic [SLOT_NUMBER_BITS-1:0] slot_number;

  assign slot_seq = 64'(slot_number);

  // answers, allocation and releases
  logic [LINES-1:0] ans_first;
  logic [LINES-1:0] ans_spare;
  logic [LINES-1:0] ans_late;

  always_comb begin
    ans_first = '0;
    ans_spare = '0;
    ans_late = late_path;
    if (cmp_valid && !cmp_expiry) begin
      if (first_granted) begin
        ans_first = first_line_onehot;
        ans_late = ans_late | (cmp_match & ~first_line_onehot & ~withheld);
      end else if (grant_spare) begin
        ans_spare = first_line_onehot;
        ans_late = ans_late | (cmp_match & ~first_line_onehot);
      end else if (pass_kind == ANS_LATE) begin
        ans_late = ans_late | cmp_match;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ans_valid <= '0;
      alloc_valid <= 1'b0;
      rel_valid <= 1'b0;
      slot_valid <= 1'b0;
      run_valid <= 1'b0;
      ev_gap_loss <= 1'b0;
      ev_refused <= '0;
      ev_beyond <= '0;
      ev_expiry <= 1'b0;
      ev_first <= '0;
      ev_late <= '0;
    end else begin
      ans_valid <= late_path | (cmp_valid ? cmp_match & ~withheld : '0);
      for (int l = 0; l < LINES; l++) begin
        if (ans_first[l])
          ans_kind[2*l +: 2] <= ANS_FIRST;
        else if (ans_spare[l])
          ans_kind[2*l +: 2] <= ANS_SPARE;
        else if (ans_late[l])
          ans_kind[2*l +: 2] <= ANS_LATE;
        else
          ans_kind[2*l +: 2] <= ANS_DROP;
        ans_desc[DESC_BITS*l +: DESC_BITS] <= next_desc;
      end
      ev_first <= ans_first;
      ev_late <= ans_late | ans_spare;

      alloc_valid <= cmp_valid && (first_granted || grant_spare);
      rel_valid <= cmp_valid && (grant_inorder || grant_spare);
      slot_valid <= cmp_valid && first_granted;
      // every request of a refused or beyond-window pass is answered DROP and counts
      ev_refused <= cmp_valid && (case_adopt || case_inorder || case_held) && !first_granted ? cmp_requests : '0;
      ev_beyond <= cmp_valid && case_beyond ? cmp_requests : '0;
      ev_expiry <= cmp_valid && (expiry_release || expiry_empty);
      ev_gap_loss <= cmp_valid && expiry_release;

      // A run goes out beside its own in-order release, so that the release list sees an identifier
      // write of the next cycles as coming after the decision and sends the run whole.
      if (cmp_valid && (case_inorder && inorder_room || expiry_release) && cmp_run != '0) begin
        run_valid <= 1'b1;
        run_session <= cmp_session;
        run_first_low <= cmp_expected[WINDOW_BITS-1:0] + 1'b1;
        run_count <= cmp_run;
      end else if (run_ready) begin
        run_valid <= 1'b0;
      end
    end

    if (cmp_valid) begin
      alloc_words <= cmp_words;
      alloc_empty <= cmp_empty;
      alloc_session <= cmp_session;
      alloc_seq_low <= cmp_seq[WINDOW_BITS-1:0];
      alloc_line <= cmp_first;
      alloc_held <= grant_held;
      alloc_spare <= grant_spare;
      rel_desc <= next_desc;
      rel_spare <= grant_spare;
      slot_session <= cmp_session;
      slot_number <= cmp_seq[SLOT_NUMBER_BITS-1:0];
      slot_line <= cmp_first;
      slot_ts <= first_ts;
    end
  end

  assign busy = |req_valid || sel_valid || cmp_valid || run_valid || |timer_run_q ||
                |ans_valid || alloc_valid || rel_valid || slot_valid ||
                ev_gap_loss || |ev_refused || |ev_beyond || ev_expiry;

  // checks
  always_ff @(posedge clk) begin
    if (!rst && checks_armed) begin
      if (pass_write && advance && adopted_now)
        assert (advanced_expected > cmp_expected);
      if (adopt_write && !reset_hit)
        assert (cmp_seq >= cmp_expected);
      if (cmp_valid && first_granted && adopted_now)
        assert (!below_now && !already_held && (is_equal || is_window));
      assert ((ans_first & (ans_first - 1'b1)) == '0);
      assert ((ans_spare & (ans_spare - 1'b1)) == '0);
      if (cmp_valid && grant_spare)
        assert (cmp_armed && cmp_seq_next == cmp_expected);
      if (cmp_valid)
        assert (!run_valid);
    end
  end

endmodule
