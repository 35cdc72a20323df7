module arb_tile import arb_pkg::*; (
  input  logic clk_core,
  input  logic clk_line,
  input  logic rst_core_n,
  input  logic rst_line_n,
  input  logic [LINES-1:0] line_valid,
  input  logic [LINES-1:0] line_sop,
  input  logic [LINES-1:0] line_eop,
  input  logic [LINES-1:0] line_error,
  input  logic [LINES*3-1:0] line_empty,
  input  logic [LINES*64-1:0] line_data,
  output logic egr_valid,
  input  logic egr_ready,
  output logic [63:0] egr_data,
  output logic egr_first,
  output logic egr_last,
  output logic [2:0] egr_empty,
  output logic egr_error,
  output logic [SESSION_BITS-1:0] egr_session,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic cfg_ack,
  output logic [63:0] cfg_rdata,
  output logic cfg_error,
  input  logic [63:0] ts_value,
  output logic [LINES-1:0] stat_loss,
  output logic [LINES-1:0] stat_mismatch,
  output logic stat_active,
  input  logic [LINES-1:0] vote_healthy,
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  logic core_reset_core;
  logic core_reset_line;
  logic line_reset_core;
  logic line_reset_line;
  logic reset_core_side;
  logic reset_line_side;

  logic clk_tile;
  logic tile_enable;
  logic tile_wake;
  logic [1:0] tile_hold;
  logic [LINES-1:0] clk_line_core;
  logic [LINES-1:0] clk_line_gated;
  logic [LINES-1:0] line_core_enable;
  logic [LINES-1:0] line_active;
  logic [LINES-1:0] line_active_core;

  logic [LINES-1:0] capture_busy;
  logic [LINES-1:0] core_busy;
  logic [LINES-1:0] req_valid;
  logic [LINES*SESSION_BITS-1:0] req_session;
  logic [LINES*64-1:0] req_seq;
  logic [LINES-1:0] req_inorder;
  logic [LINES-1:0] req_late;
  logic [LINES*8-1:0] req_words;
  logic [LINES*3-1:0] req_empty;
  logic [LINES*16-1:0] req_ts;
  logic [LINES-1:0] ans_valid;
  logic [LINES*2-1:0] ans_kind;
  logic [LINES*DESC_BITS-1:0] ans_desc;
  logic [LINES-1:0] wr_valid;
  logic [LINES*64-1:0] wr_data;
  logic [LINES*DESC_BITS-1:0] wr_desc;
  logic [LINES-1:0] wr_last;
  logic [LINES-1:0] wr_bad;
  logic [LINES-1:0] wr_abort;
  logic [LINES-1:0] wr_ready;
  logic [LINES-1:0] done_valid;
  logic [LINES*SESSION_BITS-1:0] done_session;
  logic [LINES*64-1:0] done_seq;
  logic [LINES*32-1:0] done_hash;
  logic [LINES-1:0] done_clean;
  logic [LINES-1:0] done_first;
  logic [LINES*16-1:0] done_ts;
  logic [LINES-1:0] ev_header_drop;
  logic [LINES-1:0] ev_overflow;

  logic [SESSIONS*64-1:0] expected;
  logic [SESSIONS*32-1:0] session_id;
  logic [SESSIONS-1:0] session_enable;
  logic [SESSIONS-1:0] session_reset;
  logic [19:0] gap_limit;
  logic [LINES-1:0] line_enable;
  logic [15:0] udp_port;

  logic [BLOCK_BITS:0] free_blocks;
  logic [DESC_BITS:0] free_descs;
  logic [DESC_BITS-1:0] next_desc;
  logic alloc_valid;
  logic [7:0] alloc_words;
  logic [2:0] alloc_empty;
  logic [SESSION_BITS-1:0] alloc_session;
  logic [WINDOW_BITS-1:0] alloc_seq_low;
  logic [1:0] alloc_line;
  logic alloc_held;
  logic alloc_spare;
  logic rel_valid;
  logic [DESC_BITS-1:0] rel_desc;
  logic rel_spare;
  logic run_valid;
  logic [SESSION_BITS-1:0] run_session;
  logic [WINDOW_BITS-1:0] run_first_low;
  logic [WINDOW_BITS:0] run_count;
  logic run_ready;
  logic slot_valid;
  logic [SESSION_BITS-1:0] slot_session;
  logic [63:0] slot_seq;
  logic [1:0] slot_line;
  logic [15:0] slot_ts;
  logic ev_gap_loss;
  logic [2:0] ev_refused;
  logic [2:0] ev_beyond;
  logic ev_expiry;
  logic [LINES-1:0] ev_first;
  logic [LINES-1:0] ev_late;
  logic [LINES-1:0] ev_loss;
  logic [LINES-1:0] ev_mismatch;
  logic [LINES-1:0] ev_too_late;
  logic [LINES-1:0] ev_bad_end;
  logic [LINES-1:0] ev_latency_valid;
  logic [LINES*16-1:0] ev_latency;
  logic engine_busy;
  logic table_busy;
  logic body_busy;
  logic stats_busy;
  logic config_busy;

  logic count_read;
  logic [4:0] count_index;
  logic count_done;
  logic [47:0] count_value;
  logic [47:0] tile_count;
  logic [LINES*8-1:0] line_clear;
  logic tile_clear;

  assign scan_out = '0;

  // reset synchronizers, each reset into both domains
  sync_reset u_sync_core_core (
    .clk(clk_core),
    .rst_n_async(rst_core_n),
    .rst_sync(core_reset_core)
  );

  sync_reset u_sync_core_line (
    .clk(clk_line),
    .rst_n_async(rst_core_n),
    .rst_sync(core_reset_line)
  );

  sync_reset u_sync_line_core (
    .clk(clk_core),
    .rst_n_async(rst_line_n),
    .rst_sync(line_reset_core)
  );

  sync_reset u_sync_line_line (
    .clk(clk_line),
    .rst_n_async(rst_line_n),
    .rst_sync(line_reset_line)
  );

  assign reset_core_side = core_reset_core || line_reset_core;
  assign reset_line_side = core_reset_line || line_reset_line;

  // line activity seen from the core clock
  for (genvar l = 0; l < LINES; l++) begin : g_activity
    always_ff @(posedge clk_line) begin
      if (reset_line_side)
        line_active[l] <= 1'b0;
      else
        line_active[l] <= line_valid[l] || capture_busy[l];
    end

    sync_bit #(.STAGES(2)) u_sync_active (
      .clk(clk_core),
      .rst(core_reset_core),
      .d(line_active[l]),
      .q(line_active_core[l])
    );
  end

  // Line time, a Gray count of line cycles that crosses once for all lines. End reports are timed
  // from it, so copies that end at one line edge report in one core cycle even when the lines'
  // own pointer crossings resolve in different cycles.
  logic [1:0] line_time;
  logic [1:0] line_time_core;
  logic [1:0] line_time_seen;
  logic line_tick;
  logic [2:0] line_tick_age;

  always_ff @(posedge clk_line) begin
    if (reset_line_side)
      line_time <= 2'b00;
    else
      line_time <= {line_time[0], ~line_time[1]};
  end

  for (genvar b = 0; b < 2; b++) begin : g_time
    sync_bit #(.STAGES(2)) u_sync_time (
      .clk(clk_core),
      .rst(reset_core_side),
      .d(line_time[b]),
      .q(line_time_core[b])
    );
  end

  assign line_tick = line_time_core != line_time_seen;

  always_ff @(posedge clk_core) begin
    if (reset_core_side) begin
      line_time_seen <= 2'b00;
      line_tick_age <= 3'd0;
    end else begin
      line_time_seen <= line_time_core;
      line_tick_age <= line_tick ? 3'd1 : line_tick_age + 3'(line_tick_age != 3'd7);
    end
  end

  // Tile root gate. Its enable stays up for three cycles after the last work
  // so that the registered pulses at the ports return to zero.
  assign tile_wake = (|core_busy) || (|line_active_core) || engine_busy || table_busy || body_busy
                     || stats_busy || config_busy || egr_valid || cfg_req || reset_core_side;

  always_ff @(posedge clk_core) begin
    if (tile_wake)
      tile_hold <= 2'd3;
    else if (tile_hold != 2'd0)
      tile_hold <= tile_hold - 2'd1;
  end

  always_ff @(posedge clk_core) begin
    tile_enable <= tile_wake || tile_hold != 2'd0;
  end

  clock_gate u_tile_root_gate (
    .clk(clk_core),
    .enable(tile_enable),
    .test_enable(scan_en),
    .clk_gated(clk_tile)
  );

  // line core roots below the tile root, and line roots
  for (genvar l = 0; l < LINES; l++) begin : g_gate
    always_ff @(posedge clk_core) begin
      line_core_enable[l] <= core_busy[l] || line_active_core[l] || reset_core_side;
    end

    clock_gate u_line_core_gate (
      .clk(clk_tile),
      .enable(line_core_enable[l]),
      .test_enable(scan_en),
      .clk_gated(clk_line_core[l])
    );

    clock_gate u_line_gate (
      .clk(clk_line),
      .enable(line_valid[l] || capture_busy[l] || reset_line_side),
      .test_enable(scan_en),
      .clk_gated(clk_line_gated[l])
    );
  end

  // line ingress
  line_ingress #(.LINE(0)) u_ingress0 (
    .clk_line(clk_line),
    .clk_core(clk_core),
    .clk_line_gated(clk_line_gated[0]),
    .clk_core_gated(clk_line_core[0]),
    .rst_line_side(reset_line_side),
    .rst_core_side(reset_core_side),
    .core_reset(core_reset_core),
    .line_time(line_time),
    .line_time_core(line_time_core),
    .line_tick(line_tick),
    .line_tick_age(line_tick_age),
    .line_valid(line_valid[0]),
    .line_sop(line_sop[0]),
    .line_eop(line_eop[0]),
    .line_error(line_error[0]),
    .line_empty(line_empty[2:0]),
    .line_data(line_data[63:0]),
    .capture_busy(capture_busy[0]),
    .core_busy(core_busy[0]),
    .line_enable(line_enable[0]),
    .udp_port(udp_port),
    .session_id(session_id),
    .session_enable(session_enable),
    .expected(expected),
    .ts_value(ts_value),
    .req_valid(req_valid[0]),
    .req_session(req_session[0 +: SESSION_BITS]),
    .req_seq(req_seq[63:0]),
    .req_inorder(req_inorder[0]),
    .req_late(req_late[0]),
    .req_words(req_words[7:0]),
    .req_empty(req_empty[2:0]),
    .ans_valid(ans_valid[0]),
    .ans_kind(answer_t'(ans_kind[1:0])),
    .ans_desc(ans_desc[0 +: DESC_BITS]),
    .wr_valid(wr_valid[0]),
    .wr_data(wr_data[63:0]),
    .wr_desc(wr_desc[0 +: DESC_BITS]),
    .wr_last(wr_last[0]),
    .wr_bad(wr_bad[0]),
    .wr_abort(wr_abort[0]),
    .wr_ready(wr_ready[0]),
    .done_valid(done_valid[0]),
    .done_session(done_session[0 +: SESSION_BITS]),
    .done_seq(done_seq[63:0]),
    .done_hash(done_hash[31:0]),
    .done_clean(done_clean[0]),
    .done_first(done_first[0]),
    .done_ts(done_ts[15:0]),
    .ev_header_drop(ev_header_drop[0]),
    .ev_overflow(ev_overflow[0]),
    .req_ts(req_ts[15:0])
  );

  line_ingress #(.LINE(1)) u_ingress1 (
    .clk_line(clk_line),
    .clk_core(clk_core),
    .clk_line_gated(clk_line_gated[1]),
    .clk_core_gated(clk_line_core[1]),
    .rst_line_side(reset_line_side),
    .rst_core_side(reset_core_side),
    .core_reset(core_reset_core),
    .line_time(line_time),
    .line_time_core(line_time_core),
    .line_tick(line_tick),
    .line_tick_age(line_tick_age),
    .line_valid(line_valid[1]),
    .line_sop(line_sop[1]),
    .line_eop(line_eop[1]),
    .line_error(line_error[1]),
    .line_empty(line_empty[5:3]),
    .line_data(line_data[127:64]),
    .capture_busy(capture_busy[1]),
    .core_busy(core_busy[1]),
    .line_enable(line_enable[1]),
    .udp_port(udp_port),
    .session_id(session_id),
    .session_enable(session_enable),
    .expected(expected),
    .ts_value(ts_value),
    .req_valid(req_valid[1]),
    .req_session(req_session[SESSION_BITS +: SESSION_BITS]),
    .req_seq(req_seq[127:64]),
    .req_inorder(req_inorder[1]),
    .req_late(req_late[1]),
    .req_words(req_words[15:8]),
    .req_empty(req_empty[5:3]),
    .ans_valid(ans_valid[1]),
    .ans_kind(answer_t'(ans_kind[3:2])),
    .ans_desc(ans_desc[DESC_BITS +: DESC_BITS]),
    .wr_valid(wr_valid[1]),
    .wr_data(wr_data[127:64]),
    .wr_desc(wr_desc[DESC_BITS +: DESC_BITS]),
    .wr_last(wr_last[1]),
    .wr_bad(wr_bad[1]),
    .wr_abort(wr_abort[1]),
    .wr_ready(wr_ready[1]),
    .done_valid(done_valid[1]),
    .done_session(done_session[SESSION_BITS +: SESSION_BITS]),
    .done_seq(done_seq[127:64]),
    .done_hash(done_hash[63:32]),
    .done_clean(done_clean[1]),
    .done_first(done_first[1]),
    .done_ts(done_ts[31:16]),
    .ev_header_drop(ev_header_drop[1]),
    .ev_overflow(ev_overflow[1]),
    .req_ts(req_ts[31:16])
  );

  line_ingress #(.LINE(2)) u_ingress2 (
    .clk_line(clk_line),
    .clk_core(clk_core),
    .clk_line_gated(clk_line_gated[2]),
    .clk_core_gated(clk_line_core[2]),
    .rst_line_side(reset_line_side),
    .rst_core_side(reset_core_side),
    .core_reset(core_reset_core),
    .line_time(line_time),
    .line_time_core(line_time_core),
    .line_tick(line_tick),
    .line_tick_age(line_tick_age),
    .line_valid(line_valid[2]),
    .line_sop(line_sop[2]),
    .line_eop(line_eop[2]),
    .line_error(line_error[2]),
    .line_empty(line_empty[8:6]),
    .line_data(line_data[191:128]),
    .capture_busy(capture_busy[2]),
    .core_busy(core_busy[2]),
    .line_enable(line_enable[2]),
    .udp_port(udp_port),
    .session_id(session_id),
    .session_enable(session_enable),
    .expected(expected),
    .ts_value(ts_value),
    .req_valid(req_valid[2]),
    .req_session(req_session[2*SESSION_BITS +: SESSION_BITS]),
    .req_seq(req_seq[191:128]),
    .req_inorder(req_inorder[2]),
    .req_late(req_late[2]),
    .req_words(req_words[23:16]),
    .req_empty(req_empty[8:6]),
    .ans_valid(ans_valid[2]),
    .ans_kind(answer_t'(ans_kind[5:4])),
    .ans_desc(ans_desc[2*DESC_BITS +: DESC_BITS]),
    .wr_valid(wr_valid[2]),
    .wr_data(wr_data[191:128]),
    .wr_desc(wr_desc[2*DESC_BITS +: DESC_BITS]),
    .wr_last(wr_last[2]),
    .wr_bad(wr_bad[2]),
    .wr_abort(wr_abort[2]),
    .wr_ready(wr_ready[2]),
    .done_valid(done_valid[2]),
    .done_session(done_session[2*SESSION_BITS +: SESSION_BITS]),
    .done_seq(done_seq[191:128]),
    .done_hash(done_hash[95:64]),
    .done_clean(done_clean[2]),
    .done_first(done_first[2]),
    .done_ts(done_ts[47:32]),
    .ev_header_drop(ev_header_drop[2]),
    .ev_overflow(ev_overflow[2]),
    .req_ts(req_ts[47:32])
  );

  line_ingress #(.LINE(3)) u_ingress3 (
    .clk_line(clk_line),
    .clk_core(clk_core),
    .clk_line_gated(clk_line_gated[3]),
    .clk_core_gated(clk_line_core[3]),
    .rst_line_side(reset_line_side),
    .rst_core_side(reset_core_side),
    .core_reset(core_reset_core),
    .line_time(line_time),
    .line_time_core(line_time_core),
    .line_tick(line_tick),
    .line_tick_age(line_tick_age),
    .line_valid(line_valid[3]),
    .line_sop(line_sop[3]),
    .line_eop(line_eop[3]),
    .line_error(line_error[3]),
    .line_empty(line_empty[11:9]),
    .line_data(line_data[255:192]),
    .capture_busy(capture_busy[3]),
    .core_busy(core_busy[3]),
    .line_enable(line_enable[3]),
    .udp_port(udp_port),
    .session_id(session_id),
    .session_enable(session_enable),
    .expected(expected),
    .ts_value(ts_value),
    .req_valid(req_valid[3]),
    .req_session(req_session[3*SESSION_BITS +: SESSION_BITS]),
    .req_seq(req_seq[255:192]),
    .req_inorder(req_inorder[3]),
    .req_late(req_late[3]),
    .req_words(req_words[31:24]),
    .req_empty(req_empty[11:9]),
    .ans_valid(ans_valid[3]),
    .ans_kind(answer_t'(ans_kind[7:6])),
    .ans_desc(ans_desc[3*DESC_BITS +: DESC_BITS]),
    .wr_valid(wr_valid[3]),
    .wr_data(wr_data[255:192]),
    .wr_desc(wr_desc[3*DESC_BITS +: DESC_BITS]),
    .wr_last(wr_last[3]),
    .wr_bad(wr_bad[3]),
    .wr_abort(wr_abort[3]),
    .wr_ready(wr_ready[3]),
    .done_valid(done_valid[3]),
    .done_session(done_session[3*SESSION_BITS +: SESSION_BITS]),
    .done_seq(done_seq[255:192]),
    .done_hash(done_hash[127:96]),
    .done_clean(done_clean[3]),
    .done_first(done_first[3]),
    .done_ts(done_ts[63:48]),
    .ev_header_drop(ev_header_drop[3]),
    .ev_overflow(ev_overflow[3]),
    .req_ts(req_ts[63:48])
  );

  // sequence engine and table
  seq_engine u_seq (
    .clk(clk_tile),
    .rst(core_reset_core),
    .req_valid(req_valid),
    .req_session(req_session),
    .req_seq(req_seq),
    .req_inorder(req_inorder),
    .req_late(req_late),
    .req_words(req_words),
    .req_empty(req_empty),
    .req_ts(req_ts),
    .ans_valid(ans_valid),
    .ans_kind(ans_kind),
    .ans_desc(ans_desc),
    .expected(expected),
    .session_reset(session_reset),
    .gap_limit(gap_limit),
    .free_blocks(free_blocks),
    .free_descs(free_descs),
    .next_desc(next_desc),
    .alloc_valid(alloc_valid),
    .alloc_words(alloc_words),
    .alloc_empty(alloc_empty),
    .alloc_session(alloc_session),
    .alloc_seq_low(alloc_seq_low),
    .alloc_line(alloc_line),
    .alloc_held(alloc_held),
    .alloc_spare(alloc_spare),
    .rel_valid(rel_valid),
    .rel_desc(rel_desc),
    .rel_spare(rel_spare),
    .run_valid(run_valid),
    .run_session(run_session),
    .run_first_low(run_first_low),
    .run_count(run_count),
    .run_ready(run_ready),
    .slot_valid(slot_valid),
    .slot_session(slot_session),
    .slot_seq(slot_seq),
    .slot_line(slot_line),
    .slot_ts(slot_ts),
    .ev_gap_loss(ev_gap_loss),
    .ev_refused(ev_refused),
    .ev_beyond(ev_beyond),
    .ev_expiry(ev_expiry),
    .ev_first(ev_first),
    .ev_late(ev_late),
    .busy(engine_busy)
  );

  seq_table u_seqtab (
    .clk(clk_tile),
    .rst(core_reset_core),
    .slot_valid(slot_valid),
    .slot_session(slot_session),
    .slot_seq(slot_seq),
    .slot_line(slot_line),
    .slot_ts(slot_ts),
    .done_valid(done_valid),
    .done_session(done_session),
    .done_seq(done_seq),
    .done_hash(done_hash),
    .done_clean(done_clean),
    .done_first(done_first),
    .done_ts(done_ts),
    .ev_loss(ev_loss),
    .ev_mismatch(ev_mismatch),
    .ev_too_late(ev_too_late),
    .ev_bad_end(ev_bad_end),
    .ev_latency_valid(ev_latency_valid),
    .ev_latency(ev_latency),
    .busy(table_busy)
  );

  // body buffer and egress
  body_buffer u_body (
    .clk(clk_tile),
    .rst(core_reset_core),
    .line_reset({LINES{line_reset_core}}),
    .wr_valid(wr_valid),
    .wr_last(wr_last),
    .wr_bad(wr_bad),
    .wr_abort(wr_abort),
    .wr_data(wr_data),
    .wr_desc(wr_desc),
    .wr_ready(wr_ready),
    .free_blocks(free_blocks),
    .free_descs(free_descs),
    .next_desc(next_desc),
    .alloc_valid(alloc_valid),
    .alloc_words(alloc_words),
    .alloc_empty(alloc_empty),
    .alloc_session(alloc_session),
    .alloc_seq_low(alloc_seq_low),
    .alloc_line(alloc_line),
    .alloc_held(alloc_held),
    .alloc_spare(alloc_spare),
    .alloc_ts(req_ts[16*alloc_line +: 16]),
    .session_reset(session_reset),
    .rel_valid(rel_valid),
    .rel_desc(rel_desc),
    .rel_spare(rel_spare),
    .run_valid(run_valid),
    .run_session(run_session),
    .run_first_low(run_first_low),
    .run_count(run_count),
    .run_ready(run_ready),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_first(egr_first),
    .egr_last(egr_last),
    .egr_empty(egr_empty),
    .egr_error(egr_error),
    .egr_session(egr_session),
    .ts_value(ts_value[15:0]),
    .busy(body_busy)
  );

  // statistics and configuration
  line_stats u_stats (
    .clk(clk_tile),
    .rst(core_reset_core),
    .ev_first(ev_first),
    .ev_late(ev_late),
    .ev_loss(ev_loss),
    .ev_gap_loss(ev_gap_loss),
    .ev_mismatch(ev_mismatch),
    .ev_bad_end(ev_bad_end),
    .ev_header_drop(ev_header_drop),
    .ev_latency_valid(ev_latency_valid),
    .ev_latency(ev_latency),
    .ev_refused(ev_refused),
    .ev_beyond(ev_beyond),
    .ev_expiry(ev_expiry),
    .line_clear(line_clear),
    .tile_clear(tile_clear),
    .read_valid(count_read),
    .read_index(count_index),
    .read_done(count_done),
    .read_value(count_value),
    .tile_count(tile_count),
    .stat_loss(stat_loss),
    .stat_mismatch(stat_mismatch),
    .stat_active(stat_active),
    .busy(stats_busy)
  );

  tile_config u_cfg (
    .clk(clk_tile),
    .rst(core_reset_core),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_error(cfg_error),
    .session_id(session_id),
    .session_enable(session_enable),
    .session_reset(session_reset),
    .gap_limit(gap_limit),
    .line_enable(line_enable),
    .udp_port(udp_port),
    .vote_healthy(vote_healthy),
    .free_blocks(free_blocks),
    .free_descs(free_descs),
    .expected(expected),
    .count_read(count_read),
    .count_index(count_index),
    .count_done(count_done),
    .count_value(count_value),
    .tile_count(tile_count),
    .line_clear(line_clear),
    .tile_clear(tile_clear),
    .busy(config_busy)
  );

  // checks start once a reset has been held for eight cycles, since a random start
  // can show the synchronized resets for up to six
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk_tile) begin
    reset_run <= reset_core_side === 1'b1 ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3])
      checks_armed <= 1'b1;
  end

  assert property (@(posedge clk_tile) disable iff (reset_core_side !== 1'b0 || !checks_armed) ev_overflow == '0);

endmodule
