module crc32c_64 (
  input  logic clk,
  input  logic clear,
  input  logic enable,
  input  logic [63:0] data,
  output logic [31:0] crc
);

  localparam logic [31:0] POLYNOMIAL = 32'h82F63B78;

  // reflected update, frame byte 0 (lane 0) first and each byte from its least significant bit
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] word);
    logic [31:0] next;
    next = state;
    for (int i = 0; i < 64; i++) begin
      next = (next >> 1) ^ (((next[0] ^ word[i]) == 1'b1) ? POLYNOMIAL : 32'h0);
    end
    return next;
  endfunction

  function automatic logic [63:0] data_mask(input int bit_index);
    logic [63:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      column = advance(32'h0, 64'h1 << i);
      mask[i] = column[bit_index];
    end
    return mask;
  endfunction

  function automatic logic [31:0] state_mask(input int bit_index);
    logic [31:0] mask;
    logic [31:0] column;
    for (int i = 0; i < 32; i++) begin
      column = advance(32'h1 << i, 64'h0);
      mask[i] = column[bit_index];
    end
    return mask;
  endfunction

  // The update is linear, so each bit is a parity of fixed input bits. The data term is taken
  // one cycle ahead in two halves and only the state term stays in the feedback loop.
  logic [31:0] low_term_next;
  logic [31:0] high_term_next;
  logic [31:0] state_term;

  for (genvar j = 0; j < 32; j++) begin : g_parity
    localparam logic [63:0] DATA_MASK = data_mask(j);
    localparam logic [31:0] STATE_MASK = state_mask(j);
    assign low_term_next[j] = ^(data[31:0] & DATA_MASK[31:0]);
    assign high_term_next[j] = ^(data[63:32] & DATA_MASK[63:32]);
    assign state_term[j] = ^(crc & STATE_MASK);
  end

  logic [31:0] low_term;
  logic [31:0] high_term;
  logic data_term_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      data_term_valid <= 1'b0;
    end else begin
      data_term_valid <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      low_term <= low_term_next;
      high_term <= high_term_next;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      crc <= 32'hFFFFFFFF;
    end else if (data_term_valid) begin
      crc <= state_term ^ low_term ^ high_term;
    end
  end

endmodule
