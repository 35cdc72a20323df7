`include "netlist_deposit.svh"

// tile ports
wire [63:0] tap_ts = dut.u_tile0.ts_value;
wire [LINES*FEEDS-1:0] tap_mismatch = {dut.u_tile7.stat_mismatch, dut.u_tile6.stat_mismatch, dut.u_tile5.stat_mismatch,
                                       dut.u_tile4.stat_mismatch, dut.u_tile3.stat_mismatch, dut.u_tile2.stat_mismatch,
                                       dut.u_tile1.stat_mismatch, dut.u_tile0.stat_mismatch};
wire [LINES*FEEDS-1:0] tap_loss = {dut.u_tile7.stat_loss, dut.u_tile6.stat_loss, dut.u_tile5.stat_loss,
                                   dut.u_tile4.stat_loss, dut.u_tile3.stat_loss, dut.u_tile2.stat_loss,
                                   dut.u_tile1.stat_loss, dut.u_tile0.stat_loss};
wire [FEEDS-1:0] tap_active = {dut.u_tile7.stat_active, dut.u_tile6.stat_active, dut.u_tile5.stat_active,
                               dut.u_tile4.stat_active, dut.u_tile3.stat_active, dut.u_tile2.stat_active,
                               dut.u_tile1.stat_active, dut.u_tile0.stat_active};
wire [LINES*FEEDS-1:0] tap_healthy = {dut.u_tile7.vote_healthy, dut.u_tile6.vote_healthy, dut.u_tile5.vote_healthy,
                                      dut.u_tile4.vote_healthy, dut.u_tile3.vote_healthy, dut.u_tile2.vote_healthy,
                                      dut.u_tile1.vote_healthy, dut.u_tile0.vote_healthy};

int tap_mismatch_count[FEEDS][LINES];
int tap_loss_count[FEEDS][LINES];

typedef struct {
  longint unsigned ts;
  int value;
} window_write_t;

window_write_t window_writes[$];
int tap_host_words;
logic [63:0] tap_host_header;
longint unsigned tap_host_last_ts;

// port model of the health vote, fed by the tiles' stat_ pulses and the VOTE_WINDOW writes on host_
localparam int WINDOW_EDGE = 16;
bit window_model_on;
longint unsigned window_start;
longint unsigned window_end;
int window_closed;
int window_events[FEEDS][LINES];
bit window_active[FEEDS];
logic [3:0] window_result;
logic [3:0] window_previous;
longint unsigned window_settled;
bit window_astray;
bit window_crowded;
bit tap_healthy_split;

function automatic void window_model_reset();
  window_start = 0;
  window_end = VOTE_WINDOW_RESET;
  window_closed = 0;
  window_result = 4'hF;
  window_previous = 4'hF;
  window_settled = 0;
  window_astray = 0;
  window_crowded = 0;
  window_writes.delete();
  for (int f = 0; f < feed_total; f++) begin
    window_active[f] = 0;
    for (int l = 0; l < line_total; l++)
      window_events[f][l] = 0;
  end
endfunction

// A write that takes effect from the next window sets the length of the first window that starts
// after it. The cycles that it needs to take effect are not given, so a write within WINDOW_EDGE
// cycles before an edge must not change the length.
function automatic int window_length_from(longint unsigned start);
  int sure;
  int maybe;
  sure = VOTE_WINDOW_RESET;
  maybe = VOTE_WINDOW_RESET;
  foreach (window_writes[i]) begin
    if (window_writes[i].ts + WINDOW_EDGE < start)
      sure = window_writes[i].value;
    if (window_writes[i].ts + 1 < start)
      maybe = window_writes[i].value;
  end
  if (sure != maybe)
    fail($sformatf("stimulus: a VOTE_WINDOW write of %0d lands within %0d cycles of the window edge at ts %0d",
                   maybe, WINDOW_EDGE, start));
  return sure;
endfunction

function automatic void window_close(longint unsigned ts);
  int good;
  int bad;
  bit voted;
  logic [3:0] result;
  voted = 0;
  for (int f = 0; f < feed_total; f++)
    voted = voted || window_active[f];
  result = window_result;

  // VOTE_THRESHOLD keeps its reset value of 0 in these runs
  if (voted)
    for (int l = 0; l < line_total; l++) begin
      good = 0;
      bad = 0;
      for (int f = 0; f < feed_total; f++)
        if (window_active[f]) begin
          if (window_events[f][l] > 0)
            bad++;
          else
            good++;
        end
      result[l] = good > bad;
    end
  if (verbose)
    $display("- window %0d from ts %0d to %0d: %s, result %h", window_closed, window_start, ts,
             voted ? "voted" : "no voting tile", result);
  window_previous = window_result;
  window_result = result;
  window_settled = ts + WINDOW_EDGE;
  window_closed++;
  window_start = ts;
  window_end = ts + window_length_from(ts);
  for (int f = 0; f < feed_total; f++) begin
    window_active[f] = 0;
    for (int l = 0; l < line_total; l++)
      window_events[f][l] = 0;
  end
endfunction

function automatic void window_model_step(longint unsigned ts);
  logic [3:0] seen;
  bit pulsed;
  bit fits;
  if (ts >= window_end)
    window_close(ts);

  pulsed = tap_active != '0 || tap_mismatch != '0 || tap_loss != '0;
  if (pulsed && !window_crowded && (ts < window_start + WINDOW_EDGE || ts + WINDOW_EDGE >= window_end)) begin
    window_crowded = 1;
    fail($sformatf("stimulus: a stat_ pulse at ts %0d lies within %0d cycles of the window from %0d to %0d",
                   ts, WINDOW_EDGE, window_start, window_end));
  end
  for (int f = 0; f < feed_total; f++) begin
    window_active[f] = window_active[f] || tap_active[f];
    for (int l = 0; l < line_total; l++)
      window_events[f][l] += tap_mismatch[LINES * f + l] + tap_loss[LINES * f + l];
  end

  seen = tap_healthy[3:0];
  fits = seen == window_result || (ts < window_settled && seen == window_previous);
  if (!fits && !window_astray) begin
    if (window_closed == 0)
      fail($sformatf("vote_healthy %h at ts %0d, expected the reset value %h until the first window closes at ts %0d",
                     seen, ts, window_result, window_end));
    else
      fail($sformatf("vote_healthy %h at ts %0d, expected %h from window %0d closed at ts %0d (next edge at ts %0d)",
                     seen, ts, window_result, window_closed - 1, window_start, window_end));
  end
  window_astray = !fits;
endfunction

always @(negedge clk_core) begin
  if (rst_core_n && monitor_on) begin
    if (tap_mismatch != '0 || tap_loss != '0)
      for (int f = 0; f < feed_total; f++)
        for (int l = 0; l < line_total; l++) begin
          tap_mismatch_count[f][l] += tap_mismatch[LINES * f + l];
          tap_loss_count[f][l] += tap_loss[LINES * f + l];
        end
    if (!tap_healthy_split && tap_healthy != {FEEDS{tap_healthy[3:0]}}) begin
      tap_healthy_split = 1;
      fail($sformatf("vote_healthy differs between tiles: %h", tap_healthy));
    end

    // VOTE_WINDOW writes as the host sends them
    if (host_valid) begin
      if (tap_host_words == 0)
        tap_host_header = host_data;
      tap_host_words++;
      if (host_last) begin
        tap_host_last_ts = tap_ts;
        if (tap_host_words == 2 && tap_host_header[63:56] == 8'h02 && tap_host_header[47:44] == 4'd8
            && tap_host_header[11:0] == 12'h000)
          window_writes.push_back('{tap_ts, int'(host_data[23:0])});
        tap_host_words = 0;
      end
    end

    if (window_model_on)
      window_model_step(tap_ts);
  end
end

task automatic wait_tile_time(longint unsigned ts);
  do
    @(negedge clk_core);
  while (tap_ts < ts);
endtask

// health vote

longint unsigned window_next[FEEDS];
int window_host_lead;

// every feed takes one number on all four lines, led by the lowest line that is good
// there, so that only the bad lines mismatch
function automatic void window_burst(int bad_line, logic [7:0] bad_feeds);
  int leader;
  bit bad;
  for (int f = 0; f < feed_total; f++) begin
    leader = (bad_feeds[f] && bad_line == 0) ? 1 : 0;
    for (int l = 0; l < line_total; l++) begin
      bad = bad_feeds[f] && l == bad_line;
      add_idle(f, l, (l == leader) ? 0 : 3);
      add_frame(f, l, 0, window_next[f], MIN_UDP_LENGTH, END_CLEAN, bad ? 9 : 0);
    end
    window_next[f]++;
  end
endfunction

task automatic window_begin();
  power_on();
  configure_feeds(8'hFF, 1);
  for (int f = 0; f < feed_total; f++)
    window_next[f] = feed_base(f);
  window_model_reset();
  window_host_lead = -1;
  window_model_on = 1;
endtask

task automatic window_finish(int windows);
  wait_tile_time(window_start + 4 * WINDOW_EDGE);
  window_model_on = 0;
  if (window_closed < windows)
    fail($sformatf("%0d vote windows closed, expected %0d", window_closed, windows));
  drain();
endtask

// path 1 bad in five feeds all through the reset window
task automatic window_reset_traffic();
  for (int j = 0; j < 16; j++) begin
    wait_tile_time(1000 + 4000 * j);
    window_burst(1, 8'h1F);
  end
endtask

// The host's last word is sampled a fixed number of cycles after the request, which the first
// write measures, so that later writes can be aimed at one cycle.
task automatic window_write_at(longint unsigned ts, int value);
  longint unsigned aim;
  aim = (window_host_lead < 0) ? ts : ts - window_host_lead;
  wait_tile_time(aim);
  cfg_write(TOP, 12'h000, value);
  if (window_host_lead < 0)
    window_host_lead = int'(tap_host_last_ts - aim);
  else if (tap_host_last_ts != ts)
    fail($sformatf("stimulus: VOTE_WINDOW write aimed at ts %0d sampled at ts %0d", ts, tap_host_last_ts));
endtask

task automatic window_expect(logic [3:0] value, string name);
  expect_register(TOP, 12'h002, 64'hF, value, name);
endtask

task automatic test_window_write();
  window_begin();
  fork
    window_reset_traffic();
    begin
      wait_tile_time(10_000);
      expect_register(TOP, 12'h000, 64'hFF_FFFF, VOTE_WINDOW_RESET, "VOTE_WINDOW in the reset window");
      window_write_at(50_000, 3000);
      expect_register(TOP, 12'h000, 64'hFF_FFFF, 3000, "VOTE_WINDOW written 50,000 cycles into the reset window");
      window_expect(4'hF, "VOTE_RESULT before the reset window closes");
    end
  join

  // the open window closes at its own length, then the new length runs
  wait_tile_time(65_536 + 100);
  window_expect(4'hD, "VOTE_RESULT after the reset window, written 50,000 cycles in");
  wait_tile_time(65_536 + 200);
  window_burst(3, 8'h1F);
  wait_tile_time(68_536 + 100);
  window_expect(4'h7, "VOTE_RESULT after the first window of 3,000 cycles");
  wait_tile_time(71_536 + 200);
  window_burst(2, 8'h0F);
  wait_tile_time(74_536 + 100);
  window_expect(4'hB, "VOTE_RESULT after a tie on path 2 in a window of 3,000 cycles");
  wait_tile_time(74_536 + 200);
  window_burst(2, 8'h00);
  wait_tile_time(77_536 + 100);
  window_expect(4'hF, "VOTE_RESULT after four windows of 3,000 cycles");
  window_finish(5);
endtask

task automatic test_window_twice();
  window_begin();
  fork
    window_reset_traffic();
    begin
      window_write_at(30_000, 65_536);
      window_write_at(50_000, 2500);
      expect_register(TOP, 12'h000, 64'hFF_FFFF, 2500, "VOTE_WINDOW after two writes in the reset window");
    end
  join
  wait_tile_time(65_536 + 100);
  window_expect(4'hD, "VOTE_RESULT after the reset window with two writes in it");

  // two writes in a window of 2,500 cycles, the later one sets the next length
  wait_tile_time(65_536 + 200);
  window_burst(2, 8'h1F);
  window_write_at(65_536 + 800, 4000);
  window_write_at(65_536 + 1600, 1800);
  expect_register(TOP, 12'h000, 64'hFF_FFFF, 1800, "VOTE_WINDOW after two writes in a short window");
  wait_tile_time(68_036 + 100);
  window_expect(4'hB, "VOTE_RESULT after a window of 2,500 cycles with two writes in it");
  wait_tile_time(68_036 + 200);
  window_burst(3, 8'h1F);
  wait_tile_time(69_836 + 200);
  window_burst(1, 8'h00);
  wait_tile_time(71_636 + 100);
  window_expect(4'hF, "VOTE_RESULT after two windows of 1,800 cycles");
  window_finish(4);
endtask

// Windows of 600 cycles, each followed by a write of the same length whose last word is sampled
// from 12 cycles before the window's end to 4 cycles after, one cycle later each time, so that for
// a decoder delay of up to 10 cycles one write lands in the last cycle of a window and one in the
// first.
task automatic test_window_edge();
  int steps = 17;
  int bad_lines[3] = '{2, 3, 1};
  longint unsigned start;
  window_begin();
  fork
    window_reset_traffic();
    window_write_at(50_000, 600);
  join
  for (int j = 0; j <= steps; j++) begin
    start = 65_536 + 600 * j;
    if (j == 0) begin
      wait_tile_time(start + 60);
      window_expect(4'hD, "VOTE_RESULT after the reset window");
    end
    wait_tile_time(start + 150);
    window_burst(bad_lines[j % 3], 8'h1F);
    if (j < steps)
      window_write_at(start + 600 - 12 + j, 600);
  end
  wait_tile_time(65_536 + 600 * (steps + 1) + 100);
  window_expect(4'hD, "VOTE_RESULT after the sweep of writes at the window edge");
  expect_register(TOP, 12'h000, 64'hFF_FFFF, 600, "VOTE_WINDOW after the sweep");
  window_finish(steps + 2);
endtask

// the host writes VOTE_WINDOW every 300 cycles, more often than the window of 900 cycles
task automatic test_window_often();
  int windows = 6;
  int bad_lines[3] = '{2, 3, 1};
  bit writing;
  longint unsigned start;
  window_begin();
  writing = 1;
  fork
    window_reset_traffic();
    begin
      wait_tile_time(40_000);
      while (writing) begin
        cfg_write(TOP, 12'h000, 900);
        wait_core(300);
      end
    end
    begin
      wait_tile_time(65_536 + 100);
      window_expect(4'hD, "VOTE_RESULT after the reset window, written every 300 cycles from 40,000");
      for (int j = 0; j < windows; j++) begin
        start = 65_536 + 900 * j;
        wait_tile_time(start + 200);
        window_burst(bad_lines[j % 3], 8'h1F);
        wait_tile_time(start + 900 + 100);
        window_expect((j % 3 == 0) ? 4'hB : (j % 3 == 1) ? 4'h7 : 4'hD,
                      $sformatf("VOTE_RESULT after window %0d of 900 cycles, written every 300", j + 1));
      end
      writing = 0;
    end
  join
  expect_register(TOP, 12'h000, 64'hFF_FFFF, 900, "VOTE_WINDOW after the repeated writes");
  window_finish(windows + 1);
endtask

// end reports of one slot in one cycle

localparam int ORDER_WINDOW = 2048;
localparam int ORDER_PAUSE = 6;
longint unsigned order_next[FEEDS];
longint unsigned order_counts[FEEDS][LINES];
int order_pulses[FEEDS][LINES];
int order_losses[FEEDS][LINES];

// number n on every line of every feed, each line three line cycles after the one before, from
// the given line on, so that the last end report of n is on the line before it
task automatic order_stagger(int from_line);
  for (int f = 0; f < feed_total; f++) begin
    for (int i = 0; i < line_total; i++) begin
      add_idle(f, (from_line + i) % LINES, 3 * i);
      add_frame(f, (from_line + i) % LINES, 0, order_next[f], MIN_UDP_LENGTH);
    end
    order_next[f]++;
  end
  drain();
endtask

// equal copies on all four lines in one line cycle, but for the body of one line (-1 for none)
task automatic order_aligned(int odd_line);
  for (int f = 0; f < feed_total; f++) begin
    for (int l = 0; l < line_total; l++)
      add_frame(f, l, 0, order_next[f], MIN_UDP_LENGTH, END_CLEAN, (l == odd_line) ? 5 : 0);
    order_next[f]++;
  end
  drain();
endtask

// The first copy pauses after word 9, so that the copies that start later end with it. Lines in
// trailing end two line cycles after it. A pause right after word 6 would keep word 6 at the
// egress, which holds back the latest word of an open copy, beyond its latency bound.
task automatic order_paused(int first_line, int odd_line, logic [3:0] trailing);
  for (int f = 0; f < feed_total; f++) begin
    for (int l = 0; l < line_total; l++) begin
      if (l == first_line) begin
        add_frame(f, l, 0, order_next[f], udp_for_words(16), END_CLEAN, 0, FAULT_NONE, 10, ORDER_PAUSE);
      end else begin
        add_idle(f, l, ORDER_PAUSE + (trailing[l] ? 2 : 0));
        add_frame(f, l, 0, order_next[f], udp_for_words(16), END_CLEAN, (l == odd_line) ? 5 : 0);
      end
    end
    order_next[f]++;
  end
  drain();
endtask

function automatic void order_snapshot();
  for (int f = 0; f < feed_total; f++)
    for (int l = 0; l < line_total; l++) begin
      order_pulses[f][l] = tap_mismatch_count[f][l];
      order_losses[f][l] = tap_loss_count[f][l];
    end
endfunction

// one mismatch on the odd line of every tile, none elsewhere
function automatic void order_check_pulses(string name, int odd_line);
  string pulses;
  int want;
  pulses = "";
  for (int f = 0; f < feed_total; f++)
    for (int l = 0; l < line_total; l++) begin
      want = (l == odd_line) ? 1 : 0;
      if (tap_mismatch_count[f][l] - order_pulses[f][l] != want || tap_loss_count[f][l] != order_losses[f][l])
        pulses = {pulses, $sformatf(" tile %0d line %0d %0d%s;", f, l, tap_mismatch_count[f][l] - order_pulses[f][l],
                                    (tap_loss_count[f][l] == order_losses[f][l]) ? ""
                                    : $sformatf(" and %0d stat_loss", tap_loss_count[f][l] - order_losses[f][l]))};
    end
  if (pulses != "")
    fail($sformatf("%s: stat_mismatch pulses, expected one on line %0d of every tile and no stat_loss:%s",
                   name, odd_line, pulses));
endfunction

// the mismatch counters against their values after the case before
task automatic order_check_counts(string name, int odd_line);
  string counts;
  logic [63:0] data;
  counts = "";
  for (int f = 0; f < feed_total; f++)
    for (int l = 0; l < line_total; l++) begin
      cfg_read(f, line_count_address(l, COUNT_MISMATCH), data);
      if (data - order_counts[f][l] != ((l == odd_line) ? 1 : 0))
        counts = {counts, $sformatf(" tile %0d line %0d %0d;", f, l, data - order_counts[f][l])};
      order_counts[f][l] = data;
    end
  if (counts != "")
    fail($sformatf("%s: LINE_COUNT mismatches, expected one more on line %0d of every tile and none elsewhere:%s",
                   name, odd_line, counts));
endtask

// Cases 0 to 5 are served lowest line first. Cases 6 and 7 put the first copy on a line above
// another copy that ends in the same cycle, so the first copy's report must go ahead.
task automatic order_cases(int first, int last);
  longint unsigned start;
  logic [3:0] vote;
  int odd_line;
  string name;

  power_on();
  configure_feeds(8'hFF, 1);
  for (int f = 0; f < feed_total; f++) begin
    order_next[f] = feed_base(f);
    for (int l = 0; l < line_total; l++)
      order_counts[f][l] = 0;
  end

  // The write lands near a multiple of the new length, so that the edges after the reset window
  // do not depend on when a write takes effect.
  wait_tile_time(ORDER_WINDOW - 8);
  cfg_write(TOP, 12'h000, ORDER_WINDOW);

  // each case takes one window with its vote read in the next, where clean copies vote all healthy
  for (int c = first; c <= last; c++) begin
    start = VOTE_WINDOW_RESET + 2 * ORDER_WINDOW * (c - first);
    wait_tile_time(start + 16);
    if (c != first)
      window_expect(4'hF, "VOTE_RESULT after a window of clean copies");
    wait_tile_time(start + 128);
    order_snapshot();
    case (c)
      0, 1, 2, 3: begin
        odd_line = 2;
        name = $sformatf("aligned copies, line 2 differing, last end report before them on line %0d", (c + 3) % 4);
        order_stagger(c);
        order_aligned(odd_line);
      end
      4, 5: begin
        odd_line = (c == 4) ? 1 : 3;
        name = $sformatf("aligned copies, line %0d differing, last end report before them on line %0d", odd_line,
                         (odd_line + 3) % 4);
        order_stagger(odd_line);
        order_aligned(odd_line);
      end
      6: begin
        odd_line = 0;
        name = "first copy on line 2 ending with lines 0, 1 and 3, line 0 differing";
        order_stagger(0);
        order_paused(2, odd_line, 4'b0000);
      end
      default: begin
        odd_line = 1;
        name = "first copy on line 3 ending with line 1, line 1 differing, lines 0 and 2 two line cycles later";
        order_stagger(1);
        order_paused(3, odd_line, 4'b0101);
      end
    endcase
    order_check_pulses(name, odd_line);
    vote = 4'hF;
    vote[odd_line] = 1'b0;
    wait_tile_time(start + ORDER_WINDOW + 16);
    window_expect(vote, {"VOTE_RESULT, ", name});
    order_aligned(-1);
    order_check_counts(name, odd_line);
  end
  wait_tile_time(VOTE_WINDOW_RESET + 2 * ORDER_WINDOW * (last - first + 1) + 16);
  window_expect(4'hF, "VOTE_RESULT after a window of clean copies");
endtask

task automatic test_first_copy_order();
  order_cases(0, 5);
endtask

task automatic test_first_copy_preference();
  order_cases(6, 7);
endtask

// counters at the wrap

localparam int WRAP_PHASES = 12;
bit wrap_streaming;
longint unsigned wrap_next;

// A counter of tile 0 set to 0xFFFF_FFFF between two clock edges. The paths are written out in
// full, because the netlist build finds the flops by the text of each call.
task automatic wrap_preload(int line, int kind);
  case (8 * line + kind)
    0: `deposit_register(dut.u_tile0.u_stats.g_line[0].count[0], 32'hFFFF_FFFF)
    1: `deposit_register(dut.u_tile0.u_stats.g_line[0].count[1], 32'hFFFF_FFFF)
    2: `deposit_register(dut.u_tile0.u_stats.g_line[0].count[2], 32'hFFFF_FFFF)
    3: `deposit_register(dut.u_tile0.u_stats.g_line[0].count[3], 32'hFFFF_FFFF)
    4: `deposit_register(dut.u_tile0.u_stats.g_line[0].count[4], 32'hFFFF_FFFF)
    5: `deposit_register(dut.u_tile0.u_stats.g_line[0].count[5], 32'hFFFF_FFFF)
    6: `deposit_register(dut.u_tile0.u_stats.g_line[0].latency_sum, 48'hFFFF_FFFF)
    8: `deposit_register(dut.u_tile0.u_stats.g_line[1].count[0], 32'hFFFF_FFFF)
    9: `deposit_register(dut.u_tile0.u_stats.g_line[1].count[1], 32'hFFFF_FFFF)
    10: `deposit_register(dut.u_tile0.u_stats.g_line[1].count[2], 32'hFFFF_FFFF)
    11: `deposit_register(dut.u_tile0.u_stats.g_line[1].count[3], 32'hFFFF_FFFF)
    12: `deposit_register(dut.u_tile0.u_stats.g_line[1].count[4], 32'hFFFF_FFFF)
    13: `deposit_register(dut.u_tile0.u_stats.g_line[1].count[5], 32'hFFFF_FFFF)
    14: `deposit_register(dut.u_tile0.u_stats.g_line[1].latency_sum, 48'hFFFF_FFFF)
    16: `deposit_register(dut.u_tile0.u_stats.g_line[2].count[0], 32'hFFFF_FFFF)
    17: `deposit_register(dut.u_tile0.u_stats.g_line[2].count[1], 32'hFFFF_FFFF)
    18: `deposit_register(dut.u_tile0.u_stats.g_line[2].count[2], 32'hFFFF_FFFF)
    19: `deposit_register(dut.u_tile0.u_stats.g_line[2].count[3], 32'hFFFF_FFFF)
    20: `deposit_register(dut.u_tile0.u_stats.g_line[2].count[4], 32'hFFFF_FFFF)
    21: `deposit_register(dut.u_tile0.u_stats.g_line[2].count[5], 32'hFFFF_FFFF)
    22: `deposit_register(dut.u_tile0.u_stats.g_line[2].latency_sum, 48'hFFFF_FFFF)
    24: `deposit_register(dut.u_tile0.u_stats.g_line[3].count[0], 32'hFFFF_FFFF)
    25: `deposit_register(dut.u_tile0.u_stats.g_line[3].count[1], 32'hFFFF_FFFF)
    26: `deposit_register(dut.u_tile0.u_stats.g_line[3].count[2], 32'hFFFF_FFFF)
    27: `deposit_register(dut.u_tile0.u_stats.g_line[3].count[3], 32'hFFFF_FFFF)
    28: `deposit_register(dut.u_tile0.u_stats.g_line[3].count[4], 32'hFFFF_FFFF)
    29: `deposit_register(dut.u_tile0.u_stats.g_line[3].count[5], 32'hFFFF_FFFF)
    30: `deposit_register(dut.u_tile0.u_stats.g_line[3].latency_sum, 48'hFFFF_FFFF)
    default: fail($sformatf("no preload for counter %0d of line %0d", kind, line));
  endcase
endtask

// the line whose frames carry the event of each counter
function automatic int wrap_source(int line, int kind);
  return (kind inside {COUNT_FIRST, COUNT_LATE, COUNT_HEADER_DROP}) ? line : (line + 1) % LINES;
endfunction

// one event on counter kind of the line per frame
function automatic void wrap_frame(int line, int kind);
  int source;
  source = wrap_source(line, kind);
  case (kind)
    COUNT_FIRST, COUNT_LOSS: begin
      add_frame(0, source, 0, wrap_next, MIN_UDP_LENGTH);
      wrap_next++;
    end
    COUNT_LATE:
      add_frame(0, line, 0, feed_base(0), MIN_UDP_LENGTH);
    COUNT_HEADER_DROP:
      add_frame(0, line, 0, wrap_next, MIN_UDP_LENGTH, END_CLEAN, 0, FAULT_PORT);
    default: begin
      add_frame(0, source, 0, wrap_next, MIN_UDP_LENGTH);
      add_frame(0, line, 0, wrap_next, MIN_UDP_LENGTH, (kind == COUNT_BAD_END) ? END_MAC_ERROR : END_CLEAN,
                (kind == COUNT_MISMATCH) ? 3 : 0);
      wrap_next++;
    end
  endcase
endfunction

task automatic wrap_stream(int line, int kind);
  int source;
  source = wrap_source(line, kind);
  if (source != line)
    add_idle(0, line, 2);
  while (wrap_streaming) begin
    if (line_queue[source].size() < 3 * MIN_FRAME_WORDS)
      wrap_frame(line, kind);
    @(posedge clk_line);
  end
endtask

// the preload goes in as the request reaches the tile, a few cycles before the counter's slot
task automatic wrap_read(int line, int kind, output logic [63:0] value);
  fork
    cfg_read(0, line_count_address(line, kind), value);
    begin
      do
        @(negedge clk_core);
      while (dut.u_tile0.cfg_req !== 1'b1);
      wrap_preload(line, kind);
    end
  join
endtask

function automatic bit wrap_fits(int kind, logic [63:0] value);
  if (kind == COUNT_LATENCY_SUM)
    return value >= 64'hFFFF_FFFF && value <= 64'hFFFF_FFFF + 12;
  return value == 64'hFFFF_FFFF || value <= 64'd1;
endfunction

// Reads while one event comes every frame, at every other core cycle of the frame, so that some
// meet an event not yet added, then one event alone.
task automatic wrap_counter(int line, int kind);
  int source;
  int astray;
  logic [63:0] value;
  logic [63:0] first_astray;
  string name;
  name = $sformatf("LINE_COUNT[%0d][%0d]", line, kind);
  source = wrap_source(line, kind);
  astray = 0;
  wrap_streaming = 1;
  fork
    wrap_stream(line, kind);
  join_none
  wait_line(MIN_FRAME_WORDS * ((kind == COUNT_LOSS) ? WINDOW + 4 : 3));
  for (int phase = 0; phase < 2 * WRAP_PHASES; phase += 2) begin
    do
      @(posedge clk_line);
    while (!(line_valid[source] && line_sop[source]));
    wait_core(phase);
    wrap_read(line, kind, value);
    if (!wrap_fits(kind, value)) begin
      if (astray == 0)
        first_astray = value;
      astray++;
    end
  end
  wrap_streaming = 0;
  drain();
  if (astray != 0)
    fail($sformatf("%s preloaded with 0xFFFFFFFF in a stream of events: %0d of %0d reads out of range, first %h",
                   name, astray, WRAP_PHASES, first_astray));

  // an event can stay pending while the tile clock is stopped, so a read adds it before the preload
  cfg_read(0, line_count_address(line, kind), value);
  @(negedge clk_core);
  wrap_preload(line, kind);
  if (source != line)
    add_idle(0, line, 2);
  wrap_frame(line, kind);
  drain();
  cfg_read(0, line_count_address(line, kind), value);
  if (kind == COUNT_LATENCY_SUM) begin
    if (value < 64'h1_0000_0004 || value > 64'h1_0000_0005)
      fail($sformatf("%s preloaded with 0xFFFFFFFF read %h after one copy 2 line cycles late", name, value));
  end else if (value != 64'd0) begin
    fail($sformatf("%s preloaded with 0xFFFFFFFF read %h after one event", name, value));
  end
endtask

task automatic test_counter_wrap();
  power_on();
  configure_feeds(8'h01, 1);
  wrap_next = feed_base(0);
  for (int l = 0; l < line_total; l++)
    add_frame(0, l, 0, wrap_next, MIN_UDP_LENGTH);
  wrap_next++;
  drain();
  for (int k = COUNT_FIRST; k <= COUNT_LATENCY_SUM; k++)
    for (int l = 0; l < line_total; l++)
      wrap_counter(l, k);
endtask

task automatic review_fixed_test(input string name, output bit found);
  found = 1'b1;
  case (name)
    "window_write": test_window_write();
    "window_twice": test_window_twice();
    "window_edge": test_window_edge();
    "window_often": test_window_often();
    "first_copy_order": test_first_copy_order();
    "first_copy_preference": test_first_copy_preference();
    "counter_wrap": test_counter_wrap();
    default: found = 1'b0;
  endcase
endtask
