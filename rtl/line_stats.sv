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
  input  logic ev_refused,
  input  logic ev_beyond,
  input  logic ev_expiry,
  input  logic [LINES*8-1:0] line_clear,
  input  logic tile_clear,
  output logic [LINES*8*64-1:0] line_count,
  output logic [47:0] tile_count,
  output logic [LINES-1:0] stat_loss,
  output logic [LINES-1:0] stat_mismatch,
  output logic stat_active,
  output logic busy
);

  localparam int EVENT_COUNTERS = 6;

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic [1:0] increment [EVENT_COUNTERS];
    logic [31:0] count [EVENT_COUNTERS];
    logic [47:0] latency_sum;
    logic [15:0] latency_max;
    logic [15:0] latency;

    assign increment[0] = 2'(ev_first[l]);
    assign increment[1] = 2'(ev_late[l]);
    assign increment[2] = 2'(ev_loss[l]) + 2'(ev_gap_loss);
    assign increment[3] = 2'(ev_mismatch[l]);
    assign increment[4] = 2'(ev_bad_end[l]);
    assign increment[5] = 2'(ev_header_drop[l]);

    // event counters, wrapping; an event in the cycle of a clear is kept
    for (genvar k = 0; k < EVENT_COUNTERS; k++) begin : g_counter
      always_ff @(posedge clk) begin
        if (rst)
          count[k] <= '0;
        else if (line_clear[8*l + k])
          count[k] <= 32'(increment[k]);
        else if (increment[k] != 2'd0)
          count[k] <= count[k] + 32'(increment[k]);
      end

      assign line_count[64*(8*l + k) +: 64] = {32'd0, count[k]};
    end

    // latency behind the first arrival
    assign latency = ev_latency[16*l +: 16];

    always_ff @(posedge clk) begin
      if (rst)
        latency_sum <= '0;
      else if (line_clear[8*l + 6])
        latency_sum <= ev_latency_valid[l] ? 48'(latency) : '0;
      else if (ev_latency_valid[l])
        latency_sum <= latency_sum + 48'(latency);
    end

    always_ff @(posedge clk) begin
      if (rst)
        latency_max <= '0;
      else if (line_clear[8*l + 7])
        latency_max <= ev_latency_valid[l] ? latency : '0;
      else if (ev_latency_valid[l] && latency > latency_max)
        latency_max <= latency;
    end

    assign line_count[64*(8*l + 6) +: 64] = {16'd0, latency_sum};
    assign line_count[64*(8*l + 7) +: 64] = {48'd0, latency_max};
  end

  // tile counters
  for (genvar k = 0; k < 3; k++) begin : g_tile
    logic event_seen;
    logic [15:0] count;

    assign event_seen = k == 0 ? ev_refused : k == 1 ? ev_beyond : ev_expiry;

    always_ff @(posedge clk) begin
      if (rst)
        count <= '0;
      else if (tile_clear)
        count <= 16'(event_seen);
      else if (event_seen)
        count <= count + 16'd1;
    end

    assign tile_count[16*k +: 16] = count;
  end

  // pulses to the health vote
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_loss <= '0;
      stat_mismatch <= '0;
      stat_active <= 1'b0;
    end else begin
      stat_loss <= ev_loss | {LINES{ev_gap_loss}};
      stat_mismatch <= ev_mismatch;
      stat_active <= |ev_first;
    end
  end

  assign busy = (|stat_loss) || (|stat_mismatch) || stat_active;

endmodule
