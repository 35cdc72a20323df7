module merge_packer #(
  parameter int DEPTH = 3,
  parameter int WORD_BITS = 71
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

  // checks start once a reset has been held for eight cycles, since a random start
  // can show the synchronized resets for up to six
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst === 1'b1 ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3])
      checks_armed <= 1'b1;
  end

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WORD_BITS-1:0] entries [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] stored;
  logic stored_any;
  logic source_valid;
  logic [WORD_BITS-1:0] source;
  logic source_first;
  logic source_last;
  logic push;

  logic [2:0] count;
  logic has_first;
  logic has_last;
  logic error;
  logic [2:0] empty;
  logic [3:0] session;
  logic [1:0] lane;
  logic joins;
  logic pop;

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index);
    return (index == INDEX_BITS'(DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  // the incoming word passes the fifo while it is empty
  assign stored_any = stored != '0;
  assign source_valid = stored_any | word_valid;
  assign source = stored_any ? entries[read_index] : word;
  assign source_first = source[64];
  assign source_last = source[65];
  assign push = word_valid & (stored_any | !pop);

  // fifo
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_index] <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_index <= advance(write_index);
      end
      if (pop & stored_any) begin
        read_index <= advance(read_index);
      end
      stored <= stored + COUNT_BITS'(push) - COUNT_BITS'(pop & stored_any);
    end
  end

  // every packet ends with egr_last, so a word after a beat without it is of the same packet
  assign joins = (count != 3'd4) & !has_last;
  assign pop = source_valid & (beat_take | joins);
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
        has_first <= pop & source_first;
        has_last <= pop & source_last;
      end else begin
        count <= count + {2'b00, pop};
        has_first <= has_first | (pop & source_first);
        has_last <= has_last | (pop & source_last);
      end
    end
  end

  // beat contents
  for (genvar index = 0; index < 4; index++) begin : gen_lane
    always_ff @(posedge clk) begin
      if (pop & (lane == index)) begin
        beat_data[64*index+:64] <= source[63:0];
      end
    end
  end

  // the session holds for every beat of the packet
  always_ff @(posedge clk) begin
    if (pop & source_first) begin
      session <= source[70:67];
    end
  end

  always_ff @(posedge clk) begin
    if (pop & source_last) begin
      empty <= source[69:67];
      error <= source[66];
    end
  end

  // a beat holding word 6 leaves at once, partly filled if need be
  assign beat_ready = (count != 3'd0) & (has_first | has_last | count[2]);
  assign beat_words = count[1:0] - 2'd1;
  assign beat_last = has_last;
  assign beat_error = has_last & error;
  assign beat_empty = has_last ? empty : 3'd0;
  assign beat_session = session;

  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed)
    !(push & (stored == COUNT_BITS'(DEPTH))));

endmodule
