module line_edge (
  input  logic clk_line,
  input  logic rst,
  input  logic scan_en,
  input  logic line_valid,
  input  logic line_sop,
  input  logic line_eop,
  input  logic line_error,
  input  logic [2:0] line_empty,
  input  logic [63:0] line_data,
  output logic word_valid,
  output logic word_sop,
  output logic word_eop,
  output logic word_error,
  output logic [2:0] word_empty,
  output logic [63:0] word_data
);

  logic clk_gated;

  // The port's own valid opens the gate, with no register in between, so the
  // first word after an idle line is captured at its own edge.
  clock_gate u_gate (
    .clk(clk_line),
    .enable(line_valid || word_valid || rst),
    .test_enable(scan_en),
    .clk_gated(clk_gated)
  );

  always_ff @(posedge clk_gated) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= line_valid;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (line_valid) begin
      word_sop <= line_sop;
      word_eop <= line_eop;
      word_error <= line_error;
      word_empty <= line_empty;
      word_data <= line_data;
    end
  end

endmodule
