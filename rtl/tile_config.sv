module tile_config import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic cfg_ack,
  output logic [63:0] cfg_rdata,
  output logic cfg_error,
  output logic [SESSIONS*32-1:0] session_id,
  output logic [SESSIONS-1:0] session_enable,
  output logic [SESSIONS-1:0] session_reset,
  output logic [19:0] gap_limit,
  output logic [LINES-1:0] line_enable,
  output logic [15:0] udp_port,
  input  logic [LINES-1:0] vote_healthy,
  input  logic [BLOCK_BITS:0] free_blocks,
  input  logic [DESC_BITS:0] free_descs,
  input  logic [SESSIONS*64-1:0] expected,
  output logic count_read,
  output logic [4:0] count_index,
  input  logic count_done,
  input  logic [47:0] count_value,
  input  logic [47:0] tile_count,
  output logic [LINES*8-1:0] line_clear,
  output logic tile_clear,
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

  localparam logic [11:0] ADDR_GAP_LIMIT = 12'h020;
  localparam logic [11:0] ADDR_CONTROL = 12'h021;
  localparam logic [11:0] ADDR_STATUS = 12'h022;
  localparam logic [11:0] ADDR_TILE_COUNT = 12'h0A0;

  logic request;
  logic write;
  logic [11:0] addr;
  logic [63:0] wdata;
  logic [LINES-1:0] healthy;
  logic served;
  logic start;
  logic serve;

  logic [4:0] index;
  logic [SESSION_BITS-1:0] session;
  logic session_hit;
  logic expected_hit;
  logic count_hit;
  logic found;
  logic [63:0] read_word;
  logic [63:0] read_word_q;
  logic found_q;
  logic count_q;

  // request capture
  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      healthy <= '1;
    end else begin
      request <= cfg_req;
      healthy <= vote_healthy;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_req) begin
      write <= cfg_write;
      addr <= cfg_addr;
      wdata <= cfg_wdata;
    end
  end

  // one acknowledge per request, since the request stays high past it
  always_ff @(posedge clk) begin
    if (rst)
      served <= 1'b0;
    else if (!request)
      served <= 1'b0;
    else if (start)
      served <= 1'b1;
  end

  assign start = request && !served;

  // decode
  assign index = addr[4:0];
  assign session = index[SESSION_BITS-1:0];
  assign session_hit = addr[11:5] == 7'h00 && 32'(index) < SESSIONS;
  assign expected_hit = addr[11:5] == 7'h02 && 32'(index) < SESSIONS;
  assign count_hit = addr[11:5] == 7'h04;

  // Registers are selected into one word in the cycle after the request.
  // Counters are read through the statistics unit, which answers within
  // eight cycles, and a write to them only clears.
  always_comb begin
    read_word = '0;
    found = 1'b1;
    if (session_hit) begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (session == SESSION_BITS'(s))
          read_word = {31'd0, session_enable[s], session_id[32*s +: 32]};
      end
    end else if (expected_hit) begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (session == SESSION_BITS'(s))
          read_word = expected[64*s +: 64];
      end
    end else if (addr == ADDR_TILE_COUNT) begin
      read_word = {16'd0, tile_count};
    end else if (addr == ADDR_GAP_LIMIT) begin
      read_word = {44'd0, gap_limit};
    end else if (addr == ADDR_CONTROL) begin
      read_word = {32'd0, udp_port, 12'd0, line_enable};
    end else if (addr == ADDR_STATUS) begin
      read_word = {45'd0, free_descs, 1'b0, free_blocks, healthy};
    end else if (!count_hit) begin
      found = 1'b0;
    end
  end

  assign count_read = start && count_hit && !write;
  assign count_index = index;

  always_ff @(posedge clk) begin
    serve <= ((start && !(count_hit && !write)) || count_done) && !rst;
    if (start) begin
      read_word_q <= read_word;
      found_q <= found;
      count_q <= count_hit;
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= serve;
      if (serve) begin
        cfg_error <= !found_q;
        cfg_rdata <= (write || !found_q) ? 64'd0 : count_q ? {16'd0, count_value} : read_word_q;
      end
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      session_id <= '0;
      session_enable <= '0;
      gap_limit <= GAP_LIMIT_RESET;
      line_enable <= '1;
      udp_port <= UDP_PORT_RESET;
    end else if (serve && write) begin
      for (int s = 0; s < SESSIONS; s++) begin
        if (session_hit && session == SESSION_BITS'(s)) begin
          session_id[32*s +: 32] <= wdata[31:0];
          session_enable[s] <= wdata[32];
        end
      end
      if (addr == ADDR_GAP_LIMIT)
        gap_limit <= wdata[19:0];
      if (addr == ADDR_CONTROL) begin
        line_enable <= wdata[LINES-1:0];
        udp_port <= wdata[31:16];
      end
    end
  end

  // pulses for the engine and the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      session_reset <= '0;
      line_clear <= '0;
      tile_clear <= 1'b0;
    end else begin
      session_reset <= '0;
      line_clear <= '0;
      tile_clear <= 1'b0;
      if (serve && write) begin
        for (int s = 0; s < SESSIONS; s++)
          session_reset[s] <= session_hit && session == SESSION_BITS'(s);
        if (count_hit)
          line_clear[index] <= 1'b1;
        if (addr == ADDR_TILE_COUNT)
          tile_clear <= 1'b1;
      end
    end
  end

  assign busy = request || serve || cfg_ack || (|session_reset) || (|line_clear) || tile_clear;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(count_done) || (served && !serve));

endmodule
