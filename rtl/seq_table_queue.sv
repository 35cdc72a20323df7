module seq_table_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic clk,
  input  logic rst,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic overflow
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

  localparam int INDEX_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS:0] count;
  logic full;

  assign full = count == (INDEX_BITS+1)'(DEPTH);
  assign head_valid = count != '0;
  assign head_data = entry[read_index];
  assign overflow = push && full && !pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (push && (!full || pop)) begin
        entry[write_index] <= push_data;
        write_index <= write_index == INDEX_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (pop && head_valid)
        read_index <= read_index == INDEX_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;
      count <= count + (INDEX_BITS+1)'(push && (!full || pop)) - (INDEX_BITS+1)'(pop && head_valid);
    end
  end

  always_ff @(posedge clk)
    if (!rst && checks_armed)
      assert (!overflow);

endmodule
