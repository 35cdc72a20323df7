localparam real RESET_MIN_NS = 24.0;
localparam int RESET_SWEEP_LEAD = 25;
localparam int RESET_SWEEP_STEPS = 12;
localparam int STATUS_ADDRESS = 12'h022;
localparam int GAP_LIMIT_ADDRESS = 12'h020;
localparam int CONTROL_ADDRESS = 12'h021;
localparam int TILE_COUNT_ADDRESS = 12'h0A0;
localparam int TOP = 8;
localparam int COUNT_FIRST = 0;
localparam int COUNT_LATE = 1;
localparam int COUNT_LOSS = 2;
localparam int COUNT_MISMATCH = 3;
localparam int COUNT_BAD_END = 4;
localparam int COUNT_HEADER_DROP = 5;
localparam int COUNT_LATENCY_SUM = 6;
localparam int COUNT_LATENCY_MAX = 7;

real reset_start_ns;

task automatic wait_core(int cycles);
  repeat (cycles) @(posedge clk_core);
endtask

task automatic wait_line(int cycles);
  repeat (cycles) @(posedge clk_line);
endtask

function automatic longint unsigned feed_base(int feed);
  return (64'd1 << 40) * feed + 64'd1000;
endfunction

function automatic void queue_line(int feed, int line, int session, longint unsigned first, int count,
                                   int udp_length, int lead_idle, int gap = 0);
  add_idle(feed, line, lead_idle);
  for (int i = 0; i < count; i++) begin
    add_frame(feed, line, session, first + i, udp_length);
    add_idle(feed, line, gap);
  end
endfunction

task automatic power_on();
  rst_core_n = 1'b0;
  rst_line_n = 1'b0;
  #(2.0 * RESET_MIN_NS);
  rst_core_n = 1'b1;
  rst_line_n = 1'b1;
  monitor_on = 1;
  wait_core(16);
endtask

task automatic drain(int limit_cycles = 6000);
  int quiet;
  int busy;
  while (!lines_empty())
    @(posedge clk_line);
  quiet = 0;
  for (int cycle = 0; cycle < limit_cycles && quiet < 96; cycle++) begin
    @(posedge clk_core);
    busy = out_valid || expected_backlog() != 0;
    for (int f = 0; f < feed_total; f++)
      busy = busy || open_packet[f];
    quiet = busy ? 0 : quiet + 1;
  end
  report_missing();
endtask

task automatic expect_count(int feed, int line, int kind, longint unsigned value, string name);
  expect_register(feed, line_count_address(line, kind), '1, value, $sformatf("feed %0d line %0d %s", feed, line, name));
endtask

task automatic read_count(int feed, int line, int kind, output longint unsigned value);
  logic [63:0] data;
  cfg_read(feed, line_count_address(line, kind), data);
  value = data;
endtask

task automatic read_line_counts(int feed, int kind, output longint unsigned values[LINES]);
  for (int l = 0; l < line_total; l++)
    read_count(feed, l, kind, values[l]);
endtask

task automatic expect_count_change(int feed, int kind, longint unsigned previous[LINES], longint unsigned change,
                                   string name);
  for (int l = 0; l < line_total; l++)
    expect_count(feed, l, kind, previous[l] + change, name);
endtask

task automatic expect_free_space(int feed, int blocks, int descriptors, string name);
  expect_register(feed, STATUS_ADDRESS, 64'h7_FFF0, {45'd0, 7'(descriptors), 8'(blocks), 4'h0}, name);
endtask

task automatic wait_lines_idle();
  while (!lines_empty())
    @(posedge clk_line);
endtask

// resets

task automatic assert_resets(bit core, bit line);
  reference_loose(core);
  if (core)
    shadow_reset();
  reset_start_ns = $realtime;
  if (core)
    rst_core_n = 1'b0;
  if (line)
    rst_line_n = 1'b0;
endtask

// a host word sampled at the first core edge after rst_core_n rises must be ignored
task automatic release_core_with_access(int tag);
  do
    @(posedge clk_core);
  while ($realtime + HOST_DRIVE_NS + 0.1 - reset_start_ns < RESET_MIN_NS);
  #(HOST_DRIVE_NS);
  host_valid = 1'b1;
  host_last = 1'b1;
  host_data = request_header(8'h01, tag, TOP, 12'h000);
  #(0.1);
  rst_core_n = 1'b1;
  @(posedge clk_core);
  #(HOST_DRIVE_NS);
  host_valid = 1'b0;
  host_last = 1'b0;
  host_data = 64'd0;
endtask

// a frame whose sop the first line edge after the later reset rises samples is dropped
// whole, and the next one, from the ninth line cycle, must be taken
task automatic release_line_with_frames(int feed, longint unsigned number, bit taken);
  do
    @(posedge clk_line);
  while ($realtime + 1.5 * LINE_DRIVE_NS - reset_start_ns < RESET_MIN_NS);
  #(LINE_DRIVE_NS / 2.0);
  for (int l = 0; l < line_total; l++)
    line_queue[LINES * feed + l].delete();
  add_frame(feed, 0, 0, number, MIN_UDP_LENGTH);
  add_frame(feed, 0, 0, number + 1, MIN_UDP_LENGTH);
  forbidden[sequence_key(feed, 0, number)] = 1;
  if (taken)
    required[sequence_key(feed, 0, number + 1)] = 1;
  #(LINE_DRIVE_NS);
  rst_core_n = 1'b1;
  rst_line_n = 1'b1;
endtask

task automatic expect_no_reply(int tag, int cycles);
  wait_core(cycles);
  for (int i = 0; i < replies.size(); i++)
    if (replies[i].header[55:48] == tag[7:0])
      fail($sformatf("a request sent in the first cycle after the core reset was answered (tag %0d)", tag));
endtask

task automatic settle_and_resync(int feed_mask, bit reconfigure, int gap_limit);
  logic [63:0] data;
  drain(8000);
  wait_core(gap_limit + 64);
  for (int f = 0; f < feed_total; f++) begin
    if (!feed_mask[f])
      continue;
    if (reconfigure)
      cfg_write(f, GAP_LIMIT_ADDRESS, gap_limit);
    write_session(f, 0, 1'b1);
    reference_strict(f);
  end
endtask

task automatic test_resets();
  int busy_feeds = 8;
  int unsigned start_wait;
  int phase;
  longint unsigned next[FEEDS];
  bit core;
  bit line;
  int tag;
  logic [63:0] data;

  // random start: the host and out_ready move before the first reset
  start_wait = 20 + random_below(60);
  rst_core_n = 1'b1;
  rst_line_n = 1'b1;
  for (int i = 0; i < int'(start_wait); i++) begin
    @(posedge clk_core);
    #(HOST_DRIVE_NS);
    host_valid = 1'(random_below(2));
    host_last = 1'(random_below(2));
    host_data = {random_below(32'hFFFF_FFFF), random_below(32'hFFFF_FFFF)};
    out_ready = 1'(random_below(2));
  end
  host_valid = 1'b0;
  host_last = 1'b0;
  out_ready = 1'b1;
  assert_resets(1, 1);
  #(RESET_MIN_NS);
  rst_core_n = 1'b1;
  rst_line_n = 1'b1;
  monitor_on = 1;
  wait_core(16);
  settle_and_resync(8'hFF, 1, 300);
  for (int f = 0; f < feed_total; f++)
    next[f] = feed_base(f);

  // line reset alone, core reset alone and both, each at a different phase of the crossing
  for (phase = 0; phase < 8; phase++) begin
    core = (phase >= 3);
    line = (phase < 3) || (phase >= 6);
    for (int f = 0; f < busy_feeds; f++)
      for (int l = 0; l < line_total; l++)
        queue_line(f, l, 0, next[f], 24, MIN_UDP_LENGTH, l);
    wait_line(60 + random_below(8));
    #(LINE_DRIVE_NS + 0.1 + (phase % 3) * core_period_ns + 0.01 * random_below(80));
    assert_resets(core, line);
    tag = 200 + phase;
    if (line) begin
      release_line_with_frames(0, next[0] + 24, !core);
      if (!core)
        cfg_read(TOP, 12'h000, data);
    end else begin
      release_core_with_access(tag);
      expect_no_reply(tag, 40);
    end
    wait_core(8);
    for (int f = 0; f < feed_total; f++)
      next[f] = next[f] + 300;
    settle_and_resync(8'hFF, core, 300);

    // a six-word packet per feed behind out_ready low, so that the packers queue words
    for (int f = 0; f < busy_feeds; f++) begin
      for (int l = 0; l < line_total; l++) begin
        add_idle(f, l, 2 * l);
        add_frame(f, l, 0, next[f], udp_for_words(12));
      end
      next[f] = next[f] + 1;
    end
    stall_output(80);

    // traffic in order after the resync
    for (int f = 0; f < busy_feeds; f++) begin
      for (int l = 0; l < line_total; l++)
        queue_line(f, l, 0, next[f], 6, MIN_UDP_LENGTH, 2 * l);
      next[f] = next[f] + 6;
    end
    drain();
  end

  // both resets at the minimum length while the block is idle, then traffic in order
  assert_resets(1, 1);
  #(RESET_MIN_NS);
  rst_core_n = 1'b1;
  rst_line_n = 1'b1;
  wait_core(16);
  settle_and_resync(8'hFF, 1, 300);
  for (int f = 0; f < feed_total; f++)
    for (int l = 0; l < line_total; l++)
      queue_line(f, l, 0, next[f], 6, MIN_UDP_LENGTH, l);
  stall_on_beat(20);
  drain();

  line_reset_sweep(RESET_SWEEP_STEPS);
endtask

task automatic stall_output(int cycles);
  @(posedge clk_core);
  #(HOST_DRIVE_NS);
  out_ready = 1'b0;
  wait_core(cycles);
  #(HOST_DRIVE_NS);
  out_ready = 1'b1;
endtask

// out_ready falls under a beat that is already valid
task automatic stall_on_beat(int cycles);
  for (int cycle = 0; cycle < 2000; cycle++) begin
    @(posedge clk_core);
    #(HOST_DRIVE_NS);
    if (out_valid) begin
      out_ready = 1'b0;
      wait_core(cycles);
      #(HOST_DRIVE_NS);
      out_ready = 1'b1;
      return;
    end
  end
  fail("no beat on out_ to stall");
endtask

// Every line leads its own session with a three-block copy, and each step moves the line reset
// one core cycle later across the first block boundary.
task automatic line_reset_sweep(int steps);
  longint unsigned number;
  for (int s = 0; s < line_total; s++)
    write_every_feed(s);
  number = 64'd90_000;
  for (int step = 0; step < steps; step++) begin
    @(posedge clk_line);
    for (int f = 0; f < feed_total; f++)
      for (int l = 0; l < line_total; l++)
        add_frame(f, l, l, number, udp_for_words(40));
    wait_line(RESET_SWEEP_LEAD);
    #(LINE_DRIVE_NS + 0.1 + step * core_period_ns);
    assert_resets(0, 1);
    for (int i = 0; i < top_line_total; i++)
      line_queue[i].delete();
    #(RESET_MIN_NS);
    rst_line_n = 1'b1;
    drain();
    for (int f = 0; f < feed_total; f++)
      expect_free_space(f, BLOCKS, DESCRIPTORS, $sformatf("STATUS after a line reset %0d core cycles into the sweep", step));
    number++;
  end

  // A block that a reset failed to return still counts as free, so only filling every block
  // shows it. Twenty four-block packets per tile meet out_ready low, the last of each session
  // is refused, and a lagging line brings that number again once the store drains.
  for (int f = 0; f < feed_total; f++) begin
    reference_strict(f);
    for (int l = 0; l < line_total; l++)
      queue_line(f, l, l, number, 5, udp_for_words(56), 0);
    for (int l = 0; l < line_total; l++)
      queue_line(f, (l + 1) % LINES, l, number + 4, 1, udp_for_words(56), 200);
  end
  stall_output(800);
  drain();
  for (int f = 0; f < feed_total; f++)
    expect_free_space(f, BLOCKS, DESCRIPTORS, "STATUS after the store was filled behind the sweep");

  store_to_last_block();
  reset_end_sweep();
endtask

// A block that a line reset failed to return is missed only when every block is taken. The
// last tile holds in-order packets of 62 blocks behind out_ready low, and one-block packets then
// take the last blocks until the rest are refused. A lagging line brings the refused numbers
// again. One tile is enough, since every tile had the same sweep, and it keeps the drain short.
task automatic store_to_last_block();
  int feed = feed_total - 1;
  int packets[LINES] = '{4, 4, 3, 3};
  int tail = 8;
  longint unsigned number[LINES];
  for (int l = 0; l < line_total; l++) begin
    write_session(feed, l, 1'b1);
    have_last[slot_of(feed, l)] = 0;
    number[l] = 64'd70_000 + 64'd1000 * l;
  end
  @(posedge clk_core);
  #(HOST_DRIVE_NS);
  out_ready = 1'b0;
  for (int l = 0; l < line_total; l++) begin
    add_frame(feed, l, l, number[l], MIN_UDP_LENGTH);
    for (int i = 1; i <= packets[l]; i++)
      add_frame(feed, l, l, number[l] + i, udp_for_words(56));
    number[l] += packets[l] + 1;
  end
  add_frame(feed, 3, 3, number[3], udp_for_words(30));
  number[3]++;
  wait_lines_idle();
  wait_core(60);
  for (int i = 0; i < tail; i++)
    add_frame(feed, 0, 0, number[0] + i, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(60);
  #(HOST_DRIVE_NS);
  out_ready = 1'b1;
  wait_core(600);
  for (int i = 0; i < tail; i++)
    add_frame(feed, 1, 0, number[0] + i, MIN_UDP_LENGTH);
  number[0] += tail;
  drain();
  for (int l = 0; l < line_total; l++)
    expect_register(feed, 12'h040 + l, '1, number[l], "EXPECTED after the store was filled to its last block");
  expect_free_space(feed, BLOCKS, DESCRIPTORS, "STATUS after the store was filled to its last block");
endtask

// Feed f brings two minimum frames back to back on line f, so that the second copy's end record
// is read while the first copy's report still waits for its slot. The line reset moves by one
// core cycle per step across the second copy's end. A copy whose packet left clean counts no
// bad end and every other answered copy counts one.
task automatic reset_end_sweep();
  longint unsigned number;
  longint unsigned firsts[LINES];
  longint unsigned bad[LINES];
  longint unsigned firsts_after;
  longint unsigned bad_after;
  int clean_before[LINES];
  int want;
  number = 64'd95_000;
  for (int position = 12; position <= 22; position++)
    for (int phase = 0; phase < 3; phase++) begin
      for (int f = 0; f < line_total; f++) begin
        write_session(f, 0, 1'b1);
        have_last[slot_of(f, 0)] = 0;
        read_count(f, f, COUNT_FIRST, firsts[f]);
        read_count(f, f, COUNT_BAD_END, bad[f]);
        clean_before[f] = feed_clean[f];
      end
      @(posedge clk_line);
      for (int f = 0; f < line_total; f++) begin
        add_frame(f, f, 0, number, MIN_UDP_LENGTH);
        add_frame(f, f, 0, number + 1, MIN_UDP_LENGTH);
      end
      wait_line(position);
      #(LINE_DRIVE_NS + 0.1 + phase * core_period_ns);
      assert_resets(0, 1);
      for (int i = 0; i < top_line_total; i++)
        line_queue[i].delete();
      #(RESET_MIN_NS);
      rst_line_n = 1'b1;
      drain();
      for (int f = 0; f < line_total; f++) begin
        read_count(f, f, COUNT_FIRST, firsts_after);
        read_count(f, f, COUNT_BAD_END, bad_after);
        want = int'(firsts_after - firsts[f]) - (feed_clean[f] - clean_before[f]);
        if (bad_after - bad[f] != want)
          fail($sformatf("feed %0d line %0d: reset %0d line and %0d core cycles after the first sop, %0d copies answered, %0d packets clean, %0d bad ends",
                         f, f, position, phase, firsts_after - firsts[f], feed_clean[f] - clean_before[f],
                         bad_after - bad[f]));
      end
      number += 2;
    end
  for (int f = 0; f < feed_total; f++)
    reference_strict(f);
endtask

// runs

task automatic test_workload();
  int frames;
  longint unsigned words;
  longint unsigned cycles;
  real start_ns;

  frames = 150;
  void'($value$plusargs("frames=%d", frames));
  power_on();
  configure_feeds(8'hFF, 1);
  wait_core(32);

  // every line of every feed starts in the same line cycle, with skew between copies
  @(posedge clk_line);
  counting_offered = 1;
  line_counting = 1;
  start_ns = $realtime;
  for (int f = 0; f < feed_total; f++)
    for (int l = 0; l < line_total; l++)
      queue_line(f, l, 0, feed_base(f), frames, MIN_UDP_LENGTH, (l == 0) ? 0 : (f + l) % 4);
  drain();
  line_counting = 0;
  counting_offered = 0;
  $display("full-load window from %0.0f ns to %0.0f ns", start_ns, $realtime);

  words = 0;
  cycles = 0;
  for (int i = 0; i < top_line_total; i++) begin
    words += line_words_driven[i];
    cycles += line_last_cycle[i] - line_first_cycle[i] + 1;
  end
  offered_count = offered.size();
  $display("FIGURE offered_load_pct %0d", (words * 100) / cycles);
  $display("FIGURE delivered_pct %0d", (offered_count == 0) ? 0 : (delivered_count * 100) / offered_count);
  if (delivered_count != offered_count)
    fail($sformatf("%0d numbers offered, %0d delivered", offered_count, delivered_count));
endtask

task automatic test_idle();
  real start_ns;
  power_on();
  configure_feeds(8'hFF, 1);
  wait_core(64);
  start_ns = $realtime;
  #(3000.0);
  $display("idle window from %0.0f ns to %0.0f ns", start_ns, $realtime);
  if (packets_delivered != 0)
    fail("packets delivered with no traffic");
  for (int f = 0; f < feed_total; f += 7)
    expect_register(f, STATUS_ADDRESS, 64'h7_FFFF, {45'd0, 7'd64, 8'd64, 4'hF}, "STATUS when idle");
  for (int i = 0; i < 3; i++) begin
    expect_register(0, 12'h000, 64'h1_FFFF_FFFF, {31'd0, 1'b1, session_ident(0, 0)}, "SESSION_ID when idle");
    expect_register(0, CONTROL_ADDRESS, 64'hFFFF_000F, {32'd0, UDP_PORT_RESET, 12'd0, 4'hF}, "CONTROL when idle");
    wait_core(40 * i);
  end
endtask

task automatic test_partial();
  int busy_feeds = 2;
  int max_gap = 3;
  real start_ns;
  power_on();
  configure_feeds(8'hFF, 1);
  wait_core(32);

  @(posedge clk_line);
  start_ns = $realtime;
  for (int f = 0; f < busy_feeds; f++)
    for (int l = 0; l < line_total; l++)
      queue_line(f, l, 0, feed_base(f), 110, MIN_UDP_LENGTH, l);
  drain();
  $display("partial-load window from %0.0f ns to %0.0f ns", start_ns, $realtime);

  // quiet lines wake for a first frame after a long idle, then after 1, 2 and 3 idle cycles
  for (int f = 2; f < feed_total; f++)
    for (int l = 0; l < line_total; l++)
      for (int gap = 1; gap <= max_gap; gap++)
        queue_line(f, l, 0, feed_base(f) + 4 * gap, 4, MIN_UDP_LENGTH, (gap == 1) ? l : 0, gap);
  drain();

  paused_tails(0, feed_base(0) + 110);
endtask

// line 0 pauses for 40 line cycles after word 6 of a copy. From the second round on, line 1
// brings the next number during that pause and then pauses for 120 line cycles itself, so a
// tail that waits for the next packet shows against the 64-cycle bound.
task automatic paused_tails(int feed, longint unsigned number);
  int sizes[3] = '{30, 46, 12};
  int pause_points[3] = '{12, 12, 11};
  for (int round = 0; round < 3; round++) begin
    add_frame(feed, 0, 0, number, udp_for_words(sizes[round]), END_CLEAN, 0, FAULT_NONE, pause_points[round], 40);
    if (round != 0) begin
      add_idle(feed, 1, pause_points[round] + 4);
      add_frame(feed, 1, 0, number + 1, udp_for_words(20), END_CLEAN, 0, FAULT_NONE, 9, 120);
      number++;
    end
    number++;
    drain();
  end
endtask

task automatic test_lag();
  longint unsigned value;
  longint unsigned first;
  longint unsigned second;
  power_on();
  configure_feeds(8'hFF, 1);
  wait_core(32);

  // lines 1 to 3 lag line 0 by exactly one frame
  for (int f = 0; f < feed_total; f++)
    for (int l = 0; l < line_total; l++)
      queue_line(f, l, 0, feed_base(f), 60, MIN_UDP_LENGTH, (l == 0) ? 0 : MIN_FRAME_WORDS);
  drain();

  // line 3 lags by more than a window, so its copies are too late for their slots
  for (int l = 0; l < line_total; l++)
    queue_line(1, l, 0, feed_base(1) + 100, 50, MIN_UDP_LENGTH, (l == 3) ? 40 * MIN_FRAME_WORDS : l);
  drain();
  for (int l = 0; l < line_total; l++)
    expect_count(1, l, COUNT_MISMATCH, 0, "mismatches");
  expect_count(1, 3, COUNT_FIRST, 0, "first copies");

  // lines 1 and 3 take numbers of session 0 that line 0 repeats a few line cycles later,
  // while line 2 brings session 1 in order, so line 0's stale in-order flag meets line 2
  write_session(0, 1, 1'b1);
  first = feed_base(0) + 60;
  second = 7000;
  for (int skew = 0; skew < 3; skew++) begin
    for (int l = 0; l < line_total; l++)
      if (l == 2)
        queue_line(0, l, 1, second, 12, MIN_UDP_LENGTH, skew);
      else
        queue_line(0, l, 0, first, 12, MIN_UDP_LENGTH, (l == 0) ? skew : 0);
    first += 12;
    second += 12;
    drain();
  end

  // three held numbers of session 0 meet an in-order number of session 1 in every round
  for (int round = 0; round < 10; round++) begin
    add_frame(0, 0, 0, first + 1 + 3 * round, MIN_UDP_LENGTH);
    add_frame(0, 1, 0, first + 2 + 3 * round, MIN_UDP_LENGTH);
    add_frame(0, 3, 0, first + 3 + 3 * round, MIN_UDP_LENGTH);
    add_frame(0, 2, 1, second + round, MIN_UDP_LENGTH);
  end
  add_frame(0, 0, 0, first, MIN_UDP_LENGTH);
  drain();
  expect_register(0, 12'h040, '1, first + 31, "EXPECTED after the held run");
endtask

task automatic test_aligned();
  int busy_feeds = 4;
  int count;
  power_on();
  configure_feeds(8'h0F, 1);
  wait_core(32);

  // the maximum frame is 190 words, the longest that the format allows
  for (int f = 0; f < busy_feeds; f++)
    for (int l = 0; l < line_total; l++) begin
      queue_line(f, l, 0, feed_base(f), 30, udp_for_words(14), 0);
      queue_line(f, l, 0, feed_base(f) + 30, 3, MAX_UDP_LENGTH, 0);
    end
  drain();
  count = 33;
  for (int f = 0; f < busy_feeds; f++)
    for (int l = 0; l < line_total; l++)
      expect_count(f, l, COUNT_MISMATCH, 0, "mismatches");
  expect_count(0, 0, COUNT_FIRST, count, "first copies");
  for (int l = 1; l < line_total; l++)
    expect_count(0, l, COUNT_LATE, count, "late copies");

  // copies end up to two line cycles apart in every order, so that a later copy's compare
  // falls in each cycle around the first copy's hash write
  for (int round = 0; round < 3; round++) begin
    for (int f = 0; f < busy_feeds; f++)
      for (int l = 0; l < line_total; l++)
        queue_line(f, l, 0, feed_base(f) + 33 + 16 * round, 16, (f + round) % 2 ? udp_for_words(9) : MIN_UDP_LENGTH,
                   (l * (f + round + 1)) % 3);
    drain();
  end

  // a first copy that ends bad in the same cycle as three clean ones
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, feed_base(0) + 81, MIN_UDP_LENGTH, (l == 0) ? END_MAC_ERROR : END_CLEAN);
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, feed_base(0) + 82, udp_for_words(20));
  drain();
  for (int f = 0; f < busy_feeds; f++)
    for (int l = 0; l < line_total; l++)
      expect_count(f, l, COUNT_MISMATCH, 0, "mismatches of copies a line cycle apart");
  expect_count(0, 0, COUNT_BAD_END, 1, "bad ends");
endtask

task automatic step_frames(int feed, longint unsigned number, int words, end_kind_t kind0, end_kind_t kind3,
                           int late_skew);
  add_frame(feed, 0, 0, number, udp_for_words(words), kind0);
  for (int l = 1; l < line_total; l++) begin
    add_idle(feed, l, late_skew);
    add_frame(feed, l, 0, number, udp_for_words(words), (l == 3) ? kind3 : END_CLEAN);
  end
  drain();
endtask

task automatic test_errors();
  longint unsigned n;
  power_on();
  configure_feeds(8'h03, 1);
  wait_core(32);
  n = feed_base(0);

  // bad ends of the first copy, each followed by clean copies on lines 1 to 3
  step_frames(0, n, 30, END_CLEAN, END_CLEAN, 4);
  step_frames(0, n + 1, 30, END_MAC_ERROR, END_CLEAN, 4);
  step_frames(0, n + 2, 30, END_CLEAN, END_CLEAN, 4);
  step_frames(0, n + 3, 30, END_TRUNCATED, END_CLEAN, 4);
  step_frames(0, n + 4, 8, END_TRUNCATED, END_CLEAN, 4);
  step_frames(0, n + 5, 30, END_LONG, END_CLEAN, 4);
  step_frames(0, n + 6, 30, END_CLEAN, END_MAC_ERROR, 4);
  step_frames(0, n + 7, 8, END_MAC_ERROR, END_CLEAN, 4);
  step_frames(0, n + 8, 8, END_CLEAN, END_CLEAN, 4);

  step_frames(0, n + 9, 30, END_OVERLONG, END_CLEAN, 4);

  // a burst of runt frames and a frame that ends before its body, all header drops
  for (int l = 0; l < line_total; l++) begin
    if (l == 2) begin
      for (int i = 0; i < 6; i++)
        add_frame(0, l, 0, n + 10, MIN_UDP_LENGTH, END_RUNT);
      add_frame(0, l, 0, n + 10, MIN_UDP_LENGTH, END_NO_BODY);
    end
    if (l == 3)
      add_frame(0, l, 0, n + 10, MIN_UDP_LENGTH, END_CUT);
    queue_line(0, l, 0, n + 10, 3, MIN_UDP_LENGTH, 0);
  end
  drain();
  expect_count(0, 2, COUNT_HEADER_DROP, 7, "header drops of runt and bodiless frames");

  expect_count(0, 0, COUNT_BAD_END, 6, "bad ends");
  expect_count(0, 1, COUNT_BAD_END, 0, "bad ends");
  expect_count(0, 3, COUNT_BAD_END, 1, "bad ends");
  for (int l = 0; l < line_total; l++)
    expect_count(0, l, COUNT_MISMATCH, 0, "mismatches");

  // header drops on line 1 while the other lines deliver
  n = feed_base(1);
  for (int l = 0; l < line_total; l++)
    if (l != 1)
      queue_line(1, l, 0, n, 5, MIN_UDP_LENGTH, l);
  add_frame(1, 1, 0, n, MIN_UDP_LENGTH, END_CLEAN, 0, FAULT_ETHERTYPE);
  add_frame(1, 1, 0, n + 1, MIN_UDP_LENGTH, END_CLEAN, 0, FAULT_PORT);
  add_frame(1, 1, 0, n + 2, MIN_UDP_LENGTH, END_CLEAN, 0, FAULT_SESSION);
  add_frame(1, 1, 0, n + 3, MIN_UDP_LENGTH, END_EARLY);
  add_frame(1, 1, 0, n + 4, MIN_UDP_LENGTH);
  drain();
  expect_count(1, 1, COUNT_HEADER_DROP, 4, "header drops");
  expect_count(1, 0, COUNT_HEADER_DROP, 0, "header drops");

  truncated_held(feed_base(0) + 13);
endtask

// A first copy truncated after 1 to 6 body words on each line is held behind a missing
// number, so the egress reads its words only once the copy has ended. The next line then
// brings the missing number and a clean copy of the held one.
task automatic truncated_held(longint unsigned number);
  longint unsigned bad[LINES];
  int other;
  read_line_counts(0, COUNT_BAD_END, bad);
  for (int l = 0; l < line_total; l++)
    for (int words = 1; words <= 6; words++) begin
      other = (l + 1) % LINES;
      add_frame(0, l, 0, number + 1, udp_for_words(words + 8), END_TRUNCATED);
      add_idle(0, other, words + 16);
      add_frame(0, other, 0, number, MIN_UDP_LENGTH);
      add_frame(0, other, 0, number + 1, udp_for_words(words + 8));
      drain();
      number += 2;
    end
  expect_count_change(0, COUNT_BAD_END, bad, 6, "bad ends after truncated held copies");
  expect_free_space(0, BLOCKS, DESCRIPTORS, "STATUS after truncated held copies");
endtask

task automatic test_gaps();
  int busy_feeds = 4;
  int numbers = 10;
  int sessions = 2;
  int stretches = 3;
  longint unsigned n;
  longint unsigned losses[LINES];
  logic [63:0] data;
  logic [63:0] tile_before;

  power_on();
  configure_feeds(8'h0F, 2);
  wait_core(32);

  // a gap that the lagging line 3 fills after three numbers are held
  n = feed_base(0);
  for (int l = 0; l < line_total; l++)
    for (int i = 0; i < numbers; i++) begin
      if (i == 0)
        add_idle(0, l, (l == 3) ? 30 : 0);
      if (l == 3 || i != 3)
        add_frame(0, l, 0, n + i, MIN_UDP_LENGTH);
    end
  drain();

  // a gap that no line fills is declared lost by the timer
  cfg_write(0, GAP_LIMIT_ADDRESS, 300);
  n = feed_base(0) + 20;
  for (int l = 0; l < line_total; l++)
    for (int i = 0; i < numbers; i++)
      if (i != 3)
        add_frame(0, l, 1, n + i, MIN_UDP_LENGTH);
  while (!lines_empty())
    @(posedge clk_line);
  reference_gap_expiry(0, 1);
  drain();
  for (int l = 0; l < line_total; l++)
    expect_count(0, l, COUNT_LOSS, 1, "loss events");
  expect_register(0, TILE_COUNT_ADDRESS, 64'hFFFF_0000_0000, 64'h1_0000_0000, "gap expiries");

  // an expiry with nothing held keeps the expected value, so a copy that a slow line
  // delivers after the outage is late and only a number above it is adopted
  write_session(0, 2, 1'b1);
  n = feed_base(0) + 200;
  read_line_counts(0, COUNT_LOSS, losses);
  cfg_read(0, TILE_COUNT_ADDRESS, tile_before);
  add_frame(0, 2, 2, n, MIN_UDP_LENGTH);
  add_idle(0, 0, 20);
  add_frame(0, 0, 2, n + WINDOW + 8, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(300 + 200);
  reference_gap_expiry(0, 2);
  add_frame(0, 3, 2, n, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(100);
  for (int l = 0; l < line_total; l++)
    queue_line(0, l, 2, n + WINDOW + 9, 4, MIN_UDP_LENGTH, l);
  drain();
  expect_register(0, 12'h042, '1, n + WINDOW + 13, "EXPECTED after re-adoption");
  expect_count_change(0, COUNT_LOSS, losses, 0, "loss events after an expiry with nothing held");
  expect_register(0, TILE_COUNT_ADDRESS, 64'hFFFF_0000, tile_before + 64'h1_0000, "beyond-window arrivals");

  // a store full beyond the reserve still takes the in-order number, a maximum frame here
  write_session(0, 3, 1'b1);
  cfg_write(0, GAP_LIMIT_ADDRESS, 20000);
  n = feed_base(0) + 300;
  cfg_read(0, TILE_COUNT_ADDRESS, tile_before);
  add_frame(0, 0, 3, n, MIN_UDP_LENGTH);
  add_idle(0, 0, 1800);
  add_frame(0, 0, 3, n + 1, MAX_UDP_LENGTH);
  add_idle(0, 1, 30);
  for (int i = 2; i <= 20; i++) begin
    add_frame(0, 0, 3, n + i, udp_for_words(70));
    add_frame(0, 1, 3, n + i, udp_for_words(70));
  end
  do
    @(posedge clk_line);
  while (line_requests.size() != 0 || line_queue[1].size() != 0);
  wait_core(40);
  expect_free_space(0, 12, 51, "STATUS with thirteen packets of four blocks held");
  drain();
  expect_register(0, TILE_COUNT_ADDRESS, 64'hFFFF, tile_before + 6, "refused held packets");
  expect_register(0, 12'h043, '1, n + 21, "EXPECTED after the store drained");
  expect_free_space(0, 64, 64, "STATUS after the store drained");
  cfg_write(0, GAP_LIMIT_ADDRESS, 300);

  // the store fills behind gaps in two sessions until the reserve refuses held packets,
  // and the lagging line 3 delivers the missing and refused numbers
  n = feed_base(1);
  for (int l = 0; l < line_total; l++) begin
    if (l == 3)
      add_idle(1, l, 70 * MIN_FRAME_WORDS);
    for (int i = 0; i < numbers + 21; i++)
      for (int s = 0; s < sessions; s++)
        if (l == 3 || i != 1)
          add_frame(1, l, s, n + i, MIN_UDP_LENGTH);
  end
  drain();
  cfg_read(1, TILE_COUNT_ADDRESS, data);
  if (data[15:0] == 0)
    fail("no held packet was refused with the store full");

  // long stretches of out_ready low at full line rate on three feeds
  for (int l = 0; l < line_total; l++)
    queue_line(0, l, 0, feed_base(0) + numbers, 120, MIN_UDP_LENGTH, l);
  for (int f = 2; f < busy_feeds; f++)
    for (int l = 0; l < line_total; l++)
      queue_line(f, l, 0, feed_base(f), 120, MIN_UDP_LENGTH, l);
  for (int stretch = 0; stretch < stretches; stretch++) begin
    wait_core(300);
    @(posedge clk_core);
    #(HOST_DRIVE_NS);
    out_ready = 1'b0;
    wait_core(700);
    #(HOST_DRIVE_NS);
    out_ready = 1'b1;
  end
  drain();

  stored_run(3, 1, feed_base(3) + 5000);
  test_store_limits();
  paced_feeds(4, 40_000);
endtask

// three maximum frames are held on lines 0 to 2 until line 3 brings the missing number, and
// the run then leaves with no other feed active
task automatic stored_run(int feed, int session, longint unsigned number);
  add_frame(feed, 0, session, number, MIN_UDP_LENGTH);
  drain();
  for (int l = 0; l < 3; l++) begin
    add_frame(feed, l, session, number + 2 + l, MAX_UDP_LENGTH);
    paced[sequence_key(feed, session, number + 2 + l)] = 1;
  end
  add_idle(feed, 3, 200);
  add_frame(feed, 3, session, number + 1, MIN_UDP_LENGTH);
  drain();
endtask

// Each feed in turn releases a held 40-word packet behind the number that line 3 brings
// late, 30 line cycles after the feed before, so no other feed has a beat ready while it
// leaves. A spine that starts with fewer credits than the packer has entries shows here.
task automatic paced_feeds(int session, longint unsigned number);
  write_every_feed(session);
  for (int f = 0; f < feed_total; f++)
    add_frame(f, 0, session, number, MIN_UDP_LENGTH);
  drain();
  for (int f = 0; f < feed_total; f++) begin
    add_frame(f, 0, session, number + 2, udp_for_words(46));
    paced[sequence_key(f, session, number + 2)] = 1;
    add_idle(f, 3, 60 + 30 * f);
    add_frame(f, 3, session, number + 1, MIN_UDP_LENGTH);
  end
  drain();
endtask

// store limits on every feed

function automatic void add_every_feed(int line, int session, longint unsigned number, int udp_length);
  for (int f = 0; f < feed_total; f++)
    add_frame(f, line, session, number, udp_length);
endfunction

function automatic void idle_every_feed(int line, int cycles);
  for (int f = 0; f < feed_total; f++)
    add_idle(f, line, cycles);
endfunction

// an identifier write restarts the session's numbers
task automatic write_every_feed(int session);
  for (int f = 0; f < feed_total; f++) begin
    write_session(f, session, 1'b1);
    have_last[slot_of(f, session)] = 0;
  end
endtask

task automatic test_store_limits();
  longint unsigned first;
  longint unsigned second;
  longint unsigned third;
  longint unsigned discarded;
  longint unsigned single;
  int run_end;
  int single_place;
  logic [63:0] tile_before;
  logic [63:0] data;
  int held_words[4] = '{40, 23, 40, 150};

  for (int f = 0; f < feed_total; f++)
    cfg_write(f, GAP_LIMIT_ADDRESS, 20000);
  for (int s = 0; s < 5; s++)
    write_every_feed(s);
  first = 5000;
  second = 9000;
  third = 13000;
  single = 17000;
  for (int l = 0; l < line_total; l++)
    for (int s = 0; s < 5; s++)
      add_every_feed(l, s, (s == 0) ? first : (s == 1) ? second : (s == 4) ? single : third, MIN_UDP_LENGTH);
  drain();

  // even offsets held alone
  for (int i = WINDOW; i >= 2; i -= 2)
    add_every_feed(0, 2, third + 1 + i, MIN_UDP_LENGTH);
  idle_every_feed(1, (WINDOW / 2 + 2) * MIN_FRAME_WORDS);
  add_every_feed(1, 2, third + 1, MIN_UDP_LENGTH);
  for (int i = 1; i < WINDOW; i += 2)
    add_every_feed(1, 2, third + 1 + i, MIN_UDP_LENGTH);
  drain();
  expect_register(0, 12'h042, '1, third + WINDOW + 2, "EXPECTED after even offsets were held");
  write_every_feed(3);
  for (int l = 0; l < line_total; l++)
    add_every_feed(l, 3, third + WINDOW + 1, MIN_UDP_LENGTH);
  drain();
  third = third + WINDOW + 2;
  cfg_read(0, TILE_COUNT_ADDRESS, tile_before);

  // every offset held, then the reserve
  // 32 + 1 + 1 + 18 held packets leave exactly the reserve, so session 1's next held number
  // is refused and only line 3 brings it
  add_every_feed(2, 2, third + 1, MIN_UDP_LENGTH);
  add_every_feed(3, 3, third + 1, MIN_UDP_LENGTH);
  for (int i = WINDOW; i >= 1; i--)
    add_every_feed(0, 0, first + 1 + i, MIN_UDP_LENGTH);
  idle_every_feed(1, (WINDOW + 2) * MIN_FRAME_WORDS);
  for (int i = 1; i <= 19; i++)
    add_every_feed(1, 1, second + 1 + i, MIN_UDP_LENGTH);
  idle_every_feed(2, 40);
  add_every_feed(2, 0, first + 2 + WINDOW, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(60);
  for (int f = 0; f < feed_total; f++)
    expect_free_space(f, 12, 12, "STATUS with 52 packets held");
  expect_register(0, TILE_COUNT_ADDRESS, 64'hFFFF_FFFF, tile_before + 64'h1_0001,
                  "TILE_COUNT after a refused held packet and a beyond-window arrival");

  // runs meeting at the release
  // an in-order number of session 4 is decided while session 1's run waits, so it leaves after that run
  keeping_order = 1;
  delivered_keys.delete();
  add_every_feed(2, 0, first + 1, MIN_UDP_LENGTH);
  add_every_feed(3, 1, second + 1, MIN_UDP_LENGTH);
  idle_every_feed(0, MIN_FRAME_WORDS);
  add_every_feed(0, 4, single + 1, MIN_UDP_LENGTH);
  add_every_feed(0, 2, third, MIN_UDP_LENGTH);
  idle_every_feed(1, 2 * MIN_FRAME_WORDS);
  add_every_feed(1, 3, third, MIN_UDP_LENGTH);
  idle_every_feed(3, 40);
  add_every_feed(3, 1, second + 20, MIN_UDP_LENGTH);
  add_every_feed(3, 0, first + 2 + WINDOW, MIN_UDP_LENGTH);
  drain();
  keeping_order = 0;
  for (int f = 0; f < feed_total; f++) begin
    run_end = -1;
    single_place = -1;
    foreach (delivered_keys[i]) begin
      if (delivered_keys[i] == sequence_key(f, 1, second + 19))
        run_end = i;
      if (delivered_keys[i] == sequence_key(f, 4, single + 1))
        single_place = i;
    end
    if (run_end < 0 || single_place < run_end)
      fail($sformatf("feed %0d: a packet released after a waiting run left at place %0d, the run ended at place %0d",
                     f, single_place, run_end));
  end
  expect_register(0, 12'h040, '1, first + 3 + WINDOW, "EXPECTED after a run of 33");
  expect_register(0, 12'h041, '1, second + 21, "EXPECTED after a run of 19 and the refused number");
  expect_register(0, 12'h042, '1, third + 2, "EXPECTED after a run of 2");
  expect_register(0, 12'h043, '1, third + 2, "EXPECTED after a run of 2");
  expect_free_space(0, 64, 64, "STATUS after the runs left");

  // discard of multi-block packets in mid-write
  write_every_feed(2);
  discarded = 7000;
  for (int l = 0; l < line_total; l++)
    add_every_feed(l, 2, discarded, MIN_UDP_LENGTH);
  drain();
  for (int i = 0; i < 4; i++) begin
    add_every_feed(0, 2, discarded + 2 + i, udp_for_words(held_words[i]));
    add_every_feed(1, 1, second + 22 + i, udp_for_words(held_words[3 - i]));
  end
  wait_line(8 + held_words[0] + held_words[1] + held_words[2] + 20);
  write_every_feed(2);
  wait_lines_idle();
  wait_core(100);

  // space given back beside held packets
  for (int l = 0; l < line_total; l++)
    for (int f = 0; f < feed_total; f++)
      queue_line(f, l, 3, third + 2, 6, udp_for_words(held_words[l]), l);
  idle_every_feed(2, 6 * 150);
  add_every_feed(2, 1, second + 21, MIN_UDP_LENGTH);
  drain();
  expect_register(0, 12'h041, '1, second + 26, "EXPECTED after the held packets beside a discard");
  expect_free_space(0, 64, 64, "STATUS once the discarded packets have ended");
  for (int l = 0; l < line_total; l++)
    for (int f = 0; f < feed_total; f++)
      queue_line(f, l, 2, discarded + 100, 4, udp_for_words(held_words[l]), l);
  drain();

  // store full behind out_ready low, with two packets of session 2 held from before
  add_every_feed(1, 2, discarded + 105, MIN_UDP_LENGTH);
  add_every_feed(1, 2, discarded + 106, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(40);
  write_every_feed(3);
  first = 30000;
  cfg_read(0, TILE_COUNT_ADDRESS, tile_before);
  for (int l = 0; l < line_total; l++)
    for (int f = 0; f < feed_total; f++)
      queue_line(f, l, 3, first, 72, MIN_UDP_LENGTH, (l == 0) ? 0 : 900);
  add_every_feed(2, 2, discarded + 104, MIN_UDP_LENGTH);
  @(posedge clk_core);
  #(HOST_DRIVE_NS);
  out_ready = 1'b0;
  while (line_queue[0].size() != 0)
    @(posedge clk_line);
  wait_line(100);

  // refused numbers leave behind a lagging line's copy, so no latency bound applies to them
  foreach (copies[i])
    if (copies[i].session == 3 && copies[i].seq >= first)
      copies[i].timed = 0;
  #(HOST_DRIVE_NS);
  out_ready = 1'b1;
  drain();
  cfg_read(0, TILE_COUNT_ADDRESS, data);
  if (data[15:0] == tile_before[15:0])
    fail("no in-order packet was refused with every block taken");
  expect_register(0, 12'h043, '1, first + 72, "EXPECTED after the store was full");
  expect_register(0, 12'h042, '1, discarded + 107, "EXPECTED after the packets held through the full store");
  for (int f = 0; f < feed_total; f++)
    expect_free_space(f, 64, 64, "STATUS after the full store drained");

  runs_in_one_cycle();
  runs_at_upper_descriptors();
  cfg_write(0, GAP_LIMIT_ADDRESS, 300);
endtask

// Session 5 holds 32 numbers and session 6 holds 9 or 20 more, so that the store holds 41 or
// 52 packets when session 5's missing number arrives. Once session 5's run has left, one more
// held number of session 6 takes the next free descriptor beyond them, and its column moves
// with the feed. Session 6's run then leaves with it.
task automatic runs_at_upper_descriptors();
  longint unsigned first[FEEDS];
  longint unsigned second[FEEDS];
  int held[FEEDS];
  write_every_feed(5);
  write_every_feed(6);
  for (int f = 0; f < feed_total; f++) begin
    held[f] = (f % 2) ? 20 : 9;
    first[f] = 64'd50_000;
    second[f] = 64'd60_000 + (f + 64 - held[f]) % 8;
  end

  // adoptions one at a time, into an empty store
  for (int f = 0; f < feed_total; f++)
    add_frame(f, 0, 5, first[f], MIN_UDP_LENGTH);
  drain();
  for (int f = 0; f < feed_total; f++)
    add_frame(f, 0, 6, second[f], MIN_UDP_LENGTH);
  drain();

  for (int f = 0; f < feed_total; f++) begin
    for (int i = 2; i <= WINDOW + 1; i++)
      add_frame(f, 0, 5, first[f] + i, MIN_UDP_LENGTH);
    for (int i = 2; i <= held[f] + 1; i++)
      add_frame(f, 0, 6, second[f] + i, MIN_UDP_LENGTH);
  end
  wait_lines_idle();
  wait_core(60);
  for (int f = 0; f < feed_total; f++)
    add_frame(f, 1, 5, first[f] + 1, MIN_UDP_LENGTH);
  wait_lines_idle();
  while (expected_backlog() != 0)
    @(posedge clk_core);
  wait_core(100);
  for (int f = 0; f < feed_total; f++)
    add_frame(f, 2, 6, second[f] + held[f] + 2, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(60);
  for (int f = 0; f < feed_total; f++)
    add_frame(f, 3, 6, second[f] + 1, MIN_UDP_LENGTH);
  drain();
  for (int f = 0; f < feed_total; f++) begin
    expect_register(f, 12'h045, '1, first[f] + WINDOW + 2, "EXPECTED after a run of 33");
    expect_register(f, 12'h046, '1, second[f] + held[f] + 3, "EXPECTED after a run beyond the upper descriptors");
    expect_free_space(f, 64, 64, "STATUS after runs at the upper descriptors");
  end
endtask

// Each line holds a run of its own session, and the four missing numbers arrive in one line
// cycle. The run of 20 keeps the release list busy while the next runs are decided.
task automatic runs_in_one_cycle();
  int run_words[LINES] = '{20, 10, 10, 8};
  longint unsigned base[LINES];
  for (int l = 0; l < line_total; l++) begin
    write_every_feed(l);
    base[l] = 64'd40_000 + 64'd1000 * l;
    add_every_feed(l, l, base[l], MIN_UDP_LENGTH);
  end
  drain();
  for (int l = 0; l < line_total; l++)
    for (int i = 2; i < run_words[l] + 2; i++)
      add_every_feed(l, l, base[l] + i, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(60);
  @(posedge clk_line);
  for (int l = 0; l < line_total; l++)
    add_every_feed(l, l, base[l] + 1, MIN_UDP_LENGTH);
  drain();
  for (int l = 0; l < line_total; l++)
    expect_register(0, 12'h040 + l, '1, base[l] + run_words[l] + 2, "EXPECTED after runs decided in one line cycle");
  for (int f = 0; f < feed_total; f++)
    expect_free_space(f, 64, 64, "STATUS after runs decided in one line cycle");
endtask

task automatic test_config();
  int counters = 8;
  int requests = 8;
  logic [63:0] data;
  logic [63:0] pattern;
  int status;
  int first_tag;
  int answered;
  longint unsigned drops;
  longint unsigned n;
  longint unsigned sum[FEEDS];
  longint unsigned most[FEEDS];
  longint unsigned latency;

  power_on();

  // reset values and write-read of every register of tile 0
  for (int s = 0; s < session_total; s++)
    expect_register(0, s, 64'h1_FFFF_FFFF, 64'd0, "SESSION_ID after reset");
  expect_register(0, GAP_LIMIT_ADDRESS, 64'hF_FFFF, GAP_LIMIT_RESET, "GAP_LIMIT after reset");
  expect_register(0, CONTROL_ADDRESS, 64'hFFFF_000F, {32'd0, UDP_PORT_RESET, 12'd0, 4'hF}, "CONTROL after reset");
  expect_register(0, STATUS_ADDRESS, 64'h7_FFFF, {45'd0, 7'd64, 8'd64, 4'hF}, "STATUS after reset");
  for (int s = 0; s < session_total; s++)
    cfg_read(0, 12'h040 + s, data);
  for (int l = 0; l < line_total; l++)
    for (int k = 0; k < counters; k++)
      expect_count(0, l, k, 0, "counter after reset");
  expect_register(0, TILE_COUNT_ADDRESS, 64'hFFFF_FFFF_FFFF, 64'd0, "TILE_COUNT after reset");
  for (int s = 0; s < session_total; s++) begin
    pattern = {31'd0, 1'b1, 32'hA500_0000 ^ (32'h0101_0101 * s)};
    cfg_write(0, s, pattern);
    expect_register(0, s, 64'h1_FFFF_FFFF, pattern, "SESSION_ID written");
  end
  cfg_write(0, GAP_LIMIT_ADDRESS, 64'h5_A5A5);
  expect_register(0, GAP_LIMIT_ADDRESS, 64'hF_FFFF, 64'h5_A5A5, "GAP_LIMIT written");
  cfg_write(0, CONTROL_ADDRESS, {32'd0, 16'h1234, 12'd0, 4'h5});
  expect_register(0, CONTROL_ADDRESS, 64'hFFFF_000F, {32'd0, 16'h1234, 12'd0, 4'h5}, "CONTROL written");
  for (int s = 0; s < session_total; s++)
    write_session(0, s, 1'b0);
  cfg_write(0, GAP_LIMIT_ADDRESS, GAP_LIMIT_RESET);
  write_control(0, 4'hF, UDP_PORT_RESET);

  // identifier writes on every tile
  for (int f = 0; f < feed_total; f++) begin
    for (int s = 0; s < session_total; s++)
      write_session(f, s, 1'b1);
    write_session(f, 0, 1'b0);
    write_session(f, 1, 1'b1);
    for (int s = 0; s < session_total; s++)
      expect_register(f, s, 64'h1_FFFF_FFFF, {31'd0, s != 0, session_ident(f, s)}, "SESSION_ID after writes of others");
    write_session(f, 1, 1'b0);
    expect_register(f, 0, 64'h1_0000_0000, 64'd0, "SESSION_ID enable after a write of another session");
    for (int k = COUNT_FIRST; k <= COUNT_LATENCY_MAX; k++)
      expect_count(f, k % LINES, k, 0, "counter after reset");
  end

  // top registers
  expect_register(TOP, 12'h000, 64'hFF_FFFF, VOTE_WINDOW_RESET, "VOTE_WINDOW after reset");
  expect_register(TOP, 12'h001, 64'hFFFF, 64'd0, "VOTE_THRESHOLD after reset");
  expect_register(TOP, 12'h002, 64'hF, 64'hF, "VOTE_RESULT after reset");
  expect_register(TOP, 12'h003, '1, 64'd0, "REPLY_DROPS after reset");
  cfg_write(TOP, 12'h000, 64'h12_3456);
  expect_register(TOP, 12'h000, 64'hFF_FFFF, 64'h12_3456, "VOTE_WINDOW written");
  cfg_write(TOP, 12'h001, 64'h00A5);
  expect_register(TOP, 12'h001, 64'hFFFF, 64'h00A5, "VOTE_THRESHOLD written");
  cfg_write(TOP, 12'h000, VOTE_WINDOW_RESET);
  cfg_write(TOP, 12'h001, 64'd0);
  cfg_read(TOP, 12'h004, pattern);
  wait_core(100);
  cfg_read(TOP, 12'h004, data);
  if (data <= pattern || data - pattern > 400)
    fail($sformatf("TIMESTAMP read %0d then %0d about 130 cycles later", pattern, data));

  // status codes: no register, bad opcode, wrong lengths
  cfg_access(1'b0, 0, 12'h0FF, 64'd0, data, status);
  if (status != 2)
    fail($sformatf("read of an unused tile address gave status %0d", status));
  cfg_access(1'b0, TOP, 12'h0FF, 64'd0, data, status);
  if (status != 2)
    fail($sformatf("read of an unused top address gave status %0d", status));
  host_command(request_header(8'h03, 77, 2, 12'h020), 64'd0, 1, data, status);
  if (status != 1)
    fail($sformatf("bad opcode gave status %0d", status));
  host_command(request_header(8'h01, 78, 2, 12'h020), 64'd0, 2, data, status);
  if (status != 1)
    fail($sformatf("two-word read gave status %0d", status));
  host_command(request_header(8'h02, 79, 2, 12'h020), 64'd0, 1, data, status);
  if (status != 1)
    fail($sformatf("one-word write gave status %0d", status));
  expect_register(2, GAP_LIMIT_ADDRESS, 64'hF_FFFF, GAP_LIMIT_RESET, "GAP_LIMIT after a short write");

  // counters of known traffic on feed 3, line 2 ahead of the others
  configure_feeds(8'h08, 2);
  n = feed_base(3);
  for (int l = 0; l < line_total; l++)
    queue_line(3, l, 1, n, 20, MIN_UDP_LENGTH, (l == 2) ? 0 : 4 + l);
  drain();
  for (int l = 0; l < line_total; l++) begin
    expect_count(3, l, COUNT_FIRST, (l == 2) ? 20 : 0, "first copies");
    expect_count(3, l, COUNT_LATE, (l == 2) ? 0 : 20, "late copies");
    expect_count(3, l, COUNT_LOSS, 0, "loss events");
    expect_count(3, l, COUNT_MISMATCH, 0, "mismatches");
    expect_count(3, l, COUNT_BAD_END, 0, "bad ends");
    expect_count(3, l, COUNT_HEADER_DROP, 0, "header drops");
  end
  cfg_read(3, line_count_address(0, COUNT_LATENCY_SUM), data);
  if (data < 20 * 11 || data > 20 * 13)
    fail($sformatf("line 0 latency sum %0d for 20 copies 4 line cycles behind", data));
  cfg_read(3, line_count_address(0, COUNT_LATENCY_MAX), data);
  if (data < 11 || data > 14)
    fail($sformatf("line 0 latency maximum %0d for copies 4 line cycles behind", data));
  expect_count(3, 2, COUNT_LATENCY_SUM, 0, "latency sum of the first line");
  expect_register(3, 12'h041, '1, n + 20, "EXPECTED after traffic");
  expect_register(3, STATUS_ADDRESS, 64'h7_FFFF, {45'd0, 7'd64, 8'd64, 4'hF}, "STATUS after traffic");
  cfg_write(3, line_count_address(2, COUNT_FIRST), 64'd0);
  expect_count(3, 2, COUNT_FIRST, 0, "first copies after a clearing write");
  expect_count(3, 1, COUNT_LATE, 20, "late copies of another line after a clearing write");

  // latency counters of tile 0 cleared one at a time
  configure_feeds(8'h01, 1);
  n = feed_base(0);
  for (int l = 0; l < line_total; l++)
    queue_line(0, l, 0, n, 10, MIN_UDP_LENGTH, (l == 0) ? 0 : 2 + l);
  drain();
  cfg_read(0, line_count_address(1, COUNT_LATENCY_SUM), data);
  if (data == 0)
    fail("line 1 latency sum is 0 for copies behind line 0");
  cfg_write(0, line_count_address(1, COUNT_LATENCY_SUM), 64'd0);
  expect_count(0, 1, COUNT_LATENCY_SUM, 0, "latency sum after a clearing write");
  cfg_read(0, line_count_address(1, COUNT_LATENCY_MAX), data);
  if (data == 0)
    fail("line 1 latency maximum is 0 for copies behind line 0");
  cfg_write(0, line_count_address(1, COUNT_LATENCY_MAX), 64'd0);
  expect_count(0, 1, COUNT_LATENCY_MAX, 0, "latency maximum after a clearing write");
  cfg_read(0, line_count_address(2, COUNT_LATENCY_SUM), data);
  if (data == 0)
    fail("line 2 latency sum cleared by a write of line 1");
  cfg_write(0, TILE_COUNT_ADDRESS, 64'd0);

  // latency maximum over single late copies
  configure_feeds(8'hFE, 1);
  n = n + 10;
  for (int late = 0; late < line_total; late++) begin
    for (int f = 0; f < feed_total; f++) begin
      cfg_write(f, line_count_address(late, COUNT_LATENCY_SUM), 64'd0);
      cfg_write(f, line_count_address(late, COUNT_LATENCY_MAX), 64'd0);
      sum[f] = 0;
      most[f] = 0;
    end
    for (int behind = 2; behind <= 5; behind++) begin
      for (int f = 0; f < feed_total; f++)
        for (int l = 0; l < line_total; l++) begin
          add_idle(f, l, (l == late) ? behind : (l == (late + 1) % LINES) ? 0 : 10);
          add_frame(f, l, 0, n, MIN_UDP_LENGTH);
        end
      n++;
      drain();
      for (int f = 0; f < feed_total; f++) begin
        cfg_read(f, line_count_address(late, COUNT_LATENCY_SUM), data);
        latency = data - sum[f];
        sum[f] = data;
        if (latency < 3 * behind - 1 || latency > 3 * behind)
          fail($sformatf("feed %0d line %0d latency %0d for a copy %0d line cycles behind", f, late, latency, behind));
        if (latency > most[f])
          most[f] = latency;
        expect_count(f, late, COUNT_LATENCY_MAX, most[f], "latency maximum after a single late copy");
      end
    end
  end

  // idle tiles read repeatedly
  #(2000.0);
  expect_register(6, STATUS_ADDRESS, 64'hF, 64'hF, "STATUS of an idle tile");
  for (int i = 0; i < 3; i++) begin
    expect_register(0, GAP_LIMIT_ADDRESS, 64'hF_FFFF, GAP_LIMIT_RESET, "GAP_LIMIT of an idle tile");
    expect_register(0, 12'h000, 64'h1_FFFF_FFFF, {31'd0, 1'b1, session_ident(0, 0)}, "SESSION_ID of an idle tile");
    expect_register(0, STATUS_ADDRESS, 64'h7_FFFF, {45'd0, 7'd64, 8'd64, 4'hF}, "STATUS of an idle tile");
  end

  // replies that find the queue full are dropped and counted
  @(posedge clk_core);
  #(HOST_DRIVE_NS);
  out_ready = 1'b0;
  first_tag = 120;
  for (int i = 0; i < requests; i++)
    host_word(request_header(8'h01, first_tag + i, TOP, 12'h002), 1'b1);
  host_release();
  wait_core(40);
  #(HOST_DRIVE_NS);
  out_ready = 1'b1;
  wait_core(100);
  answered = 0;
  for (int i = replies.size() - 1; i >= 0; i--)
    if (replies[i].header[55:48] >= first_tag && replies[i].header[55:48] < first_tag + 8) begin
      answered++;
      replies.delete(i);
    end
  cfg_read(TOP, 12'h003, data);
  drops = data;
  if (answered < 4 || answered + drops != 8)
    fail($sformatf("8 requests against a stalled reply queue: %0d answered, REPLY_DROPS %0d", answered, drops));
endtask

// the vote is read while traffic runs, so that the last window closed is full of it
task automatic vote_phase(int feed_mask, int bad_line, int bad_feeds, int offset, logic [3:0] result, string name);
  for (int f = 0; f < feed_total; f++) begin
    if (!feed_mask[f])
      continue;
    for (int l = 0; l < line_total; l++) begin
      add_idle(f, l, (l == 0) ? 0 : 3);
      for (int i = 0; i < 70; i++)
        add_frame(f, l, 0, feed_base(f) + offset + i, MIN_UDP_LENGTH, END_CLEAN,
                  (l == bad_line && f < bad_feeds) ? 7 + offset : 0);
    end
  end
  wait_core(1400);
  expect_register(TOP, 12'h002, 64'hF, result, name);
  drain();
endtask

// each feed is led by a line that is good there, so that the bad lines are the ones that mismatch
task automatic vote_round(logic [7:0] bad_feeds[LINES], int offset, logic [3:0] result, string name);
  int leader;
  for (int f = 0; f < feed_total; f++) begin
    leader = 0;
    while (bad_feeds[leader][f])
      leader++;
    for (int l = 0; l < line_total; l++) begin
      add_idle(f, l, (l == leader) ? 0 : 3);
      for (int i = 0; i < 70; i++)
        add_frame(f, l, 0, feed_base(f) + offset + i, MIN_UDP_LENGTH, END_CLEAN,
                  bad_feeds[l][f] ? 7 + offset : 0);
    end
  end
  wait_core(1400);
  expect_register(TOP, 12'h002, 64'hF, result, name);
  drain();
endtask

task automatic test_vote();
  power_on();
  configure_feeds(8'hFF, 1);
  cfg_write(TOP, 12'h000, 600);

  // the new length applies from the next window, so the reset window runs out first
  wait_core(VOTE_WINDOW_RESET);
  wait_core(32);

  // line 1 copies differ from the first copy in five of eight feeds
  vote_phase(8'hFF, 1, 5, 0, 4'hD, "VOTE_RESULT with path 1 bad in five feeds");
  expect_register(6, STATUS_ADDRESS, 64'hF, 64'hD, "STATUS vote of a tile");
  expect_count(0, 1, COUNT_MISMATCH, 70, "mismatches");
  expect_count(5, 1, COUNT_MISMATCH, 0, "mismatches");
  expect_count(0, 2, COUNT_MISMATCH, 0, "mismatches");

  // three bad against five good is a majority for good
  vote_phase(8'hFF, 3, 3, 70, 4'hF, "VOTE_RESULT with path 3 bad in three feeds");

  // four against four is a tie, which is unhealthy
  vote_phase(8'hFF, 2, 4, 140, 4'hB, "VOTE_RESULT with path 2 bad in four feeds of eight");

  // with no voting tile the tie's result stays
  wait_core(700);
  expect_register(TOP, 12'h002, 64'hF, 4'hB, "VOTE_RESULT after a quiet window");
  wait_core(1300);
  expect_register(TOP, 12'h002, 64'hF, 4'hB, "VOTE_RESULT through quiet windows");

  // two feeds carry traffic and path 2 fails on both, the six quiet tiles do not vote
  vote_phase(8'h03, 2, 2, 210, 4'hB, "VOTE_RESULT with path 2 bad on the two active feeds");
  vote_phase(8'h03, 1, 0, 280, 4'hF, "VOTE_RESULT with two active feeds and no fault");

  // a threshold above the events in a window makes every voting tile call the path good
  cfg_write(TOP, 12'h001, 1000);
  vote_phase(8'h03, 2, 2, 350, 4'hF, "VOTE_RESULT with the threshold above the events");

  // ties and majorities above the threshold
  cfg_write(TOP, 12'h001, 10);
  configure_feeds(8'hFF, 1);
  vote_round('{8'h0F, 8'hF0, 8'h07, 8'hE0}, 420, 4'hC, "VOTE_RESULT with ties on paths 0 and 1");
  vote_round('{8'h07, 8'hE0, 8'h0F, 8'hF0}, 490, 4'h3, "VOTE_RESULT with ties on paths 2 and 3");
  vote_round('{8'hE0, 8'h07, 8'hF0, 8'h0F}, 560, 4'h3, "VOTE_RESULT with ties on paths 2 and 3");
  vote_round('{8'hF0, 8'h0F, 8'hE0, 8'h07}, 630, 4'hC, "VOTE_RESULT with ties on paths 0 and 1");
endtask

// every line leads in turn

int lead_sizes[6] = '{8, 9, 22, 23, 40, 150};
longint unsigned lead_next[FEEDS][16];

// header drop kinds
end_kind_t drop_kinds[6] = '{END_CLEAN, END_CLEAN, END_CLEAN, END_EARLY, END_RUNT, END_NO_BODY};
header_fault_t drop_faults[6] = '{FAULT_PORT, FAULT_ETHERTYPE, FAULT_SESSION, FAULT_NONE, FAULT_NONE, FAULT_NONE};

// every count of unused bytes
function automatic int lead_length(int words, int turn);
  if (words == MIN_FRAME_WORDS)
    return udp_for_words(words) + turn % 5;
  return udp_for_words(words) + turn % 8 - 3;
endfunction

function automatic int lead_lag(int line, int leader);
  return (line == leader) ? 0 : 2 + (line - leader + LINES) % LINES;
endfunction

task automatic clear_line_counts(int feed);
  for (int l = 0; l < line_total; l++)
    for (int k = 0; k < 8; k++)
      cfg_write(feed, line_count_address(l, k), 64'd0);
endtask

// the bench's clocks are exactly 3 to 1, so a copy d line cycles behind is 3d core cycles
// late, or one less where the phases meet
task automatic lead_round(int leader, int frames);
  int session;
  int late_bad;
  int lag;
  end_kind_t kind;
  logic [63:0] data;

  late_bad = (leader + 1) % LINES;
  for (int f = 0; f < feed_total; f++)
    for (int l = 0; l < line_total; l++) begin
      add_frame(f, l, 0, 0, MIN_UDP_LENGTH, drop_kinds[(f + leader) % 6], 0, drop_faults[(f + leader) % 6]);
      add_idle(f, l, lead_lag(l, leader));
    end
  for (int i = 0; i < frames; i++) begin
    session = (i + 5 * leader) % session_total;
    for (int f = 0; f < feed_total; f++) begin
      for (int l = 0; l < line_total; l++) begin
        kind = END_CLEAN;
        if (l == leader && i == frames - 2)
          kind = END_MAC_ERROR;
        if (l == leader && i == frames - 1)
          kind = END_TRUNCATED;
        if (l == late_bad && i == 5)
          kind = END_MAC_ERROR;
        add_frame(f, l, session, lead_next[f][session], lead_length(lead_sizes[(i + leader + f) % 6], i + f), kind);
      end
      lead_next[f][session]++;
    end
  end
  drain();

  for (int l = 0; l < line_total; l++) begin
    expect_count(0, l, COUNT_FIRST, (l == leader) ? frames : 0, "first copies with every line leading");
    expect_count(0, l, COUNT_LATE, (l == leader) ? 0 : frames, "late copies with every line leading");
    expect_count(0, l, COUNT_LOSS, 0, "loss events with every line leading");
    expect_count(0, l, COUNT_MISMATCH, 0, "mismatches with every line leading");
    expect_count(0, l, COUNT_BAD_END, (l == leader) ? 2 : (l == late_bad) ? 1 : 0, "bad ends with every line leading");
    expect_count(0, l, COUNT_HEADER_DROP, 1, "header drops with every line leading");
    lag = 3 * lead_lag(l, leader);
    cfg_read(0, line_count_address(l, COUNT_LATENCY_SUM), data);
    if (verbose)
      $display("line %0d behind line %0d by %0d core cycles: latency sum %0d over %0d copies", l, leader, lag, data, frames);
    if ((l == leader && data != 0) || (l != leader && (data < frames * lag - frames / 4 || data > frames * lag + frames / 4)))
      fail($sformatf("line %0d latency sum %0d for %0d copies %0d core cycles behind line %0d",
                     l, data, frames, lag, leader));
    cfg_read(0, line_count_address(l, COUNT_LATENCY_MAX), data);
    if ((l == leader && data != 0) || (l != leader && (data < lag - 1 || data > lag + 1)))
      fail($sformatf("line %0d latency maximum %0d for copies %0d core cycles behind line %0d",
                     l, data, lag, leader));
  end
  clear_line_counts(0);
endtask

task automatic test_every_line_leads();
  int frames = 24;
  logic [63:0] data;

  configure_feeds(8'hFF, session_total);
  for (int f = 0; f < feed_total; f++) begin
    for (int s = 0; s < session_total; s++)
      lead_next[f][s] = feed_base(f) + 64'd3000 * s + 17;
    if (f == 0) begin
      clear_line_counts(f);
    end else begin
      for (int l = 0; l < line_total; l++)
        for (int k = COUNT_FIRST; k <= COUNT_HEADER_DROP; k++)
          cfg_write(f, line_count_address(l, k), 64'd0);
    end
    cfg_write(f, TILE_COUNT_ADDRESS, 64'd0);
  end

  for (int leader = 0; leader < line_total; leader++)
    lead_round(leader, frames);
  for (int s = 0; s < session_total; s++)
    expect_register(0, 12'h040 + s, '1, lead_next[0][s], "EXPECTED with every line leading");
  for (int f = 1; f < feed_total; f++)
    for (int l = 0; l < line_total; l++) begin
      expect_count(f, l, COUNT_FIRST, frames, "first copies after every line led");
      expect_count(f, l, COUNT_LATE, 3 * frames, "late copies after every line led");
      expect_count(f, l, COUNT_LOSS, 0, "loss events after every line led");
      expect_count(f, l, COUNT_MISMATCH, 0, "mismatches after every line led");
      expect_count(f, l, COUNT_BAD_END, 3, "bad ends after every line led");
      expect_count(f, l, COUNT_HEADER_DROP, 4, "header drops after every line led");
    end

  // four leaders at once at the banks
  for (int i = 0; i < 6; i++)
    for (int f = 0; f < feed_total; f++)
      for (int l = 0; l < line_total; l++)
        for (int k = 0; k < line_total; k++)
          add_frame(f, l, (l + k) % LINES, lead_next[f][(l + k) % LINES] + i,
                    udp_for_words(lead_sizes[((l + k) % LINES + i + f) % 6]));
  for (int f = 0; f < feed_total; f++)
    for (int s = 0; s < line_total; s++)
      lead_next[f][s] += 6;
  drain();
  for (int l = 0; l < line_total; l++) begin
    expect_count(0, l, COUNT_FIRST, 6, "first copies with every line leading its own session");
    expect_count(0, l, COUNT_MISMATCH, 0, "mismatches with every line leading its own session");
  end
  clear_line_counts(0);

  // empty expiry in every session
  for (int f = 0; f < feed_total; f++)
    cfg_write(f, GAP_LIMIT_ADDRESS, 200);
  for (int s = 0; s < session_total; s++)
    for (int f = 0; f < feed_total; f++)
      add_frame(f, 0, s, lead_next[f][s] + WINDOW + 5, MIN_UDP_LENGTH);
  wait_lines_idle();
  wait_core(200 + 300);
  for (int s = 0; s < session_total; s++)
    for (int f = 0; f < feed_total; f++) begin
      reference_gap_expiry(f, s);
      add_frame(f, 1, s, lead_next[f][s] - 1, MIN_UDP_LENGTH);
    end
  wait_lines_idle();
  wait_core(100);
  for (int s = 0; s < session_total; s++)
    for (int f = 0; f < feed_total; f++) begin
      for (int l = 0; l < line_total; l++) begin
        add_idle(f, l, lead_lag(l, (s + f) % LINES));
        queue_line(f, l, s, lead_next[f][s] + WINDOW + 10, 2, MIN_UDP_LENGTH, 0);
      end
      lead_next[f][s] += WINDOW + 12;
    end
  drain();
  for (int s = 0; s < session_total; s++)
    expect_register(0, 12'h040 + s, '1, lead_next[0][s], "EXPECTED after an empty expiry");
  for (int f = 0; f < feed_total; f++) begin
    cfg_read(f, TILE_COUNT_ADDRESS, data);
    if (data[31:16] != session_total || data[47:32] != session_total)
      fail($sformatf("feed %0d TILE_COUNT %h after one beyond-window arrival and one expiry in each of %0d sessions",
                     f, data, session_total));
    cfg_write(f, GAP_LIMIT_ADDRESS, GAP_LIMIT_RESET);
  end
  for (int l = 0; l < line_total; l++)
    expect_count(0, l, COUNT_LOSS, 0, "loss events after empty expiries");

  // repeated identifiers, lower index wins
  for (int f = 0; f < feed_total; f++) begin
    cfg_write(f, 4, {31'd0, 1'b1, session_ident(f, 2)});
    cfg_write(f, 6, {31'd0, 1'b1, session_ident(f, 5)});
    cfg_write(f, 7, {31'd0, 1'b1, session_ident(f, 5)});
    shadow_enable[f][4] = 0;
    shadow_enable[f][6] = 0;
    shadow_enable[f][7] = 0;
  end
  for (int leader = 0; leader < line_total; leader++) begin
    for (int f = 0; f < feed_total; f++) begin
      for (int l = 0; l < line_total; l++) begin
        add_idle(f, l, lead_lag(l, leader));
        for (int i = 0; i < 4; i++)
          add_frame(f, l, (i % 2) ? 5 : 2, lead_next[f][(i % 2) ? 5 : 2] + i / 2,
                    udp_for_words(lead_sizes[(i + leader + f) % 6]));
      end
      lead_next[f][2] += 2;
      lead_next[f][5] += 2;
    end
    drain();
  end
  expect_register(0, 12'h042, '1, lead_next[0][2], "EXPECTED of a session whose identifier repeats higher up");
  expect_register(0, 12'h045, '1, lead_next[0][5], "EXPECTED of a session whose identifier repeats higher up");
  expect_register(0, 12'h044, '1, 64'd0, "EXPECTED of a session that repeats a lower identifier");
endtask

task automatic test_sessions();
  int numbers = 30;
  int restart_numbers = 20;
  int sessions = 2;
  longint unsigned n;
  power_on();
  configure_feeds(8'h0F, 2);
  wait_core(32);

  // two sessions of feed 0 with the same numbers, interleaved
  n = 500;
  for (int l = 0; l < line_total; l++) begin
    add_idle(0, l, l);
    for (int i = 0; i < numbers; i++)
      for (int s = 0; s < sessions; s++)
        add_frame(0, l, s, n + i, MIN_UDP_LENGTH);
  end

  // line 3 about 1 us late, at line rate on feed 1 and with long gaps on feed 2
  for (int l = 0; l < line_total; l++) begin
    queue_line(1, l, 0, feed_base(1), 60, MIN_UDP_LENGTH, (l == 3) ? 390 : l);
    queue_line(2, l, 0, feed_base(2), 10, MIN_UDP_LENGTH, (l == 3) ? 390 : l, 40);
  end
  drain();
  for (int l = 0; l < line_total; l++) begin
    expect_count(1, l, COUNT_MISMATCH, 0, "mismatches");
    expect_count(2, l, COUNT_MISMATCH, 0, "mismatches");
  end

  // a write of SESSION_ID sets expected to 0, so the session is adopted at any number
  write_session(0, 0, 1'b1);
  expect_register(0, 12'h040, '1, 64'd0, "EXPECTED after an identifier write");
  have_last[slot_of(0, 0)] = 0;
  for (int l = 0; l < line_total; l++)
    queue_line(0, l, 0, 20, 6, MIN_UDP_LENGTH, l);
  drain();

  // the write lands while line 0 holds numbers of session 0 ahead of a gap that lines 1
  // to 3 fill later, and while session 1 runs on every line
  n = 26;
  reference_loose_session(0, 0);
  for (int i = 0; i < numbers; i++) begin
    if (i != 0)
      add_frame(0, 0, 0, n + i, MIN_UDP_LENGTH);
    add_frame(0, 0, 1, 530 + i, MIN_UDP_LENGTH);
  end
  for (int l = 1; l < line_total; l++) begin
    queue_line(0, l, 1, 530, numbers, MIN_UDP_LENGTH, l);
    queue_line(0, l, 0, n, numbers, MIN_UDP_LENGTH, 0);
  end
  wait_line(64);
  write_session(0, 0, 1'b1);
  drain();
  expect_register(0, 12'h040, '1, n + numbers, "EXPECTED after an identifier write in traffic");
  expect_register(0, 12'h041, '1, 530 + numbers, "EXPECTED of the other session");
  expect_free_space(0, 64, 64, "STATUS once the discarded packets have left");
  reference_resume(0, 0, n + numbers);
  for (int l = 0; l < line_total; l++)
    queue_line(0, l, 0, n + numbers, 6, MIN_UDP_LENGTH, l);
  drain();

  // core reset in mid-traffic with both sessions of feed 3 near 5,000,000
  n = 64'd4_999_990;
  for (int l = 0; l < line_total; l++) begin
    add_idle(3, l, l);
    for (int i = 0; i < restart_numbers; i++)
      for (int s = 0; s < sessions; s++)
        add_frame(3, l, s, n + i, MIN_UDP_LENGTH);
  end
  wait_line(200);
  assert_resets(1, 0);
  #(RESET_MIN_NS);
  rst_core_n = 1'b1;
  wait_core(16);
  drain();
  expect_register(3, 12'h040, '1, 64'd0, "EXPECTED after a core reset");
  configure_feeds(8'h0F, 2);
  for (int f = 0; f < feed_total; f++)
    reference_strict(f);

  // the feed goes on from where it was in session 0 and restarts at 1 in session 1
  for (int l = 0; l < line_total; l++) begin
    add_idle(3, l, l);
    for (int i = 0; i < restart_numbers; i++) begin
      add_frame(3, l, 0, n + 40 + i, MIN_UDP_LENGTH);
      add_frame(3, l, 1, 1 + i, MIN_UDP_LENGTH);
    end
  end
  drain();

  test_every_line_leads();
endtask

`include "corrupt_first.svh"

`ifdef REVIEW_BENCH
`include "review_fixed.svh"
`include "review_open.svh"
`endif

task automatic run_test();
  case (test_name)
    "workload": test_workload();
    "idle": test_idle();
    "partial": test_partial();
    "resets": test_resets();
    "errors": test_errors();
    "gaps": test_gaps();
    "lag": test_lag();
    "aligned": test_aligned();
    "config": test_config();
    "vote": test_vote();
    "sessions": test_sessions();
    "corrupt_first": test_corrupt_first();
    default: begin
      bit found = 1'b0;
`ifdef REVIEW_BENCH
      review_fixed_test(test_name, found);
      if (!found)
        review_open_test(test_name, found);
`endif
      if (!found)
        fail($sformatf("no run named %s", test_name));
    end
  endcase
endtask
