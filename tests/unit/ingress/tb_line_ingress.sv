`timescale 1ps/1fs

module tb_line_ingress;
  import arb_pkg::*;

  localparam logic [15:0] PORT = 16'd30000;
  localparam int LATENCY_LIMIT = 4;

  // Inputs change after their clock edge, as they do at the ports. A change made at the edge
  // itself would race the gated clocks in a simulator that derives them in a later pass.
  localparam realtime LINE_INPUT_DELAY = 1020ps;
  localparam realtime CORE_INPUT_DELAY = 200ps;

  // clocks and resets
  logic clk_line = 1'b0;
  logic clk_core = 1'b0;
  logic rst_line_n = 1'b0;
  logic rst_core_n = 1'b0;

  always #1280 clk_line = ~clk_line;
  always #426.65 clk_core = ~clk_core;

  logic line_reset_in_line;
  logic core_reset_in_line;
  logic line_reset_in_core;
  logic core_reset_in_core;
  logic rst_line_side;
  logic rst_core_side;

  sync_reset u_line_line (.clk(clk_line), .rst_n_async(rst_line_n), .rst_sync(line_reset_in_line));
  sync_reset u_core_line (.clk(clk_line), .rst_n_async(rst_core_n), .rst_sync(core_reset_in_line));
  sync_reset u_line_core (.clk(clk_core), .rst_n_async(rst_line_n), .rst_sync(line_reset_in_core));
  sync_reset u_core_core (.clk(clk_core), .rst_n_async(rst_core_n), .rst_sync(core_reset_in_core));

  assign rst_line_side = line_reset_in_line || core_reset_in_line;
  assign rst_core_side = line_reset_in_core || core_reset_in_core;

  // root gates as the tile builds them
  logic line_valid = 1'b0;
  logic line_sop = 1'b0;
  logic line_eop = 1'b0;
  logic line_error = 1'b0;
  logic [2:0] line_empty = 3'd0;
  logic [63:0] line_data = 64'd0;
  logic capture_busy;
  logic core_busy;
  logic clk_line_gated;
  logic clk_core_gated;

  clock_gate u_line_gate (
    .clk(clk_line),
    .enable(line_valid || capture_busy || rst_line_side),
    .test_enable(1'b0),
    .clk_gated(clk_line_gated)
  );

  clock_gate u_core_gate (
    .clk(clk_core),
    .enable(core_busy),
    .test_enable(1'b0),
    .clk_gated(clk_core_gated)
  );

  // configuration
  logic line_enable = 1'b1;
  logic [SESSIONS*32-1:0] session_id;
  logic [SESSIONS-1:0] session_enable;
  logic [SESSIONS*64-1:0] expected;
  logic [63:0] ts_value = 64'd0;

  always @(posedge clk_core) ts_value <= #(CORE_INPUT_DELAY) ts_value + 64'd1;

  function automatic logic [31:0] identifier_of(input int session);
    return 32'h5E55_0000 + 32'(session) * 32'h0001_1111;
  endfunction

  function automatic logic [63:0] expected_of(input int session);
    return 64'h0123_4567_0000_1000 + 64'(session) * 64'd100;
  endfunction

  initial begin
    for (int s = 0; s < SESSIONS; s++) begin
      session_id[32*s +: 32] = identifier_of(s);
      expected[64*s +: 64] = expected_of(s);
      session_enable[s] = (s != SESSIONS - 1);
    end
  end

  // unit under test
  logic req_valid;
  logic [SESSION_BITS-1:0] req_session;
  logic [63:0] req_seq;
  logic req_inorder;
  logic req_late;
  logic [7:0] req_words;
  logic [2:0] req_empty;
  logic ans_valid = 1'b0;
  answer_t ans_kind = ANS_DROP;
  logic [DESC_BITS-1:0] ans_desc = '0;
  logic wr_valid;
  logic [63:0] wr_data;
  logic [DESC_BITS-1:0] wr_desc;
  logic wr_last;
  logic wr_bad;
  logic wr_abort;
  logic wr_ready = 1'b1;
  logic done_valid;
  logic [SESSION_BITS-1:0] done_session;
  logic [63:0] done_seq;
  logic [31:0] done_hash;
  logic done_clean;
  logic done_first;
  logic [15:0] done_ts;
  logic ev_header_drop;
  logic ev_overflow;
  logic [15:0] req_ts;

  line_ingress #(.LINE(0)) dut (
    .clk_line(clk_line),
    .clk_core(clk_core),
    .clk_line_gated(clk_line_gated),
    .clk_core_gated(clk_core_gated),
    .rst_line_side(rst_line_side),
    .rst_core_side(rst_core_side),
    .line_valid(line_valid),
    .line_sop(line_sop),
    .line_eop(line_eop),
    .line_error(line_error),
    .line_empty(line_empty),
    .line_data(line_data),
    .capture_busy(capture_busy),
    .core_busy(core_busy),
    .line_enable(line_enable),
    .udp_port(PORT),
    .session_id(session_id),
    .session_enable(session_enable),
    .expected(expected),
    .ts_value(ts_value),
    .req_valid(req_valid),
    .req_session(req_session),
    .req_seq(req_seq),
    .req_inorder(req_inorder),
    .req_late(req_late),
    .req_words(req_words),
    .req_empty(req_empty),
    .ans_valid(ans_valid),
    .ans_kind(ans_kind),
    .ans_desc(ans_desc),
    .wr_valid(wr_valid),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .wr_last(wr_last),
    .wr_bad(wr_bad),
    .wr_abort(wr_abort),
    .wr_ready(wr_ready),
    .done_valid(done_valid),
    .done_session(done_session),
    .done_seq(done_seq),
    .done_hash(done_hash),
    .done_clean(done_clean),
    .done_first(done_first),
    .done_ts(done_ts),
    .ev_header_drop(ev_header_drop),
    .ev_overflow(ev_overflow),
    .req_ts(req_ts)
  );

  // reference hash
  function automatic logic [31:0] crc32c_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) begin
      next = next[0] ? ((next >> 1) ^ 32'h82F63B78) : (next >> 1);
    end
    return next;
  endfunction

  // frames
  typedef struct {
    int session;
    logic [31:0] identifier;
    logic [63:0] seq;
    int udp_length;
    logic [15:0] port;
    logic [15:0] ethertype;
    logic [7:0] version;
    logic [7:0] protocol;
    int sent_words;
    int eop_empty;
    bit mac_error;
    bit no_eop;
    int gap;
    answer_t answer;
    int delay;
  } frame_t;

  typedef struct {
    int session;
    logic [63:0] seq;
    int words;
    int empty;
    bit inorder;
    bit late;
    answer_t answer;
    int delay;
    bit clean;
    int delivered;
    bit abort;
    logic [31:0] hash;
  } copy_t;

  copy_t request_queue[$];
  copy_t done_queue[$];
  copy_t write_queue[$];
  logic [63:0] body_queue[$];
  logic [DESC_BITS-1:0] desc_queue[$];

  int errors = 0;
  int header_drops_expected = 0;
  int header_drops_seen = 0;
  int requests_seen = 0;
  int dones_seen = 0;
  int copies_written = 0;
  bit tolerate = 1'b0;
  int answer_delay_override = -1;
  bit ready_random = 1'b1;

  function automatic int natural_words(input int udp_length);
    return (34 + udp_length + 7) / 8;
  endfunction

  function automatic frame_t make_frame(input int session, input logic [63:0] seq, input int udp_length, input answer_t answer);
    frame_t f;
    f.session = session;
    f.identifier = identifier_of(session);
    f.seq = seq;
    f.udp_length = udp_length;
    f.port = PORT;
    f.ethertype = ETHERTYPE_IPV4;
    f.version = IP_VERSION_IHL;
    f.protocol = IP_PROTO_UDP;
    f.sent_words = natural_words(udp_length);
    f.eop_empty = natural_words(udp_length) * 8 - (34 + udp_length);
    f.mac_error = 1'b0;
    f.no_eop = 1'b0;
    f.gap = 0;
    f.answer = answer;
    f.delay = 1 + int'($urandom_range(0, 3));
    return f;
  endfunction

  task automatic send_frame(input frame_t f, input bit immediate = 1'b0);
    logic [7:0] frame_bytes[];
    int total;
    int found;
    copy_t c;
    bit header_good;
    int words;
    int body_bytes;

    total = ((f.sent_words > natural_words(f.udp_length)) ? f.sent_words : natural_words(f.udp_length)) * 8 + 8;
    if (total < 64) begin
      total = 64;
    end
    frame_bytes = new[total];
    foreach (frame_bytes[i]) begin
      frame_bytes[i] = 8'($urandom);
    end
    frame_bytes[12] = f.ethertype[15:8];
    frame_bytes[13] = f.ethertype[7:0];
    frame_bytes[14] = f.version;
    frame_bytes[23] = f.protocol;
    frame_bytes[36] = f.port[15:8];
    frame_bytes[37] = f.port[7:0];
    frame_bytes[38] = 8'(f.udp_length >> 8);
    frame_bytes[39] = 8'(f.udp_length);
    for (int i = 0; i < 4; i++) begin
      frame_bytes[42 + i] = f.identifier[31 - 8*i -: 8];
    end
    for (int i = 0; i < 8; i++) begin
      frame_bytes[48 + i] = f.seq[63 - 8*i -: 8];
    end

    // expected outcome
    found = -1;
    for (int s = 0; s < SESSIONS; s++) begin
      if (session_enable[s] && (session_id[32*s +: 32] == f.identifier)) begin
        found = s;
      end
    end
    header_good = (f.ethertype == ETHERTYPE_IPV4) && (f.version == IP_VERSION_IHL) && (f.protocol == IP_PROTO_UDP)
                  && (f.port == PORT) && (f.udp_length >= MIN_UDP_LENGTH) && (f.udp_length <= MAX_UDP_LENGTH)
                  && (found >= 0) && line_enable && (f.sent_words >= 7);
    if (!header_good) begin
      header_drops_expected++;
    end else begin
      body_bytes = f.udp_length - 14;
      words = (body_bytes + 7) / 8;
      c.session = found;
      c.seq = f.seq;
      c.words = words;
      c.empty = (8 - body_bytes % 8) % 8;
      c.inorder = (f.seq == expected[64*found +: 64]);
      c.late = (f.seq < expected[64*found +: 64]);
      c.answer = f.answer;
      c.delay = (answer_delay_override >= 0) ? answer_delay_override : f.delay;
      c.clean = !f.no_eop && !f.mac_error && (f.sent_words == natural_words(f.udp_length))
                && (f.eop_empty == natural_words(f.udp_length) * 8 - (34 + f.udp_length));
      c.delivered = ((f.sent_words < natural_words(f.udp_length)) ? f.sent_words : natural_words(f.udp_length)) - 6;
      c.abort = c.delivered < words;
      c.hash = 32'hFFFFFFFF;
      for (int i = 0; i < words * 8; i++) begin
        c.hash = crc32c_byte(c.hash, (i < body_bytes) ? frame_bytes[48 + i] : 8'h00);
      end
      c.hash = ~c.hash ^ 32'(body_bytes);
      request_queue.push_back(c);
      if (f.answer != ANS_DROP) begin
        done_queue.push_back(c);
      end
      if (f.answer == ANS_FIRST || f.answer == ANS_SPARE) begin
        write_queue.push_back(c);
        for (int j = 0; j < c.delivered; j++) begin
          logic [63:0] word;
          for (int i = 0; i < 8; i++) begin
            word[8*i +: 8] = (8*j + i < body_bytes) ? frame_bytes[48 + 8*j + i] : 8'h00;
          end
          body_queue.push_back(word);
        end
      end
    end

    // line words
    for (int w = 0; w < f.sent_words; w++) begin
      if (w != 0 || !immediate) begin
        @(posedge clk_line);
        #(LINE_INPUT_DELAY);
      end
      line_valid <= 1'b1;
      line_sop <= (w == 0);
      line_eop <= (w == f.sent_words - 1) && !f.no_eop;
      if ((w == f.sent_words - 1) && !f.no_eop) begin
        line_empty <= 3'(f.eop_empty);
        line_error <= f.mac_error;
      end else begin
        line_empty <= 3'($urandom);
        line_error <= 1'($urandom);
      end
      for (int i = 0; i < 8; i++) begin
        line_data[8*i +: 8] <= frame_bytes[8*w + i];
      end
    end
    repeat (f.gap) begin
      @(posedge clk_line);
      #(LINE_INPUT_DELAY);
      line_valid <= 1'b0;
      line_sop <= 1'($urandom);
      line_eop <= 1'($urandom);
      line_data <= {$urandom, $urandom};
    end
  endtask

  task automatic idle_line(input int cycles);
    repeat (cycles) begin
      @(posedge clk_line);
      #(LINE_INPUT_DELAY);
      line_valid <= 1'b0;
      line_sop <= 1'b0;
      line_eop <= 1'b0;
    end
  endtask

  task automatic drain();
    int quiet;
    idle_line(2);
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk_core);
      if (request_queue.size() == 0 && done_queue.size() == 0 && write_queue.size() == 0 && !core_busy) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (ts_value > 64'd4000000) begin
        $error("drain did not finish: %0d requests, %0d dones, %0d copies outstanding",
               request_queue.size(), done_queue.size(), write_queue.size());
        errors++;
        break;
      end
    end
  endtask

  // engine model
  initial begin : engine
    copy_t c;
    logic [DESC_BITS-1:0] next_desc;
    logic [15:0] waited;
    next_desc = '0;
    forever begin
      @(posedge clk_core);
      if (req_valid && !rst_core_side) begin
        requests_seen++;
        waited = ts_value[15:0] - req_ts;
        if (waited > 16'(LATENCY_LIMIT)) begin
          $error("request %0d cycles after word 6 became readable (limit %0d)", waited, LATENCY_LIMIT);
          errors++;
        end
        if (tolerate) begin
          c.answer = ANS_FIRST;
          c.delay = 1;
        end else if (request_queue.size() == 0) begin
          $error("unexpected request for seq %h", req_seq);
          errors++;
          c.answer = ANS_DROP;
          c.delay = 1;
        end else begin
          c = request_queue.pop_front();
          if (req_session != 4'(c.session) || req_seq != c.seq || req_words != 8'(c.words) || req_empty != 3'(c.empty)
              || req_inorder != c.inorder || req_late != c.late) begin
            $error("request mismatch: session %0d seq %h words %0d empty %0d inorder %b late %b, expected %0d %h %0d %0d %b %b",
                   req_session, req_seq, req_words, req_empty, req_inorder, req_late,
                   c.session, c.seq, c.words, c.empty, c.inorder, c.late);
            errors++;
          end
        end
        repeat (c.delay) @(posedge clk_core);
        #(CORE_INPUT_DELAY);
        ans_valid <= 1'b1;
        ans_kind <= c.answer;
        ans_desc <= next_desc;
        if ((c.answer == ANS_FIRST || c.answer == ANS_SPARE) && !tolerate) begin
          desc_queue.push_back(next_desc);
        end
        next_desc = next_desc + 1'b1;
        @(posedge clk_core);
        #(CORE_INPUT_DELAY);
        ans_valid <= 1'b0;
        @(posedge clk_core);
        if ((c.answer == ANS_FIRST || c.answer == ANS_SPARE) && !rst_core_side && !wr_valid) begin
          $error("first body word not offered in the cycle after the answer");
          errors++;
        end
      end
    end
  end

  // body write checker
  initial begin : writer
    copy_t c;
    bit open;
    int seen;
    logic [63:0] word;
    logic [DESC_BITS-1:0] desc;
    open = 1'b0;
    seen = 0;
    forever begin
      @(posedge clk_core);
      if (rst_core_side) begin
        open = 1'b0;
      end else if (wr_valid && wr_ready && !tolerate) begin
        if (!open) begin
          if (write_queue.size() == 0 || desc_queue.size() == 0) begin
            $error("unexpected body write");
            errors++;
          end else begin
            c = write_queue.pop_front();
            desc = desc_queue.pop_front();
            open = 1'b1;
            seen = 0;
          end
        end
        if (open) begin
          if (wr_desc != desc) begin
            $error("body write to descriptor %0d, expected %0d", wr_desc, desc);
            errors++;
          end
          if (wr_abort) begin
            if (!c.abort || seen != c.delivered || !wr_last || !wr_bad) begin
              $error("abort after %0d words, expected %0d words abort %b", seen, c.delivered, c.abort);
              errors++;
            end
            open = 1'b0;
            copies_written++;
          end else begin
            word = body_queue.pop_front();
            seen++;
            if (wr_data != word) begin
              $error("body word %0d of seq %h is %h, expected %h", seen, c.seq, wr_data, word);
              errors++;
            end
            if (wr_last != (seen == c.delivered && !c.abort) || (wr_last && wr_bad == c.clean)) begin
              $error("body word %0d of %0d: last %b bad %b, clean %b", seen, c.delivered, wr_last, wr_bad, c.clean);
              errors++;
            end
            if (wr_last) begin
              open = 1'b0;
              copies_written++;
            end
          end
        end
      end
    end
  end

  always @(posedge clk_core) begin
    wr_ready <= #(CORE_INPUT_DELAY) ready_random ? ($urandom_range(0, 9) < 7) : 1'b1;
  end

  // completion, events and reset checks
  logic rst_core_side_before = 1'b1;

  always @(posedge clk_core) begin
    copy_t c;
    rst_core_side_before <= rst_core_side;
    if (rst_core_side && rst_core_side_before && (req_valid || wr_valid || done_valid)) begin
      $error("transfer offered during reset");
      errors++;
    end
    if (ev_overflow) begin
      $error("fifo overflow");
      errors++;
    end
    if (ev_header_drop) begin
      header_drops_seen++;
    end
    if (done_valid) begin
      dones_seen++;
      if (tolerate) begin
        $error("completion of a copy cut by reset");
        errors++;
      end else if (done_queue.size() == 0) begin
        $error("unexpected completion for seq %h", done_seq);
        errors++;
      end else begin
        c = done_queue.pop_front();
        if (done_session != 4'(c.session) || done_seq != c.seq || done_clean != c.clean
            || done_first != (c.answer == ANS_FIRST) || done_ts != req_ts || (c.clean && done_hash != c.hash)) begin
          $error("completion mismatch: seq %h clean %b first %b hash %h, expected %h %b %b %h",
                 done_seq, done_clean, done_first, done_hash, c.seq, c.clean, c.answer == ANS_FIRST, c.hash);
          errors++;
        end
      end
    end
  end

  // reset in the middle of a maximum frame, then a frame at the first line cycle out of reset
  task automatic reset_mid_frame(input bit core);
    frame_t f;
    drain();
    tolerate = 1'b1;
    f = make_frame(2, expected_of(2) + 64'd500, MAX_UDP_LENGTH, ANS_FIRST);
    f.sent_words = 40;
    f.no_eop = 1'b1;
    send_frame(f);
    request_queue.delete();
    done_queue.delete();
    write_queue.delete();
    body_queue.delete();
    if (core) begin
      rst_core_n <= 1'b0;
    end else begin
      rst_line_n <= 1'b0;
    end
    for (int w = 0; w < 12; w++) begin
      @(posedge clk_line);
      #(LINE_INPUT_DELAY);
      line_valid <= 1'b1;
      line_sop <= (w == 4);
      line_eop <= 1'b0;
      line_data <= {$urandom, $urandom};
    end
    rst_core_n <= 1'b1;
    rst_line_n <= 1'b1;
    for (int w = 0; w < 3; w++) begin
      @(posedge clk_line);
      #(LINE_INPUT_DELAY);
      line_sop <= 1'b0;
      line_data <= {$urandom, $urandom};
    end
    idle_line(1);
    tolerate = 1'b0;
    while (rst_line_side || rst_core_side) begin
      @(posedge clk_line);
      #(LINE_INPUT_DELAY);
      line_valid <= 1'b0;
    end
    desc_queue.delete();
    f = make_frame(3, expected_of(3), MIN_UDP_LENGTH, ANS_FIRST);
    send_frame(f, 1'b1);
    f = make_frame(4, expected_of(4) + 64'd1, 300, ANS_LATE);
    send_frame(f);
    drain();
  endtask

  initial begin
    frame_t f;
    logic [31:0] check;
    int seed;

    check = 32'hFFFFFFFF;
    for (int i = 0; i < 9; i++) begin
      check = crc32c_byte(check, 8'h31 + 8'(i));
    end
    if (~check != 32'hE3069283) begin
      $error("reference hash of 123456789 is %h", ~check);
      errors++;
    end

    repeat (12) @(posedge clk_line);
    rst_line_n <= 1'b1;
    rst_core_n <= 1'b1;
    wait (!rst_line_side && !rst_core_side);
    idle_line(30);

    // first frame after a long idle line
    f = make_frame(0, expected_of(0), MIN_UDP_LENGTH, ANS_FIRST);
    send_frame(f);
    drain();

    // minimum frames back to back at line rate
    for (int n = 0; n < 24; n++) begin
      answer_t kinds[4] = '{ANS_FIRST, ANS_LATE, ANS_DROP, ANS_SPARE};
      f = make_frame(n % 11, expected_of(n % 11) + 64'(n % 3) - 64'd1, MIN_UDP_LENGTH, kinds[n % 4]);
      send_frame(f);
    end
    drain();

    // maximum frames back to back
    for (int n = 0; n < 3; n++) begin
      f = make_frame(5, expected_of(5) + 64'(n), MAX_UDP_LENGTH, (n == 1) ? ANS_LATE : (n == 2) ? ANS_SPARE : ANS_FIRST);
      send_frame(f);
    end
    drain();

    // random lengths and gaps
    for (int n = 0; n < 30; n++) begin
      f = make_frame(int'($urandom_range(0, 10)), {$urandom, $urandom}, int'($urandom_range(MIN_UDP_LENGTH, 400)),
                     answer_t'($urandom_range(0, 3)));
      f.gap = int'($urandom_range(0, 3));
      send_frame(f);
    end
    drain();

    // header errors, each between two good frames
    for (int n = 0; n < 11; n++) begin
      f = make_frame(1, expected_of(1), 100, ANS_FIRST);
      case (n)
        0: f.ethertype = 16'h86DD;
        1: f.version = 8'h46;
        2: f.protocol = 8'd6;
        3: f.port = PORT + 16'd1;
        4: f.udp_length = MIN_UDP_LENGTH - 1;
        5: f.udp_length = MAX_UDP_LENGTH + 1;
        6: f.identifier = 32'hDEAD_BEEF;
        7: f.identifier = identifier_of(SESSIONS - 1);
        8: f.sent_words = 6;
        9: f.sent_words = 1;
        default: begin
          f.sent_words = 6;
          f.no_eop = 1'b1;
        end
      endcase
      if (n == 4 || n == 5) begin
        f.sent_words = 8;
        f.eop_empty = 4;
      end
      send_frame(f);
      f = make_frame(1, expected_of(1) + 64'(n), MIN_UDP_LENGTH, ANS_LATE);
      send_frame(f);
    end
    drain();
    line_enable = 1'b0;
    f = make_frame(1, expected_of(1), MIN_UDP_LENGTH, ANS_FIRST);
    send_frame(f);
    drain();
    line_enable = 1'b1;

    // bad ends: truncated, MAC error, longer, wrong empty, missing eop
    for (int n = 0; n < 6; n++) begin
      f = make_frame(6, expected_of(6) + 64'(n), 200, (n == 5) ? ANS_LATE : ANS_FIRST);
      case (n)
        0: f.sent_words = 20;
        1: f.mac_error = 1'b1;
        2: f.sent_words = natural_words(200) + 2;
        3: f.eop_empty = f.eop_empty + 1;
        4: f.no_eop = 1'b1;
        default: f.sent_words = 7;
      endcase
      send_frame(f);
    end
    f = make_frame(6, expected_of(6) + 64'd9, MIN_UDP_LENGTH, ANS_FIRST);
    send_frame(f);
    drain();

    // spare copies are written like first copies and end as later copies
    for (int n = 0; n < 3; n++) begin
      f = make_frame(6, expected_of(6) + 64'(n), 200, ANS_SPARE);
      case (n)
        0: f.mac_error = 1'b1;
        1: f.sent_words = 20;
        default: ;
      endcase
      send_frame(f);
    end
    drain();

    // long pause after word 6 while frames keep arriving
    answer_delay_override = 60;
    for (int n = 0; n < 6; n++) begin
      f = make_frame(7, expected_of(7) + 64'(n), MIN_UDP_LENGTH, ANS_FIRST);
      send_frame(f);
    end
    answer_delay_override = -1;
    drain();

    // egress stalls, then full ready
    ready_random = 1'b0;
    for (int n = 0; n < 3; n++) begin
      f = make_frame(8, expected_of(8) + 64'(n), 700, ANS_FIRST);
      send_frame(f);
    end
    drain();
    ready_random = 1'b1;

    reset_mid_frame(1'b0);
    reset_mid_frame(1'b1);

    drain();
    if (header_drops_seen != header_drops_expected) begin
      $error("%0d header drops counted, %0d expected", header_drops_seen, header_drops_expected);
      errors++;
    end
    $display("requests %0d, completions %0d, copies written %0d, header drops %0d",
             requests_seen, dones_seen, copies_written, header_drops_seen);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #400us;
    $fatal(1, "FAIL: time-out");
  end

endmodule
