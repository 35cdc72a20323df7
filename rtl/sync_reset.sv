module sync_reset (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_sync
);

  // the raw reset only reaches the first data input, because no scan flop of the library has an asynchronous clear
  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n_async};
  end

  assign rst_sync = ~stage[2];

endmodule
