module line_framer import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic word_valid,
  input  logic word_sop,
  input  logic word_eop,
  input  logic word_error,
  input  logic [2:0] word_empty,
  input  logic [63:0] word_data,
  input  logic fifo_full,
  output logic push,
  output logic push_control,
  output logic push_end,
  output logic [63:0] push_data,
  output logic record_pending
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

  // frame state
  logic in_frame;
  logic header_written;
  logic [7:0] word_index;
  logic fixed_ok;
  logic [15:0] udp_port;
  logic [7:0] body_words;
  logic [2:0] body_empty;

  // end and drop record waiting for a write slot
  logic record_end;
  logic record_clean;
  logic record_overflow;
  logic [1:0] record_drops;

  // header fields, big-endian in little-endian lanes
  logic [15:0] ethertype;
  logic [7:0] version;
  logic [7:0] protocol;
  logic [15:0] destination_port;
  logic [15:0] udp_length;
  logic [31:0] session;
  logic [15:0] body_bytes;
  logic [15:0] rounded_bytes;
  logic length_ok;

  assign ethertype = {word_data[39:32], word_data[47:40]};
  assign version = word_data[55:48];
  assign protocol = word_data[63:56];
  assign destination_port = {word_data[39:32], word_data[47:40]};
  assign udp_length = {word_data[55:48], word_data[63:56]};
  assign session = {word_data[23:16], word_data[31:24], word_data[39:32], word_data[47:40]};
  assign body_bytes = udp_length - 16'd14;
  assign rounded_bytes = body_bytes + 16'd7;
  assign length_ok = (udp_length >= 16'(MIN_UDP_LENGTH)) && (udp_length <= 16'(MAX_UDP_LENGTH));

  // word position
  logic active;
  logic [7:0] index;
  logic [7:0] last_index;

  assign active = word_valid && (word_sop || in_frame);
  assign index = word_sop ? 8'd0 : word_index;
  assign last_index = body_words + 8'd5;

  // events of this word
  logic cut;
  logic short_end;
  logic fixed_drop;
  logic header_wanted;
  logic body_word;
  logic body_wanted;
  logic body_end;
  logic body_clean;
  logic want_push;
  logic record_any;
  logic write_record;
  logic lost;

  assign cut = word_valid && word_sop && in_frame;
  assign short_end = active && word_eop && (index <= 8'd5);
  assign fixed_drop = active && !word_eop && (index == 8'd5) && !fixed_ok;
  assign header_wanted = active && !word_eop && (index == 8'd5) && fixed_ok;
  assign body_word = active && (index >= 8'd6);
  assign body_wanted = body_word && (index <= last_index);
  assign body_end = body_word && (word_eop || (index > last_index));
  assign body_clean = (index == last_index) && word_eop && (word_empty == body_empty) && !word_error;
  assign want_push = header_wanted || body_wanted;
  assign record_any = record_end || record_overflow || (record_drops != 2'd0);
  assign write_record = record_any && !fifo_full;
  assign lost = want_push && (record_any || fifo_full);

  assign record_pending = record_any;

  // fifo write
  logic [63:0] header_word;
  logic [63:0] record_word;
  logic [63:0] body_data;

  assign header_word = {1'b1, 4'd0, body_empty, body_words, udp_port, session};
  assign record_word = {59'd0, record_drops, record_overflow, record_clean, record_end};

  // unused lanes of the last body word are cleared for the hash
  always_comb begin
    body_data = word_data;
    if ((index == last_index) && (body_empty != 3'd0)) begin
      for (int lane = 0; lane < 8; lane++) begin
        if (lane >= 8 - int'(body_empty)) begin
          body_data[8*lane +: 8] = 8'h00;
        end
      end
    end
  end

  assign push = write_record || (want_push && !lost);
  assign push_control = write_record || header_wanted;
  assign push_end = write_record && record_end;
  assign push_data = write_record ? record_word : (header_wanted ? header_word : body_data);

  // record accumulation
  logic end_event;
  logic end_clean;
  logic overflow_event;
  logic [1:0] drops_now;
  logic [2:0] drops_sum;

  assign end_event = (cut && header_written) || (body_word && (body_end || lost));
  assign end_clean = body_word && body_end && body_clean && !lost;
  assign overflow_event = lost;
  assign drops_now = 2'(cut && !header_written) + 2'(short_end || fixed_drop);
  assign drops_sum = (write_record ? 3'd0 : {1'b0, record_drops}) + {1'b0, drops_now};

  always_ff @(posedge clk) begin
    if (rst) begin
      record_end <= 1'b0;
      record_clean <= 1'b0;
      record_overflow <= 1'b0;
      record_drops <= 2'd0;
    end else begin
      record_end <= (record_end && !write_record) || end_event;
      if (end_event) begin
        record_clean <= end_clean;
      end else if (write_record) begin
        record_clean <= 1'b0;
      end
      record_overflow <= (record_overflow && !write_record) || overflow_event;
      record_drops <= (drops_sum > 3'd3) ? 2'd3 : drops_sum[1:0];
    end
  end

  // frame tracking
  logic frame_closes;

  assign frame_closes = short_end || fixed_drop || lost || body_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      header_written <= 1'b0;
    end else if (active) begin
      in_frame <= !frame_closes;
      header_written <= (header_written && !word_sop) || (header_wanted && !lost);
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      word_index <= (index == 8'd255) ? index : index + 8'd1;
    end
  end

  // header fields
  always_ff @(posedge clk) begin
    if (active) begin
      case (index)
        8'd0: fixed_ok <= 1'b1;
        8'd1: fixed_ok <= fixed_ok && (ethertype == ETHERTYPE_IPV4) && (version == IP_VERSION_IHL);
        8'd2: fixed_ok <= fixed_ok && (protocol == IP_PROTO_UDP);
        8'd4: fixed_ok <= fixed_ok && length_ok;
        default: fixed_ok <= fixed_ok;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (active && (index == 8'd4)) begin
      udp_port <= destination_port;
      body_words <= rounded_bytes[10:3];
      body_empty <= 3'd0 - body_bytes[2:0];
    end
  end

  overflow_never: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !lost);

endmodule
