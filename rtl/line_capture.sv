module line_capture (
  input  logic clk,
  input  logic rst,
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

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      word_sop <= line_sop;
      word_eop <= line_eop;
      word_error <= line_error;
      word_empty <= line_empty;
      word_data <= line_data;
    end
  end

endmodule
