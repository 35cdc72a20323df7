module body_release import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic alloc_valid,
  input  logic [DESC_BITS-1:0] alloc_desc,
  input  logic [SESSION_BITS-1:0] alloc_session,
  input  logic [WINDOW_BITS-1:0] alloc_seq_low,
  input  logic alloc_held,
  input  logic rel_valid,
  input  logic [DESC_BITS-1:0] rel_desc,
  input  logic run_valid,
  input  logic [SESSION_BITS-1:0] run_session,
  input  logic [WINDOW_BITS-1:0] run_first_low,
  input  logic [WINDOW_BITS:0] run_count,
  output logic run_ready,
  output logic head_valid,
  output logic [DESC_BITS-1:0] head_desc,
  input  logic head_pop,
  output logic busy
);

  logic [DESCRIPTORS-1:0] held;
  logic [SESSION_BITS-1:0] held_session [DESCRIPTORS];
  logic [WINDOW_BITS-1:0] held_low [DESCRIPTORS];

  logic run_active;
  logic [SESSION_BITS-1:0] run_current_session;
  logic [WINDOW_BITS-1:0] run_low;
  logic [WINDOW_BITS:0] run_left;

  logic [DESCRIPTORS-1:0] match;
  logic match_found;
  logic [DESC_BITS-1:0] match_desc;

  logic [DESC_BITS-1:0] order [DESCRIPTORS];
  logic [DESC_BITS:0] write_pointer;
  logic [DESC_BITS:0] read_pointer;
  logic push;
  logic [DESC_BITS-1:0] push_desc;

  // held descriptors, looked up by session and low sequence bits
  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++)
      match[d] = held[d] && held_session[d] == run_current_session && held_low[d] == run_low;
  end

  always_comb begin
    match_desc = '0;
    for (int d = DESCRIPTORS - 1; d >= 0; d--) begin
      if (match[d])
        match_desc = DESC_BITS'(d);
    end
  end

  assign match_found = |match;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      if (run_active && match_found)
        held[match_desc] <= 1'b0;
      if (alloc_valid)
        held[alloc_desc] <= alloc_held;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      held_session[alloc_desc] <= alloc_session;
      held_low[alloc_desc] <= alloc_seq_low;
    end
  end

  // run expansion, one descriptor a cycle
  assign run_ready = !run_active;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
    end else if (run_valid && run_ready) begin
      run_active <= run_count != '0;
      run_current_session <= run_session;
      run_low <= run_first_low;
      run_left <= run_count;
    end else if (run_active) begin
      run_low <= run_low + WINDOW_BITS'(1);
      run_left <= run_left - (WINDOW_BITS + 1)'(1);
      run_active <= run_left != (WINDOW_BITS + 1)'(1);
    end
  end

  // release order
  assign push = rel_valid || (run_active && match_found);
  assign push_desc = rel_valid ? rel_desc : match_desc;

  always_ff @(posedge clk) begin
    if (push)
      order[write_pointer[DESC_BITS-1:0]] <= push_desc;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (head_pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_desc = order[read_pointer[DESC_BITS-1:0]];
  assign busy = head_valid || run_active;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) run_active |-> match_found);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(rel_valid && run_active));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) run_active |-> (match & (match - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> (write_pointer - read_pointer) != (DESC_BITS + 1)'(DESCRIPTORS));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_pop |-> head_valid);

endmodule
