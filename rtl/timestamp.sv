module timestamp (
  input  logic clk,
  input  logic rst,
  output logic [63:0] value
);

  always_ff @(posedge clk) begin
    if (rst) begin
      value <= '0;
    end else begin
      value <= value + 64'd1;
    end
  end

endmodule
