module merge_arbiter import arb_pkg::*; (
  input  logic clk,
  input  logic rst,

  input  logic [FEEDS-1:0] beat_ready,
  input  logic [FEEDS*256-1:0] beat_data,
  input  logic [FEEDS*2-1:0] beat_words,
  input  logic [FEEDS-1:0] beat_last,
  input  logic [FEEDS-1:0] beat_error,
  input  logic [FEEDS*3-1:0] beat_empty,
  input  logic [FEEDS*4-1:0] beat_session,
  output logic [FEEDS-1:0] beat_take,

  input  logic reply_valid,
  input  logic reply_more,
  input  logic [127:0] reply_data,
  output logic reply_take,

  output logic out_valid,
  input  logic out_ready,
  output logic [255:0] out_data,
  output logic out_last,
  output logic out_error,
  output logic [1:0] out_words,
  output logic [2:0] out_empty,
  output logic [2:0] out_feed,
  output logic out_reply,
  output logic [3:0] out_session
);

  logic grant_valid;
  logic [FEEDS-1:0] grant;
  logic grant_reply;
  logic take;
  logic [FEEDS-1:0] eligible;
  logic [FEEDS-1:0] above;
  logic [FEEDS-1:0] pick;
  logic [FEEDS-1:0] pick_above;
  logic [FEEDS-1:0] pick_any;
  logic pick_reply;
  logic [$clog2(FEEDS)-1:0] last_feed;
  logic [$clog2(FEEDS)-1:0] pick_index;
  logic [255:0] next_data;
  logic next_last;
  logic next_error;
  logic [1:0] next_words;
  logic [2:0] next_empty;
  logic [2:0] next_feed;
  logic [3:0] next_session;

  // the granted source stays until the output register takes it
  assign take = grant_valid & (!out_valid | out_ready);
  assign beat_take = take ? grant : '0;
  assign reply_take = take & grant_reply;

  // round robin from the feed after the last grant
  assign eligible = beat_ready & ~grant;

  always_comb begin
    for (int feed = 0; feed < FEEDS; feed++) begin
      above[feed] = feed > int'(last_feed);
    end
  end

  assign pick_above = (eligible & above) & ~((eligible & above) - 1'b1);
  assign pick_any = eligible & ~(eligible - 1'b1);
  assign pick = (eligible & above) != '0 ? pick_above : pick_any;

  // replies only when no feed beat is waiting, a granted reply still counts in the queue
  assign pick_reply = (eligible == '0) & (grant_reply ? reply_more : reply_valid);

  always_comb begin
    pick_index = '0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      if (pick[feed]) begin
        pick_index = feed[$clog2(FEEDS)-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= 1'b0;
      grant <= '0;
      grant_reply <= 1'b0;
      last_feed <= '0;
    end else if (!grant_valid | take) begin
      grant_valid <= (eligible != '0) | pick_reply;
      grant <= pick;
      grant_reply <= pick_reply;
      if (eligible != '0) begin
        last_feed <= pick_index;
      end
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_comb begin
    next_data = grant_reply ? {128'd0, reply_data} : '0;
    next_last = grant_reply;
    next_error = 1'b0;
    next_words = grant_reply ? 2'd1 : 2'd0;
    next_empty = 3'd0;
    next_feed = grant_reply ? reply_data[46:44] : 3'd0;
    next_session = 4'd0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      next_data |= {256{grant[feed]}} & beat_data[256*feed+:256];
      next_last |= grant[feed] & beat_last[feed];
      next_error |= grant[feed] & beat_error[feed];
      next_words |= {2{grant[feed]}} & beat_words[2*feed+:2];
      next_empty |= {3{grant[feed]}} & beat_empty[3*feed+:3];
      next_feed |= {3{grant[feed]}} & feed[2:0];
      next_session |= {4{grant[feed]}} & beat_session[4*feed+:4];
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      out_data <= next_data;
    end
  end

  // control fields are reset so that no output is unknown after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
      out_error <= 1'b0;
      out_words <= 2'd0;
      out_empty <= 3'd0;
      out_feed <= 3'd0;
      out_reply <= 1'b0;
      out_session <= 4'd0;
    end else if (take) begin
      out_last <= next_last;
      out_error <= next_error;
      out_words <= next_words;
      out_empty <= next_empty;
      out_feed <= next_feed;
      out_reply <= grant_reply;
      out_session <= next_session;
    end
  end

endmodule
