module arb_top import arb_pkg::*; (
  input  logic clk_core,
  input  logic clk_line,
  input  logic rst_core_n,
  input  logic rst_line_n,

  input  logic [FEEDS*LINES-1:0] line_valid,
  input  logic [FEEDS*LINES-1:0] line_sop,
  input  logic [FEEDS*LINES-1:0] line_eop,
  input  logic [FEEDS*LINES*3-1:0] line_empty,
  input  logic [FEEDS*LINES-1:0] line_error,
  input  logic [FEEDS*LINES*64-1:0] line_data,

  input  logic host_valid,
  input  logic host_last,
  input  logic [63:0] host_data,

  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic out_last,
  output logic out_error,
  output logic [1:0] out_words,
  output logic [2:0] out_empty,
  output logic [2:0] out_feed,
  output logic out_reply,
  output logic [3:0] out_session,

  input  logic scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int SPINE_CREDITS = 3;
  localparam int WORD_BITS = 71;

  logic rst_core;
  logic rst_line;

  logic [FEEDS*LINES-1:0] edge_valid;
  logic [FEEDS*LINES-1:0] edge_sop;
  logic [FEEDS*LINES-1:0] edge_eop;
  logic [FEEDS*LINES*3-1:0] edge_empty;
  logic [FEEDS*LINES-1:0] edge_error;
  logic [FEEDS*LINES*64-1:0] edge_data;

  logic [FEEDS-1:0] egr_valid;
  logic [FEEDS-1:0] egr_ready;
  logic [FEEDS*64-1:0] egr_data;
  logic [FEEDS-1:0] egr_first;
  logic [FEEDS-1:0] egr_last;
  logic [FEEDS*3-1:0] egr_empty;
  logic [FEEDS-1:0] egr_error;
  logic [FEEDS*SESSION_BITS-1:0] egr_session;

  logic [FEEDS-1:0] cfg_req;
  logic [FEEDS-1:0] cfg_write;
  logic [FEEDS*12-1:0] cfg_addr;
  logic [FEEDS*64-1:0] cfg_wdata;
  logic [FEEDS-1:0] cfg_ack;
  logic [FEEDS*64-1:0] cfg_rdata;
  logic [FEEDS-1:0] cfg_error;

  logic [63:0] ts_value;
  logic [FEEDS*LINES-1:0] stat_loss;
  logic [FEEDS*LINES-1:0] stat_mismatch;
  logic [FEEDS-1:0] stat_active;
  logic [LINES-1:0] vote_healthy;
  logic [23:0] vote_window;
  logic [15:0] vote_threshold;

  logic [FEEDS-1:0] word_valid;
  logic [FEEDS*WORD_BITS-1:0] word;
  logic [FEEDS-1:0] word_taken;
  logic [FEEDS-1:0] beat_ready;
  logic [FEEDS*256-1:0] beat_data;
  logic [FEEDS*2-1:0] beat_words;
  logic [FEEDS-1:0] beat_last;
  logic [FEEDS-1:0] beat_error;
  logic [FEEDS*3-1:0] beat_empty;
  logic [FEEDS*4-1:0] beat_session;
  logic [FEEDS-1:0] beat_take;
  logic reply_valid;
  logic reply_more;
  logic [127:0] reply_data;
  logic reply_take;

  // resets
  sync_reset u_core_reset (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .rst_sync(rst_core)
  );

  sync_reset u_line_reset (
    .clk(clk_line),
    .rst_n_async(rst_line_n),
    .rst_sync(rst_line)
  );

  // line capture at the die edge
  // The tiles take their line pins from these registers rather than from the
  // ports, so the port budget counts from registers on the top's own tree.
  for (genvar line = 0; line < FEEDS * LINES; line++) begin : gen_edge
    line_edge u_edge (
      .clk_line(clk_line),
      .rst(rst_line),
      .scan_en(scan_en),
      .line_valid(line_valid[line]),
      .line_sop(line_sop[line]),
      .line_eop(line_eop[line]),
      .line_error(line_error[line]),
      .line_empty(line_empty[3*line+:3]),
      .line_data(line_data[64*line+:64]),
      .word_valid(edge_valid[line]),
      .word_sop(edge_sop[line]),
      .word_eop(edge_eop[line]),
      .word_error(edge_error[line]),
      .word_empty(edge_empty[3*line+:3]),
      .word_data(edge_data[64*line+:64])
    );
  end

  // tiles
  arb_tile u_tile0 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[3:0]),
    .line_sop(edge_sop[3:0]),
    .line_eop(edge_eop[3:0]),
    .line_error(edge_error[3:0]),
    .line_empty(edge_empty[11:0]),
    .line_data(edge_data[255:0]),
    .egr_valid(egr_valid[0]),
    .egr_ready(egr_ready[0]),
    .egr_data(egr_data[63:0]),
    .egr_first(egr_first[0]),
    .egr_last(egr_last[0]),
    .egr_empty(egr_empty[2:0]),
    .egr_error(egr_error[0]),
    .egr_session(egr_session[3:0]),
    .cfg_req(cfg_req[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[11:0]),
    .cfg_wdata(cfg_wdata[63:0]),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[63:0]),
    .cfg_error(cfg_error[0]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[3:0]),
    .stat_mismatch(stat_mismatch[3:0]),
    .stat_active(stat_active[0]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0])
  );

  arb_tile u_tile1 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[7:4]),
    .line_sop(edge_sop[7:4]),
    .line_eop(edge_eop[7:4]),
    .line_error(edge_error[7:4]),
    .line_empty(edge_empty[23:12]),
    .line_data(edge_data[511:256]),
    .egr_valid(egr_valid[1]),
    .egr_ready(egr_ready[1]),
    .egr_data(egr_data[127:64]),
    .egr_first(egr_first[1]),
    .egr_last(egr_last[1]),
    .egr_empty(egr_empty[5:3]),
    .egr_error(egr_error[1]),
    .egr_session(egr_session[7:4]),
    .cfg_req(cfg_req[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[23:12]),
    .cfg_wdata(cfg_wdata[127:64]),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[127:64]),
    .cfg_error(cfg_error[1]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[7:4]),
    .stat_mismatch(stat_mismatch[7:4]),
    .stat_active(stat_active[1]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2])
  );

  arb_tile u_tile2 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[11:8]),
    .line_sop(edge_sop[11:8]),
    .line_eop(edge_eop[11:8]),
    .line_error(edge_error[11:8]),
    .line_empty(edge_empty[35:24]),
    .line_data(edge_data[767:512]),
    .egr_valid(egr_valid[2]),
    .egr_ready(egr_ready[2]),
    .egr_data(egr_data[191:128]),
    .egr_first(egr_first[2]),
    .egr_last(egr_last[2]),
    .egr_empty(egr_empty[8:6]),
    .egr_error(egr_error[2]),
    .egr_session(egr_session[11:8]),
    .cfg_req(cfg_req[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[35:24]),
    .cfg_wdata(cfg_wdata[191:128]),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[191:128]),
    .cfg_error(cfg_error[2]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[11:8]),
    .stat_mismatch(stat_mismatch[11:8]),
    .stat_active(stat_active[2]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4])
  );

  arb_tile u_tile3 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[15:12]),
    .line_sop(edge_sop[15:12]),
    .line_eop(edge_eop[15:12]),
    .line_error(edge_error[15:12]),
    .line_empty(edge_empty[47:36]),
    .line_data(edge_data[1023:768]),
    .egr_valid(egr_valid[3]),
    .egr_ready(egr_ready[3]),
    .egr_data(egr_data[255:192]),
    .egr_first(egr_first[3]),
    .egr_last(egr_last[3]),
    .egr_empty(egr_empty[11:9]),
    .egr_error(egr_error[3]),
    .egr_session(egr_session[15:12]),
    .cfg_req(cfg_req[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[47:36]),
    .cfg_wdata(cfg_wdata[255:192]),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[255:192]),
    .cfg_error(cfg_error[3]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[15:12]),
    .stat_mismatch(stat_mismatch[15:12]),
    .stat_active(stat_active[3]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6])
  );

  arb_tile u_tile4 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[19:16]),
    .line_sop(edge_sop[19:16]),
    .line_eop(edge_eop[19:16]),
    .line_error(edge_error[19:16]),
    .line_empty(edge_empty[59:48]),
    .line_data(edge_data[1279:1024]),
    .egr_valid(egr_valid[4]),
    .egr_ready(egr_ready[4]),
    .egr_data(egr_data[319:256]),
    .egr_first(egr_first[4]),
    .egr_last(egr_last[4]),
    .egr_empty(egr_empty[14:12]),
    .egr_error(egr_error[4]),
    .egr_session(egr_session[19:16]),
    .cfg_req(cfg_req[4]),
    .cfg_write(cfg_write[4]),
    .cfg_addr(cfg_addr[59:48]),
    .cfg_wdata(cfg_wdata[319:256]),
    .cfg_ack(cfg_ack[4]),
    .cfg_rdata(cfg_rdata[319:256]),
    .cfg_error(cfg_error[4]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[19:16]),
    .stat_mismatch(stat_mismatch[19:16]),
    .stat_active(stat_active[4]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8])
  );

  arb_tile u_tile5 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[23:20]),
    .line_sop(edge_sop[23:20]),
    .line_eop(edge_eop[23:20]),
    .line_error(edge_error[23:20]),
    .line_empty(edge_empty[71:60]),
    .line_data(edge_data[1535:1280]),
    .egr_valid(egr_valid[5]),
    .egr_ready(egr_ready[5]),
    .egr_data(egr_data[383:320]),
    .egr_first(egr_first[5]),
    .egr_last(egr_last[5]),
    .egr_empty(egr_empty[17:15]),
    .egr_error(egr_error[5]),
    .egr_session(egr_session[23:20]),
    .cfg_req(cfg_req[5]),
    .cfg_write(cfg_write[5]),
    .cfg_addr(cfg_addr[71:60]),
    .cfg_wdata(cfg_wdata[383:320]),
    .cfg_ack(cfg_ack[5]),
    .cfg_rdata(cfg_rdata[383:320]),
    .cfg_error(cfg_error[5]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[23:20]),
    .stat_mismatch(stat_mismatch[23:20]),
    .stat_active(stat_active[5]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10])
  );

  arb_tile u_tile6 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[27:24]),
    .line_sop(edge_sop[27:24]),
    .line_eop(edge_eop[27:24]),
    .line_error(edge_error[27:24]),
    .line_empty(edge_empty[83:72]),
    .line_data(edge_data[1791:1536]),
    .egr_valid(egr_valid[6]),
    .egr_ready(egr_ready[6]),
    .egr_data(egr_data[447:384]),
    .egr_first(egr_first[6]),
    .egr_last(egr_last[6]),
    .egr_empty(egr_empty[20:18]),
    .egr_error(egr_error[6]),
    .egr_session(egr_session[27:24]),
    .cfg_req(cfg_req[6]),
    .cfg_write(cfg_write[6]),
    .cfg_addr(cfg_addr[83:72]),
    .cfg_wdata(cfg_wdata[447:384]),
    .cfg_ack(cfg_ack[6]),
    .cfg_rdata(cfg_rdata[447:384]),
    .cfg_error(cfg_error[6]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[27:24]),
    .stat_mismatch(stat_mismatch[27:24]),
    .stat_active(stat_active[6]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[13:12]),
    .scan_out(scan_out[13:12])
  );

  arb_tile u_tile7 (
    .clk_core(clk_core),
    .clk_line(clk_line),
    .rst_core_n(rst_core_n),
    .rst_line_n(rst_line_n),
    .line_valid(edge_valid[31:28]),
    .line_sop(edge_sop[31:28]),
    .line_eop(edge_eop[31:28]),
    .line_error(edge_error[31:28]),
    .line_empty(edge_empty[95:84]),
    .line_data(edge_data[2047:1792]),
    .egr_valid(egr_valid[7]),
    .egr_ready(egr_ready[7]),
    .egr_data(egr_data[511:448]),
    .egr_first(egr_first[7]),
    .egr_last(egr_last[7]),
    .egr_empty(egr_empty[23:21]),
    .egr_error(egr_error[7]),
    .egr_session(egr_session[31:28]),
    .cfg_req(cfg_req[7]),
    .cfg_write(cfg_write[7]),
    .cfg_addr(cfg_addr[95:84]),
    .cfg_wdata(cfg_wdata[511:448]),
    .cfg_ack(cfg_ack[7]),
    .cfg_rdata(cfg_rdata[511:448]),
    .cfg_error(cfg_error[7]),
    .ts_value(ts_value),
    .stat_loss(stat_loss[31:28]),
    .stat_mismatch(stat_mismatch[31:28]),
    .stat_active(stat_active[7]),
    .vote_healthy(vote_healthy),
    .scan_en(scan_en),
    .scan_in(scan_in[15:14]),
    .scan_out(scan_out[15:14])
  );

  // the top's own chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:2*FEEDS] = '0;

  // shared services at the spine centre
  timestamp u_timestamp (
    .clk(clk_core),
    .rst(rst_core),
    .value(ts_value)
  );

  health_vote u_vote (
    .clk(clk_core),
    .rst(rst_core),
    .stat_loss(stat_loss),
    .stat_mismatch(stat_mismatch),
    .stat_active(stat_active),
    .window(vote_window),
    .threshold(vote_threshold),
    .healthy(vote_healthy)
  );

  host_decoder u_host (
    .clk(clk_core),
    .rst(rst_core),
    .host_valid(host_valid),
    .host_last(host_last),
    .host_data(host_data),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .timestamp(ts_value),
    .vote_result(vote_healthy),
    .vote_window(vote_window),
    .vote_threshold(vote_threshold),
    .reply_valid(reply_valid),
    .reply_more(reply_more),
    .reply_data(reply_data),
    .reply_take(reply_take)
  );

  // merge
  for (genvar feed = 0; feed < FEEDS; feed++) begin : gen_merge
    merge_spine #(
      .CREDITS(SPINE_CREDITS),
      .WORD_BITS(WORD_BITS)
    ) u_spine (
      .clk(clk_core),
      .rst(rst_core),
      .egr_valid(egr_valid[feed]),
      .egr_ready(egr_ready[feed]),
      .egr_data(egr_data[64*feed+:64]),
      .egr_first(egr_first[feed]),
      .egr_last(egr_last[feed]),
      .egr_empty(egr_empty[3*feed+:3]),
      .egr_error(egr_error[feed]),
      .egr_session(egr_session[SESSION_BITS*feed+:SESSION_BITS]),
      .word_valid(word_valid[feed]),
      .word(word[WORD_BITS*feed+:WORD_BITS]),
      .word_taken(word_taken[feed])
    );

    merge_packer #(
      .DEPTH(SPINE_CREDITS),
      .WORD_BITS(WORD_BITS)
    ) u_packer (
      .clk(clk_core),
      .rst(rst_core),
      .word_valid(word_valid[feed]),
      .word(word[WORD_BITS*feed+:WORD_BITS]),
      .word_taken(word_taken[feed]),
      .beat_ready(beat_ready[feed]),
      .beat_data(beat_data[256*feed+:256]),
      .beat_words(beat_words[2*feed+:2]),
      .beat_last(beat_last[feed]),
      .beat_error(beat_error[feed]),
      .beat_empty(beat_empty[3*feed+:3]),
      .beat_session(beat_session[4*feed+:4]),
      .beat_take(beat_take[feed])
    );
  end

  merge_arbiter u_arbiter (
    .clk(clk_core),
    .rst(rst_core),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_words(beat_words),
    .beat_last(beat_last),
    .beat_error(beat_error),
    .beat_empty(beat_empty),
    .beat_session(beat_session),
    .beat_take(beat_take),
    .reply_valid(reply_valid),
    .reply_more(reply_more),
    .reply_data(reply_data),
    .reply_take(reply_take),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .out_error(out_error),
    .out_words(out_words),
    .out_empty(out_empty),
    .out_feed(out_feed),
    .out_reply(out_reply),
    .out_session(out_session)
  );

  // latency bound for word 6 that enters an empty path while out_ready stays high
  logic [FEEDS*8-1:0] words_inside;
  logic [FEEDS-1:0] timed;
  logic [FEEDS*16-1:0] stamp;

  for (genvar feed = 0; feed < FEEDS; feed++) begin : gen_latency
    logic entering;
    logic leaving;
    logic [7:0] leaving_words;

    assign entering = egr_valid[feed] & egr_ready[feed];
    assign leaving = out_valid & out_ready & !out_reply & (out_feed == feed);
    assign leaving_words = leaving ? {6'd0, out_words} + 8'd1 : 8'd0;

    always_ff @(posedge clk_core) begin
      if (rst_core) begin
        words_inside[8*feed+:8] <= '0;
        timed[feed] <= 1'b0;
      end else begin
        words_inside[8*feed+:8] <= words_inside[8*feed+:8] + {7'd0, entering} - leaving_words;
        if (entering & egr_first[feed] & (words_inside[8*feed+:8] == leaving_words) & out_ready) begin
          timed[feed] <= 1'b1;
          stamp[16*feed+:16] <= ts_value[15:0];
        end else if (leaving | !out_ready) begin
          timed[feed] <= 1'b0;
        end
      end
    end

    // checks start once a reset has been held for eight cycles, since a random start
    // can show the synchronized resets for up to six
    logic [3:0] reset_run = '0;
    logic checks_armed = 1'b0;

    always_ff @(posedge clk_core) begin
      reset_run <= rst_core === 1'b1 ? reset_run + 4'(!reset_run[3]) : 4'd0;
      if (reset_run[3])
        checks_armed <= 1'b1;
    end

    latency: assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || !checks_armed)
      !(leaving & timed[feed]) | (ts_value[15:0] - stamp[16*feed+:16] <= 16'd14));
  end

endmodule
