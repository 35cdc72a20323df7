module merge_packer #(
  parameter int DEPTH = 8,
  parameter int WORD_BITS = 74
) (
  input  logic clk,
  input  logic rst,

  input  logic word_valid,
  input  logic [WORD_BITS-1:0] word,
  output logic word_taken,

  output logic beat_ready,
  output logic [255:0] beat_data,
  output logic [1:0] beat_words,
  output logic beat_last,
  output logic beat_error,
  output logic [2:0] beat_empty,
  output logic [3:0] beat_session,
  input  logic beat_take
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [WORD_BITS-1:0] entries [DEPTH];
  logic [INDEX_BITS:0] write_pointer;
  logic [INDEX_BITS:0] read_pointer;
  logic fifo_full;
  logic head_valid;
  logic [WORD_BITS-1:0] head;
  logic head_first;
  logic head_last;

  logic [2:0] count;
  logic has_first;
  logic has_last;
  logic error;
  logic [2:0] empty;
  logic [3:0] session;
  logic [1:0] lane;
  logic joins;
  logic pop;

  // fifo
  assign fifo_full = (write_pointer[INDEX_BITS] != read_pointer[INDEX_BITS])
                   & (write_pointer[INDEX_BITS-1:0] == read_pointer[INDEX_BITS-1:0]);
  assign head_valid = write_pointer != read_pointer;
  assign head = entries[read_pointer[INDEX_BITS-1:0]];
  assign head_first = head[64];
  assign head_last = head[65];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      entries[write_pointer[INDEX_BITS-1:0]] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (INDEX_BITS + 1)'(word_valid);
      read_pointer <= read_pointer + (INDEX_BITS + 1)'(pop);
    end
  end

  // every packet ends with egr_last, so a word after a beat without it is of the same packet
  assign joins = (count != 3'd4) & !has_last;
  assign pop = head_valid & (beat_take | joins);
  assign word_taken = pop;
  assign lane = beat_take ? 2'd0 : count[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      has_first <= 1'b0;
      has_last <= 1'b0;
    end else begin
      if (beat_take) begin
        count <= {2'b00, pop};
        has_first <= pop & head_first;
        has_last <= pop & head_last;
      end else begin
        count <= count + {2'b00, pop};
        has_first <= has_first | (pop & head_first);
        has_last <= has_last | (pop & head_last);
      end
    end
  end

  // beat contents
  for (genvar index = 0; index < 4; index++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (pop & (lane == index)) begin
        beat_data[64*index+:64] <= head[63:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop & (lane == 2'd0)) begin
      session <= head[73:70];
    end
  end

  always_ff @(posedge clk) begin
    if (pop & head_last) begin
      empty <= head[68:66];
      error <= head[69];
    end
  end

  // a beat holding word 6 leaves at once, partly filled if need be
  assign beat_ready = (count != 3'd0) & (has_first | has_last | count[2]);
  assign beat_words = count[1:0] - 2'd1;
  assign beat_last = has_last;
  assign beat_error = has_last & error;
  assign beat_empty = has_last ? empty : 3'd0;
  assign beat_session = session;

  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0) !(word_valid & fifo_full));

endmodule
