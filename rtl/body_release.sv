module body_release import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic alloc_valid,
  input  logic [DESC_BITS-1:0] alloc_desc,
  input  logic [SESSION_BITS-1:0] alloc_session,
  input  logic [WINDOW_BITS-1:0] alloc_seq_low,
  input  logic alloc_held,
  input  logic [SESSIONS-1:0] session_reset,
  input  logic rel_valid,
  input  logic [DESC_BITS-1:0] rel_desc,
  input  logic rel_spare,
  input  logic run_valid,
  input  logic [SESSION_BITS-1:0] run_session,
  input  logic [WINDOW_BITS-1:0] run_first_low,
  input  logic [WINDOW_BITS:0] run_count,
  output logic run_ready,
  output logic head_valid,
  output logic [DESC_BITS-1:0] head_desc,
  output logic head_void,
  output logic head_spare,
  input  logic head_pop,
  output logic [DESCRIPTORS-1:0] discard,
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

  logic [DESCRIPTORS-1:0] held;
  logic [SESSION_BITS-1:0] held_session [DESCRIPTORS];
  logic [WINDOW_BITS-1:0] held_low [DESCRIPTORS];

  logic run_accept;
  logic run_active;
  logic [SESSION_BITS-1:0] run_current_session;
  logic [WINDOW_BITS-1:0] run_low;
  logic [WINDOW_BITS:0] run_left;
  logic [DESCRIPTORS-1:0] eligible;

  logic match_valid;
  logic [DESCRIPTORS-1:0] match;
  logic [DESC_BITS-1:0] match_desc;
  logic [DESC_BITS:0] fill_pointer;

  logic [SESSION_BITS-1:0] reset_index;
  logic [SESSION_BITS-1:0] reset_session;
  logic [1:0] reset_window;
  logic recent_valid;
  logic [SESSION_BITS-1:0] recent_session;
  logic [(1 << SESSION_BITS)-1:0] reset_seen;
  logic [DESCRIPTORS-1:0] doomed;
  logic [DESCRIPTORS-1:0] held_stale;
  logic [DESCRIPTORS-1:0] alloc_onehot;
  logic alloc_stale;
  logic reap;
  logic [DESCRIPTORS-1:0] run_members;
  logic [DESCRIPTORS-1:0] kept;
  logic [DESCRIPTORS-1:0] kept_q;

  logic [DESC_BITS-1:0] order [DESCRIPTORS];
  logic [DESCRIPTORS-1:0] order_void;
  logic [DESCRIPTORS-1:0] order_spare;
  logic [DESC_BITS:0] write_pointer;
  logic [DESC_BITS:0] read_pointer;
  logic [DESC_BITS:0] ready_pointer;

  // held descriptors, looked up by session and low sequence bits
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      held_session[alloc_desc] <= alloc_session;
      held_low[alloc_desc] <= alloc_seq_low;
    end
  end

  // A session reset marks the session's held descriptors, and for two
  // cycles more its held allocations too, because the engine still answers
  // a candidate that was in its loop at the reset. Marked descriptors leave
  // the held set while no run lookup is active, since a run accepted before
  // the reset may still release some of them. Later runs never match them.
  // Configuration writes are several cycles apart, so the window holds one
  // session at a time.
  always_comb begin
    reset_index = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      if (session_reset[s])
        reset_index = SESSION_BITS'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_window <= '0;
      reset_seen <= '0;
    end else begin
      reset_window <= {reset_window[0], session_reset != '0};
      reset_seen <= reset_seen | (1 << SESSION_BITS)'(session_reset);
    end
    if (session_reset != '0)
      reset_session <= reset_index;
  end

  assign recent_valid = session_reset != '0 || reset_window != '0;
  assign recent_session = session_reset != '0 ? reset_index : reset_session;

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++)
      held_stale[d] = held[d] && recent_valid && held_session[d] == recent_session;
  end

  // An offered run was decided before any reset seen while it waits, since the engine cancels a
  // pass that meets a reset of its session. The session's held descriptors that were unmarked when
  // the run came up are kept for it and stay held until the run is accepted. Those outside the run
  // stay marked and leave after its lookup.
  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++)
      run_members[d] = held[d] && !doomed[d] && held_session[d] == run_session;
  end

  assign kept = run_valid ? kept_q | run_members : '0;

  always_ff @(posedge clk) begin
    if (rst)
      kept_q <= '0;
    else
      kept_q <= run_valid && !run_ready ? kept : '0;
  end

  assign alloc_stale = alloc_valid && alloc_held && recent_valid && alloc_session == recent_session;
  assign alloc_onehot = DESCRIPTORS'(1) << alloc_desc;
  assign reap = !run_active && !match_valid;
  assign discard = reap ? ((doomed & held) | held_stale | (alloc_stale ? alloc_onehot : '0)) & ~kept : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      doomed <= '0;
    end else begin
      held <= (match_valid ? held & ~match : held) & ~discard
              | (alloc_valid && alloc_held && !(alloc_stale && reap) ? alloc_onehot : '0);
      if (reap)
        doomed <= (doomed | held_stale) & kept;
      else
        doomed <= ((match_valid ? doomed & ~match : doomed) | held_stale)
                  & ~(alloc_valid ? alloc_onehot : '0) | (alloc_stale ? alloc_onehot : '0);
    end
  end

  // Runs take their slots in the release order when accepted and are looked
  // up over the following cycles. Only descriptors held at acceptance may
  // match, because a later held number can share the low bits of one in the run.
  assign run_ready = !run_active && !match_valid;
  assign run_accept = run_valid && run_ready && run_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
    end else if (run_accept) begin
      run_active <= 1'b1;
      run_current_session <= run_session;
      run_low <= run_first_low;
      run_left <= run_count;
      eligible <= held & (~doomed & ~held_stale | kept);
    end else if (run_active) begin
      run_low <= run_low + WINDOW_BITS'(1);
      run_left <= run_left - (WINDOW_BITS + 1)'(1);
      run_active <= run_left != (WINDOW_BITS + 1)'(1);
    end
  end

  // lookup, one number a cycle, and the slot fill behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= run_active;
      for (int d = 0; d < DESCRIPTORS; d++)
        match[d] <= eligible[d] && held[d] && held_session[d] == run_current_session
                    && held_low[d] == run_low;
    end
  end

  always_comb begin
    match_desc = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      if (match[d])
        match_desc = match_desc | DESC_BITS'(d);
    end
  end

  // A single release in the cycle of a run's acceptance is the run's own
  // in-order release, so it takes the slot ahead of the run. A run slot
  // that finds no descriptor stays void and the egress skips it.
  always_ff @(posedge clk) begin
    if (rel_valid) begin
      order[write_pointer[DESC_BITS-1:0]] <= rel_desc;
      order_void[write_pointer[DESC_BITS-1:0]] <= 1'b0;
      order_spare[write_pointer[DESC_BITS-1:0]] <= rel_spare;
    end
    if (match_valid) begin
      order[fill_pointer[DESC_BITS-1:0]] <= match_desc;
      order_void[fill_pointer[DESC_BITS-1:0]] <= match == '0;
      order_spare[fill_pointer[DESC_BITS-1:0]] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (DESC_BITS + 1)'(rel_valid) + (run_accept ? (DESC_BITS + 1)'(run_count) : '0);
      if (run_accept)
        fill_pointer <= write_pointer + (DESC_BITS + 1)'(rel_valid);
      if (match_valid)
        fill_pointer <= fill_pointer + 1'b1;
      if (head_pop)
        read_pointer <= read_pointer + 1'b1;
    end
  end

  assign ready_pointer = (run_active || match_valid) ? fill_pointer : write_pointer;
  assign head_valid = read_pointer != ready_pointer;
  assign head_desc = order[read_pointer[DESC_BITS-1:0]];
  assign head_void = order_void[read_pointer[DESC_BITS-1:0]];
  assign head_spare = order_spare[read_pointer[DESC_BITS-1:0]];
  assign busy = write_pointer != read_pointer || run_active || match_valid;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(match_valid && match == '0) || (reset_seen[run_current_session]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(match_valid) || ((match & (match - 1'b1)) == '0));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(rel_valid) || ((write_pointer - read_pointer) != (DESC_BITS + 1)'(DESCRIPTORS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(head_pop) || (head_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(session_reset != '0) || (reset_window == '0 && (session_reset & (session_reset - 1'b1)) == '0));

endmodule
