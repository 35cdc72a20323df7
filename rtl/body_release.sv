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

  // A run is looked up eight numbers a cycle, so that a run offered behind it, and with it
  // every engine pass, waits at most four cycles for the lookup to end.
  localparam int LANES = 8;
  localparam int LANE_BITS = 3;
  localparam int ROW_BITS = WINDOW_BITS - LANE_BITS;

  logic [LANE_BITS:0] step_count;
  logic [ROW_BITS-1:0] step_row;
  logic [ROW_BITS-1:0] run_next_row;
  logic [LANES-1:0] run_column_low;
  logic [LANES-1:0] run_column_valid;
  logic [LANE_BITS-1:0] first_offset [LANES];
  logic [WINDOW_BITS:0] next_left;
  logic [LANE_BITS:0] next_count;
  logic [LANE_BITS-1:0] step_column;
  logic [DESCRIPTORS-1:0] step_base;
  logic [DESCRIPTORS-1:0] step_this_row;
  logic [DESCRIPTORS-1:0] step_next;
  logic [DESCRIPTORS-1:0] step_match;
  logic [LANE_BITS-1:0] column_offset [LANES];
  logic [DESCRIPTORS-1:0] column_match [LANES];
  logic [DESC_BITS-1:0] column_find [LANES];
  logic [LANES-1:0] column_found;
  logic columns_single;

  logic match_valid;
  logic [DESCRIPTORS-1:0] match;
  logic [LANE_BITS:0] match_count;
  logic [DESC_BITS-1:0] match_desc [LANES];
  logic [LANES-1:0] match_hit;
  logic [LANE_BITS-1:0] match_offset [LANES];
  logic [LANES-1:0] match_missing;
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
  logic [DESCRIPTORS-1:0] run_session_match;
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
    for (int d = 0; d < DESCRIPTORS; d++) begin
      run_session_match[d] = held_session[d] == run_session;
      run_members[d] = held[d] && !doomed[d] && run_session_match[d];
    end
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
  // up over the following cycles. Only descriptors of the run's session held at
  // acceptance may match, because a later held number can share the low bits of one in the run.
  assign run_ready = !run_active && !match_valid;
  assign run_accept = run_valid && run_ready && run_count != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_active <= 1'b0;
    end else if (run_accept) begin
      run_active <= 1'b1;
      run_current_session <= run_session;
      run_low <= run_first_low;
      run_next_row <= run_first_low[WINDOW_BITS-1:LANE_BITS] + 1'b1;
      run_left <= run_count;
      eligible <= held & (~doomed & ~held_stale | kept) & run_session_match;
      for (int c = 0; c < LANES; c++) begin
        run_column_low[c] <= LANE_BITS'(c) >= run_first_low[LANE_BITS-1:0];
        run_column_valid[c] <= (WINDOW_BITS + 1)'(first_offset[c]) < run_count;
      end
    end else if (run_active) begin
      run_low <= run_low + WINDOW_BITS'(LANES);
      run_next_row <= run_next_row + 1'b1;
      run_left <= next_left;
      run_active <= run_left > (WINDOW_BITS + 1)'(LANES);
      for (int c = 0; c < LANES; c++)
        run_column_valid[c] <= (LANE_BITS + 1)'(column_offset[c]) < next_count;
    end
  end

  // columns of the first step, and the count of the next step
  always_comb begin
    for (int c = 0; c < LANES; c++)
      first_offset[c] = LANE_BITS'(c) - run_first_low[LANE_BITS-1:0];
    next_left = run_left - (WINDOW_BITS + 1)'(step_count);
    next_count = next_left > (WINDOW_BITS + 1)'(LANES) ? (LANE_BITS + 1)'(LANES) : next_left[LANE_BITS:0];
  end

  // Lookup, numbers run_low to run_low + 7. A number's low three bits give its column, so each
  // column compares only the row bits, this row at and above the run's first column and the
  // next row below it. The columns in reach of the step are registered a step ahead.
  assign step_count = run_left > (WINDOW_BITS + 1)'(LANES) ? (LANE_BITS + 1)'(LANES) : run_left[LANE_BITS:0];
  assign step_row = run_low[WINDOW_BITS-1:LANE_BITS];
  assign step_column = run_low[LANE_BITS-1:0];

  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      step_base[d] = eligible[d] && held[d];
      step_this_row[d] = held_low[d][WINDOW_BITS-1:LANE_BITS] == step_row;
      step_next[d] = held_low[d][WINDOW_BITS-1:LANE_BITS] == run_next_row;
    end
    step_match = '0;
    columns_single = 1'b1;
    for (int c = 0; c < LANES; c++) begin
      column_offset[c] = LANE_BITS'(c) - step_column;
      column_find[c] = '0;
      for (int d = 0; d < DESCRIPTORS; d++) begin
        column_match[c][d] = step_base[d] && held_low[d][LANE_BITS-1:0] == LANE_BITS'(c) && run_column_valid[c]
                             && (run_column_low[c] ? step_this_row[d] : step_next[d]);
        if (column_match[c][d])
          column_find[c] = column_find[c] | DESC_BITS'(d);
      end
      column_found[c] = |column_match[c];
      step_match = step_match | column_match[c];
      if ((column_match[c] & (column_match[c] - 1'b1)) != '0)
        columns_single = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= run_active;
      match <= step_match;
      match_count <= step_count;
      match_desc <= column_find;
      match_hit <= column_found;
    end
  end

  always_comb begin
    for (int c = 0; c < LANES; c++) begin
      match_offset[c] = LANE_BITS'(c) - step_column;
      match_missing[c] = match_valid && (LANE_BITS + 1)'(match_offset[c]) < match_count && !match_hit[c];
    end
  end

  // Number run_low + k of a step fills entry fill_pointer + k and was found in column
  // k + run_low, since steps keep the low bits of run_low. The release order is taken in rows
  // of eight entries, and entry column j takes k = j - fill_pointer, in the fill pointer's row
  // or, below its column, in the next row.
  logic [LANE_BITS-1:0] fill_column;
  logic [DESC_BITS-LANE_BITS-1:0] fill_row;
  logic [DESC_BITS-LANE_BITS-1:0] fill_next_row;
  logic [LANE_BITS-1:0] entry_step [LANES];
  logic [LANE_BITS-1:0] entry_source [LANES];
  logic [DESC_BITS-1:0] entry_desc [LANES];
  logic [LANES-1:0] entry_hit;
  logic [LANES-1:0] entry_this_row;
  logic [LANES-1:0] entry_next_row;
  logic [DESCRIPTORS-1:0] fill_write;

  assign fill_column = fill_pointer[LANE_BITS-1:0];
  assign fill_row = fill_pointer[DESC_BITS-1:LANE_BITS];
  assign fill_next_row = fill_row + 1'b1;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      entry_step[j] = LANE_BITS'(j) - fill_column;
      entry_source[j] = entry_step[j] + step_column;
      entry_desc[j] = match_desc[entry_source[j]];
      entry_hit[j] = match_hit[entry_source[j]];
      entry_this_row[j] = LANE_BITS'(j) >= fill_column && (LANE_BITS + 1)'(entry_step[j]) < match_count;
      entry_next_row[j] = LANE_BITS'(j) < fill_column && (LANE_BITS + 1)'(entry_step[j]) < match_count;
    end
    for (int i = 0; i < DESCRIPTORS; i++)
      fill_write[i] = match_valid
                      && ((i / LANES == int'(fill_row) && entry_this_row[i % LANES])
                          || (i / LANES == int'(fill_next_row) && entry_next_row[i % LANES]));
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
    for (int i = 0; i < DESCRIPTORS; i++)
      if (fill_write[i]) begin
        order[i] <= entry_desc[i % LANES];
        order_void[i] <= !entry_hit[i % LANES];
        order_spare[i] <= 1'b0;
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
        fill_pointer <= fill_pointer + (DESC_BITS + 1)'(match_count);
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
    !(match_missing != '0) || (reset_seen[run_current_session]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(run_active) || (columns_single));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(rel_valid) || ((write_pointer - read_pointer) != (DESC_BITS + 1)'(DESCRIPTORS)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(head_pop) || (head_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(session_reset != '0) || (reset_window == '0 && (session_reset & (session_reset - 1'b1)) == '0));

endmodule
