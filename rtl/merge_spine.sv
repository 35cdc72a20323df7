module merge_spine #(
  parameter int CREDITS = 8,
  parameter int WORD_BITS = 74
) (
  input  logic clk,
  input  logic rst,

  input  logic egr_valid,
  output logic egr_ready,
  input  logic [63:0] egr_data,
  input  logic egr_first,
  input  logic egr_last,
  input  logic [2:0] egr_empty,
  input  logic egr_error,
  input  logic [3:0] egr_session,

  output logic word_valid,
  output logic [WORD_BITS-1:0] word,
  input  logic word_taken
);

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic transfer;
  logic capture_valid;
  logic [WORD_BITS-1:0] capture_word;
  logic middle_valid;
  logic [WORD_BITS-1:0] middle_word;
  logic return_far;
  logic return_near;
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_next;

  assign transfer = egr_valid & egr_ready;

  // egress capture beside the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      capture_word <= {egr_session, egr_error, egr_empty, egr_last, egr_first, egr_data};
    end
  end

  // two spine stages toward the output stage
  always_ff @(posedge clk) begin
    if (rst) begin
      middle_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      middle_valid <= capture_valid;
      word_valid <= middle_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      middle_word <= capture_word;
    end
  end

  always_ff @(posedge clk) begin
    if (middle_valid) begin
      word <= middle_word;
    end
  end

  // two spine stages back for the credits
  always_ff @(posedge clk) begin
    if (rst) begin
      return_far <= 1'b0;
      return_near <= 1'b0;
    end else begin
      return_far <= word_taken;
      return_near <= return_far;
    end
  end

  // one credit per free entry of the packer's fifo
  assign credits_next = credits - COUNT_BITS'(transfer) + COUNT_BITS'(return_near);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= COUNT_BITS'(CREDITS);
      egr_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      egr_ready <= credits_next != '0;
    end
  end

  overdraw: assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= COUNT_BITS'(CREDITS));

endmodule
