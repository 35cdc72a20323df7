module body_buffer import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [LINES-1:0] line_reset,
  input  logic [LINES-1:0] wr_valid,
  input  logic [LINES-1:0] wr_last,
  input  logic [LINES-1:0] wr_bad,
  input  logic [LINES-1:0] wr_abort,
  input  logic [LINES*64-1:0] wr_data,
  input  logic [LINES*DESC_BITS-1:0] wr_desc,
  output logic [LINES-1:0] wr_ready,
  output logic [BLOCK_BITS:0] free_blocks,
  output logic [DESC_BITS:0] free_descs,
  output logic [DESC_BITS-1:0] next_desc,
  input  logic alloc_valid,
  input  logic [7:0] alloc_words,
  input  logic [2:0] alloc_empty,
  input  logic [SESSION_BITS-1:0] alloc_session,
  input  logic [WINDOW_BITS-1:0] alloc_seq_low,
  input  logic [1:0] alloc_line,
  input  logic alloc_held,
  input  logic alloc_spare,
  input  logic [15:0] alloc_ts,
  input  logic [SESSIONS-1:0] session_reset,
  input  logic rel_valid,
  input  logic [DESC_BITS-1:0] rel_desc,
  input  logic rel_spare,
  input  logic run_valid,
  input  logic [SESSION_BITS-1:0] run_session,
  input  logic [WINDOW_BITS-1:0] run_first_low,
  input  logic [WINDOW_BITS:0] run_count,
  output logic run_ready,
  output logic egr_valid,
  input  logic egr_ready,
  output logic [63:0] egr_data,
  output logic egr_first,
  output logic egr_last,
  output logic [2:0] egr_empty,
  output logic egr_error,
  output logic [SESSION_BITS-1:0] egr_session,
  input  logic [15:0] ts_value,
  output logic busy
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

  logic [BLOCK_BITS-1:0] next_block;
  logic next_block_valid;
  logic [LINES-1:0] refill_request;
  logic [LINES-1:0] refill_grant;
  logic [BLOCKS-1:0] block_free_mask;
  logic [DESCRIPTORS-1:0] desc_free_mask;
  logic [5:0] block_return_count;
  logic [1:0] desc_return_count;

  logic [LINES-1:0] link_valid;
  logic [LINES*BLOCK_BITS-1:0] link_from;
  logic [LINES*BLOCK_BITS-1:0] link_to;
  logic [LINES*2-1:0] return_valid;
  logic [LINES*2*BLOCK_BITS-1:0] return_block;
  logic [LINES-1:0] item_valid;
  logic [LINES-1:0] item_has_data;
  logic [LINES-1:0] item_lead;
  logic [LINES-1:0] item_bank;
  logic [LINES*8-1:0] item_addr;
  logic [LINES*128-1:0] item_data;
  logic [LINES*DESC_BITS-1:0] item_desc;
  logic [LINES*8-1:0] item_count;
  logic [LINES-1:0] item_end;
  logic [LINES-1:0] item_bad;
  logic [LINES-1:0] item_grant;
  logic [LINES-1:0] item_done;
  logic [LINES*3-1:0] abort_valid;
  logic [LINES*3*DESC_BITS-1:0] abort_desc;
  logic [LINES-1:0] writer_busy;

  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [15:0] bank_addr;
  logic [255:0] bank_wdata;
  logic [255:0] bank_rdata;
  logic [1:0] commit_valid;
  logic [2*DESC_BITS-1:0] commit_desc;
  logic [15:0] commit_count;

  logic head_valid;
  logic [DESC_BITS-1:0] head_desc;
  logic head_void;
  logic head_spare;
  logic head_pop;
  logic spare_drop;
  logic [DESC_BITS-1:0] spare_drop_desc;
  logic [DESCRIPTORS-1:0] discard;
  logic release_busy;

  logic store_read;
  logic [27:0] store_rdata;
  logic read_valid;
  logic read_bank;
  logic [7:0] read_addr;
  logic block_free_valid;
  logic [BLOCK_BITS-1:0] block_free;
  logic [1:0] desc_free_valid;
  logic [2*DESC_BITS-1:0] desc_free;
  logic [7:0] desc_free_blocks;
  logic [DESC_BITS-1:0] egr_desc;
  logic egress_busy;

  logic [7:0] desc_count [DESCRIPTORS];
  logic [DESCRIPTORS-1:0] desc_ended;
  logic [DESCRIPTORS-1:0] desc_bad;
  logic [DESCRIPTORS*8-1:0] desc_count_next;
  logic [DESCRIPTORS-1:0] desc_ended_next;
  logic [DESCRIPTORS-1:0] desc_bad_next;
  logic [DESCRIPTORS-1:0] end_set;
  logic [DESCRIPTORS-1:0] bad_set;
  logic [BLOCK_BITS-1:0] block_link [BLOCKS];
  logic [BLOCKS*BLOCK_BITS-1:0] block_link_flat;

  logic [DESCRIPTORS-1:0] reclaim_wait;
  logic [DESCRIPTORS-1:0] reclaim_ready;
  logic [DESC_BITS-1:0] reclaim_pick;
  logic reclaim_read;
  logic reclaim_fetch;
  logic reclaim_walk;
  logic [DESC_BITS-1:0] reclaim_desc;
  logic [BLOCK_BITS-1:0] reclaim_block;
  logic [3:0] reclaim_left;
  logic [3:0] reclaim_blocks;
  logic [3:0] reclaim_count_blocks;
  logic reclaim_done;

  // free lists
  body_alloc u_alloc (
    .clk(clk),
    .rst(rst),
    .alloc_valid(alloc_valid),
    .alloc_words(alloc_words),
    .refill_request(refill_request),
    .refill_grant(refill_grant),
    .block_free_mask(block_free_mask),
    .desc_free_mask(desc_free_mask),
    .block_return_count(block_return_count),
    .desc_return_count(desc_return_count),
    .next_desc(next_desc),
    .next_block(next_block),
    .next_block_valid(next_block_valid),
    .free_blocks(free_blocks),
    .free_descs(free_descs)
  );

  // line writers
  for (genvar l = 0; l < LINES; l++) begin : g_line
    body_line_writer u_writer (
      .clk(clk),
      .rst(rst),
      .line_reset(line_reset[l]),
      .wr_valid(wr_valid[l]),
      .wr_last(wr_last[l]),
      .wr_bad(wr_bad[l]),
      .wr_abort(wr_abort[l]),
      .wr_data(wr_data[64*l +: 64]),
      .wr_desc(wr_desc[DESC_BITS*l +: DESC_BITS]),
      .wr_ready(wr_ready[l]),
      .alloc_hit(alloc_valid && alloc_line == 2'(l)),
      .alloc_desc(next_desc),
      .alloc_block(next_block),
      .alloc_words(alloc_words),
      .refill_request(refill_request[l]),
      .refill_grant(refill_grant[l]),
      .refill_block(next_block),
      .link_valid(link_valid[l]),
      .link_from(link_from[BLOCK_BITS*l +: BLOCK_BITS]),
      .link_to(link_to[BLOCK_BITS*l +: BLOCK_BITS]),
      .return_valid(return_valid[2*l +: 2]),
      .return_block(return_block[2*BLOCK_BITS*l +: 2*BLOCK_BITS]),
      .item_valid(item_valid[l]),
      .item_has_data(item_has_data[l]),
      .item_lead(item_lead[l]),
      .item_bank(item_bank[l]),
      .item_addr(item_addr[8*l +: 8]),
      .item_data(item_data[128*l +: 128]),
      .item_desc(item_desc[DESC_BITS*l +: DESC_BITS]),
      .item_count(item_count[8*l +: 8]),
      .item_end(item_end[l]),
      .item_bad(item_bad[l]),
      .item_grant(item_grant[l]),
      .item_done(item_done[l]),
      .abort_valid(abort_valid[3*l +: 3]),
      .abort_desc(abort_desc[3*DESC_BITS*l +: 3*DESC_BITS]),
      .busy(writer_busy[l])
    );
  end

  body_write_arbiter u_arbiter (
    .clk(clk),
    .rst(rst),
    .item_valid(item_valid),
    .item_has_data(item_has_data),
    .item_lead(item_lead),
    .item_bank(item_bank),
    .item_addr(item_addr),
    .item_data(item_data),
    .item_desc(item_desc),
    .item_count(item_count),
    .item_grant(item_grant),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .commit_valid(commit_valid),
    .commit_desc(commit_desc),
    .commit_count(commit_count)
  );

  // word banks, entry e of a block on bank e[0]
  sram_256x128 u_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(bank_we[0]),
    .addr(bank_addr[7:0]),
    .wdata(bank_wdata[127:0]),
    .rdata(bank_rdata[127:0])
  );

  sram_256x128 u_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(bank_we[1]),
    .addr(bank_addr[15:8]),
    .wdata(bank_wdata[255:128]),
    .rdata(bank_rdata[255:128])
  );

  // descriptor store, written at allocation and read once by the egress
  sram_64x28 u_store (
    .clk(clk),
    .ce(alloc_valid || store_read || reclaim_read),
    .we(alloc_valid),
    .addr(alloc_valid ? next_desc : store_read ? head_desc : reclaim_pick),
    .wdata({7'd0, alloc_session, alloc_empty, alloc_words, next_block}),
    .rdata(store_rdata)
  );

  body_release u_release (
    .clk(clk),
    .rst(rst),
    .alloc_valid(alloc_valid),
    .alloc_desc(next_desc),
    .alloc_session(alloc_session),
    .alloc_seq_low(alloc_seq_low),
    .alloc_held(alloc_held),
    .session_reset(session_reset),
    .rel_valid(rel_valid),
    .rel_desc(rel_desc),
    .rel_spare(rel_spare),
    .run_valid(run_valid),
    .run_session(run_session),
    .run_first_low(run_first_low),
    .run_count(run_count),
    .run_ready(run_ready),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_void(head_void),
    .head_spare(head_spare),
    .head_pop(head_pop),
    .discard(discard),
    .busy(release_busy)
  );

  body_egress u_egress (
    .clk(clk),
    .rst(rst),
    .head_valid(head_valid),
    .head_desc(head_desc),
    .head_void(head_void),
    .head_spare(head_spare),
    .head_pop(head_pop),
    .store_read(store_read),
    .store_grant(!alloc_valid),
    .store_rdata(store_rdata),
    .desc_count(desc_count_next),
    .desc_ended(desc_ended_next),
    .desc_bad(desc_bad_next),
    .block_link(block_link_flat),
    .read_valid(read_valid),
    .read_bank(read_bank),
    .read_addr(read_addr),
    .bank0_rdata(bank_rdata[127:0]),
    .bank1_rdata(bank_rdata[255:128]),
    .block_free_valid(block_free_valid),
    .block_free(block_free),
    .desc_free_valid(desc_free_valid),
    .desc_free(desc_free),
    .desc_free_blocks(desc_free_blocks),
    .spare_drop(spare_drop),
    .spare_drop_desc(spare_drop_desc),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_first(egr_first),
    .egr_last(egr_last),
    .egr_empty(egr_empty),
    .egr_error(egr_error),
    .egr_session(egr_session),
    .egr_desc(egr_desc),
    .busy(egress_busy)
  );

  // Discarded descriptors and dropped spares wait for their copies to end. Their block chains
  // are then walked one block a cycle, on store reads that neither the
  // allocation nor the egress wants, so the egress never waits for them.
  always_comb begin
    reclaim_ready = reclaim_wait & desc_ended;
    reclaim_pick = '0;
    for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
      if (reclaim_ready[d])
        reclaim_pick = DESC_BITS'(d);
    end
  end

  assign reclaim_read = reclaim_ready != '0 && !reclaim_fetch && !reclaim_walk && !alloc_valid && !store_read;
  assign reclaim_done = reclaim_walk && reclaim_left == 4'd1;
  assign reclaim_blocks = desc_count[reclaim_desc] == 8'd0 ? 4'd1 : 4'((desc_count[reclaim_desc] + 8'd15) >> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      reclaim_wait <= '0;
      reclaim_fetch <= 1'b0;
      reclaim_walk <= 1'b0;
    end else begin
      reclaim_wait <= (reclaim_read ? reclaim_wait & ~(DESCRIPTORS'(1) << reclaim_pick) : reclaim_wait)
                      | discard | (spare_drop ? DESCRIPTORS'(1) << spare_drop_desc : '0);
      reclaim_fetch <= reclaim_read;
      if (reclaim_read)
        reclaim_desc <= reclaim_pick;
      if (reclaim_fetch) begin
        reclaim_walk <= 1'b1;
        reclaim_block <= store_rdata[5:0];
        reclaim_left <= reclaim_blocks;
        reclaim_count_blocks <= 4'((store_rdata[13:6] + 8'd15) >> 4);
      end else if (reclaim_walk) begin
        reclaim_walk <= !reclaim_done;
        reclaim_block <= block_link[reclaim_block];
        reclaim_left <= reclaim_left - 4'd1;
      end
    end
  end

  // returned blocks and descriptors
  always_comb begin
    block_free_mask = '0;
    if (block_free_valid)
      block_free_mask[block_free] = 1'b1;
    if (reclaim_walk)
      block_free_mask[reclaim_block] = 1'b1;
    for (int l = 0; l < LINES; l++) begin
      for (int r = 0; r < 2; r++) begin
        if (return_valid[2*l + r])
          block_free_mask[return_block[BLOCK_BITS*(2*l + r) +: BLOCK_BITS]] = 1'b1;
      end
    end
  end

  always_comb begin
    desc_free_mask = '0;
    for (int k = 0; k < 2; k++) begin
      if (desc_free_valid[k])
        desc_free_mask[desc_free[DESC_BITS*k +: DESC_BITS]] = 1'b1;
    end
    if (reclaim_done)
      desc_free_mask[reclaim_desc] = 1'b1;
  end

  assign block_return_count = (desc_free_valid[0] ? 6'(desc_free_blocks[3:0]) : 6'd0)
                              + (desc_free_valid[1] ? 6'(desc_free_blocks[7:4]) : 6'd0)
                              + (reclaim_done ? 6'(reclaim_count_blocks) : 6'd0);
  assign desc_return_count = 2'(desc_free_valid[0]) + 2'(desc_free_valid[1]) + 2'(reclaim_done);

  // descriptor progress: committed words, end and error
  always_comb begin
    end_set = '0;
    bad_set = '0;
    for (int l = 0; l < LINES; l++) begin
      if (item_done[l] && item_end[l]) begin
        end_set[item_desc[DESC_BITS*l +: DESC_BITS]] = 1'b1;
        bad_set[item_desc[DESC_BITS*l +: DESC_BITS]] = item_bad[l];
      end
      for (int a = 0; a < 3; a++) begin
        if (abort_valid[3*l + a]) begin
          end_set[abort_desc[DESC_BITS*(3*l + a) +: DESC_BITS]] = 1'b1;
          bad_set[abort_desc[DESC_BITS*(3*l + a) +: DESC_BITS]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (alloc_valid && next_desc == DESC_BITS'(d)) begin
        desc_count_next[8*d +: 8] = 8'd0;
        desc_ended_next[d] = end_set[d];
        desc_bad_next[d] = bad_set[d];
      end else begin
        desc_count_next[8*d +: 8] = desc_count[d];
        for (int b = 0; b < 2; b++) begin
          if (commit_valid[b] && commit_desc[DESC_BITS*b +: DESC_BITS] == DESC_BITS'(d))
            desc_count_next[8*d +: 8] = commit_count[8*b +: 8];
        end
        desc_ended_next[d] = desc_ended[d] | end_set[d];
        desc_bad_next[d] = desc_bad[d] | bad_set[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < DESCRIPTORS; d++)
      desc_count[d] <= desc_count_next[8*d +: 8];
    desc_ended <= desc_ended_next;
    desc_bad <= desc_bad_next;
  end

  // block chains
  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (link_valid[l])
        block_link[link_from[BLOCK_BITS*l +: BLOCK_BITS]] <= link_to[BLOCK_BITS*l +: BLOCK_BITS];
    end
  end

  always_comb begin
    for (int b = 0; b < BLOCKS; b++)
      block_link_flat[BLOCK_BITS*b +: BLOCK_BITS] = block_link[b];
  end

  assign busy = (|writer_busy) || release_busy || egress_busy || reclaim_wait != '0 || reclaim_fetch
                || reclaim_walk;

  // Latency of in-order first arrivals. The bound runs from word 6 readable, or from the cycle
  // after the last packet ahead has left if that is later, and is void once egr_ready has been
  // low since then. Ages count core cycles and stop at 255.
  logic [15:0] arrival [DESCRIPTORS];
  logic [DESCRIPTORS-1:0] watched;
  logic packet_left;
  logic [7:0] free_age;
  logic [7:0] ready_low_age;
  logic [15:0] arrival_age;
  logic [7:0] bound_age;

  assign packet_left = (egr_valid && egr_ready && egr_last) || spare_drop || (head_pop && head_void)
                       || desc_free_valid[1];
  assign arrival_age = ts_value - arrival[egr_desc];
  assign bound_age = arrival_age < 16'(free_age) ? 8'(arrival_age) : free_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      watched <= '0;
      free_age <= '1;
      ready_low_age <= '1;
    end else begin
      if (alloc_valid) begin
        arrival[next_desc] <= alloc_ts;
        watched[next_desc] <= !alloc_held && !alloc_spare;
      end
      if (egr_valid && egr_first)
        watched[egr_desc] <= 1'b0;
      free_age <= packet_left ? 8'd0 : free_age + 8'(free_age != 8'hff);
      ready_low_age <= !egr_ready ? 8'd1 : ready_low_age + 8'(ready_low_age != 8'hff);
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(egr_valid && egr_first && watched[egr_desc]) || (ready_low_age != 8'hff && ready_low_age <= bound_age)
    || bound_age <= 8'd16);

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    commit_valid != 2'b11 || commit_desc[DESC_BITS-1:0] != commit_desc[2*DESC_BITS-1:DESC_BITS]);

endmodule
