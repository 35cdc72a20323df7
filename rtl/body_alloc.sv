module body_alloc import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic alloc_valid,
  input  logic [7:0] alloc_words,
  input  logic [LINES-1:0] refill_request,
  output logic [LINES-1:0] refill_grant,
  input  logic [BLOCKS-1:0] block_free_mask,
  input  logic [DESCRIPTORS-1:0] desc_free_mask,
  input  logic [5:0] block_return_count,
  input  logic [1:0] desc_return_count,
  output logic [DESC_BITS-1:0] next_desc,
  output logic [BLOCK_BITS-1:0] next_block,
  output logic next_block_valid,
  output logic [BLOCK_BITS:0] free_blocks,
  output logic [DESC_BITS:0] free_descs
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

  logic [BLOCKS-1:0] block_map;
  logic [DESCRIPTORS-1:0] desc_map;
  logic next_desc_valid;
  logic block_pop;

  logic [BLOCKS-1:0] block_returned;
  logic [DESCRIPTORS-1:0] desc_returned;
  logic [5:0] block_return_late;
  logic [1:0] desc_return_late;
  logic [5:0] block_return_counted;
  logic [1:0] desc_return_counted;

  logic [BLOCKS-1:0] block_others;
  logic [DESCRIPTORS-1:0] desc_others;
  logic [BLOCK_BITS-1:0] block_candidate;
  logic block_candidate_valid;
  logic [DESC_BITS-1:0] desc_candidate;
  logic desc_candidate_valid;
  logic [3:0] alloc_blocks;

  // refills take the cycles that allocation leaves free
  always_comb begin
    refill_grant = '0;
    if (!alloc_valid && next_block_valid) begin
      for (int l = LINES - 1; l >= 0; l--) begin
        if (refill_request[l])
          refill_grant = LINES'(1) << l;
      end
    end
  end

  assign block_pop = alloc_valid || (|refill_grant);

  // Returned entries reach the maps one cycle after they leave the egress and
  // the counts one cycle after the maps, so a count never offers an entry
  // that the next-entry registers do not hold yet.
  always_ff @(posedge clk) begin
    if (rst) begin
      block_returned <= '0;
      desc_returned <= '0;
      block_return_late <= '0;
      desc_return_late <= '0;
      block_return_counted <= '0;
      desc_return_counted <= '0;
    end else begin
      block_returned <= block_free_mask;
      desc_returned <= desc_free_mask;
      block_return_late <= block_return_count;
      desc_return_late <= desc_return_count;
      block_return_counted <= block_return_late;
      desc_return_counted <= desc_return_late;
    end
  end

  // lowest free entry besides the one already offered
  assign block_others = next_block_valid ? block_map & ~(BLOCKS'(1) << next_block) : block_map;
  assign desc_others = next_desc_valid ? desc_map & ~(DESCRIPTORS'(1) << next_desc) : desc_map;

  always_comb begin
    block_candidate = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (block_others[b])
        block_candidate = BLOCK_BITS'(b);
    end
  end

  always_comb begin
    desc_candidate = '0;
    for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
      if (desc_others[d])
        desc_candidate = DESC_BITS'(d);
    end
  end

  assign block_candidate_valid = |block_others;
  assign desc_candidate_valid = |desc_others;
  assign alloc_blocks = 4'((alloc_words + 8'd15) >> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_map <= '1;
      desc_map <= '1;
      next_block <= '0;
      next_block_valid <= 1'b1;
      next_desc <= '0;
      next_desc_valid <= 1'b1;
      free_blocks <= (BLOCK_BITS + 1)'(BLOCKS);
      free_descs <= (DESC_BITS + 1)'(DESCRIPTORS);
    end else begin
      block_map <= (block_pop ? block_map & ~(BLOCKS'(1) << next_block) : block_map) | block_returned;
      desc_map <= (alloc_valid ? desc_map & ~(DESCRIPTORS'(1) << next_desc) : desc_map) | desc_returned;
      if (block_pop || !next_block_valid) begin
        next_block <= block_candidate;
        next_block_valid <= block_candidate_valid;
      end
      if (alloc_valid || !next_desc_valid) begin
        next_desc <= desc_candidate;
        next_desc_valid <= desc_candidate_valid;
      end
      free_blocks <= free_blocks + (BLOCK_BITS + 1)'(block_return_counted)
                     - (alloc_valid ? (BLOCK_BITS + 1)'(alloc_blocks) : '0);
      free_descs <= free_descs + (DESC_BITS + 1)'(desc_return_counted)
                    - (DESC_BITS + 1)'(alloc_valid);
    end
  end

  // allocation never exceeds the counts it was offered
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(alloc_valid) || (free_descs != 0 && free_blocks >= (BLOCK_BITS + 1)'(alloc_blocks)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(block_pop) || (next_block_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(alloc_valid) || (next_desc_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(alloc_valid) || (desc_map[next_desc]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (block_map & block_returned) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (desc_map & desc_returned) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(free_descs != 0) || (next_desc_valid));

endmodule
