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

  // checks start once a reset has been held for eight cycles, since a random start
  // can show the synchronized resets for up to six
  logic [3:0] reset_run = '0;
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst === 1'b1 ? reset_run + 4'(!reset_run[3]) : 4'd0;
    if (reset_run[3])
      checks_armed <= 1'b1;
  end

  localparam int CONTROL_BITS = 15;

  logic [FEEDS-1:0] take;
  logic taking;
  logic [FEEDS-1:0] eligible;
  logic [FEEDS-1:0] above;
  logic [FEEDS-1:0] pick;
  logic [FEEDS-1:0] pick_above;
  logic [FEEDS-1:0] pick_any;
  logic pick_reply;
  logic [$clog2(FEEDS)-1:0] last_feed;
  logic [$clog2(FEEDS)-1:0] pick_index;

  logic [255:0] next_data;
  logic [CONTROL_BITS-1:0] next_control;
  logic [CONTROL_BITS-1:0] out_control;
  logic advance;
  logic loading;
  logic skid_valid;
  logic skid_valid_next;
  logic [255:0] skid_data;
  logic [CONTROL_BITS-1:0] skid_control;

  // the take registers drive the packers, so out_ready reaches only this stage
  assign beat_take = take;
  assign taking = (take != '0) | reply_take;

  // round robin from the feed after the last take, the beat being taken is not ready again yet
  assign eligible = beat_ready & ~take;

  always_comb begin
    for (int feed = 0; feed < FEEDS; feed++) begin
      above[feed] = feed > int'(last_feed);
    end
  end

  assign pick_above = (eligible & above) & ~((eligible & above) - 1'b1);
  assign pick_any = eligible & ~(eligible - 1'b1);
  assign pick = (eligible & above) != '0 ? pick_above : pick_any;

  // replies only when no feed beat is waiting, a reply being taken still counts in the queue
  assign pick_reply = (eligible == '0) & (reply_take ? reply_more : reply_valid);

  always_comb begin
    pick_index = '0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      if (pick[feed]) begin
        pick_index = feed[$clog2(FEEDS)-1:0];
      end
    end
  end

  // a take is allowed when the skid entry will be free, whatever out_ready does next
  always_ff @(posedge clk) begin
    if (rst) begin
      take <= '0;
      reply_take <= 1'b0;
      last_feed <= '0;
    end else begin
      take <= skid_valid_next ? '0 : pick;
      reply_take <= !skid_valid_next & pick_reply;
      if (!skid_valid_next & (eligible != '0)) begin
        last_feed <= pick_index;
      end
    end
  end

  // beat select
  always_comb begin
    next_data = reply_take ? {128'd0, reply_data} : '0;
    next_control = reply_take ? {1'b1, 4'd0, reply_data[46:44], 3'd0, 2'd1, 1'b0, 1'b1} : '0;
    for (int feed = 0; feed < FEEDS; feed++) begin
      next_data |= {256{take[feed]}} & beat_data[256*feed+:256];
      next_control |= {CONTROL_BITS{take[feed]}} & {1'b0, beat_session[4*feed+:4], feed[2:0],
                                                     beat_empty[3*feed+:3], beat_words[2*feed+:2],
                                                     beat_error[feed], beat_last[feed]};
    end
  end

  // output register and one skid entry
  assign advance = !out_valid | out_ready;
  assign loading = skid_valid | taking;
  assign skid_valid_next = !advance & loading;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (advance) begin
        out_valid <= loading;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // a take always finds the skid entry free, so the entry loads on every take and its
  // enable leaves out out_ready
  always_ff @(posedge clk) begin
    if (taking) begin
      skid_data <= next_data;
      skid_control <= next_control;
    end
  end

  // the output register is kept off clock gates because its enable holds the late out_ready,
  // and a gate checks its enable a clock tree stage ahead of the registers behind it
  (* keep *)
  always_ff @(posedge clk) begin
    if (advance & loading) begin
      out_data <= skid_valid ? skid_data : next_data;
    end
  end

  // control fields are reset so that no output is unknown after reset
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      out_control <= '0;
    end else if (advance & loading) begin
      out_control <= skid_valid ? skid_control : next_control;
    end
  end

  assign {out_reply, out_session, out_feed, out_empty, out_words, out_error, out_last} = out_control;

  skid_overrun: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(taking & skid_valid));

endmodule
