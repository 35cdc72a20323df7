module line_ingress import arb_pkg::*; #(
  parameter int LINE = 0
) (
  input  logic clk_line,
  input  logic clk_core,
  input  logic clk_line_gated,
  input  logic clk_core_gated,
  input  logic rst_line_side,
  input  logic rst_core_side,
  input  logic core_reset,
  input  logic [1:0] line_time,
  input  logic [1:0] line_time_core,
  input  logic line_tick,
  input  logic [2:0] line_tick_age,
  input  logic line_valid,
  input  logic line_sop,
  input  logic line_eop,
  input  logic line_error,
  input  logic [2:0] line_empty,
  input  logic [63:0] line_data,
  output logic capture_busy,
  output logic core_busy,
  input  logic line_enable,
  input  logic [15:0] udp_port,
  input  logic [SESSIONS*32-1:0] session_id,
  input  logic [SESSIONS-1:0] session_enable,
  input  logic [SESSIONS*64-1:0] expected,
  input  logic [63:0] ts_value,
  output logic req_valid,
  output logic [SESSION_BITS-1:0] req_session,
  output logic [63:0] req_seq,
  output logic req_inorder,
  output logic req_late,
  output logic [7:0] req_words,
  output logic [2:0] req_empty,
  input  logic ans_valid,
  input  answer_t ans_kind,
  input  logic [DESC_BITS-1:0] ans_desc,
  output logic wr_valid,
  output logic [63:0] wr_data,
  output logic [DESC_BITS-1:0] wr_desc,
  output logic wr_last,
  output logic wr_bad,
  output logic wr_abort,
  input  logic wr_ready,
  output logic done_valid,
  output logic [SESSION_BITS-1:0] done_session,
  output logic [63:0] done_seq,
  output logic [31:0] done_hash,
  output logic done_clean,
  output logic done_first,
  output logic [15:0] done_ts,
  output logic ev_header_drop,
  output logic ev_overflow,
  output logic [15:0] req_ts
);

  // line side
  logic word_valid;
  logic word_sop;
  logic word_eop;
  logic word_error;
  logic [2:0] word_empty;
  logic [63:0] word_data;
  logic fifo_full;
  logic push;
  logic push_control;
  logic push_end;
  logic [63:0] push_data;
  logic record_pending;

  line_capture u_capture (
    .clk(clk_line_gated),
    .rst(rst_line_side),
    .line_valid(line_valid),
    .line_sop(line_sop),
    .line_eop(line_eop),
    .line_error(line_error),
    .line_empty(line_empty),
    .line_data(line_data),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_eop(word_eop),
    .word_error(word_error),
    .word_empty(word_empty),
    .word_data(word_data)
  );

  line_framer u_framer (
    .clk(clk_line_gated),
    .rst(rst_line_side),
    .word_valid(word_valid),
    .word_sop(word_sop),
    .word_eop(word_eop),
    .word_error(word_error),
    .word_empty(word_empty),
    .word_data(word_data),
    .fifo_full(fifo_full),
    .push(push),
    .push_control(push_control),
    .push_end(push_end),
    .push_data(push_data),
    .record_pending(record_pending)
  );

  assign capture_busy = word_valid || record_pending;

  // line time after the edge that writes an end record, read on the core side once the
  // synchronized write pointer has passed that record
  logic [1:0] end_cycle;

  always_ff @(posedge clk_line_gated) begin
    if (push && push_end)
      end_cycle <= {line_time[0], ~line_time[1]};
  end

  // clock crossing
  logic fifo_empty;
  logic head_control;
  logic arrival_end;
  logic pop;
  logic pop_control;
  logic [63:0] pop_data;

  line_fifo u_fifo (
    .clk_write(clk_line),
    .clk_write_gated(clk_line_gated),
    .rst_write(rst_line_side),
    .push(push),
    .push_control(push_control),
    .push_end(push_end),
    .push_data(push_data),
    .full(fifo_full),
    .clk_read(clk_core),
    .clk_read_gated(clk_core_gated),
    .rst_read(rst_core_side),
    .pop(pop),
    .empty(fifo_empty),
    .head_control(head_control),
    .arrival_end(arrival_end),
    .pop_control(pop_control),
    .pop_data(pop_data)
  );

  // read pipeline: fetch is the macro output, entry the word being decoded
  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT6,
    S_COMPARE,
    S_REQUEST,
    S_BODY,
    S_FINISH,
    S_SKIP
  } state_t;

  state_t state;
  logic fetch_valid;
  logic entry_valid;
  logic entry_control;
  logic [63:0] entry_word;
  logic entry_header;
  logic entry_record;
  logic entry_data;
  logic entry_take;
  logic entry_free;
  logic fetch_free;
  logic output_free;
  logic first_copy;
  logic report_ready;

  assign entry_header = entry_valid && entry_control && entry_word[63];
  assign entry_record = entry_valid && entry_control && !entry_word[63];
  assign entry_data = entry_valid && !entry_control;
  assign output_free = !wr_valid || wr_ready;

  always_comb begin
    case (state)
      S_IDLE, S_WAIT6, S_SKIP: entry_take = entry_valid;
      S_FINISH: entry_take = entry_valid && !report_ready;
      S_BODY: entry_take = entry_valid && (output_free || !first_copy);
      default: entry_take = 1'b0;
    endcase
  end

  assign entry_free = !entry_valid || entry_take;
  assign fetch_free = !fetch_valid || entry_free;

  // fifo reads stop behind word 6 until the answer
  logic halt;
  logic last_read_control;
  logic resume;

  assign pop = !fifo_empty && fetch_free && !halt;

  always_ff @(posedge clk_core_gated) begin
    if (rst_core_side) begin
      fetch_valid <= 1'b0;
      entry_valid <= 1'b0;
      last_read_control <= 1'b0;
      halt <= 1'b0;
    end else begin
      if (fetch_free) begin
        fetch_valid <= pop;
      end
      if (entry_free) begin
        entry_valid <= fetch_valid;
      end
      if (pop) begin
        last_read_control <= head_control;
      end
      if (pop && !head_control && last_read_control) begin
        halt <= 1'b1;
      end else if (resume) begin
        halt <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core_gated) begin
    if (entry_free && fetch_valid) begin
      entry_control <= pop_control;
      entry_word <= pop_data;
    end
  end

  // arrival stamp of word 6
  logic stamp_armed;
  logic [15:0] stamp;

  always_ff @(posedge clk_core_gated) begin
    if (rst_core_side) begin
      stamp_armed <= 1'b0;
    end else if (pop && head_control) begin
      stamp_armed <= 1'b1;
    end else if (stamp_armed && !fifo_empty) begin
      stamp_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk_core_gated) begin
    if (stamp_armed && !fifo_empty) begin
      stamp <= ts_value[15:0];
    end
  end

  // header check and session lookup
  logic header_ok;
  logic [SESSION_BITS-1:0] header_session;
  logic [7:0] header_words;
  logic [2:0] header_empty;
  logic header_take;

  header_parse u_parse (
    .header_word(entry_word),
    .line_enable(line_enable),
    .udp_port(udp_port),
    .session_id(session_id),
    .session_enable(session_enable),
    .header_ok(header_ok),
    .session(header_session),
    .body_words(header_words),
    .body_empty(header_empty)
  );

  assign header_take = ((state == S_IDLE) || ((state == S_FINISH) && !report_ready)) && entry_header;

  logic [SESSION_BITS-1:0] session_index;
  logic [7:0] body_words;
  logic [2:0] body_empty;

  always_ff @(posedge clk_core_gated) begin
    if (header_take) begin
      session_index <= header_session;
      body_words <= header_words;
      body_empty <= header_empty;
    end
  end

  // The session's expected value is picked by the registered index when word 6 arrives, so
  // no copy of it is kept per line. The compare is split over two cycles by 16-bit chunks.
  logic [63:0] session_expected;

  always_comb begin
    session_expected = '0;
    for (int s = 0; s < SESSIONS; s++)
      session_expected = session_expected | ((session_index == SESSION_BITS'(s)) ? expected[64*s +: 64] : 64'h0);
  end

  logic [63:0] entry_sequence;
  logic word6_take;
  logic [63:0] sequence_word;
  logic [15:0] frame_ts;
  logic [3:0] chunk_equal;
  logic [3:0] chunk_less;

  for (genvar lane = 0; lane < 8; lane++) begin : g_swap
    assign entry_sequence[8*(7-lane) +: 8] = entry_word[8*lane +: 8];
    assign req_seq[8*(7-lane) +: 8] = sequence_word[8*lane +: 8];
  end

  assign word6_take = (state == S_WAIT6) && entry_data;

  always_ff @(posedge clk_core_gated) begin
    if (word6_take) begin
      sequence_word <= entry_word;
      frame_ts <= stamp;
      for (int chunk = 0; chunk < 4; chunk++) begin
        chunk_equal[chunk] <= entry_sequence[16*chunk +: 16] == session_expected[16*chunk +: 16];
        chunk_less[chunk] <= entry_sequence[16*chunk +: 16] < session_expected[16*chunk +: 16];
      end
    end
  end

  logic sequence_less;

  assign sequence_less = chunk_less[3]
                      || (chunk_equal[3] && chunk_less[2])
                      || (chunk_equal[3] && chunk_equal[2] && chunk_less[1])
                      || (chunk_equal[3] && chunk_equal[2] && chunk_equal[1] && chunk_less[0]);

  // body hash
  logic crc_clear;
  logic crc_enable;
  logic [31:0] crc;

  assign crc_clear = rst_core_side || header_take;
  assign crc_enable = entry_data && entry_take && ((state == S_WAIT6) || (state == S_BODY));

  crc32c_64 u_crc (
    .clk(clk_core_gated),
    .clear(crc_clear),
    .enable(crc_enable),
    .data(entry_word),
    .crc(crc)
  );

  logic [10:0] body_bytes;

  assign body_bytes = {body_words, 3'b000} - {8'd0, body_empty};

  // frame sequencing
  logic record_end;
  logic record_clean;
  logic record_overflow;
  logic [1:0] record_drops;
  logic [7:0] words_left;
  logic final_clean;

  assign record_end = entry_record && entry_word[0];
  assign record_clean = entry_word[1];
  assign record_overflow = entry_word[2];
  assign record_drops = entry_word[4:3];

  assign resume = ((state == S_REQUEST) && ans_valid)
               || (entry_data && entry_take && ((state == S_IDLE) || (state == S_FINISH) || (state == S_SKIP)));

  always_ff @(posedge clk_core_gated) begin
    if (rst_core_side) begin
      state <= S_IDLE;
      req_valid <= 1'b0;
      wr_valid <= 1'b0;
      first_copy <= 1'b0;
    end else begin
      if (wr_valid && wr_ready) begin
        wr_valid <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (entry_header) begin
            state <= header_ok ? S_WAIT6 : S_SKIP;
          end
        end

        S_WAIT6: begin
          if (entry_data) begin
            words_left <= body_words - 8'd1;
            state <= S_COMPARE;
          end else if (record_end) begin
            state <= S_IDLE;
          end
        end

        S_COMPARE: begin
          req_valid <= 1'b1;
          req_inorder <= &chunk_equal;
          req_late <= sequence_less;
          state <= S_REQUEST;
        end

        S_REQUEST: begin
          if (ans_valid) begin
            req_valid <= 1'b0;
            case (ans_kind)
              ANS_FIRST, ANS_SPARE: begin
                first_copy <= 1'b1;
                wr_valid <= 1'b1;
                wr_data <= sequence_word;
                wr_desc <= ans_desc;
                wr_last <= 1'b0;
                wr_bad <= 1'b0;
                wr_abort <= 1'b0;
                state <= S_BODY;
              end
              ANS_LATE: begin
                first_copy <= 1'b0;
                state <= S_BODY;
              end
              default: begin
                state <= S_SKIP;
              end
            endcase
          end
        end

        S_BODY: begin
          if (entry_data && entry_take) begin
            words_left <= words_left - 8'd1;
            // the last word waits for the end record, which tells whether it closes the copy clean
            if (first_copy) begin
              wr_data <= entry_word;
              wr_valid <= words_left != 8'd1;
            end
          end else if (record_end && entry_take) begin
            if (first_copy) begin
              wr_valid <= 1'b1;
              wr_last <= 1'b1;
              wr_bad <= !(record_clean && (words_left == 8'd0));
              wr_abort <= words_left != 8'd0;
            end
            state <= S_FINISH;
          end
        end

        // the report is formed once the previous one has left, and the next header is taken with it
        S_FINISH: begin
          if (report_ready) begin
            state <= S_FINISH;
          end else if (entry_header) begin
            state <= header_ok ? S_WAIT6 : S_SKIP;
          end else begin
            state <= S_IDLE;
          end
        end

        default: begin
          if (record_end) begin
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // A copy ends clean only once its end record has been read clean. A line reset that finds its
  // last word still waiting at the body buffer drops that word, so the copy ends bad.
  logic last_dropped;

  assign last_dropped = rst_core_side && wr_valid && wr_last;

  always_ff @(posedge clk_core_gated) begin
    if (ans_valid || last_dropped)
      final_clean <= 1'b0;
    else if (!rst_core_side && (state == S_BODY) && record_end && entry_take)
      final_clean <= record_clean && (words_left == 8'd0);
  end

  assign req_session = session_index;
  assign req_words = body_words;
  assign req_empty = body_empty;
  assign req_ts = frame_ts;

  // End reports leave END_DELAY core cycles after the tile's shared line time showed the line
  // cycle in which their end record was written, so the reports of one line cycle reach the
  // table together and in line order after each ingress has waited for its answer, whichever
  // cycle each line's own pointer crossing resolves in. That crossing and the shared one resolve
  // at most a cycle apart, so a timer starts at most one cycle before or after its end record
  // becomes readable, and a lag of up to END_DELAY - 5 cycles at the end record is absorbed. The
  // answer comes at most 24 cycles after word 6 is readable (four passes ahead and at most nine
  // cycles of run lookups), which leaves a lag of at most 20 cycles at the end record of a
  // minimum frame. End records become readable at least 17 core cycles apart, so two timers
  // suffice, and a report held in S_FINISH for the previous one never delays the next word 6
  // while END_DELAY stays below 34.
  localparam int END_DELAY = 32;
  localparam int WAIT_BITS = $clog2(END_DELAY);
  localparam int NUMBER_BITS = TAG_BITS + WINDOW_BITS;

  logic [1:0] timer_valid;
  logic [1:0] timer_armed;
  logic [WAIT_BITS-1:0] timer_wait [2];
  logic [1:0] timer_valid_next;
  logic [1:0] timer_armed_next;
  logic [WAIT_BITS-1:0] timer_wait_next [2];
  logic timer_push;
  logic push_armed;
  logic [WAIT_BITS-1:0] push_wait;
  logic end_shown;
  logic end_coming;
  logic head_drop;
  logic tail_drop;
  logic silent_end;
  logic finish;
  logic report_fire;
  logic copy_open;
  logic copy_first;
  logic cut_answer;
  logic cut_report;
  logic [NUMBER_BITS-1:0] done_number;

  // A line reset ends every copy that was answered FIRST, SPARE or LATE and has no report yet,
  // including one answered while the reset holds the ingress. The copy's session, number and
  // word-6 time stay in their registers until the next frame.
  assign finish = (state == S_FINISH) && !report_ready && !rst_core_side;
  assign cut_answer = ans_valid && (ans_kind != ANS_DROP) && (rst_core_side || (state != S_REQUEST));
  assign cut_report = copy_open && !report_ready && (rst_core_side || ((state != S_BODY) && (state != S_FINISH)));
  assign report_fire = (report_ready || finish) && (!timer_valid[0] || (timer_wait[0] <= WAIT_BITS'(1)));

  // timers in record order, the head for the oldest record not yet reported; a line reset
  // drops those whose record has no report, since the FIFO loses the records
  assign silent_end = !rst_core_side && record_end && entry_take && (state != S_BODY);
  assign head_drop = report_fire || (!report_ready && (silent_end || rst_core_side));
  assign tail_drop = rst_core_side || (report_ready && silent_end);
  assign timer_push = (arrival_end && !rst_core_side) || cut_report;

  // An end record's timer counts from the core cycle in which the shared line time first showed
  // its line cycle. If that is still to come, the timer waits armed for the next tick.
  assign end_shown = line_time_core == end_cycle;
  assign end_coming = line_time_core == {~end_cycle[0], end_cycle[1]};
  assign push_armed = arrival_end && end_coming;
  assign push_wait = WAIT_BITS'(END_DELAY - 1)
                   - ((arrival_end && end_shown && !line_tick) ? WAIT_BITS'(line_tick_age) : '0);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      timer_wait_next[t] = timer_wait[t] - WAIT_BITS'((timer_wait[t] != '0) && !timer_armed[t]);
      timer_armed_next[t] = timer_armed[t] && !line_tick;
    end
    timer_valid_next = timer_valid & {!tail_drop, 1'b1};
    if (head_drop) begin
      timer_valid_next = {1'b0, timer_valid_next[1]};
      timer_armed_next = {1'b0, timer_armed_next[1]};
      timer_wait_next[0] = timer_wait_next[1];
    end
    if (timer_push) begin
      if (timer_valid_next[0]) begin
        timer_valid_next[1] = 1'b1;
        timer_armed_next[1] = push_armed;
        timer_wait_next[1] = push_wait;
      end else begin
        timer_valid_next[0] = 1'b1;
        timer_armed_next[0] = push_armed;
        timer_wait_next[0] = push_wait;
      end
    end
  end

  always_ff @(posedge clk_core_gated) begin
    if (core_reset) begin
      timer_valid <= 2'b00;
      timer_armed <= 2'b00;
      report_ready <= 1'b0;
      copy_open <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      timer_valid <= timer_valid_next;
      timer_armed <= timer_armed_next;
      timer_wait <= timer_wait_next;
      done_valid <= report_fire;

      // copy answered and not yet reported
      if (finish || cut_report) begin
        copy_open <= 1'b0;
      end
      if (ans_valid && !rst_core_side && (state == S_REQUEST)) begin
        copy_open <= ans_kind != ANS_DROP;
        copy_first <= ans_kind == ANS_FIRST;
      end
      if (cut_answer) begin
        copy_open <= 1'b1;
        copy_first <= ans_kind == ANS_FIRST;
      end

      // report, held in the outputs until it leaves
      if (report_fire) begin
        report_ready <= 1'b0;
      end else if (finish || cut_report) begin
        report_ready <= 1'b1;
      end
      if (finish || cut_report) begin
        done_session <= session_index;
        done_number <= req_seq[NUMBER_BITS-1:0];
        done_ts <= frame_ts;
        done_hash <= ~crc ^ {21'd0, body_bytes};
        done_clean <= final_clean && !last_dropped;
        done_first <= copy_first;
      end

      // A formed report waits while the next copy runs, so a dropped last word is the
      // report's own only once its copy has been reported.
      if (last_dropped && !copy_open) begin
        done_clean <= 1'b0;
      end
    end
  end

  assign done_seq = 64'(done_number);

  // events, header drops spread one per cycle
  logic header_rejected;
  logic [2:0] drops_added;
  logic [2:0] drops_total;
  logic [2:0] drops_waiting;

  assign drops_added = 3'(header_rejected)
                     + 3'((state == S_WAIT6) && record_end)
                     + ((entry_record && entry_take) ? {1'b0, record_drops} : 3'd0);
  assign drops_total = drops_waiting + drops_added;

  always_ff @(posedge clk_core_gated) begin
    if (rst_core_side) begin
      header_rejected <= 1'b0;
      drops_waiting <= 3'd0;
      ev_header_drop <= 1'b0;
      ev_overflow <= 1'b0;
    end else begin
      header_rejected <= header_take && !header_ok;
      ev_header_drop <= drops_total != 3'd0;
      drops_waiting <= (drops_total != 3'd0) ? drops_total - 3'd1 : 3'd0;
      ev_overflow <= entry_record && entry_take && record_overflow;
    end
  end

  // checks start once a reset has been held for eight cycles, since a random start
  // can show the synchronized resets for up to six
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_core_gated) begin
    reset_run <= rst_core_side === 1'b1 ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3])
      checks_armed <= 1'b1;
  end

  // a report is formed before its slot, and no third end record arrives while two wait
  report_in_slot: assert property (@(posedge clk_core_gated) disable iff (rst_core_side !== 1'b0 || !checks_armed)
    !finish || (timer_valid[0] && (timer_wait[0] != '0)));
  timers_enough: assert property (@(posedge clk_core_gated) disable iff (rst_core_side !== 1'b0 || !checks_armed)
    !arrival_end || !timer_valid[1] || head_drop || tail_drop);

  // the line's own pointer crossing and the shared line time resolve at most a cycle apart
  end_in_reach: assert property (@(posedge clk_core_gated) disable iff (rst_core_side !== 1'b0 || !checks_armed)
    !arrival_end || end_coming || (end_shown && (line_tick || (line_tick_age <= 3'd2))));

  // A request that the engine holds when a line reset starts is answered within the reset,
  // since the answer comes at most 24 cycles after word 6 and the reset lasts 28, so no answer
  // finds the ingress past its reset with the line's clock gate closed.
  answer_in_request: assert property (@(posedge clk_core) disable iff (core_reset !== 1'b0 || !checks_armed)
    !ans_valid || rst_core_side || (state == S_REQUEST));

  // line core root enable, on the ungated clock so that a closed gate can reopen
  always_ff @(posedge clk_core) begin
    core_busy <= rst_core_side
              || !fifo_empty
              || (state != S_IDLE)
              || fetch_valid
              || entry_valid
              || halt
              || wr_valid
              || req_valid
              || done_valid
              || report_ready
              || (timer_valid != 2'b00)
              || copy_open
              || header_rejected
              || ev_header_drop
              || ev_overflow
              || (drops_waiting != 3'd0);
  end

endmodule
