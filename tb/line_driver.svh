// per-line word queues, entry = copy * 512 + word, -1 = idle cycle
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

// frames are built by one process in the time step they are queued, so that the
// compiled bench holds the frame builder once however many call sites queue frames
typedef struct {
  int feed;
  int line;
  int session;
  longint unsigned seq;
  int udp_length;
  end_kind_t kind;
  int unsigned salt;
  header_fault_t fault;
  bit header_ok;
  int idle;
  int pause_word;
  int pause_cycles;
} line_request_t;

line_request_t line_requests[$];

function automatic void add_frame(int feed, int line, int session, longint unsigned seq, int udp_length,
                                  end_kind_t kind = END_CLEAN, int unsigned salt = 0,
                                  header_fault_t fault = FAULT_NONE, int pause_word = 0, int pause_cycles = 0);
  line_request_t request;
  request.feed = feed;
  request.line = line;
  request.session = session;
  request.seq = seq;
  request.udp_length = udp_length;
  request.kind = kind;
  request.salt = salt;
  request.fault = fault;
  request.header_ok = (fault == FAULT_NONE) && !(kind inside {END_EARLY, END_RUNT, END_NO_BODY, END_CUT})
                      && shadow_enable[feed][session]
                      && shadow_line_enable[feed][line];
  request.idle = 0;
  request.pause_word = pause_word;
  request.pause_cycles = pause_cycles;
  line_requests.push_back(request);
endfunction

function automatic void add_idle(int feed, int line, int cycles);
  line_request_t request;
  request.feed = feed;
  request.line = line;
  request.idle = cycles;
  if (cycles > 0)
    line_requests.push_back(request);
endfunction

function automatic void build_frame(line_request_t request);
  copy_t c;
  int index;
  longint unsigned key;

  c.feed = request.feed;
  c.line = request.line;
  c.session = request.session;
  c.ident = session_ident(request.feed, request.session);
  if (request.fault == FAULT_SESSION)
    c.ident = c.ident ^ 32'h00A5_0000;
  c.seq = request.seq;
  c.udp_length = request.udp_length;
  c.salt = request.salt;
  c.udp_port = shadow_port[request.feed];
  if (request.fault == FAULT_PORT)
    c.udp_port = shadow_port[request.feed] ^ 16'h0101;
  c.kind = request.kind;
  c.fault = request.fault;
  c.sent_words = frame_words(request.udp_length);
  c.sent_empty = frame_empty(request.udp_length);
  case (request.kind)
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
    END_RUNT: begin
      c.sent_words = 1;
      c.sent_empty = 0;
    end
    END_NO_BODY, END_CUT: begin
      c.sent_words = 6;
      c.sent_empty = 0;
    end
    END_OVERLONG: begin
      c.sent_words = 300;
      c.sent_empty = 0;
    end
    default: ;
  endcase
  c.header_ok = request.header_ok;
  c.sample6_ns = 0.0;
  c.last_ns = 0.0;
  c.arrived = 0;
  c.first = 0;
  c.timed = 0;
  c.timer_release = 0;

  index = copies.size();
  if (verbose)
    $display("%0.3f ns: queued feed %0d line %0d session %0d number %0d, %0d words, end %s, fault %s",
             $realtime, c.feed, c.line, c.session, c.seq, c.sent_words, c.kind.name(), c.fault.name());
  key = sequence_key(c.feed, c.session, c.seq);
  c.previous_same = copy_by_key.exists(key) ? copy_by_key[key] : -1;
  copy_by_key[key] = index;
  copies.push_back(c);

  // a pause holds line_valid low between two words of the frame
  for (int k = 0; k < c.sent_words; k++) begin
    if (k == request.pause_word)
      for (int i = 0; i < request.pause_cycles; i++)
        line_queue[LINES * c.feed + c.line].push_back(-1);
    line_queue[LINES * c.feed + c.line].push_back(index * 512 + k);
  end
endfunction

initial begin
  line_request_t request;
  forever begin
    wait (line_requests.size() != 0);
    while (line_requests.size() != 0) begin
      request = line_requests.pop_front();
      if (request.idle > 0) begin
        for (int k = 0; k < request.idle; k++)
          line_queue[LINES * request.feed + request.line].push_back(-1);
      end else begin
        build_frame(request);
      end
    end
  end
end

function automatic bit lines_empty();
  if (line_requests.size() != 0)
    return 0;
  for (int i = 0; i < top_line_total; i++)
    if (line_queue[i].size() != 0)
      return 0;
  return 1;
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

  index = item / 512;
  k = item % 512;
  eop = (k == copies[index].sent_words - 1) && copies[index].kind != END_CUT;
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
  for (int i = 0; i < top_line_total; i++)
    drive_line(i);
end
