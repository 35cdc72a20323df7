module body_alloc import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic alloc_valid,
  input  logic [7:0] alloc_words,
  input  logic [LINES-1:0] refill_request,
  output logic [LINES-1:0] refill_grant,
  input  logic [BLOCKS-1:0] block_free_mask,
  input  logic [DESCRIPTORS-1:0] desc_free_mask,
  input  logic [4:0] block_return_count,
  input  logic [1:0] desc_return_count,
  output logic [DESC_BITS-1:0] next_desc,
  output logic [BLOCK_BITS-1:0] next_block,
  output logic next_block_valid,
  output logic [BLOCK_BITS:0] free_blocks,
  output logic [DESC_BITS:0] free_descs
);

  logic [BLOCKS-1:0] block_map;
  logic [BLOCKS-1:0] block_map_next;
  logic [DESCRIPTORS-1:0] desc_map;
  logic [DESCRIPTORS-1:0] desc_map_next;
  logic block_pop;
  logic [BLOCK_BITS-1:0] block_first;
  logic [DESC_BITS-1:0] desc_first;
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

  always_comb begin
    block_map_next = block_map;
    if (block_pop)
      block_map_next[next_block] = 1'b0;
    block_map_next = block_map_next | block_free_mask;
  end

  always_comb begin
    desc_map_next = desc_map;
    if (alloc_valid)
      desc_map_next[next_desc] = 1'b0;
    desc_map_next = desc_map_next | desc_free_mask;
  end

  // lowest free entry of each map
  always_comb begin
    block_first = '0;
    for (int b = BLOCKS - 1; b >= 0; b--) begin
      if (block_map_next[b])
        block_first = BLOCK_BITS'(b);
    end
  end

  always_comb begin
    desc_first = '0;
    for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
      if (desc_map_next[d])
        desc_first = DESC_BITS'(d);
    end
  end

  assign alloc_blocks = 4'((alloc_words + 8'd15) >> 4);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_map <= '1;
      desc_map <= '1;
      next_block <= '0;
      next_block_valid <= 1'b1;
      next_desc <= '0;
      free_blocks <= (BLOCK_BITS + 1)'(BLOCKS);
      free_descs <= (DESC_BITS + 1)'(DESCRIPTORS);
    end else begin
      block_map <= block_map_next;
      desc_map <= desc_map_next;
      next_block <= block_first;
      next_block_valid <= |block_map_next;
      next_desc <= desc_first;
      free_blocks <= free_blocks + (BLOCK_BITS + 1)'(block_return_count)
                     - (alloc_valid ? (BLOCK_BITS + 1)'(alloc_blocks) : '0);
      free_descs <= free_descs + (DESC_BITS + 1)'(desc_return_count)
                    - (DESC_BITS + 1)'(alloc_valid);
    end
  end

  // allocation never exceeds the counts it was offered
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    alloc_valid |-> free_descs != 0 && free_blocks >= (BLOCK_BITS + 1)'(alloc_blocks));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) block_pop |-> next_block_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> desc_map[next_desc]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (block_map & block_free_mask) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (desc_map & desc_free_mask) == '0);

endmodule
