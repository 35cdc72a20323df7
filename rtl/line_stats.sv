module line_stats import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [LINES-1:0] ev_first,
  input  logic [LINES-1:0] ev_late,
  input  logic [LINES-1:0] ev_loss,
  input  logic ev_gap_loss,
  input  logic [LINES-1:0] ev_mismatch,
  input  logic [LINES-1:0] ev_bad_end,
  input  logic [LINES-1:0] ev_header_drop,
  input  logic [LINES-1:0] ev_latency_valid,
  input  logic [LINES*16-1:0] ev_latency,
  input  logic [2:0] ev_refused,
  input  logic [2:0] ev_beyond,
  input  logic ev_expiry,
  input  logic [LINES*8-1:0] line_clear,
  input  logic tile_clear,
  input  logic read_valid,
  input  logic [4:0] read_index,
  output logic read_done,
  output logic [47:0] read_value,
  output logic [47:0] tile_count,
  output logic [LINES-1:0] stat_loss,
  output logic [LINES-1:0] stat_mismatch,
  output logic stat_active,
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

  localparam int EVENT_COUNTERS = 6;
  localparam int PENDING_BITS = 4;
  localparam int LATENCY_PENDING_BITS = 20;

  // Every line updates one counter per cycle, chosen in turn by this slot
  // counter, so that a single adder serves the line. Events wait as pending
  // counts in between, and a configuration read takes the value in its slot.
  logic [2:0] slot;
  logic [LINES*48-1:0] slot_value;
  logic read_pending;
  logic [4:0] read_target;

  always_ff @(posedge clk) begin
    if (rst)
      slot <= '0;
    else
      slot <= slot + 3'd1;
  end

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic [1:0] increment [EVENT_COUNTERS];
    logic [PENDING_BITS-1:0] pending [EVENT_COUNTERS];
    logic [PENDING_BITS-1:0] pending_next [EVENT_COUNTERS];
    logic [EVENT_COUNTERS-1:0] clear_pending;
    logic [31:0] count [EVENT_COUNTERS];
    logic [47:0] latency_sum;
    logic [15:0] latency_max;
    logic [LATENCY_PENDING_BITS-1:0] latency_pending;
    logic [15:0] latency_pending_max;
    logic latency_seen;
    logic latency_sum_clear;
    logic latency_max_clear;
    logic [15:0] latency;
    logic [47:0] current;
    logic [47:0] addend;
    logic [47:0] updated;
    logic [15:0] latency_max_next;
    logic keep;

    assign increment[0] = 2'(ev_first[l]);
    assign increment[1] = 2'(ev_late[l]);
    assign increment[2] = 2'(ev_loss[l]) + 2'(ev_gap_loss);
    assign increment[3] = 2'(ev_mismatch[l]);
    assign increment[4] = 2'(ev_bad_end[l]);
    assign increment[5] = 2'(ev_header_drop[l]);
    assign latency = ev_latency[16*l +: 16];

    // read side of the port
    always_comb begin
      current = '0;
      addend = '0;
      keep = 1'b1;
      for (int k = 0; k < EVENT_COUNTERS; k++) begin
        if (slot == 3'(k)) begin
          current = 48'(count[k]);
          addend = 48'(pending[k]);
          keep = !clear_pending[k];
        end
      end
      if (slot == 3'd6) begin
        current = latency_sum;
        addend = 48'(latency_pending);
        keep = !latency_sum_clear;
      end else if (slot == 3'd7) begin
        current = 48'(latency_max);
      end
    end

    // The reset goes through the port too, so the counters share its gating.
    assign updated = rst ? '0 : (keep ? current : '0) + addend;
    assign latency_max_next = rst ? '0
                              : latency_max_clear || (latency_seen && latency_pending_max > latency_max)
                              ? (latency_seen ? latency_pending_max : '0) : latency_max;

    // reads see the counter as this cycle's update leaves it
    assign slot_value[48*l +: 48] = slot == 3'd7 ? 48'(latency_max_next) : updated;

    // A clear drops the events still pending, as they came before it, and
    // keeps the event of its own cycle.
    for (genvar k = 0; k < EVENT_COUNTERS; k++) begin : g_counter
      assign pending_next[k] = (slot == 3'(k) || line_clear[8*l + k] ? '0 : pending[k])
                               + PENDING_BITS'(increment[k]);

      always_ff @(posedge clk) begin
        if (rst || slot == 3'(k))
          count[k] <= updated[31:0];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          pending[k] <= '0;
          clear_pending[k] <= 1'b0;
        end else begin
          pending[k] <= pending_next[k];
          if (line_clear[8*l + k])
            clear_pending[k] <= 1'b1;
          else if (slot == 3'(k))
            clear_pending[k] <= 1'b0;
        end
      end

      logic [31:0] pending_total;

      assign pending_total = 32'(slot == 3'(k) || line_clear[8*l + k] ? '0 : pending[k]) + 32'(increment[k]);

      assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
        pending_total < (32'd1 << PENDING_BITS));
    end

    // latency sum and maximum behind the first arrival
    always_ff @(posedge clk) begin
      if (rst || slot == 3'd6)
        latency_sum <= updated;
      if (rst || slot == 3'd7)
        latency_max <= latency_max_next;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        latency_pending <= '0;
        latency_pending_max <= '0;
        latency_seen <= 1'b0;
        latency_sum_clear <= 1'b0;
        latency_max_clear <= 1'b0;
      end else begin
        if (slot == 3'd6 || line_clear[8*l + 6])
          latency_pending <= ev_latency_valid[l] ? LATENCY_PENDING_BITS'(latency) : '0;
        else if (ev_latency_valid[l])
          latency_pending <= latency_pending + LATENCY_PENDING_BITS'(latency);

        if (slot == 3'd7 || line_clear[8*l + 7]) begin
          latency_seen <= ev_latency_valid[l];
          latency_pending_max <= ev_latency_valid[l] ? latency : '0;
        end else if (ev_latency_valid[l]) begin
          latency_seen <= 1'b1;
          if (latency > latency_pending_max)
            latency_pending_max <= latency;
        end

        if (line_clear[8*l + 6])
          latency_sum_clear <= 1'b1;
        else if (slot == 3'd6)
          latency_sum_clear <= 1'b0;
        if (line_clear[8*l + 7])
          latency_max_clear <= 1'b1;
        else if (slot == 3'd7)
          latency_max_clear <= 1'b0;
      end
    end

    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(ev_latency_valid[l] && !(slot == 3'd6 || line_clear[8*l + 6])) || ({1'b0, latency_pending} + LATENCY_PENDING_BITS'(latency) < (1 << LATENCY_PENDING_BITS)));
  end

  // configuration reads wait for their counter's slot
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_done <= 1'b0;
    end else begin
      read_done <= 1'b0;
      if (read_valid) begin
        read_pending <= 1'b1;
        read_target <= read_index;
      end else if (read_pending && slot == read_target[2:0]) begin
        read_pending <= 1'b0;
        read_done <= 1'b1;
        read_value <= slot_value[48*read_target[4:3] +: 48];

        // the event counters are 32 bits wide, so a pending event at the wrap carries out of the field
        if (read_target[2:0] != 3'd6)
          read_value[32] <= 1'b0;
      end
    end
  end

  // tile counters
  for (genvar k = 0; k < 3; k++) begin : g_tile
    logic [2:0] events;
    logic [15:0] count;

    assign events = k == 0 ? ev_refused : k == 1 ? ev_beyond : 3'(ev_expiry);

    always_ff @(posedge clk) begin
      if (rst)
        count <= '0;
      else if (tile_clear)
        count <= 16'(events);
      else if (events != '0)
        count <= count + 16'(events);
    end

    assign tile_count[16*k +: 16] = count;
  end

  // pulses to the health vote
  // A slot reuse and an expiry can give a line two loss events in one cycle. The second waits in a
  // pending count and pulses in a later cycle, so the vote sees one pulse for every event.
  logic [1:0] loss_events [LINES];
  logic [2:0] loss_total [LINES];
  logic [1:0] loss_pending [LINES];
  logic [LINES-1:0] loss_waiting;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      loss_events[l] = 2'(ev_loss[l]) + 2'(ev_gap_loss);
      loss_total[l] = 3'(loss_pending[l]) + 3'(loss_events[l]);
      loss_waiting[l] = loss_pending[l] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_loss <= '0;
      stat_mismatch <= '0;
      stat_active <= 1'b0;
      for (int l = 0; l < LINES; l++)
        loss_pending[l] <= '0;
    end else begin
      for (int l = 0; l < LINES; l++) begin
        stat_loss[l] <= loss_total[l] != '0;
        loss_pending[l] <= loss_total[l] == '0 ? '0 : 2'(loss_total[l] - 3'd1);
      end
      stat_mismatch <= ev_mismatch;
      stat_active <= |ev_first;
    end
  end

  for (genvar l = 0; l < LINES; l++) begin : g_loss_check
    assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) loss_total[l] <= 3'd4);
  end

  assign busy = (|stat_loss) || (|loss_waiting) || (|stat_mismatch) || stat_active || read_pending || read_done;

endmodule
