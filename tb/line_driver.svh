// per-line word queues, entry = copy * 256 + word, -1 = idle cycle
int line_queue[TOP_LINES][$];
copy_t copies[$];
int copy_by_key[longint unsigned];
longint unsigned line_words_driven[TOP_LINES];
longint unsigned line_first_cycle[TOP_LINES];
longint unsigned line_last_cycle[TOP_LINES];
longint unsigned line_cycle;
bit line_counting;

function automatic longint unsigned sequence_key(int feed, int session, longint unsigned seq);
  return (longint'(feed) << 60) | (longint'(session) << 56) | (seq & 64'h00FF_FFFF_FFFF_FFFF);
endfunction

function automatic int add_frame(int feed, int line, int session, longint unsigned seq, int udp_length,
                                 end_kind_t kind = END_CLEAN, int unsigned salt = 0,
                                 header_fault_t fault = FAULT_NONE);
  copy_t c;
  int index;
  longint unsigned key;

  c.feed = feed;
  c.line = line;
  c.session = session;
  c.ident = session_ident(feed, session);
  if (fault == FAULT_SESSION)
    c.ident = c.ident ^ 32'h00A5_0000;
  c.seq = seq;
  c.udp_length = udp_length;
  c.salt = salt;
  c.udp_port = shadow_port[feed];
  if (fault == FAULT_PORT)
    c.udp_port = shadow_port[feed] ^ 16'h0101;
  c.kind = kind;
  c.fault = fault;
  c.sent_words = frame_words(udp_length);
  c.sent_empty = frame_empty(udp_length);
  case (kind)
    END_TRUNCATED: begin
      c.sent_words = (c.sent_words - 2 < 7) ? 7 : c.sent_words - 2;
      c.sent_empty = 0;
    end
    END_LONG: begin
      c.sent_words = c.sent_words + 2;
      c.sent_empty = 0;
    end
    END_EARLY: begin
      c.sent_words = 5;
      c.sent_empty = 0;
    end
    default: ;
  endcase
  c.header_ok = (fault == FAULT_NONE) && (kind != END_EARLY) && shadow_enable[feed][session]
                && shadow_line_enable[feed][line];
  c.sample6_ns = 0.0;
  c.last_ns = 0.0;
  c.arrived = 0;
  c.first = 0;
  c.timed = 0;

  index = copies.size();
  if (verbose)
    $display("%0.3f ns: queued feed %0d line %0d session %0d number %0d, %0d words, end %s, fault %s",
             $realtime, feed, line, session, seq, c.sent_words, kind.name(), fault.name());
  key = sequence_key(feed, session, seq);
  c.previous_same = copy_by_key.exists(key) ? copy_by_key[key] : -1;
  copy_by_key[key] = index;
  copies.push_back(c);

  for (int k = 0; k < c.sent_words; k++)
    line_queue[LINES * feed + line].push_back(index * 256 + k);
  return index;
endfunction

function automatic void add_idle(int feed, int line, int cycles);
  for (int k = 0; k < cycles; k++)
    line_queue[LINES * feed + line].push_back(-1);
endfunction

function automatic bit lines_empty();
  for (int i = 0; i < TOP_LINES; i++)
    if (line_queue[i].size() != 0)
      return 0;
  return 1;
endfunction

function automatic int line_backlog(int feed, int line);
  return line_queue[LINES * feed + line].size();
endfunction

function automatic void drive_line(int i);
  int item;
  int index;
  int k;
  bit eop;

  item = -1;
  if (line_queue[i].size() != 0)
    item = line_queue[i].pop_front();
  if (item < 0) begin
    line_valid[i] = 1'b0;
    line_sop[i] = 1'b0;
    line_eop[i] = 1'b0;
    line_error[i] = 1'b0;
    line_empty[3 * i +: 3] = 3'd0;
    line_data[64 * i +: 64] = 64'd0;
    return;
  end

  index = item / 256;
  k = item % 256;
  eop = (k == copies[index].sent_words - 1);
  line_valid[i] = 1'b1;
  line_sop[i] = (k == 0);
  line_eop[i] = eop;
  line_error[i] = eop && (copies[index].kind == END_MAC_ERROR);
  line_empty[3 * i +: 3] = eop ? 3'(copies[index].sent_empty) : 3'd0;
  line_data[64 * i +: 64] = frame_word(copies[index], k);

  if (line_counting) begin
    if (line_words_driven[i] == 0)
      line_first_cycle[i] = line_cycle;
    line_words_driven[i]++;
    line_last_cycle[i] = line_cycle;
  end

  if (k == 6)
    copy_word6(index);
  if (eop)
    copy_ended(index);
endfunction

// the port samples a word at the line edge after it is driven
always @(posedge clk_line) begin
  #(LINE_DRIVE_NS);
  line_cycle++;
  for (int i = 0; i < TOP_LINES; i++)
    drive_line(i);
end
