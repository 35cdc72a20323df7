module merge_spine #(
  parameter int CREDITS = 3,
  parameter int WORD_BITS = 71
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

  // checks start once a reset has been held for eight cycles, since a random start
  // can show the synchronized resets for up to six
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst === 1'b1 ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3])
      checks_armed <= 1'b1;
  end

  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  logic transfer;
  logic [3:0] side;
  logic returned;
  logic [COUNT_BITS-1:0] credits;
  logic [COUNT_BITS-1:0] credits_next;

  assign transfer = egr_valid & egr_ready;

  // the session rides on the first word and the empty count on the last. a word that is
  // both can only close a copy that ended bad, whose empty count has no meaning.
  assign side = egr_first ? egr_session : {1'b0, egr_empty};

  // egress capture beside the tile
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      word <= {side, egr_error, egr_last, egr_first, egr_data};
    end
  end

  // one credit per free entry of the packer's fifo
  always_ff @(posedge clk) begin
    if (rst) begin
      returned <= 1'b0;
    end else begin
      returned <= word_taken;
    end
  end

  assign credits_next = credits - COUNT_BITS'(transfer) + COUNT_BITS'(returned);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= COUNT_BITS'(CREDITS);
      egr_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      egr_ready <= credits_next != '0;
    end
  end

  overdraw: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) credits <= COUNT_BITS'(CREDITS));

endmodule
