module health_vote import arb_pkg::*; (
  input  logic clk,
  input  logic rst,

  input  logic [FEEDS*LINES-1:0] stat_loss,
  input  logic [FEEDS*LINES-1:0] stat_mismatch,
  input  logic [FEEDS-1:0] stat_active,

  input  logic [23:0] window,
  input  logic [15:0] threshold,
  output logic [LINES-1:0] healthy
);

  logic [FEEDS*LINES-1:0] loss;
  logic [FEEDS*LINES-1:0] mismatch;
  logic [FEEDS-1:0] active_pulse;
  logic [23:0] window_count;
  logic window_start;
  logic fresh;
  logic [FEEDS-1:0] active;
  logic [FEEDS*LINES-1:0] bad;
  logic [15:0] remaining [FEEDS*LINES];

  // event capture at the spine
  always_ff @(posedge clk) begin
    if (rst) begin
      loss <= '0;
      mismatch <= '0;
      active_pulse <= '0;
    end else begin
      loss <= stat_loss;
      mismatch <= stat_mismatch;
      active_pulse <= stat_active;
    end
  end

  // The first window opens with reset, so that the counts load the threshold. A new
  // window length is taken at the next reload, so the open window still closes with its vote.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_count <= VOTE_WINDOW_RESET - 24'd1;
      window_start <= 1'b1;
    end else begin
      window_start <= window_count == '0;
      if (window_count == '0) begin
        window_count <= window - 24'd1;
      end else begin
        window_count <= window_count - 24'd1;
      end
    end
  end

  assign fresh = window_start;

  // a tile votes only if it accepted a packet in the window
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= '0;
    end else if (fresh) begin
      active <= active_pulse;
    end else begin
      active <= active | active_pulse;
    end
  end

  // events per tile and line, counted down from the threshold
  for (genvar index = 0; index < FEEDS * LINES; index++) begin : gen_count
    logic [1:0] events;
    logic [16:0] difference;

    assign events = {1'b0, loss[index]} + {1'b0, mismatch[index]};
    assign difference = fresh ? {1'b0, threshold} - {15'd0, events}
                                     : {1'b0, remaining[index]} - {15'd0, events};

    always_ff @(posedge clk) begin
      if (rst) begin
        bad[index] <= 1'b0;
      end else if (fresh) begin
        bad[index] <= difference[16];
      end else if (!bad[index]) begin
        bad[index] <= difference[16];
      end
    end

    always_ff @(posedge clk) begin
      if (fresh | ((events != 2'd0) & !bad[index])) begin
        remaining[index] <= difference[15:0];
      end
    end
  end

  // majority of voting tiles per path, a tie is unhealthy
  always_ff @(posedge clk) begin
    if (rst) begin
      healthy <= '1;
    end else if (window_start & (active != '0)) begin
      for (int line = 0; line < LINES; line++) begin
        healthy[line] <= good_votes(line) > bad_votes(line);
      end
    end
  end

  function automatic logic [3:0] good_votes(input int line);
    good_votes = '0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      good_votes += {3'd0, active[feed] & !bad[LINES*feed+line]};
    end
  endfunction

  function automatic logic [3:0] bad_votes(input int line);
    bad_votes = '0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      bad_votes += {3'd0, active[feed] & bad[LINES*feed+line]};
    end
  endfunction

endmodule
