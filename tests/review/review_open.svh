// tile 0 loss pulses, counted per core cycle high
bit open_loss_watch;
int open_loss_pulses[LINES];
longint unsigned open_loss_pulse_cycles[LINES][$];

always @(posedge clk_core)
  if (open_loss_watch)
    for (int l = 0; l < line_total; l++)
      if (dut.u_tile0.stat_loss[l] === 1'b1) begin
        open_loss_pulses[l]++;
        open_loss_pulse_cycles[l].push_back(core_cycle);
      end

function automatic void open_loss_watch_start();
  for (int l = 0; l < line_total; l++) begin
    open_loss_pulses[l] = 0;
    open_loss_pulse_cycles[l].delete();
  end
  open_loss_watch = 1;
endfunction

// packets of one session of feed 0 on out_
bit open_session_watch;
int open_session_watched;
bit open_session_watch_open;
longint unsigned open_session_watch_number;
longint unsigned open_watched_numbers[$];
bit open_watched_errors[$];

always @(posedge clk_core)
  if (open_session_watch && rst_core_n && out_valid === 1'b1 && out_ready && !out_reply && out_feed == 3'd0
      && int'(out_session) == open_session_watched) begin
    if (!open_session_watch_open)
      open_session_watch_number = word_sequence(out_data[63:0]);
    open_session_watch_open = !out_last;
    if (out_last) begin
      open_watched_numbers.push_back(open_session_watch_number);
      open_watched_errors.push_back(out_error);
    end
  end

function automatic void open_session_watch_start(int session);
  open_session_watched = session;
  open_session_watch_open = 0;
  open_watched_numbers.delete();
  open_watched_errors.delete();
  open_session_watch = 1;
endfunction

function automatic string open_watched_list();
  string text;
  text = "";
  foreach (open_watched_numbers[i]) begin
    if (i != 0)
      text = {text, ", "};
    text = {text, $sformatf("%0d", open_watched_numbers[i])};
    if (open_watched_errors[i])
      text = {text, " with out_error"};
  end
  if (text == "")
    text = "nothing";
  return text;
endfunction

task automatic open_wait_arrival(int feed, int session, longint unsigned number);
  longint unsigned key;
  key = sequence_key(feed, session, number);
  while (!copy_by_key.exists(key) || !copies[copy_by_key[key]].arrived)
    @(posedge clk_line);
endtask

// two loss events on one line in one cycle
// Session 1 takes every slot on line 0 alone, so each of its next numbers gives lines 1 to 3 a
// loss event when it takes its slot. Session 0 holds a number behind a gap, and GAP_LIMIT moves
// the expiry one core cycle per step across that slot reuse, while lines 1 to 3 end copies of
// another session one to three line cycles before the reusing copy's word 6. The interface
// (Tile ports) asks for one stat_loss pulse per event, so in every step the pulses must match
// the counter, which must read one loss on line 0 and two on lines 1 to 3.
task automatic test_double_loss();
  int steps = 16;
  int lead = 40;
  int limit;
  int want;
  int together;
  int ahead;
  longint unsigned session0;
  longint unsigned session1;
  longint unsigned others[3];
  longint unsigned losses_before[LINES];
  longint unsigned losses_after[LINES];
  longint unsigned change;

  power_on();
  configure_feeds(8'h01, 5);
  wait_core(32);

  // slots of session 1 with line 0 alone
  session1 = 64'd20_000;
  queue_line(0, 0, 1, session1, WINDOW, MIN_UDP_LENGTH, 0);
  session0 = 64'd10_000;
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, session0, MIN_UDP_LENGTH);
  session0++;
  for (int i = 0; i < 3; i++)
    others[i] = 64'd30_000 + 64'd1000 * i;
  drain();

  together = 0;
  for (int group = 0; group < 3; group++)
    for (int step = 0; step < steps; step++) begin
      ahead = 3 - group;
      limit = 3 * lead - 10 + step;
      cfg_write(0, GAP_LIMIT_ADDRESS, limit);
      read_line_counts(0, COUNT_LOSS, losses_before);
      open_loss_watch_start();

      // number session0 + 1 is missing, so session0 + 2 is held and starts the timer
      @(posedge clk_line);
      for (int l = 0; l < line_total; l++) begin
        add_frame(0, l, 0, session0, MIN_UDP_LENGTH);
        add_frame(0, l, 0, session0 + 2, MIN_UDP_LENGTH);
      end
      add_idle(0, 0, lead - MIN_FRAME_WORDS);
      add_frame(0, 0, 1, session1 + WINDOW + steps * group + step, MIN_UDP_LENGTH);
      for (int l = 1; l < line_total; l++) begin
        add_idle(0, l, lead - MIN_FRAME_WORDS - 1 - ahead);
        add_frame(0, l, 2 + group, others[group], MIN_UDP_LENGTH);
      end
      others[group]++;
      open_wait_arrival(0, 0, session0 + 2);
      reference_gap_expiry(0, 0);
      drain();
      wait_core(16);
      open_loss_watch = 0;

      read_line_counts(0, COUNT_LOSS, losses_after);
      if (open_loss_pulses[0] == 1 && open_loss_pulses[3] == 1 && open_loss_pulse_cycles[3][0] == open_loss_pulse_cycles[0][0])
        together++;
      if (verbose)
        $display("GAP_LIMIT %0d, copies ending %0d line cycles ahead: line 0 pulses at %p, line 3 pulses at %p",
                 limit, ahead, open_loss_pulse_cycles[0], open_loss_pulse_cycles[3]);
      for (int l = 0; l < line_total; l++) begin
        change = losses_after[l] - losses_before[l];
        want = (l == 0) ? 1 : 2;
        if (change != longint'(open_loss_pulses[l]))
          fail($sformatf("GAP_LIMIT %0d, copies ending %0d line cycles ahead: line %0d counted %0d loss events, stat_loss pulsed %0d times",
                         limit, ahead, l, change, open_loss_pulses[l]));
        if (change != want)
          fail($sformatf("GAP_LIMIT %0d, copies ending %0d line cycles ahead: line %0d counted %0d loss events, expected %0d",
                         limit, ahead, l, change, want));
      end
      session0 += 3;
    end
  $display("double_loss: the expiry and the slot reuse pulsed stat_loss once together in %0d of %0d steps", together,
           3 * steps);
endtask

// one count per request answered DROP
// Four copies of one number, aligned or a few line cycles apart, each answered DROP beyond
// the window and then for lack of space. The specification (Statistics) counts a refusal per
// request and a beyond-window arrival per arrival, so each case adds 4 however the engine
// groups the copies.
task automatic test_drop_count();
  int skews[4] = '{0, 1, 2, 4};
  int refused_words = 90;
  longint unsigned n;
  longint unsigned m;
  logic [63:0] tile_before;
  logic [63:0] tile_after;
  logic [15:0] refused;
  logic [15:0] beyond;
  logic [15:0] expiries;

  power_on();
  configure_feeds(8'h01, 2);
  cfg_write(0, GAP_LIMIT_ADDRESS, 300);
  wait_core(32);

  // beyond the window, then an empty expiry and a new adoption
  n = 64'd50_000;
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, n, MIN_UDP_LENGTH);
  drain();
  for (int i = 0; i < 4; i++) begin
    cfg_read(0, TILE_COUNT_ADDRESS, tile_before);
    @(posedge clk_line);
    for (int l = 0; l < line_total; l++) begin
      add_idle(0, l, l * skews[i]);
      add_frame(0, l, 0, n + 1 + WINDOW + 8, MIN_UDP_LENGTH);
    end
    wait_lines_idle();
    wait_core(300 + 200);
    reference_gap_expiry(0, 0);
    cfg_read(0, TILE_COUNT_ADDRESS, tile_after);
    refused = tile_after[15:0] - tile_before[15:0];
    beyond = tile_after[31:16] - tile_before[31:16];
    expiries = tile_after[47:32] - tile_before[47:32];
    if (beyond != 4)
      fail($sformatf("copies %0d line cycles apart: beyond-window count rose by %0d for 4 arrivals above the window",
                     skews[i], beyond));
    if (refused != 0 || expiries != 1)
      fail($sformatf("copies %0d line cycles apart: refused count rose by %0d and gap expiries by %0d, expected 0 and 1",
                     skews[i], refused, expiries));
    n++;
    for (int l = 0; l < line_total; l++)
      add_frame(0, l, 0, n, MIN_UDP_LENGTH);
    drain();
  end

  // refused: four held maximum frames leave 16 blocks, below the 6 + 12 that a held
  // 84-word body needs, and the gap is filled once the refused copies have gone
  cfg_write(0, GAP_LIMIT_ADDRESS, 20000);
  m = 64'd60_000;
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 1, m, MIN_UDP_LENGTH);
  drain();
  for (int i = 0; i < 4; i++) begin
    cfg_read(0, TILE_COUNT_ADDRESS, tile_before);
    @(posedge clk_line);
    for (int l = 0; l < line_total; l++) begin
      add_frame(0, l, 1, m + 2 + l, MAX_UDP_LENGTH);
      add_idle(0, l, l * skews[i]);
      add_frame(0, l, 1, m + 6, udp_for_words(refused_words));
    end
    wait_lines_idle();
    wait_core(60);
    cfg_read(0, TILE_COUNT_ADDRESS, tile_after);
    refused = tile_after[15:0] - tile_before[15:0];
    beyond = tile_after[31:16] - tile_before[31:16];
    if (refused != 4)
      fail($sformatf("copies %0d line cycles apart: refused count rose by %0d for 4 requests refused for lack of space",
                     skews[i], refused));
    if (beyond != 0)
      fail($sformatf("copies %0d line cycles apart: beyond-window count rose by %0d, expected 0", skews[i], beyond));
    for (int l = 0; l < line_total; l++) begin
      add_frame(0, l, 1, m + 1, MIN_UDP_LENGTH);
      add_frame(0, l, 1, m + 6, udp_for_words(refused_words));
    end
    drain();
    m += 6;
  end
  expect_free_space(0, BLOCKS, DESCRIPTORS, "STATUS after the refused copies");
endtask

// latency of copies merged in one pass
// Line 1 brings a held number of session 0 a line cycle or two before line 0 does, while
// lines 2 and 3 bring in-order numbers of sessions 1 and 2 that the engine serves first, so
// the two copies can meet in one pass with FIRST to line 0. The specification (Statistics)
// takes a copy's latency as its word-6 time minus the first copy's, modulo 2^15. A host reads
// it as the time since the number first arrived, so every copy here must read at most the
// line lag in core cycles and never a wrapped difference.
task automatic test_merged_latency();
  int lags[2] = '{1, 2};
  int base = 4;
  int rounds;
  int merged;
  int bound;
  longint unsigned e;
  longint unsigned other1;
  longint unsigned other2;
  logic [63:0] data;
  longint unsigned first_before;
  longint unsigned first_after;

  power_on();
  configure_feeds(8'h01, 3);
  wait_core(32);
  e = 64'd80_000;
  other1 = 64'd81_000;
  other2 = 64'd82_000;
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, e, MIN_UDP_LENGTH);
  add_frame(0, 2, 1, other1, MIN_UDP_LENGTH);
  add_frame(0, 3, 2, other2, MIN_UDP_LENGTH);
  e++;
  other1++;
  other2++;
  drain();

  rounds = 0;
  merged = 0;
  foreach (lags[j])
    for (int offset2 = -2; offset2 <= 1; offset2++)
      for (int offset3 = -2; offset3 <= 1; offset3++) begin
        for (int l = 0; l < 2; l++) begin
          cfg_write(0, line_count_address(l, COUNT_LATENCY_SUM), 64'd0);
          cfg_write(0, line_count_address(l, COUNT_LATENCY_MAX), 64'd0);
        end
        read_count(0, 0, COUNT_FIRST, first_before);

        // number e + 1 is held on lines 1 and 0, then e fills the gap
        @(posedge clk_line);
        add_idle(0, 1, base);
        add_frame(0, 1, 0, e + 1, MIN_UDP_LENGTH);
        add_idle(0, 0, base + lags[j]);
        add_frame(0, 0, 0, e + 1, MIN_UDP_LENGTH);
        add_idle(0, 0, 2 * MIN_FRAME_WORDS);
        add_frame(0, 0, 0, e, MIN_UDP_LENGTH);
        add_idle(0, 2, base + offset2);
        add_frame(0, 2, 1, other1, MIN_UDP_LENGTH);
        add_idle(0, 3, base + offset3);
        add_frame(0, 3, 2, other2, MIN_UDP_LENGTH);
        drain();

        read_count(0, 0, COUNT_FIRST, first_after);
        if (first_after - first_before == 2)
          merged++;
        if (verbose)
          $display("lag %0d offsets %0d %0d: line 0 first copies %0d", lags[j], offset2, offset3, first_after - first_before);
        rounds++;
        bound = 3 * lags[j] + 1;
        for (int l = 0; l < 2; l++) begin
          cfg_read(0, line_count_address(l, COUNT_LATENCY_MAX), data);
          if (data > bound)
            fail($sformatf("line 1 ahead of line 0 by %0d line cycles, lines 2 and 3 %0d and %0d line cycles from line 1: line %0d latency maximum %0d, at most %0d expected",
                           lags[j], offset2, offset3, l, data, bound));
          cfg_read(0, line_count_address(l, COUNT_LATENCY_SUM), data);
          if (data > bound)
            fail($sformatf("line 1 ahead of line 0 by %0d line cycles, lines 2 and 3 %0d and %0d line cycles from line 1: line %0d latency sum %0d for one copy, at most %0d expected",
                           lags[j], offset2, offset3, l, data, bound));
        end
        e += 2;
        other1++;
        other2++;
      end
  $display("merged_latency: line 0 took FIRST after line 1 had arrived in %0d of %0d rounds", merged, rounds);
endtask

// in-order arrival against a gap expiry
// Number b + 1 comes in order while a held number waits behind it, and GAP_LIMIT moves the
// expiry one core cycle per step across that arrival. By the specification (Gap timer) either
// the arrival is first and releases b + 1, or the expiry is first, declares b + 1 lost (one
// loss event on every line) and the arrival is late. With b + 3 held, a second gap (b + 2)
// always ends in one expiry. With b + 2 held the arrival can release the whole run, and b + 4
// then goes past the missing b + 3: the session must still be adopted, so b + 4 is held until
// an expiry declares b + 3 lost.
localparam int EXPIRY_ALIGNED = 0;
localparam int EXPIRY_SPREAD = 1;
localparam int EXPIRY_RUN = 2;
localparam int EXPIRY_BESIDE = 3;

longint unsigned expiry_next;
longint unsigned expiry_beside;

task automatic expiry_start();
  power_on();
  configure_feeds(8'h01, 2);
  wait_core(32);
  expiry_next = 64'd40_000;
  expiry_beside = 64'd45_000;
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, expiry_next, MIN_UDP_LENGTH);
  drain();
  expiry_next++;
  reference_loose_session(0, 0);
endtask

task automatic expiry_sweep(int kind, output int arrival_wins);
  int steps = 16;
  int lead = 40;
  int limit;
  int held;
  int want_expiries;
  bit arrival_first;
  longint unsigned b;
  longint unsigned next;
  longint unsigned losses_before[LINES];
  longint unsigned losses_after[LINES];
  logic [63:0] tile_before;
  logic [63:0] tile_after;
  logic [63:0] data;
  logic [15:0] expiries;
  string want_won;
  string want_lost;
  string round;
  string pattern;

  held = (kind == EXPIRY_RUN) ? 2 : 3;
  pattern = "";
  arrival_wins = 0;
  b = expiry_next;
  for (int step = 0; step < steps; step++) begin
    limit = 3 * lead - 5 - steps / 2 + step;
    cfg_write(0, GAP_LIMIT_ADDRESS, limit);
    read_line_counts(0, COUNT_LOSS, losses_before);
    cfg_read(0, TILE_COUNT_ADDRESS, tile_before);
    open_session_watch_start(0);

    // line 0 alone brings the arrival on time in the spread sweep, and line 3 brings an
    // in-order number of session 1 beside it in the last sweep
    @(posedge clk_line);
    for (int l = 0; l < line_total; l++) begin
      add_frame(0, l, 0, b, MIN_UDP_LENGTH);
      add_frame(0, l, 0, b + held, MIN_UDP_LENGTH);
      add_idle(0, l, lead - MIN_FRAME_WORDS + ((kind == EXPIRY_SPREAD && l != 0) ? 20 : 0));
      if (kind == EXPIRY_BESIDE && l == 3) begin
        add_frame(0, l, 1, expiry_beside, MIN_UDP_LENGTH);
        expiry_beside++;
      end
      add_frame(0, l, 0, b + 1, MIN_UDP_LENGTH);
    end
    wait_lines_idle();
    wait_core(2 * limit + 40);
    next = b + 4;
    if (kind == EXPIRY_RUN) begin
      drain();
      for (int l = 0; l < line_total; l++)
        add_frame(0, l, 0, b + 4, MIN_UDP_LENGTH);
      wait_lines_idle();
      wait_core(limit + 40);
      next = b + 5;
    end
    drain();
    open_session_watch = 0;

    read_line_counts(0, COUNT_LOSS, losses_after);
    cfg_read(0, TILE_COUNT_ADDRESS, tile_after);
    expiries = tile_after[47:32] - tile_before[47:32];
    round = $sformatf("GAP_LIMIT %0d", limit);
    if (kind == EXPIRY_SPREAD)
      round = {round, ", the arrival on line 0 first"};
    if (kind == EXPIRY_BESIDE)
      round = {round, ", session 1 beside the arrival"};
    if (kind == EXPIRY_RUN) begin
      round = {round, $sformatf(", %0d held", b + held)};
      want_won = $sformatf("%0d, %0d, %0d, %0d", b, b + 1, b + 2, b + 4);
      want_lost = $sformatf("%0d, %0d, %0d", b, b + 2, b + 4);
    end else begin
      want_won = $sformatf("%0d, %0d, %0d", b, b + 1, b + 3);
      want_lost = $sformatf("%0d, %0d", b, b + 3);
    end
    arrival_first = open_watched_list() == want_won;
    pattern = {pattern, arrival_first ? "a" : "e"};
    if (arrival_first)
      arrival_wins++;
    else if (open_watched_list() != want_lost)
      fail($sformatf("%s: session 0 delivered %s, expected %s or %s", round, open_watched_list(), want_won, want_lost));
    want_expiries = (kind == EXPIRY_RUN && !arrival_first) ? 2 : 1;
    if (expiries != want_expiries)
      fail($sformatf("%s: %0d gap expiries counted for a round that delivered %s, %0d expected", round, expiries,
                     open_watched_list(), want_expiries));
    for (int l = 0; l < line_total; l++)
      if (losses_after[l] - losses_before[l] != want_expiries)
        fail($sformatf("%s: line %0d counted %0d loss events for a round that delivered %s, %0d expected", round, l,
                       losses_after[l] - losses_before[l], open_watched_list(), want_expiries));
    cfg_read(0, 12'h040, data);
    if (data != next)
      fail($sformatf("%s: EXPECTED %0d after the round, %0d expected", round, data, next));
    b = next;
  end
  expiry_next = b;
  $display("expiry sweep %0d, GAP_LIMIT %0d to %0d, a for the arrival first, e for the expiry first: %s",
           kind, limit - steps + 1, limit, pattern);
endtask

task automatic test_expiry_race();
  int wins;
  int total;
  expiry_start();
  total = 0;
  expiry_sweep(EXPIRY_ALIGNED, wins);
  total += wins;
  expiry_sweep(EXPIRY_SPREAD, wins);
  total += wins;
  expiry_sweep(EXPIRY_RUN, wins);
  total += wins;
  $display("expiry_race: the in-order arrival came before the expiry in %0d of 48 rounds", total);
endtask

// tile latency bound beside a gap expiry
// The in-order number of session 1 reaches the engine in the cycle of session 0's racing
// arrival. The specification (Latency bounds) gives it 16 core cycles from word 6 readable to
// egr_first once every packet released before it has left. Readable is taken as the latest the
// crossing allows (2 line and 3 core cycles after the port samples word 6), so a miss here is
// a miss of the bound.
bit bound_watch;
int bound_session;
int bound_packets;
int bound_misses;
real bound_worst;
real bound_free_ns;

always @(posedge clk_core)
  if (bound_watch && dut.u_tile0.egr_valid === 1'b1 && dut.u_tile0.egr_ready === 1'b1) begin
    if (dut.u_tile0.egr_first && int'(dut.u_tile0.egr_session) == bound_session)
      bound_check(word_sequence(dut.u_tile0.egr_data));
    if (dut.u_tile0.egr_last)
      bound_free_ns = $realtime;
  end

function automatic void bound_check(longint unsigned number);
  longint unsigned key;
  real start_ns;
  real latency;
  key = sequence_key(0, bound_session, number);
  if (!copy_by_key.exists(key))
    return;
  start_ns = copies[copy_by_key[key]].sample6_ns + 2.0 * LINE_PERIOD_NS + 3.0 * core_period_ns;
  if (bound_free_ns > start_ns)
    start_ns = bound_free_ns;
  // the word has been valid since the edge before the one that samples it here
  latency = ($realtime - core_period_ns - start_ns) / core_period_ns;
  bound_packets++;
  if (latency > bound_worst)
    bound_worst = latency;
  if (latency > 16.01) begin
    bound_misses++;
    fail($sformatf("session %0d number %0d on egr_ %0.2f core cycles after word 6 was readable at the latest, bound 16",
                   bound_session, number, latency));
  end
endfunction

task automatic test_expiry_bound();
  int wins;
  expiry_start();
  bound_session = 1;
  bound_free_ns = 0.0;
  bound_watch = 1;
  expiry_sweep(EXPIRY_BESIDE, wins);
  bound_watch = 0;
  $display("expiry_bound: %0d packets of session 1 timed at egr_, worst %0.2f core cycles, %0d over 16", bound_packets,
           bound_worst, bound_misses);
endtask

// line reset across a copy
// Line 0 brings a 40-word first copy, line 1 the same number two line cycles later (the spare)
// and line 2 three cycles later (late). The line reset moves by one core cycle per step from
// word 4 of line 0 to past the last eop. By the specification (Resets, Statistics) a copy that
// was answered and whose eop never reached the ports ends bad and counts one bad end, and the
// first copy's packet is then closed with out_error or not sent. A first copy whose eop was
// sampled either ends clean, with a clean packet and no bad end, or counts as cut.
task automatic test_line_reset_end();
  int words = 40;
  int lags[3] = '{0, 2, 3};
  int first_position = 4;
  int last_position = 44;
  int position;
  int phase;
  int copy_index[3];
  int cut_answered[3];
  int cut_missed[3];
  int ended_answered[3];
  int ended_bad[3];
  bit answered;
  bit cut;
  bit clean_packet;
  bit reported;
  bit first_answered;
  bit first_bad;
  int packet_disagrees;
  longint unsigned n;
  longint unsigned answers[3];
  longint unsigned bad[3];
  longint unsigned answers_after[3];
  longint unsigned bad_after[3];
  longint unsigned change;
  logic [63:0] data;
  string where;
  string missed[3];

  power_on();
  configure_feeds(8'h01, 1);
  wait_core(32);
  n = 64'd70_000;
  for (int l = 0; l < 3; l++) begin
    read_count(0, l, COUNT_FIRST, answers[l]);
    read_count(0, l, COUNT_LATE, data);
    answers[l] += data;
    read_count(0, l, COUNT_BAD_END, bad[l]);
    cut_answered[l] = 0;
    cut_missed[l] = 0;
    ended_answered[l] = 0;
    ended_bad[l] = 0;
    missed[l] = "";
  end
  reported = 0;
  packet_disagrees = 0;

  for (position = first_position; position <= last_position; position++)
    for (phase = 0; phase < 3; phase++) begin
      write_session(0, 0, 1'b1);
      have_last[slot_of(0, 0)] = 0;
      open_session_watch_start(0);

      @(posedge clk_line);
      for (int l = 0; l < 3; l++) begin
        add_idle(0, l, lags[l]);
        copy_index[l] = copies.size() + l;
        add_frame(0, l, 0, n, udp_for_words(words));
      end
      wait_line(position);
      #(LINE_DRIVE_NS + 0.1 + phase * core_period_ns);
      assert_resets(0, 1);
      for (int i = 0; i < top_line_total; i++)
        line_queue[i].delete();
      #(RESET_MIN_NS);
      rst_line_n = 1'b1;
      drain();
      open_session_watch = 0;

      where = $sformatf("reset %0d line and %0d core cycles after line 0's sop", position, phase);
      for (int l = 0; l < 3; l++) begin
        read_count(0, l, COUNT_FIRST, answers_after[l]);
        read_count(0, l, COUNT_LATE, data);
        answers_after[l] += data;
        read_count(0, l, COUNT_BAD_END, bad_after[l]);
        answered = answers_after[l] != answers[l];
        cut = copies[copy_index[l]].last_ns == 0.0;
        change = bad_after[l] - bad[l];
        if (verbose)
          $display("%s: line %0d answered %0d, eop sent %0d, bad ends %0d, out_ %s", where, l, answered, !cut, change,
                   open_watched_list());
        if (answers_after[l] - answers[l] > 1)
          fail($sformatf("%s: line %0d answered %0d times for one copy", where, l, answers_after[l] - answers[l]));
        if (!answered && change != 0)
          fail($sformatf("%s: line %0d counted %0d bad ends for a copy never answered", where, l, change));
        else if (change > 1)
          fail($sformatf("%s: line %0d counted %0d bad ends for one copy", where, l, change));
        else if (answered && cut) begin
          cut_answered[l]++;
          if (change == 0) begin
            cut_missed[l]++;
            missed[l] = {missed[l], $sformatf(" %0d.%0d", position, phase)};
            if (!reported)
              fail($sformatf("%s: line %0d copy answered and cut before its eop, no bad end counted", where, l));
            reported = 1;
          end
        end else if (answered) begin
          ended_answered[l]++;
          ended_bad[l] += int'(change);
        end
        if (l == 0) begin
          first_answered = answered;
          first_bad = change != 0;
        end
        answers[l] = answers_after[l];
        bad[l] = bad_after[l];
      end

      // the first copy's packet agrees with its bad end
      if (first_answered && copies[copy_index[0]].last_ns != 0.0) begin
        clean_packet = open_watched_numbers.size() != 0 && open_watched_numbers[0] == n && !open_watched_errors[0];
        if (clean_packet == first_bad) begin
          packet_disagrees++;
          if (!reported)
            fail($sformatf("%s: line 0 sent its eop and counted %0d bad ends, out_ delivered %s", where, first_bad,
                           open_watched_list()));
          reported = 1;
        end
      end
      n++;
    end

  for (int l = 0; l < 3; l++) begin
    $display("line_reset_end: line %0d, %0d answered copies cut before their eop, %0d without a bad end; %0d answered copies with the eop sent, %0d counted bad",
             l, cut_answered[l], cut_missed[l], ended_answered[l], ended_bad[l]);
    if (cut_missed[l] != 0)
      fail($sformatf("line %0d: %0d of %0d answered copies cut by a line reset counted no bad end (line and core cycles:%s)",
                     l, cut_missed[l], cut_answered[l], missed[l]));
  end
  if (packet_disagrees != 0)
    fail($sformatf("line 0: %0d first copies with the eop sent disagree between out_error and the bad end count",
                   packet_disagrees));
  expect_free_space(0, BLOCKS, DESCRIPTORS, "STATUS after the line reset sweep");
endtask

// line reset while a report waits behind the one before
// Line 0 brings two minimum frames back to back, so that the second copy's end record is read
// while the first copy's report still waits for its slot. The line reset moves by one core cycle
// per step across the second copy's end. By the specification (Resets, Statistics) a first copy
// whose packet left clean counts no bad end, and an answered copy that was cut or closed with
// out_error counts one, so the bad ends must be the answered copies less the clean packets.
task automatic test_line_reset_waiting();
  int first_position = 12;
  int last_position = 22;
  int wrong;
  int rounds;
  longint unsigned n;
  longint unsigned firsts;
  longint unsigned firsts_after;
  longint unsigned bad;
  longint unsigned bad_after;
  int second;
  int answered;
  int clean_packets;
  int want;
  string where;
  string missed;

  power_on();
  configure_feeds(8'h01, 1);
  wait_core(32);
  n = 64'd76_000;
  wrong = 0;
  rounds = 0;
  missed = "";
  for (int position = first_position; position <= last_position; position++)
    for (int phase = 0; phase < 3; phase++) begin
      write_session(0, 0, 1'b1);
      have_last[slot_of(0, 0)] = 0;
      read_count(0, 0, COUNT_FIRST, firsts);
      read_count(0, 0, COUNT_BAD_END, bad);
      open_session_watch_start(0);

      @(posedge clk_line);
      add_frame(0, 0, 0, n, MIN_UDP_LENGTH);
      second = copies.size() + 1;
      add_frame(0, 0, 0, n + 1, MIN_UDP_LENGTH);
      wait_line(position);
      #(LINE_DRIVE_NS + 0.1 + phase * core_period_ns);
      assert_resets(0, 1);
      for (int i = 0; i < top_line_total; i++)
        line_queue[i].delete();
      #(RESET_MIN_NS);
      rst_line_n = 1'b1;
      drain();
      open_session_watch = 0;

      read_count(0, 0, COUNT_FIRST, firsts_after);
      read_count(0, 0, COUNT_BAD_END, bad_after);
      answered = int'(firsts_after - firsts);
      clean_packets = 0;
      foreach (open_watched_numbers[i])
        if (!open_watched_errors[i])
          clean_packets++;
      want = answered - clean_packets;
      where = $sformatf("reset %0d line and %0d core cycles after the first sop", position, phase);
      if (verbose)
        $display("%s: %0d copies answered, the second's eop sent %0d, out_ %s, bad ends %0d", where, answered,
                 copies[second].last_ns != 0.0, open_watched_list(), bad_after - bad);
      if (bad_after - bad != want) begin
        wrong++;
        missed = {missed, $sformatf(" %0d.%0d", position, phase)};
        fail($sformatf("%s: %0d copies answered, the second %s, out_ delivered %s, and line 0 counted %0d bad ends, expected %0d",
                       where, answered, copies[second].last_ns != 0.0 ? "sent its eop" : "was cut", open_watched_list(),
                       bad_after - bad, want));
      end
      rounds++;
      n += 2;
    end
  $display("line_reset_waiting: %0d of %0d resets counted the bad ends wrong (line and core cycles:%s)", wrong, rounds,
           missed == "" ? " none" : missed);
  expect_free_space(0, BLOCKS, DESCRIPTORS, "STATUS after the line reset sweep");
endtask

// word 6 of tile 0 from its line's FIFO to the tile's egress
// The specification (Latency bounds) gives an in-order first arrival 16 core cycles from the
// cycle in which the synchronized write pointer covers word 6 to the cycle in which it is valid
// on egr_ with egr_first, once every packet released before it has left. On the RTL the
// pointers give that cycle exactly. The netlist bench has no such signal, so it takes the
// latest cycle that the crossing allows, 2 line and 3 core cycles after the port samples
// word 6, which can hide a miss of a cycle or two.
bit latency_watch;
bit latency_holding;
string latency_case;
bit latency_timed[longint unsigned];
real latency_readable_ns[int];
real latency_free_ns;
real latency_ready_low_ns;
real latency_edge_ns;
real latency_period_ns;
int latency_packets;
int latency_skipped;
real latency_worst;
real latency_port_worst;
real latency_alone;

`ifndef NETLIST_BENCH
wire [LINES-1:0] probe_push = {dut.u_tile0.u_ingress3.u_fifo.push, dut.u_tile0.u_ingress2.u_fifo.push,
                               dut.u_tile0.u_ingress1.u_fifo.push, dut.u_tile0.u_ingress0.u_fifo.push};
wire [LINES-1:0] probe_control = {dut.u_tile0.u_ingress3.u_fifo.push_control,
                                  dut.u_tile0.u_ingress2.u_fifo.push_control,
                                  dut.u_tile0.u_ingress1.u_fifo.push_control,
                                  dut.u_tile0.u_ingress0.u_fifo.push_control};
wire [64*LINES-1:0] probe_data = {dut.u_tile0.u_ingress3.u_fifo.push_data, dut.u_tile0.u_ingress2.u_fifo.push_data,
                                  dut.u_tile0.u_ingress1.u_fifo.push_data, dut.u_tile0.u_ingress0.u_fifo.push_data};
wire [7*LINES-1:0] probe_pointer = {dut.u_tile0.u_ingress3.u_fifo.write_pointer,
                                    dut.u_tile0.u_ingress2.u_fifo.write_pointer,
                                    dut.u_tile0.u_ingress1.u_fifo.write_pointer,
                                    dut.u_tile0.u_ingress0.u_fifo.write_pointer};
wire [7*LINES-1:0] probe_synced = {dut.u_tile0.u_ingress3.u_fifo.write_gray_synced,
                                   dut.u_tile0.u_ingress2.u_fifo.write_gray_synced,
                                   dut.u_tile0.u_ingress1.u_fifo.write_gray_synced,
                                   dut.u_tile0.u_ingress0.u_fifo.write_gray_synced};
bit probe_after_header[LINES];
int probe_entries[LINES][$];
int probe_copies[LINES][$];

function automatic int probe_copy(int line, longint unsigned number);
  for (int i = copies.size() - 1; i >= 0; i--)
    if (copies[i].feed == 0 && copies[i].line == line && copies[i].seq == number)
      return i;
  return -1;
endfunction

// the first body word after a header record is word 6
always @(posedge clk_line)
  for (int l = 0; l < line_total; l++)
    if (probe_push[l] === 1'b1) begin
      if (!probe_control[l] && probe_after_header[l]) begin
        probe_entries[l].push_back(int'(probe_pointer[7 * l +: 7]));
        probe_copies[l].push_back(probe_copy(l, word_sequence(probe_data[64 * l +: 64])));
      end
      probe_after_header[l] = probe_control[l] && probe_data[64 * l + 63];
    end

function automatic int gray_to_binary(logic [6:0] gray);
  logic [6:0] value;
  value[6] = gray[6];
  for (int i = 5; i >= 0; i--)
    value[i] = value[i + 1] ^ gray[i];
  return int'(value);
endfunction

always @(posedge clk_core)
  for (int l = 0; l < line_total; l++)
    while (probe_entries[l].size() != 0
           && ((gray_to_binary(probe_synced[7 * l +: 7]) - probe_entries[l][0]) & 127) inside {[1:64]}) begin
      if (probe_copies[l][0] >= 0)
        latency_readable_ns[probe_copies[l][0]] = $realtime - latency_period_ns;
      void'(probe_entries[l].pop_front());
      void'(probe_copies[l].pop_front());
    end
`endif

// the period as simulated, since the clock's half period is rounded to the time precision
always @(posedge clk_core) begin
  if (latency_edge_ns != 0.0)
    latency_period_ns = $realtime - latency_edge_ns;
  latency_edge_ns = $realtime;
end

always @(posedge clk_core)
  if (latency_watch && rst_core_n) begin
    if (dut.u_tile0.egr_valid === 1'b1 && dut.u_tile0.egr_first === 1'b1 && !latency_holding)
      latency_check(int'(dut.u_tile0.egr_session), word_sequence(dut.u_tile0.egr_data));
    latency_holding = dut.u_tile0.egr_valid === 1'b1 && dut.u_tile0.egr_ready !== 1'b1;
    if (dut.u_tile0.egr_ready !== 1'b1)
      latency_ready_low_ns = $realtime;
    if (dut.u_tile0.egr_valid === 1'b1 && dut.u_tile0.egr_ready === 1'b1 && dut.u_tile0.egr_last === 1'b1)
      latency_free_ns = $realtime;
  end

function automatic void latency_check(int session, longint unsigned number);
  longint unsigned key;
  int index;
  real start_ns;
  real port_ns;
  real latency;
  real port_latency;

  key = sequence_key(0, session, number);
  if (!latency_timed.exists(key))
    return;
  latency_timed.delete(key);
  index = copy_by_key[key];
  port_ns = copies[index].sample6_ns + 2.0 * LINE_PERIOD_NS + 3.0 * latency_period_ns;
`ifdef NETLIST_BENCH
  start_ns = port_ns;
`else
  if (!latency_readable_ns.exists(index)) begin
    fail($sformatf("%s: session %0d number %0d on egr_ with no word 6 seen in line %0d's FIFO", latency_case, session,
                   number, copies[index].line));
    return;
  end
  start_ns = latency_readable_ns[index];
`endif
  if (latency_free_ns > start_ns)
    start_ns = latency_free_ns;
  if (latency_free_ns > port_ns)
    port_ns = latency_free_ns;
  if (latency_ready_low_ns > start_ns) begin
    latency_skipped++;
    return;
  end

  // the word has been valid since the edge before the one that samples it here
  latency = ($realtime - latency_period_ns - start_ns) / latency_period_ns;
  port_latency = ($realtime - latency_period_ns - port_ns) / latency_period_ns;
`ifndef NETLIST_BENCH
  latency = $floor(latency + 0.5);
`endif
  latency_packets++;
  if (latency > latency_worst)
    latency_worst = latency;
  if (port_latency > latency_port_worst)
    latency_port_worst = port_latency;
  if (verbose)
    $display("- %s: session %0d number %0d from line %0d, %0.1f core cycles (%0.1f from the ports' bound)", latency_case,
             session, number, copies[index].line, latency, port_latency);
  if (latency_case == "alone")
    latency_alone = latency;
  if (latency > 16.01)
    fail($sformatf("%s: session %0d number %0d from line %0d valid on egr_ %0.1f core cycles after word 6 became readable, bound 16",
                   latency_case, session, number, copies[index].line, latency));
endfunction

function automatic void latency_expect(int session, longint unsigned number);
  latency_timed[sequence_key(0, session, number)] = 1;
endfunction

// every timed number must have reached egr_ with egr_ready high throughout
task automatic latency_settle();
  drain();
  foreach (latency_timed[key])
    fail($sformatf("%s: session %0d number %0d never valid on egr_ with egr_first", latency_case, (key >> 56) & 15,
                   key & 64'h00FF_FFFF_FFFF_FFFF));
  latency_timed.delete();
  if (latency_skipped != 0)
    fail($sformatf("%s: %0d packets met egr_ready low and went untimed", latency_case, latency_skipped));
  latency_skipped = 0;
endtask

// Tile 0 with CONTROL 0xF and its port, the first sessions adopted at base + 1000 * s on
// line 0, and one in-order minimum frame of session 0 alone as the reference.
task automatic latency_begin(int sessions, int adopted, int limit, longint unsigned base);
  power_on();
  configure_feeds(8'h01, sessions);
  write_control(0, 4'hF, UDP_PORT_RESET);
  cfg_write(0, GAP_LIMIT_ADDRESS, limit);
  wait_core(32);
  latency_watch = 1;
  for (int s = 0; s < adopted; s++)
    add_frame(0, 0, s, base + 1000 * s, MIN_UDP_LENGTH);
  drain();
  latency_case = "alone";
  latency_expect(0, base + 1);
  add_frame(0, 0, 0, base + 1, MIN_UDP_LENGTH);
  latency_settle();
endtask

task automatic latency_finish(string name);
  latency_watch = 0;
  $display("%s: %0d packets timed, worst %0.1f core cycles from word 6 readable to egr_first (bound 16), %0.1f for a frame alone",
           name, latency_packets, latency_worst, latency_alone);
`ifndef NETLIST_BENCH
  $display("%s: the same packets give at most %0.1f core cycles from the latest readable time that the ports allow",
           name, latency_port_worst);
`endif
endtask

// The filler e on path 0 starts one line cycle after e + 1 on path 1 and e + 2 on path 2, which
// are held, so its pass waits behind that of e + 2. Frames run back to back, three numbers a round.
task automatic test_latency_filler();
  int rounds = 8;
  longint unsigned e;
  latency_begin(1, 1, 3000, 64'd10_000);
  e = 64'd10_002;
  latency_case = "filler one line cycle behind two held numbers";
  @(posedge clk_line);
  add_idle(0, 0, 1);
  for (int k = 0; k < rounds; k++) begin
    add_frame(0, 1, 0, e + 3 * k + 1, MIN_UDP_LENGTH);
    add_frame(0, 2, 0, e + 3 * k + 2, MIN_UDP_LENGTH);
    add_frame(0, 0, 0, e + 3 * k, MIN_UDP_LENGTH);
    latency_expect(0, e + 3 * k);
  end
  latency_settle();
  latency_finish("latency_filler");
endtask

// Session 0 holds a number on path 0 behind the missing 502 while path 1 brings the first
// frame of another session in the same line cycle.
task automatic test_latency_adoption();
  int rounds = 6;
  longint unsigned missing;
  longint unsigned first;
  latency_begin(rounds + 1, 1, 3000, 64'd500);
  missing = 64'd502;
  latency_case = "adoption beside a held number on a lower line";
  for (int r = 1; r <= rounds; r++) begin
    first = 64'd20_000 + 64'd100 * r;
    @(posedge clk_line);
    add_frame(0, 0, 0, missing + r, MIN_UDP_LENGTH);
    add_frame(0, 1, r, first, MIN_UDP_LENGTH);
    latency_expect(r, first);
    wait_lines_idle();
    wait_line(16);
  end
  add_frame(0, 0, 0, missing, MIN_UDP_LENGTH);
  latency_settle();
  latency_finish("latency_adoption");
endtask

// Path 0 sends first copies of 21 and 22 body words in sessions 0 and 1, and once they have
// left, paths 1 and 2 bring their spares while path 3 brings an in-order minimum frame of
// session 2. The minimum frame ends from four line cycles before path 2's spare to three after
// it, a line cycle later each round, so that its one pair of words meets the spares' last
// writes at the banks.
task automatic test_latency_banks();
  int rounds = 8;
  int spare_lead = 60;
  longint unsigned a;
  longint unsigned b;
  longint unsigned c;
  latency_begin(3, 3, 3000, 64'd30_000);
  a = 64'd30_002;
  b = 64'd31_001;
  c = 64'd32_001;
  latency_case = "in-order frame beside two spares being stored";
  for (int r = 0; r < rounds; r++) begin
    @(posedge clk_line);
    add_frame(0, 0, 0, a, udp_for_words(27));
    add_frame(0, 0, 1, b, udp_for_words(28));
    add_idle(0, 1, spare_lead);
    add_frame(0, 1, 0, a, udp_for_words(27));
    add_idle(0, 2, spare_lead);
    add_frame(0, 2, 1, b, udp_for_words(28));
    add_idle(0, 3, spare_lead + 28 - MIN_FRAME_WORDS - 4 + r);
    add_frame(0, 3, 2, c, MIN_UDP_LENGTH);
    latency_expect(2, c);
    latency_settle();
    a++;
    b++;
    c++;
  end
  latency_finish("latency_banks");
endtask

// line_valid low for 1, 3 or 5 line cycles between words 6 and 7 of an in-order frame
task automatic test_latency_pause();
  int lengths[5] = '{26, 27, 60, 150, 300};
  int pauses[3] = '{1, 3, 5};
  int line;
  longint unsigned n;
  latency_begin(1, 1, 3000, 64'd40_000);
  n = 64'd40_002;
  line = 0;
  foreach (pauses[p])
    foreach (lengths[u]) begin
      latency_case = $sformatf("U %0d with line_valid low %0d line cycles after word 6", lengths[u], pauses[p]);
      latency_expect(0, n);
      add_frame(0, line, 0, n, lengths[u], END_CLEAN, 0, FAULT_NONE, 7, pauses[p]);
      latency_settle();
      n++;
      line = (line + 1) % LINES;
    end
  latency_finish("latency_pause");
endtask

// end reports of a spare and other copies that end in one line cycle
// By the specification (Sequence table) reports of one slot in one cycle go first line first and
// then in increasing line order, and the lowest clean line writes the hash when the first copy
// ends bad. Each round must therefore add one mismatch on the line with the changed body and
// none elsewhere, in LINE_COUNT and in the stat_mismatch pulses alike.
longint unsigned report_next;
longint unsigned report_counts[LINES];
int report_pulses[LINES];
int report_wrong;

task automatic report_begin();
  power_on();
  configure_feeds(8'h01, 1);
  wait_core(32);
  report_next = 64'd60_000;
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, report_next, MIN_UDP_LENGTH);
  report_next++;
  drain();
  read_line_counts(0, COUNT_MISMATCH, report_counts);
  for (int l = 0; l < line_total; l++)
    report_pulses[l] = tap_mismatch_count[0][l];
  report_wrong = 0;
endtask

task automatic report_check(string name, int odd_line);
  longint unsigned counts[LINES];
  string seen;
  bit wrong;
  drain();
  read_line_counts(0, COUNT_MISMATCH, counts);
  seen = "";
  wrong = 0;
  for (int l = 0; l < line_total; l++) begin
    seen = {seen, $sformatf(" %0d/%0d", counts[l] - report_counts[l], tap_mismatch_count[0][l] - report_pulses[l])};
    if (counts[l] - report_counts[l] != ((l == odd_line) ? 1 : 0)
        || tap_mismatch_count[0][l] - report_pulses[l] != ((l == odd_line) ? 1 : 0))
      wrong = 1;
    report_counts[l] = counts[l];
    report_pulses[l] = tap_mismatch_count[0][l];
  end
  if (wrong) begin
    report_wrong++;
    fail($sformatf("%s: mismatches counted/pulsed on lines 0 to 3:%s, expected one on line %0d alone", name, seen,
                   odd_line));
  end
endtask

// Paths 0, 1 and 2 start number n in one line cycle with frames of 8 or 9 words. Path 0's copy,
// the first, ends with line_error, path 1's is clean and taken as the spare, and path 2's body
// differs, so path 1 writes the hash and path 2 alone counts a mismatch.
task automatic test_report_order_bad_first();
  int lengths[8] = '{26, 31, 30, 38, 27, 34, 29, 36};
  report_begin();
  foreach (lengths[i]) begin
    @(posedge clk_line);
    add_frame(0, 0, 0, report_next, lengths[i], END_MAC_ERROR);
    add_frame(0, 1, 0, report_next, lengths[i]);
    add_frame(0, 2, 0, report_next, lengths[i], END_CLEAN, 7);
    report_check($sformatf("%0d-word copies on paths 0 to 2, path 0 first ending bad, path 2 differing",
                           frame_words(lengths[i])), 2);
    report_next++;
  end
  $display("report_order_bad_first: %0d of %0d rounds counted the mismatch on a line other than path 2", report_wrong,
           $size(lengths));
endtask

// Paths 0, 1 and 3 start number n in one line cycle with frames of 9 or 10 words, path 0 with
// line_valid low for four line cycles after word 7 so that its first copy ends last, and path 3
// with a different body. Path 1, the spare, writes the hash, path 3 counts one mismatch and
// path 0 matches.
task automatic test_report_order_late_first();
  int lengths[8] = '{31, 42, 38, 46, 34, 40, 36, 44};
  report_begin();
  foreach (lengths[i]) begin
    @(posedge clk_line);
    add_frame(0, 0, 0, report_next, lengths[i], END_CLEAN, 0, FAULT_NONE, 8, 4);
    add_frame(0, 1, 0, report_next, lengths[i]);
    add_frame(0, 3, 0, report_next, lengths[i], END_CLEAN, 7);
    report_check($sformatf("%0d-word copies on paths 0, 1 and 3, path 0 first ending last, path 3 differing",
                           frame_words(lengths[i])), 3);
    report_next++;
  end
  $display("report_order_late_first: %0d of %0d rounds counted the mismatch on a line other than path 3", report_wrong,
           $size(lengths));
endtask

// end reports whose end records cross into clk_core in different cycles
// Each line's write pointer has a synchronizer of its own, so the end records of one line edge
// can become readable a core cycle apart. A round makes one line's crossing late by giving the
// first stage of the pointer bit that the end record's write changes its old value again, in
// the cycle after that stage took the new one. By the specification (Sequence table) copies that
// end in one line cycle reach the table in one cycle and are served first copy first, then by
// line, so every round must add one mismatch on the line with the changed body and none
// elsewhere, whichever line's crossing is late.
localparam real SKEW_MARGIN_NS = 0.05;
localparam int SKEW_TRIES = 4;
longint unsigned skew_writes[LINES];
logic [1:0] skew_value;

// header, body words and end record of a clean frame
function automatic void skew_count(int line, int udp_length);
  skew_writes[line] += body_words(udp_length) + 2;
endfunction

function automatic logic [6:0] skew_gray(longint unsigned pointer);
  logic [6:0] value;
  value = 7'(pointer);
  return value ^ (value >> 1);
endfunction

`ifndef NETLIST_BENCH
wire [LINES-1:0][6:0] skew_pointer = {dut.u_tile0.u_ingress3.u_fifo.write_pointer,
                                      dut.u_tile0.u_ingress2.u_fifo.write_pointer,
                                      dut.u_tile0.u_ingress1.u_fifo.write_pointer,
                                      dut.u_tile0.u_ingress0.u_fifo.write_pointer};
wire [LINES-1:0][6:0][1:0] skew_stage;

for (genvar b = 0; b < 7; b++) begin : g_skew_probe
  assign skew_stage[0][b] = dut.u_tile0.u_ingress0.u_fifo.g_sync[b].u_write_gray_sync.stage;
  assign skew_stage[1][b] = dut.u_tile0.u_ingress1.u_fifo.g_sync[b].u_write_gray_sync.stage;
  assign skew_stage[2][b] = dut.u_tile0.u_ingress2.u_fifo.g_sync[b].u_write_gray_sync.stage;
  assign skew_stage[3][b] = dut.u_tile0.u_ingress3.u_fifo.g_sync[b].u_write_gray_sync.stage;
end

task automatic skew_expect(int line, int bit_index, logic [1:0] stage, string when);
  if (skew_stage[line][bit_index] !== stage) begin
    fail($sformatf("line %0d, bit %0d of the write pointer synchronizer %s: stages %b, expected %b", line, bit_index,
                   when, skew_stage[line][bit_index], stage));
    finish_run();
  end
endtask
`endif

// skew_value holds the deposit, since a force takes no automatic variable
task automatic skew_put(int line, int bit_index);
  case (8 * line + bit_index)
    8: `deposit_register(dut.u_tile0.u_ingress1.u_fifo.g_sync[0].u_write_gray_sync.stage, skew_value)
    9: `deposit_register(dut.u_tile0.u_ingress1.u_fifo.g_sync[1].u_write_gray_sync.stage, skew_value)
    10: `deposit_register(dut.u_tile0.u_ingress1.u_fifo.g_sync[2].u_write_gray_sync.stage, skew_value)
    11: `deposit_register(dut.u_tile0.u_ingress1.u_fifo.g_sync[3].u_write_gray_sync.stage, skew_value)
    12: `deposit_register(dut.u_tile0.u_ingress1.u_fifo.g_sync[4].u_write_gray_sync.stage, skew_value)
    13: `deposit_register(dut.u_tile0.u_ingress1.u_fifo.g_sync[5].u_write_gray_sync.stage, skew_value)
    14: `deposit_register(dut.u_tile0.u_ingress1.u_fifo.g_sync[6].u_write_gray_sync.stage, skew_value)
    24: `deposit_register(dut.u_tile0.u_ingress3.u_fifo.g_sync[0].u_write_gray_sync.stage, skew_value)
    25: `deposit_register(dut.u_tile0.u_ingress3.u_fifo.g_sync[1].u_write_gray_sync.stage, skew_value)
    26: `deposit_register(dut.u_tile0.u_ingress3.u_fifo.g_sync[2].u_write_gray_sync.stage, skew_value)
    27: `deposit_register(dut.u_tile0.u_ingress3.u_fifo.g_sync[3].u_write_gray_sync.stage, skew_value)
    28: `deposit_register(dut.u_tile0.u_ingress3.u_fifo.g_sync[4].u_write_gray_sync.stage, skew_value)
    29: `deposit_register(dut.u_tile0.u_ingress3.u_fifo.g_sync[5].u_write_gray_sync.stage, skew_value)
    30: `deposit_register(dut.u_tile0.u_ingress3.u_fifo.g_sync[6].u_write_gray_sync.stage, skew_value)
    default: fail($sformatf("no deposit for bit %0d of line %0d's write pointer synchronizer", bit_index, line));
  endcase
endtask

// The port samples the eop word at one line edge, and the die-edge register, the framer and the
// end record's write take one line edge each after it. The first core edge after the write loads
// the changed bit into the first stage, and the deposit follows at the falling edge. A core edge
// within SKEW_MARGIN_NS of the write leaves that capture to the simulator's order of events, so
// the round makes no deposit and is run again. A deposit one cycle later would find the new bit
// in the second stage too and move the synchronized pointer back.
task automatic skew_late(int line, int udp_length, output bit made);
  longint unsigned pointer;
  logic [6:0] old_gray;
  logic [6:0] new_gray;
  int bit_index;
  logic old_bit;
  realtime write_time;
  realtime gap;

  pointer = skew_writes[line] + body_words(udp_length) + 1;
  old_gray = skew_gray(pointer);
  new_gray = skew_gray(pointer + 1);
  bit_index = 0;
  for (int b = 0; b < 7; b++)
    if (old_gray[b] != new_gray[b])
      bit_index = b;
  old_bit = old_gray[bit_index];

  do
    @(posedge clk_line);
  while (!(line_valid[line] && line_eop[line]));
  repeat (3) @(posedge clk_line);
  write_time = $realtime;
  @(posedge clk_core);
  gap = $realtime - write_time;
  made = gap >= SKEW_MARGIN_NS && gap <= core_period_ns - SKEW_MARGIN_NS;
  if (!made) begin
    $display("report_crossing_skew: the core edge came %0.0f ps after line %0d's end record was written, %s",
             1000.0 * gap, line, "so the round runs again");
    return;
  end
  @(negedge clk_core);

`ifndef NETLIST_BENCH
  if (skew_pointer[line] !== 7'(pointer + 1)) begin
    fail($sformatf("line %0d's end record: write pointer %0d, expected %0d", line, skew_pointer[line],
                   7'(pointer + 1)));
    finish_run();
  end
  skew_expect(line, bit_index, {old_bit, !old_bit}, "before the deposit");
`endif
  skew_value = {old_bit, old_bit};
  skew_put(line, bit_index);

  // the new bit goes through one core cycle late
`ifndef NETLIST_BENCH
  @(negedge clk_core);
  skew_expect(line, bit_index, {old_bit, !old_bit}, "a cycle after the deposit");
  @(negedge clk_core);
  skew_expect(line, bit_index, {!old_bit, !old_bit}, "two cycles after the deposit");
`endif
endtask

// Variants 0 and 1 are the rounds of report_order_late_first with path 1's or path 3's crossing
// late: path 1, the spare, writes the hash, path 3 counts one mismatch, and path 0, the first
// copy ending last, matches. In variant 2 path 1 brings the first copy with line_valid low for
// four line cycles after word 7, and path 0 starts four line cycles later with another body, so
// both end in one line cycle and path 0 counts the mismatch.
task automatic skew_round(int variant, int udp_length, output bit made);
  string name;
  int late_line;
  int odd_line;
  logic [LINES-1:0] used;

  @(posedge clk_line);
  if (variant < 2) begin
    late_line = (variant == 0) ? 1 : 3;
    odd_line = 3;
    used = 4'b1011;
    add_frame(0, 0, 0, report_next, udp_length, END_CLEAN, 0, FAULT_NONE, 8, 4);
    add_frame(0, 1, 0, report_next, udp_length);
    add_frame(0, 3, 0, report_next, udp_length, END_CLEAN, 7);
    name = $sformatf("%0d-word copies on paths 0, 1 and 3, path 0 first ending last, path 3 differing",
                     frame_words(udp_length));
  end else begin
    late_line = 1;
    odd_line = 0;
    used = 4'b0011;
    add_frame(0, 1, 0, report_next, udp_length, END_CLEAN, 0, FAULT_NONE, 8, 4);
    add_idle(0, 0, 4);
    add_frame(0, 0, 0, report_next, udp_length, END_CLEAN, 7);
    name = $sformatf("%0d-word copies on paths 0 and 1 ending together, path 1 first, path 0 differing",
                     frame_words(udp_length));
  end
  skew_late(late_line, udp_length, made);
  report_check({name, made ? $sformatf(", path %0d's crossing late", late_line) : ""}, odd_line);

  for (int l = 0; l < line_total; l++)
    if (used[l])
      skew_count(l, udp_length);
  report_next++;
endtask

task automatic test_report_crossing_skew();
  string variants[3] = '{"path 1's crossing late", "path 3's crossing late", "the first copy's crossing late"};
  int lengths[8] = '{31, 42, 38, 46, 34, 40, 36, 44};
  int wrong_start;
  int rounds;
  int tries;
  bit made;

  report_begin();
  for (int l = 0; l < line_total; l++) begin
    skew_writes[l] = 0;
    skew_count(l, MIN_UDP_LENGTH);
  end

  foreach (variants[v]) begin
    wrong_start = report_wrong;
    rounds = 0;
    foreach (lengths[i]) begin
      tries = 0;
      do begin
        skew_round(v, lengths[i], made);
        tries++;
      end while (!made && tries < SKEW_TRIES);
      if (!made)
        fail($sformatf("%s: no deposit in %0d tries", variants[v], tries));
      rounds += tries;
    end
    $display("report_crossing_skew: %0d of %0d rounds with %s counted the mismatch on the wrong line",
             report_wrong - wrong_start, rounds, variants[v]);
  end
endtask

// end reports behind held runs
// Several sessions hold runs up to the reserve rule, and their fillers arrive on lines 0 and 1
// (or 0 to 2) in one line cycle, so that each run after the first waits for the lookup of the
// one before it and no candidate pass fires meanwhile. Short frames of another session on the
// remaining lines wait for their answers behind those runs. By the specification (Sequence
// table) each end report is served at a fixed time after its end record became readable, and
// in line order at a slot, so every round must count one mismatch on the line with the changed
// body alone. The lag of the ingress at each end record is measured from the cycle in which the
// record became readable to the cycle in which the ingress reads it from its FIFO, and it must
// stay within END_DELAY - 4 (28) core cycles, or the report is formed after its slot.
localparam int LAG_BOUND = 28;
int lag_worst;
int lag_round_worst;
int lag_round_line;
string lag_worst_round;

`ifndef NETLIST_BENCH
bit lag_watch;
longint unsigned lag_readable[LINES][$];

wire [LINES-1:0] lag_arrival = {dut.u_tile0.u_ingress3.arrival_end, dut.u_tile0.u_ingress2.arrival_end,
                                dut.u_tile0.u_ingress1.arrival_end, dut.u_tile0.u_ingress0.arrival_end};
wire [LINES-1:0] lag_read = {
  dut.u_tile0.u_ingress3.pop && dut.u_tile0.u_ingress3.u_fifo.control_flag[dut.u_tile0.u_ingress3.u_fifo.read_pointer[5:0]][1],
  dut.u_tile0.u_ingress2.pop && dut.u_tile0.u_ingress2.u_fifo.control_flag[dut.u_tile0.u_ingress2.u_fifo.read_pointer[5:0]][1],
  dut.u_tile0.u_ingress1.pop && dut.u_tile0.u_ingress1.u_fifo.control_flag[dut.u_tile0.u_ingress1.u_fifo.read_pointer[5:0]][1],
  dut.u_tile0.u_ingress0.pop && dut.u_tile0.u_ingress0.u_fifo.control_flag[dut.u_tile0.u_ingress0.u_fifo.read_pointer[5:0]][1]};

// sampled between the edges of each line's gated core clock, where the FIFO's flags show the
// cycle that has just begun, and timed by the core cycle count of the monitor
for (genvar l = 0; l < LINES; l++) begin : g_lag_probe
  always @(negedge dut.u_tile0.clk_line_core[l])
    if (lag_watch) begin
      if (lag_arrival[l] === 1'b1)
        lag_readable[l].push_back(core_cycle);
      if (lag_read[l] === 1'b1 && lag_readable[l].size() != 0) begin
        int lag;
        lag = int'(core_cycle - lag_readable[l].pop_front());
        if (lag > lag_round_worst) begin
          lag_round_worst = lag;
          lag_round_line = l;
        end
      end
    end
end
`endif

longint unsigned lag_expected[SESSIONS];

// numbers first + 1 to first + count of a session, held behind the missing first
function automatic void lag_hold(int session, int count, inout int line);
  for (int i = 1; i <= count; i++) begin
    add_frame(0, line, session, lag_expected[session] + i, MIN_UDP_LENGTH);
    line = (line + 1) % LINES;
  end
endfunction

// the same, counting the line cycles that each line has queued
int lag_used[LINES];

function automatic void lag_hold_timed(int session, int count, inout int line);
  for (int i = 1; i <= count; i++) begin
    add_frame(0, line, session, lag_expected[session] + i, MIN_UDP_LENGTH);
    lag_used[line] += MIN_FRAME_WORDS;
    line = (line + 1) % LINES;
  end
endfunction

task automatic lag_round(string name, int odd_line);
  report_check(name, odd_line);
  $display("report_lag: %s: worst lag %0d core cycles on line %0d", name, lag_round_worst, lag_round_line);
  if (lag_round_worst > lag_worst) begin
    lag_worst = lag_round_worst;
    lag_worst_round = name;
  end
  if (lag_round_worst > LAG_BOUND)
    fail($sformatf("%s: line %0d read an end record %0d core cycles after it became readable, bound %0d", name,
                   lag_round_line, lag_round_worst, LAG_BOUND));
  lag_round_worst = 0;
endtask

// Sessions 0 and 1 hold 32 and 20 numbers, their fillers start on lines 0 and 1, and lines 2
// and 3 bring a number of session 2 a line cycle before to two after, line 3's body differing.
// Then sessions 0, 1 and 3 hold 32, 19 and 1 or 25, 26 and 1 numbers with fillers on lines 0
// to 2, line 3 brings the number of session 2 alone, and lines 0 to 2 bring it again behind
// their fillers, line 0's body differing. Last, session 4's run is released by its gap timer
// as the same burst arrives.
task automatic test_report_lag();
  int frame_lengths[3] = '{26, 34, 42};
  int splits[2][3] = '{'{32, 19, 1}, '{25, 26, 1}};
  int expiry_splits[2][4] = '{'{17, 17, 17, 1}, '{25, 25, 1, 1}};
  int expiry_gap = 20;
  int expiry_burst = 150;
  int expiry_first = 3 * expiry_burst - 14;
  int expiry_last = 3 * expiry_burst - 4;
  int start;
  int line;
  longint unsigned n;
  string name;

  power_on();
  configure_feeds(8'h01, 5);
  cfg_write(0, GAP_LIMIT_ADDRESS, 60000);
  wait_core(32);
  for (int s = 0; s < 5; s++) begin
    lag_expected[s] = 64'd90_000 + 64'd10_000 * s;
    add_frame(0, s % LINES, s, lag_expected[s], MIN_UDP_LENGTH);
    lag_expected[s]++;
  end
  drain();
  read_line_counts(0, COUNT_MISMATCH, report_counts);
  for (int l = 0; l < line_total; l++)
    report_pulses[l] = tap_mismatch_count[0][l];
  report_wrong = 0;
  lag_worst = 0;
  lag_round_worst = 0;
  lag_round_line = 0;
`ifndef NETLIST_BENCH
  lag_watch = 1;
`endif
  n = lag_expected[2];

  // two runs, the candidates on lines 2 and 3
  foreach (frame_lengths[u])
    for (int filler_step = 0; filler_step <= 1; filler_step++)
      for (int offset = -1; offset <= 2; offset++) begin
        line = 0;
        lag_hold(0, 32, line);
        lag_hold(1, 20, line);
        wait_lines_idle();
        wait_core(64);
        expect_free_space(0, BLOCKS - 52, DESCRIPTORS - 52, "STATUS with 52 numbers held");

        @(posedge clk_line);
        add_idle(0, 0, 2);
        add_frame(0, 0, 0, lag_expected[0], MIN_UDP_LENGTH);
        add_idle(0, 1, 2 + filler_step);
        add_frame(0, 1, 1, lag_expected[1], MIN_UDP_LENGTH);
        for (int l = 2; l < 4; l++) begin
          add_idle(0, l, 2 + offset);
          add_frame(0, l, 2, n, frame_lengths[u], END_CLEAN, (l == 3) ? 7 : 0);
        end
        name = $sformatf("%0d-word copies on lines 2 and 3, %0d line cycles after line 0's filler, line 1's %0d after",
                         frame_words(frame_lengths[u]), offset, filler_step);
        lag_round(name, 3);
        lag_expected[0] += 33;
        lag_expected[1] += 21;
        n++;
      end

  // three runs, the candidate on line 3 and its later copies behind the fillers
  foreach (splits[k])
    for (int offset = 0; offset <= 1; offset++) begin
      line = 0;
      lag_hold(0, splits[k][0], line);
      lag_hold(1, splits[k][1], line);
      lag_hold(3, splits[k][2], line);
      wait_lines_idle();
      wait_core(64);
      expect_free_space(0, BLOCKS - 52, DESCRIPTORS - 52, "STATUS with 52 numbers held");

      @(posedge clk_line);
      for (int l = 0; l < 3; l++) begin
        add_idle(0, l, 2);
        add_frame(0, l, (l == 2) ? 3 : l, lag_expected[(l == 2) ? 3 : l], MIN_UDP_LENGTH);
        add_frame(0, l, 2, n, MIN_UDP_LENGTH, END_CLEAN, (l == 0) ? 7 : 0);
      end
      add_idle(0, 3, 2 + offset);
      add_frame(0, 3, 2, n, MIN_UDP_LENGTH);
      name = $sformatf("runs of %0d, %0d and %0d, the candidate on line 3 %0d line cycles after the fillers",
                       splits[k][0], splits[k][1], splits[k][2], offset);
      lag_round(name, 0);
      lag_expected[0] += splits[k][0] + 1;
      lag_expected[1] += splits[k][1] + 1;
      lag_expected[3] += splits[k][2] + 1;
      n++;
    end

  // A gap expiry of session 4 releases its run as the fillers arrive, so that four passes with
  // runs go ahead of the candidate. The expiry comes GAP_LIMIT cycles after session 4's first held
  // number, which arrives first, and GAP_LIMIT moves by one cycle a round across the burst. The
  // other sessions hold theirs later, so their timers are still running at the burst.
  reference_loose_session(0, 4);
  foreach (expiry_splits[k])
    for (int limit = expiry_first; limit <= expiry_last; limit++) begin
      cfg_write(0, GAP_LIMIT_ADDRESS, limit);
      for (int l = 0; l < line_total; l++)
        lag_used[l] = 0;
      line = 0;
      @(posedge clk_line);
      lag_hold_timed(4, expiry_splits[k][0], line);
      start = lag_used[0] + expiry_gap;
      for (int l = 0; l < line_total; l++) begin
        add_idle(0, l, start - lag_used[l]);
        lag_used[l] = start;
      end
      line = 0;
      lag_hold_timed(0, expiry_splits[k][1], line);
      lag_hold_timed(1, expiry_splits[k][2], line);
      lag_hold_timed(3, expiry_splits[k][3], line);
      for (int l = 0; l < 3; l++) begin
        add_idle(0, l, expiry_burst - lag_used[l]);
        add_frame(0, l, (l == 2) ? 3 : l, lag_expected[(l == 2) ? 3 : l], MIN_UDP_LENGTH);
        add_frame(0, l, 2, n, MIN_UDP_LENGTH, END_CLEAN, (l == 0) ? 7 : 0);
      end
      add_idle(0, 3, expiry_burst - lag_used[3]);
      add_frame(0, 3, 2, n, MIN_UDP_LENGTH);
      name = $sformatf("an expiry run of %0d and runs of %0d, %0d and %0d, GAP_LIMIT %0d", expiry_splits[k][0],
                       expiry_splits[k][1], expiry_splits[k][2], expiry_splits[k][3], limit);
      lag_round(name, 0);
      lag_expected[4] += expiry_splits[k][0] + 1;
      lag_expected[0] += expiry_splits[k][1] + 1;
      lag_expected[1] += expiry_splits[k][2] + 1;
      lag_expected[3] += expiry_splits[k][3] + 1;
      n++;
    end
  cfg_write(0, GAP_LIMIT_ADDRESS, 60000);

`ifndef NETLIST_BENCH
  lag_watch = 0;
  $display("report_lag: worst lag %0d core cycles from an end record readable to its read (bound %0d), %s", lag_worst,
           LAG_BOUND, lag_worst_round);
`endif
  $display("report_lag: %0d rounds counted a mismatch on another line", report_wrong);
endtask

// identifier write across a filler's pass
// Number e + 1 is held on path 1 and path 2 brings e thirty line cycles later. A write of the same
// SESSION_ID value is aimed one core cycle later each step, its last host word sampled from 3 to
// 23 core cycles after the edge at which the ports sample the filler's word 6. By the
// specification (Engine priority) the write is served before any request not yet answered, so
// either the filler comes first (e and e + 1 on out_, then EXPECTED 0) or the write does (e alone,
// then EXPECTED e + 1). A run that the engine has released must never be lost.
real id_write_last_ns;

always @(posedge clk_core)
  if (host_valid && host_last)
    id_write_last_ns = $realtime;

task automatic test_id_write_run();
  int first_offset = 3;
  int last_offset = 23;
  int offset;
  real sample_ns;
  longint unsigned b;
  longint unsigned e;
  logic [63:0] data;
  string outcomes;
  string round;

  power_on();
  configure_feeds(8'h01, 1);
  cfg_write(0, GAP_LIMIT_ADDRESS, 2000);
  wait_core(32);
  reference_loose_session(0, 0);
  b = 64'd70_000;
  outcomes = "";
  for (int aim = first_offset; aim <= last_offset; aim++) begin
    write_session(0, 0, 1'b1);
    add_frame(0, 0, 0, b, MIN_UDP_LENGTH);
    drain();
    e = b + 1;
    open_session_watch_start(0);

    @(posedge clk_line);
    add_frame(0, 1, 0, e + 1, MIN_UDP_LENGTH);
    add_idle(0, 2, 30);
    add_frame(0, 2, 0, e, MIN_UDP_LENGTH);
    do
      @(posedge clk_core);
    while (!copy_by_key.exists(sequence_key(0, 0, e)) || copies[copy_by_key[sequence_key(0, 0, e)]].sample6_ns == 0.0);
    sample_ns = copies[copy_by_key[sequence_key(0, 0, e)]].sample6_ns;

    // the command goes out at the next core edge and its second word is sampled two edges later
    while ($realtime <= sample_ns - latency_period_ns)
      @(posedge clk_core);
    repeat (aim - 3)
      @(posedge clk_core);
    #(0.1);
    cfg_write(0, 12'h000, {31'd0, 1'b1, session_ident(0, 0)});
    offset = int'($ceil((id_write_last_ns - sample_ns) / latency_period_ns));
    if (offset != aim)
      fail($sformatf("stimulus: SESSION_ID write aimed %0d core cycles after word 6, sampled after %0d", aim, offset));
    drain();
    open_session_watch = 0;
    cfg_read(0, 12'h040, data);

    round = $sformatf("write sampled %0d core cycles after the filler's word 6", offset);
    if (open_watched_list() == $sformatf("%0d, %0d", e, e + 1) && data == 64'd0) begin
      outcomes = {outcomes, "f"};
    end else if (open_watched_list() == $sformatf("%0d", e) && data == e + 1) begin
      outcomes = {outcomes, "w"};
    end else begin
      outcomes = {outcomes, "x"};
      fail($sformatf("%s: session 0 delivered %s with EXPECTED %0d after it, expected %0d, %0d then 0, or %0d then %0d",
                     round, open_watched_list(), data, e, e + 1, e, e + 1));
    end
    b = b + 10;
  end
  $display("id_write_run: writes %0d to %0d core cycles after word 6, f for the filler first, w for the write first, x for neither: %s",
           first_offset, last_offset, outcomes);
endtask

// gap timer against a stream beyond the window
// One session is adopted, then every path sends numbers far beyond the window, each path its
// own numbers so that every arrival takes an engine pass. The first arrival starts the timer,
// which by the specification (Gap timer, Adoption) expires GAP_LIMIT core cycles later with
// nothing held, and the next arrival is adopted. The first packet of the stream must therefore
// be valid on egr_ from GAP_LIMIT to GAP_LIMIT + 200 core cycles after the ports sample the
// first arrival's word 6.
bit gap_streaming;
longint unsigned gap_highest;
longint unsigned gap_cutoff;
bit gap_watch;
bit gap_late;
int gap_session;
int gap_limit;
string gap_name;
real gap_start_ns;
real gap_delay;

// judged at the edge, so that a late adoption is reported before the tile's own latency
// assertion can stop the run at the adopted packet
always @(posedge clk_core)
  if (gap_watch && gap_delay < 0.0 && gap_start_ns != 0.0) begin
    if (dut.u_tile0.egr_valid === 1'b1 && dut.u_tile0.egr_first === 1'b1
        && int'(dut.u_tile0.egr_session) == gap_session) begin
      gap_delay = ($realtime - latency_period_ns - gap_start_ns) / latency_period_ns;
      if (gap_delay < gap_limit)
        fail($sformatf("%s: the stream was adopted again %0.1f core cycles after its first arrival, before the limit",
                       gap_name, gap_delay));
    end else if (!gap_late && $realtime - latency_period_ns - gap_start_ns > (gap_limit + 200) * latency_period_ns) begin
      gap_late = 1;
      fail($sformatf("%s: the stream was not adopted again within %0d core cycles of its first arrival (GAP_LIMIT + 200)",
                     gap_name, gap_limit + 200));
    end
  end

// Path l sends numbers first + l, first + 4 + l and so on, after lead idle cycles and with space
// idle cycles between frames. Once the stream stops, every path sends on up to the highest
// number sent, so that no gap is left behind.
task automatic gap_stream(int line, int session, longint unsigned first, int lead, int space);
  longint unsigned n;
  n = first + line;
  add_idle(0, line, lead);
  while (gap_streaming || n < gap_cutoff) begin
    if (line_queue[line].size() < 2 * MIN_FRAME_WORDS) begin
      add_frame(0, line, session, n, MIN_UDP_LENGTH);
      add_idle(0, line, space);
      if (n > gap_highest)
        gap_highest = n;
      n += LINES;
    end
    @(posedge clk_line);
  end
endtask

task automatic gap_case(int session, int limit, int space);
  longint unsigned base;
  longint unsigned first;

  gap_name = $sformatf("GAP_LIMIT %0d, each path a frame every %0d line cycles", limit, MIN_FRAME_WORDS + space);
  cfg_write(0, GAP_LIMIT_ADDRESS, limit);
  base = 64'd100_000 * (session + 1);
  add_frame(0, 0, session, base, MIN_UDP_LENGTH);
  drain();
  reference_loose_session(0, session);

  first = base + 1000;
  gap_session = session;
  gap_limit = limit;
  gap_start_ns = 0.0;
  gap_delay = -1.0;
  gap_late = 0;
  gap_watch = 1;
  gap_streaming = 1;
  gap_highest = 0;
  gap_cutoff = 0;
  @(posedge clk_line);
  for (int l = 0; l < line_total; l++) begin
    automatic int line = l;
    fork
      gap_stream(line, session, first, (space == 0) ? 2 * line : line * (MIN_FRAME_WORDS + space) / LINES, space);
    join_none
  end
  do
    @(posedge clk_core);
  while (!copy_by_key.exists(sequence_key(0, session, first))
         || copies[copy_by_key[sequence_key(0, session, first)]].sample6_ns == 0.0);
  gap_start_ns = copies[copy_by_key[sequence_key(0, session, first)]].sample6_ns;
  while (gap_delay < 0.0 && $realtime < gap_start_ns + (2 * limit + 1000) * core_period_ns)
    @(posedge clk_core);
  gap_cutoff = gap_highest + 1;
  gap_streaming = 0;
  gap_watch = 0;
  wait_line(2 * MIN_FRAME_WORDS + space);
  drain();
  if (gap_delay < 0.0)
    $display("gap_timer_exact: %s, not adopted again after %0d core cycles", gap_name, 2 * limit + 1000);
  else
    $display("gap_timer_exact: %s, adopted again %0.1f core cycles after the first arrival, %0.3f times the limit",
             gap_name, gap_delay, gap_delay / limit);
endtask

task automatic test_gap_timer_exact();
  power_on();
  configure_feeds(8'h01, 4);
  wait_core(32);
  gap_case(0, 4559, 0);
  gap_case(1, 1000, 0);
  gap_case(2, 9000, 0);
  gap_case(3, 4559, 30);
endtask

task automatic review_open_test(input string name, output bit found);
  found = 1'b1;
  case (name)
    "double_loss": test_double_loss();
    "drop_count": test_drop_count();
    "merged_latency": test_merged_latency();
    "expiry_race": test_expiry_race();
    "expiry_bound": test_expiry_bound();
    "line_reset_end": test_line_reset_end();
    "line_reset_waiting": test_line_reset_waiting();
    "latency_filler": test_latency_filler();
    "latency_adoption": test_latency_adoption();
    "latency_banks": test_latency_banks();
    "latency_pause": test_latency_pause();
    "report_order_bad_first": test_report_order_bad_first();
    "report_order_late_first": test_report_order_late_first();
    "report_crossing_skew": test_report_crossing_skew();
    "report_lag": test_report_lag();
    "id_write_run": test_id_write_run();
    "gap_timer_exact": test_gap_timer_exact();
    default: found = 1'b0;
  endcase
endtask
