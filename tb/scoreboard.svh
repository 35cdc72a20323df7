// reference of the sequence rules, one slot per (feed, session)
localparam int SLOTS = FEEDS * 16;

bit loose[FEEDS];
bit loose_session[SLOTS];
int restarts[SLOTS];
bit adopted[SLOTS];
longint unsigned expected[SLOTS];
int held[longint unsigned];
int expect_queue[SLOTS][$];
bit have_last[SLOTS];
bit last_errored[SLOTS];
bit delivered_clean[longint unsigned];
longint unsigned last_delivered[SLOTS];
bit armed[SLOTS];
int armed_copy[SLOTS];

bit forbidden[longint unsigned];
bit required[longint unsigned];
int packets_delivered;
int packets_errored;
int feed_clean[FEEDS];
int offered_count;
int delivered_count;
bit offered[longint unsigned];
bit counting_offered;
real worst_latency_ns;
real ready_low_ns = -1.0e9;
real reset_ns = -1.0e9;
int timed_packets;
real worst_tail_ns;
int tail_packets;
int queued_tail_packets;
longint unsigned delivered_keys[$];
bit keeping_order;
bit expiring;

function automatic int slot_of(int feed, int session);
  return 16 * feed + session;
endfunction

function automatic void release_copy(int index);
  copies[index].timer_release = expiring;
  expect_queue[slot_of(copies[index].feed, copies[index].session)].push_back(index);
endfunction

function automatic void release_run(int slot);
  longint unsigned key;
  int f;
  int s;
  f = slot / 16;
  s = slot % 16;
  key = sequence_key(f, s, expected[slot]);
  while (held.exists(key)) begin
    release_copy(held[key]);
    held.delete(key);
    expected[slot]++;
    key = sequence_key(f, s, expected[slot]);
  end
endfunction

function automatic void reference_arrival(int index);
  int f;
  int slot;
  longint unsigned n;
  longint unsigned key;

  f = copies[index].feed;
  slot = slot_of(f, copies[index].session);
  n = copies[index].seq;
  copies[index].arrived = 1;

  if (counting_offered && copies[index].kind == END_CLEAN)
    offered[sequence_key(f, copies[index].session, n)] = 1;

  if (loose[f] || loose_session[slot])
    return;

  if (!adopted[slot]) begin
    if (n < expected[slot])
      return;
    adopted[slot] = 1;
    expected[slot] = n;
  end

  if (n == expected[slot]) begin
    copies[index].first = 1;
    copies[index].timed = 1;
    release_copy(index);
    expected[slot]++;
    release_run(slot);
    armed[slot] = expected[slot] == n + 1;
    armed_copy[slot] = index;
  end else if (armed[slot] && n + 1 == expected[slot]) begin
    // the spare of a number just released in order goes out after a first copy that ends bad
    armed[slot] = 0;
    if (copies[armed_copy[slot]].kind != END_CLEAN)
      release_copy(index);
  end else if (n > expected[slot] && n - expected[slot] <= WINDOW) begin
    key = sequence_key(f, copies[index].session, n);
    if (!held.exists(key)) begin
      copies[index].first = 1;
      held[key] = index;
    end
  end
endfunction

// the gap timer of the session has declared the numbers below the lowest held one lost
function automatic void reference_gap_expiry(int feed, int session);
  int slot;
  slot = slot_of(feed, session);
  armed[slot] = 0;
  for (longint unsigned n = expected[slot] + 1; n <= expected[slot] + WINDOW; n++) begin
    if (held.exists(sequence_key(feed, session, n))) begin
      expected[slot] = n;
      expiring = 1;
      release_run(slot);
      expiring = 0;
      return;
    end
  end
  adopted[slot] = 0;
endfunction

function automatic void clear_held(int feed, int session);
  int slot;
  slot = slot_of(feed, session);
  for (longint unsigned n = expected[slot]; n <= expected[slot] + WINDOW; n++)
    held.delete(sequence_key(feed, session, n));
endfunction

function automatic void reference_readopt(int feed, int session);
  int slot;
  slot = slot_of(feed, session);
  if (adopted[slot])
    clear_held(feed, session);
  adopted[slot] = 0;
  armed[slot] = 0;
  expected[slot] = 0;
  expect_queue[slot].delete();
endfunction

// the outcome of copies in flight around an identifier write is open, so the session
// is only checked for order, with one restart allowed where the write takes effect
function automatic void reference_loose_session(int feed, int session);
  reference_readopt(feed, session);
  loose_session[slot_of(feed, session)] = 1;
  restarts[slot_of(feed, session)] = 0;
endfunction

function automatic void reference_resume(int feed, int session, longint unsigned next);
  int slot;
  slot = slot_of(feed, session);
  loose_session[slot] = 0;
  adopted[slot] = 1;
  expected[slot] = next;
  expect_queue[slot].delete();
endfunction

// around a reset the outcome of copies in flight is open
function automatic void reference_loose(bit new_epoch);
  for (int f = 0; f < feed_total; f++) begin
    loose[f] = 1;
    for (int s = 0; s < session_slots; s++) begin
      if (adopted[slot_of(f, s)])
        clear_held(f, s);
      adopted[slot_of(f, s)] = 0;
      expect_queue[slot_of(f, s)].delete();
      if (new_epoch) begin
        have_last[slot_of(f, s)] = 0;
        expected[slot_of(f, s)] = 0;
      end
    end
  end
endfunction

function automatic void reference_strict(int feed);
  loose[feed] = 0;
  for (int s = 0; s < session_slots; s++) begin
    adopted[slot_of(feed, s)] = 0;
    expect_queue[slot_of(feed, s)].delete();
  end
endfunction

function automatic void copy_word6(int index);
  copies[index].sample6_ns = $realtime - LINE_DRIVE_NS + LINE_PERIOD_NS;
  if (copies[index].header_ok && rst_line_n && rst_core_n)
    reference_arrival(index);
endfunction

function automatic void copy_ended(int index);
  copies[index].last_ns = $realtime - LINE_DRIVE_NS + LINE_PERIOD_NS;
endfunction

// words that the copy must deliver, and how many of them at least
function automatic void delivered_span(int index, output int least, output int most);
  int body;
  body = body_words(copies[index].udp_length);
  case (copies[index].kind)
    END_CLEAN, END_MAC_ERROR: begin
      least = body;
      most = body;
    end
    END_TRUNCATED: begin
      least = copies[index].sent_words - 6;
      most = least;
    end
    END_LONG, END_OVERLONG: begin
      least = body;
      most = body;
    end
    default: begin
      least = 1;
      most = copies[index].sent_words - 6;
    end
  endcase
endfunction

function automatic string body_fault(int index, logic [63:0] words[$], bit error, int empty, bit cut);
  int least;
  int most;
  int body;
  int real_words;
  logic [63:0] mask;
  bit bad_end;

  bad_end = cut || copies[index].kind != END_CLEAN;
  delivered_span(index, least, most);
  if (cut)
    least = 1;
  body = body_words(copies[index].udp_length);
  real_words = words.size();

  // A copy that ends bad with word 6 as its only word sent can be closed by one more word,
  // whose data carry no meaning. A reset cut leaves open whether word 7 came before the end.
  if (bad_end && error && least == 1 && words.size() == 2) begin
    real_words = 1;
    if (most == 1)
      most = 2;
  end

  if (words.size() < least || words.size() > most)
    return $sformatf("%0d words delivered, %0d to %0d sent", words.size(), least, most);
  if (error != bad_end)
    return $sformatf("out_error %0d on a copy that ends %s", error, bad_end ? "bad" : "clean");
  if (!bad_end && empty != frame_empty(copies[index].udp_length))
    return $sformatf("out_empty %0d, expected %0d", empty, frame_empty(copies[index].udp_length));
  for (int j = 0; j < real_words; j++) begin
    mask = '1;
    if (j == body - 1)
      mask = byte_mask(frame_empty(copies[index].udp_length));
    if (((words[j] ^ frame_word(copies[index], 6 + j)) & mask) != 64'd0)
      return $sformatf("body word %0d is %h, sent %h", j, words[j], frame_word(copies[index], 6 + j));
  end
  return "";
endfunction

function automatic void check_latency(int index, real out_ns, real previous_end_ns);
  real crossing_ns;
  real start_ns;
  real bound_ns;
  real latency_ns;
  // word 6 is readable at most 2 line cycles and 3 core cycles after the port samples it,
  // and both bounds start only once the feed's previous packet has left, which the ports
  // show as its last beat on out_; the clock is 16 + 14 core cycles from the later of the two
  crossing_ns = 2.0 * LINE_PERIOD_NS + 3.0 * core_period_ns;
  bound_ns = 30.0 * core_period_ns;
  if (!copies[index].timed)
    return;
  start_ns = copies[index].sample6_ns + crossing_ns;
  if (previous_end_ns > start_ns)
    start_ns = previous_end_ns;
  if (ready_low_ns >= start_ns - core_period_ns || reset_ns > copies[index].sample6_ns - 100.0)
    return;
  latency_ns = out_ns - start_ns;
  timed_packets++;
  if (latency_ns > worst_latency_ns)
    worst_latency_ns = latency_ns;
  if (latency_ns > bound_ns)
    fail($sformatf("feed %0d session %0d number %0d: word 6 sampled at %0.3f ns on line %0d, on out_ at %0.3f ns, %0.1f core cycles after %0.3f ns against 30",
                   copies[index].feed, copies[index].session, copies[index].seq, copies[index].sample6_ns,
                   copies[index].line, out_ns, latency_ns / core_period_ns, start_ns));
endfunction

// a copy's tail is bounded by 64 core cycles from its eop. A packet that starts on the egress
// only after its copy has ended, behind the feed's earlier packets, gets 64 core cycles and two
// more for each of its words from the end of the packet before it, since a beat of four stored
// words waits for at most seven beats of other feeds.
function automatic bit tail_within(int index, int words, real out_ns, real previous_end_ns);
  if (copies[index].last_ns == 0.0 || copies[index].last_ns > out_ns)
    return 0;
  if (out_ns - copies[index].last_ns <= 64.0 * core_period_ns)
    return 1;
  return previous_end_ns > copies[index].last_ns
         && out_ns - previous_end_ns <= (64.0 + 2.0 * words) * core_period_ns;
endfunction

// a release by the gap timer has no time at the ports and is skipped. The reference does not
// model the reserve rule, which can refuse its copy and take a later copy of the number, so a
// tail beyond the bound is judged again from the other copies.
function automatic void check_tail(int index, int words, real out_ns, real previous_end_ns);
  real tail_ns;
  bit met;
  int other;
  if (copies[index].last_ns == 0.0 || copies[index].timer_release)
    return;
  if (ready_low_ns >= copies[index].sample6_ns - core_period_ns || reset_ns > copies[index].sample6_ns - 100.0)
    return;
  tail_ns = out_ns - copies[index].last_ns;
  met = tail_within(index, words, out_ns, previous_end_ns);
  other = copy_by_key[sequence_key(copies[index].feed, copies[index].session, copies[index].seq)];
  while (!met && other >= 0) begin
    met = tail_within(other, words, out_ns, previous_end_ns);
    other = copies[other].previous_same;
  end
  if (tail_ns <= 64.0 * core_period_ns) begin
    tail_packets++;
    if (tail_ns > worst_tail_ns)
      worst_tail_ns = tail_ns;
  end else if (met) begin
    queued_tail_packets++;
  end else begin
    fail($sformatf("feed %0d session %0d number %0d: eop sampled at %0.3f ns on line %0d, last word on out_ %0.1f core cycles later at %0.3f ns, bound 64",
                   copies[index].feed, copies[index].session, copies[index].seq, copies[index].last_ns,
                   copies[index].line, tail_ns / core_period_ns, out_ns));
  end
endfunction

function automatic void packet_delivered(int feed, int session, logic [63:0] words[$], bit error, int empty,
                                         real first_ns, real previous_end_ns);
  int slot;
  int index;
  longint unsigned n;
  string fault;
  string trial;

  packets_delivered++;
  if (verbose)
    $display("%0.3f ns: feed %0d session %0d number %0d, %0d words, out_error %0d, out_empty %0d",
             $realtime, feed, session, word_sequence(words[0]), words.size(), error, empty);
  if (error)
    packets_errored++;
  else
    feed_clean[feed]++;
  if (session >= SESSIONS || words.size() == 0) begin
    fail($sformatf("feed %0d: packet on session %0d with %0d words", feed, session, words.size()));
    return;
  end
  slot = slot_of(feed, session);
  n = word_sequence(words[0]);
  if (keeping_order)
    delivered_keys.push_back(sequence_key(feed, session, n));

  if (have_last[slot] && loose_session[slot] && n <= last_delivered[slot] && restarts[slot] == 0)
    restarts[slot]++;
  else if (have_last[slot] && (n < last_delivered[slot] || (n == last_delivered[slot] && !last_errored[slot])))
    fail($sformatf("feed %0d session %0d: number %0d delivered after %0d", feed, session, n, last_delivered[slot]));
  have_last[slot] = 1;
  last_delivered[slot] = n;
  last_errored[slot] = error;
  if (!error)
    delivered_clean[sequence_key(feed, session, n)] = 1;

  if (!error && offered.exists(sequence_key(feed, session, n)))
    delivered_count++;
  if (forbidden.exists(sequence_key(feed, session, n)))
    fail($sformatf("feed %0d session %0d: number %0d delivered, its only copy should have been dropped", feed, session, n));
  if (required.exists(sequence_key(feed, session, n)))
    required.delete(sequence_key(feed, session, n));

  if (!loose[feed] && !loose_session[slot]) begin
    if (expect_queue[slot].size() == 0) begin
      fail($sformatf("feed %0d session %0d: number %0d delivered, none expected", feed, session, n));
      return;
    end
    index = expect_queue[slot].pop_front();
    if (copies[index].seq != n) begin
      fail($sformatf("feed %0d session %0d: number %0d delivered, %0d expected", feed, session, n, copies[index].seq));
      return;
    end
    fault = body_fault(index, words, error, empty, 0);
    if (fault != "")
      fail($sformatf("feed %0d session %0d number %0d from line %0d: %s", feed, session, n, copies[index].line, fault));
    check_latency(index, first_ns, previous_end_ns);
    check_tail(index, words.size(), $realtime, previous_end_ns);
    return;
  end

  // any copy of the number may have been taken, and a reset near its word 6 may have cut it
  index = copy_by_key.exists(sequence_key(feed, session, n)) ? copy_by_key[sequence_key(feed, session, n)] : -1;
  if (index < 0) begin
    fail($sformatf("feed %0d session %0d: number %0d was never sent", feed, session, n));
    return;
  end
  fault = "no copy";
  while (index >= 0 && fault != "") begin
    trial = body_fault(index, words, error, empty, error && reset_ns > copies[index].sample6_ns - 100.0);
    if (trial == "" || fault == "no copy")
      fault = trial;
    index = copies[index].previous_same;
  end
  if (fault != "")
    fail($sformatf("feed %0d session %0d number %0d: %s", feed, session, n, fault));
endfunction

function automatic int expected_backlog();
  int total;
  total = 0;
  for (int i = 0; i < slot_total; i++)
    total += expect_queue[i].size();
  return total;
endfunction

function automatic void report_missing();
  for (int i = 0; i < slot_total; i++)
    if (expect_queue[i].size() != 0)
      fail($sformatf("feed %0d session %0d: %0d packets never delivered, first number %0d",
                     i / 16, i % 16, expect_queue[i].size(), copies[expect_queue[i][0]].seq));
  foreach (required[key])
    fail($sformatf("feed %0d session %0d: number %0d never delivered",
                   key >> 60, (key >> 56) & 15, key & 64'h00FF_FFFF_FFFF_FFFF));
  foreach (held[key])
    fail($sformatf("feed %0d session %0d: number %0d still held in the reference",
                   key >> 60, (key >> 56) & 15, key & 64'h00FF_FFFF_FFFF_FFFF));
endfunction
