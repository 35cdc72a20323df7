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
  output logic head_new,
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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic full;
  logic take;
  logic leave;

  assign full = count == COUNT_BITS'(DEPTH);
  assign leave = pop && head_valid;
  assign take = push && (!full || pop);
  assign kept = count - COUNT_BITS'(leave);
  assign overflow = push && full && !pop;

  // The head is always entry 0, so that readers take it straight from flip-flops. head_new marks a
  // head pushed in the cycle before, which arrived after every head that was waiting then.
  assign head_valid = count != '0;
  assign head_data = entry[0];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (take && kept == COUNT_BITS'(i))
        entry[i] <= push_data;
      else if (leave && i < DEPTH - 1)
        entry[i] <= entry[i < DEPTH - 1 ? i + 1 : i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_new <= 1'b0;
    end else begin
      count <= kept + COUNT_BITS'(take);
      head_new <= take && kept == '0;
    end
  end

  always_ff @(posedge clk)
    if (!rst && checks_armed)
      assert (!overflow);

endmodule
