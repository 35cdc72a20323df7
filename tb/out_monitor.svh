bit open_packet[FEEDS];
int open_session[FEEDS];
int open_beats[FEEDS];
real open_first_ns[FEEDS];
real previous_end_ns[FEEDS];
int reset_cycles;
logic [63:0] open_words[FEEDS][$];
bit monitor_on;
bit beat_held;
logic [270:0] held_beat;
longint unsigned core_cycle;
longint unsigned out_beats;
longint unsigned ready_low_cycle;
longint unsigned previous_beat_cycle[FEEDS];
bit paced[longint unsigned];
bit pacing[FEEDS];
int paced_beats;
int widest_pace;

// beats after a packet's first come at most five core cycles apart, since every later beat
// but the last holds four words and the packer waits a cycle for the registered take. The
// first beat is left out because it is sent partly filled as soon as word 6 is there.
function automatic void check_pace(int f);
  int interval;
  if (ready_low_cycle >= previous_beat_cycle[f])
    return;
  interval = int'(core_cycle - previous_beat_cycle[f]);
  paced_beats++;
  if (interval > widest_pace)
    widest_pace = interval;
  if (interval > 5)
    fail($sformatf("feed %0d: a beat of a stored packet came %0d core cycles after the one before", f, interval));
endfunction

function automatic void take_beat();
  int f;
  int words;

  out_beats++;
  if (out_reply) begin
    if (!out_last || out_words != 2'd1)
      fail($sformatf("reply beat with out_last %0d out_words %0d", out_last, out_words));
    replies.push_back('{out_data[63:0], out_data[127:64], int'(out_feed)});
    replies_seen++;
    return;
  end

  f = int'(out_feed);
  words = int'(out_words) + 1;
  if (!open_packet[f]) begin
    open_packet[f] = 1;
    open_session[f] = int'(out_session);
    open_beats[f] = 0;
    open_first_ns[f] = $realtime;
    open_words[f].delete();
    pacing[f] = paced.exists(sequence_key(f, int'(out_session), word_sequence(out_data[63:0])));
  end else begin
    if (int'(out_session) != open_session[f])
      fail($sformatf("feed %0d: out_session changed from %0d to %0d inside a packet", f, open_session[f], out_session));
    if (!out_last && words != 4)
      fail($sformatf("feed %0d: middle beat with %0d words", f, words));
    if (pacing[f])
      check_pace(f);
  end
  previous_beat_cycle[f] = core_cycle;
  for (int i = 0; i < words; i++)
    open_words[f].push_back(out_data[64 * i +: 64]);
  open_beats[f]++;
  if (out_last) begin
    open_packet[f] = 0;
    packet_delivered(f, open_session[f], open_words[f], out_error, int'(out_empty), open_first_ns[f],
                     previous_end_ns[f]);
    previous_end_ns[f] = $realtime;
  end
endfunction

always @(posedge clk_core) begin
  core_cycle++;
  if (!out_ready) begin
    ready_low_ns = $realtime;
    ready_low_cycle = core_cycle;
  end
  if (!rst_core_n || !rst_line_n)
    reset_ns = $realtime;
  // the synchronizer takes three cycles before out_ is held in reset
  reset_cycles = rst_core_n ? 0 : reset_cycles + 1;
  if (!rst_core_n) begin
    for (int f = 0; f < feed_total; f++)
      open_packet[f] = 0;
    if (reset_cycles > 5 && out_valid !== 1'b0)
      fail("out_valid not low during a core reset");
    beat_held = 0;
  end else if (monitor_on) begin
    if (beat_held && (out_valid !== 1'b1 || {out_data, out_words, out_last, out_empty, out_error, out_feed,
                                             out_session, out_reply} !== held_beat))
      fail("out_ changed under a valid beat while out_ready was low");
    beat_held = out_valid === 1'b1 && !out_ready;
    held_beat = {out_data, out_words, out_last, out_empty, out_error, out_feed, out_session, out_reply};
    if ($isunknown(out_valid) || (out_valid && $isunknown({out_reply, out_feed, out_last, out_words})))
      fail("unknown value on the out_ control signals");
    else if (out_valid && out_ready)
      take_beat();
  end
end
