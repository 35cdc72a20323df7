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
  input  logic [LINES*8*64-1:0] line_count,
  input  logic [47:0] tile_count,
  output logic [LINES*8-1:0] line_clear,
  output logic tile_clear,
  output logic busy
);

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
  logic [63:0] read_value;
  logic found;
  logic [32:0] session_word;
  logic [63:0] expected_word;
  logic [63:0] count_word;
  logic [32:0] session_word_q;
  logic [63:0] expected_word_q;
  logic [63:0] count_word_q;
  logic [3:0] hit_q;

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
  assign count_hit = addr[11:5] == 7'h04 && 32'(index) < LINES * 8;

  // The read select is split over two cycles: each register group is
  // selected into a flop, and the groups are joined in the cycle of cfg_ack.
  always_comb begin
    session_word = '0;
    expected_word = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      if (session == SESSION_BITS'(s)) begin
        session_word = {session_enable[s], session_id[32*s +: 32]};
        expected_word = expected[64*s +: 64];
      end
    end
  end

  always_comb begin
    count_word = '0;
    for (int k = 0; k < LINES * 8; k++) begin
      if (index == 5'(k))
        count_word = line_count[64*k +: 64];
    end
  end

  always_ff @(posedge clk) begin
    serve <= start && !rst;
    session_word_q <= session_word;
    expected_word_q <= expected_word;
    count_word_q <= count_word;
    hit_q <= {addr == ADDR_TILE_COUNT, count_hit, expected_hit, session_hit};
  end

  always_comb begin
    read_value = '0;
    found = 1'b1;
    if (hit_q[0])
      read_value = {31'd0, session_word_q};
    else if (hit_q[1])
      read_value = expected_word_q;
    else if (hit_q[2])
      read_value = count_word_q;
    else if (hit_q[3])
      read_value = {16'd0, tile_count};
    else if (addr == ADDR_GAP_LIMIT)
      read_value = {44'd0, gap_limit};
    else if (addr == ADDR_CONTROL)
      read_value = {32'd0, udp_port, 12'd0, line_enable};
    else if (addr == ADDR_STATUS)
      read_value = {45'd0, free_descs, 1'b0, free_blocks, healthy};
    else
      found = 1'b0;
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
        cfg_error <= !found;
        cfg_rdata <= (write || !found) ? 64'd0 : read_value;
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

endmodule
