module body_line_writer import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic line_reset,
  input  logic wr_valid,
  input  logic wr_last,
  input  logic wr_bad,
  input  logic wr_abort,
  input  logic [63:0] wr_data,
  input  logic [DESC_BITS-1:0] wr_desc,
  output logic wr_ready,
  input  logic alloc_hit,
  input  logic [DESC_BITS-1:0] alloc_desc,
  input  logic [BLOCK_BITS-1:0] alloc_block,
  input  logic [7:0] alloc_words,
  output logic refill_request,
  input  logic refill_grant,
  input  logic [BLOCK_BITS-1:0] refill_block,
  output logic link_valid,
  output logic [BLOCK_BITS-1:0] link_from,
  output logic [BLOCK_BITS-1:0] link_to,
  output logic [1:0] return_valid,
  output logic [2*BLOCK_BITS-1:0] return_block,
  output logic item_valid,
  output logic item_has_data,
  output logic item_lead,
  output logic item_bank,
  output logic [7:0] item_addr,
  output logic [127:0] item_data,
  output logic [DESC_BITS-1:0] item_desc,
  output logic [7:0] item_count,
  output logic item_end,
  output logic item_bad,
  input  logic item_grant,
  output logic item_done,
  output logic [2:0] abort_valid,
  output logic [3*DESC_BITS-1:0] abort_desc,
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

  logic pend_valid;
  logic [DESC_BITS-1:0] pend_desc;
  logic [BLOCK_BITS-1:0] pend_block;
  logic [7:0] pend_words;

  logic act_valid;
  logic [DESC_BITS-1:0] act_desc;
  logic [7:0] act_words;
  logic [7:0] act_count;
  logic [7:0] act_committed;
  logic [BLOCK_BITS-1:0] act_block;
  logic [3:0] act_blocks;
  logic [3:0] act_needed;

  logic spare_valid;
  logic [BLOCK_BITS-1:0] spare_block;

  logic pair_valid;
  logic [63:0] pair_data;

  logic accept;
  logic start;
  logic [DESC_BITS-1:0] cur_desc;
  logic [7:0] cur_words;
  logic [7:0] cur_count;
  logic [7:0] pair_index;
  logic [BLOCK_BITS-1:0] cur_block;
  logic stored;
  logic crossing;
  logic crossing_next;
  logic [BLOCK_BITS-1:0] word_block;
  logic ending;
  logic lead;
  logic pair_hold;
  logic form_full;
  logic form_half;
  logic form_flush;
  logic form_nodata;
  logic spare_now_valid;
  logic [BLOCK_BITS-1:0] spare_now;
  logic [7:0] committed_now;
  logic current_unused;

  // handshake
  assign item_done = item_valid && (!item_has_data || item_grant);
  assign crossing_next = act_valid && act_count[3:0] == 4'd0 && act_count != 8'd0
                         && act_count < act_words;
  assign wr_ready = !line_reset && (!item_valid || item_done) && (act_valid || pend_valid)
                    && !(crossing_next && !spare_valid);
  assign accept = wr_valid && wr_ready;

  // word placement
  assign start = !act_valid;
  assign cur_desc = start ? pend_desc : act_desc;
  assign cur_words = start ? pend_words : act_words;
  assign cur_count = start ? 8'd0 : act_count;
  assign cur_block = start ? pend_block : act_block;
  assign pair_index = act_count - 8'd1;
  assign stored = !wr_abort && cur_count < cur_words;
  assign crossing = stored && cur_count[3:0] == 4'd0 && cur_count != 8'd0;
  assign word_block = crossing ? spare_block : cur_block;
  assign ending = wr_last || wr_abort;

  // Word 6 is written alone at once and kept for the full row with word 7, so the
  // egress need not wait for word 7. Its row is then written a second time.
  assign lead = stored && cur_count == 8'd0;
  assign pair_hold = stored && !cur_count[0] && !ending && cur_count + 8'd1 != cur_words;
  assign form_full = stored && cur_count[0];
  assign form_half = stored && !cur_count[0] && (!pair_hold || lead);
  assign form_flush = wr_abort && pair_valid && act_count != 8'd1;
  assign form_nodata = ending && !form_full && !form_half && !form_flush;

  // block bookkeeping
  assign spare_now_valid = spare_valid || refill_grant;
  assign spare_now = refill_grant ? refill_block : spare_block;
  assign refill_request = act_valid && !spare_valid && act_blocks < act_needed;

  assign link_valid = accept && crossing;
  assign link_from = cur_block;
  assign link_to = spare_block;

  assign committed_now = (item_done && item_has_data) ? item_count : act_committed;
  assign current_unused = act_blocks > 4'd1 && committed_now <= {act_blocks - 4'd1, 4'd0};

  // A line reset drops the words still in the pair and item registers, so the
  // current block goes back to the free map if none of its words were committed.
  always_comb begin
    return_valid = '0;
    return_block = {act_block, spare_now};
    if (line_reset) begin
      return_valid[0] = act_valid && spare_now_valid;
      return_valid[1] = act_valid && current_unused;
    end else if (accept && ending) begin
      return_valid[0] = spare_now_valid && !crossing;
    end
  end

  assign abort_valid[0] = line_reset && act_valid;
  assign abort_valid[1] = line_reset && pend_valid;
  assign abort_valid[2] = line_reset && alloc_hit;
  assign abort_desc = {alloc_desc, pend_desc, act_desc};

  assign busy = pend_valid || act_valid || pair_valid || item_valid || spare_valid;

  // pending copy from allocation
  always_ff @(posedge clk) begin
    if (rst || line_reset) begin
      pend_valid <= 1'b0;
    end else if (alloc_hit) begin
      pend_valid <= 1'b1;
      pend_desc <= alloc_desc;
      pend_block <= alloc_block;
      pend_words <= alloc_words;
    end else if (accept && start) begin
      pend_valid <= 1'b0;
    end
  end

  // active copy
  always_ff @(posedge clk) begin
    if (rst || line_reset) begin
      act_valid <= 1'b0;
      spare_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      if (refill_grant) begin
        spare_valid <= 1'b1;
        spare_block <= refill_block;
      end

      if (accept) begin
        act_valid <= !ending;
        act_desc <= cur_desc;
        act_words <= cur_words;
        act_count <= cur_count + 8'(!wr_abort);
        if (stored)
          act_block <= word_block;
        if (start) begin
          act_blocks <= 4'd1;
          act_needed <= 4'((pend_words + 8'd15) >> 4);
        end else if (crossing) begin
          act_blocks <= act_blocks + 4'd1;
        end
        if (crossing || ending)
          spare_valid <= 1'b0;
        if (pair_hold) begin
          pair_valid <= 1'b1;
          pair_data <= wr_data;
        end else if (form_full || ending) begin
          pair_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && start)
      act_committed <= 8'd0;
    else if (item_done && item_has_data)
      act_committed <= item_count;
  end

  // item register towards the banks
  always_ff @(posedge clk) begin
    if (rst || line_reset) begin
      item_valid <= 1'b0;
    end else if (accept && (form_full || form_half || form_flush || form_nodata)) begin
      item_valid <= 1'b1;
      item_desc <= cur_desc;
      item_has_data <= !form_nodata;
      item_lead <= lead;
      item_end <= ending;
      item_bad <= ending && (wr_bad || wr_abort);
      if (form_flush) begin
        item_data <= {64'd0, pair_data};
        item_bank <= pair_index[1];
        item_addr <= {act_block, pair_index[3:2]};
        item_count <= act_count;
      end else begin
        item_data <= form_full ? {wr_data, pair_data} : {64'd0, wr_data};
        item_bank <= cur_count[1];
        item_addr <= {word_block, cur_count[3:2]};
        item_count <= cur_count + 8'd1;
      end
    end else if (item_done) begin
      item_valid <= 1'b0;
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(accept && start) || (wr_desc == pend_desc));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(accept && !start) || (wr_desc == act_desc));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(alloc_hit && accept && start));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(alloc_hit && !line_reset) || (!pend_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(accept && crossing) || (spare_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(wr_valid && wr_abort) || (wr_last && wr_bad));

endmodule
