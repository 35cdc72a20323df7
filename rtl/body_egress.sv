module body_egress import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic head_valid,
  input  logic [DESC_BITS-1:0] head_desc,
  input  logic head_void,
  input  logic head_spare,
  output logic head_pop,
  output logic store_read,
  input  logic store_grant,
  input  logic [27:0] store_rdata,
  input  logic [DESCRIPTORS*8-1:0] desc_count,
  input  logic [DESCRIPTORS-1:0] desc_ended,
  input  logic [DESCRIPTORS-1:0] desc_bad,
  input  logic [BLOCKS*BLOCK_BITS-1:0] block_link,
  output logic read_valid,
  output logic read_bank,
  output logic [7:0] read_addr,
  input  logic [127:0] bank0_rdata,
  input  logic [127:0] bank1_rdata,
  output logic block_free_valid,
  output logic [BLOCK_BITS-1:0] block_free,
  output logic [1:0] desc_free_valid,
  output logic [2*DESC_BITS-1:0] desc_free,
  output logic [7:0] desc_free_blocks,
  output logic spare_drop,
  output logic [DESC_BITS-1:0] spare_drop_desc,
  output logic egr_valid,
  input  logic egr_ready,
  output logic [63:0] egr_data,
  output logic egr_first,
  output logic egr_last,
  output logic [2:0] egr_empty,
  output logic egr_error,
  output logic [SESSION_BITS-1:0] egr_session,
  output logic [DESC_BITS-1:0] egr_desc,
  output logic busy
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

  typedef struct packed {
    logic [SESSION_BITS-1:0] session;
    logic [2:0] empty;
    logic [7:0] words;
    logic [BLOCK_BITS-1:0] block;
    logic [DESC_BITS-1:0] desc;
  } packet_t;

  typedef struct packed {
    logic closed;
    logic last;
    logic error;
    logic [2:0] last_empty;
    logic [7:0] index;
    logic [SESSION_BITS-1:0] session;
    logic [2:0] empty;
    logic [7:0] words;
    logic [DESC_BITS-1:0] desc;
  } tag_t;

  typedef struct packed {
    logic [63:0] data;
    tag_t tag;
  } word_t;

  logic fetch_pending;
  logic fetch_spare;
  logic fetch_take;
  logic [DESC_BITS-1:0] fetch_desc;
  packet_t fetched;
  logic drained;
  logic [(1 << SESSION_BITS)-1:0] last_bad;
  logic next_valid;
  packet_t next_packet;
  logic current_valid;
  packet_t current;
  logic [6:0] entry;

  logic [7:0] current_count;
  logic current_ended;
  logic current_bad;
  logic [DESC_BITS-1:0] status_desc;
  logic [BLOCK_BITS-1:0] link;
  logic [7:0] first_word;
  logic readable;
  logic issue;
  logic new_block;
  logic [BLOCK_BITS-1:0] read_block;
  logic current_done;
  logic current_free;
  logic lead_alone;
  logic lead_read;
  logic closing;

  logic inflight_valid;
  logic inflight_bank;
  logic inflight_two;
  logic inflight_skip;
  tag_t inflight_tag;
  logic [1:0] incoming_words;
  logic [127:0] incoming_data;

  word_t queue [4];
  logic [2:0] queue_count;
  word_t slot [6];
  word_t head;
  logic head_present;
  logic head_last;
  logic head_error;
  logic [2:0] head_empty;
  logic load;
  word_t queue_next [4];
  logic spare_valid;
  logic [64+1+1+1+3+SESSION_BITS+DESC_BITS-1:0] spare;

  // A spare waits at the head until every earlier packet has been loaded, so that the end of the
  // last packet of its session, the first copy, is known when the spare is fetched.
  assign drained = !current_valid && !next_valid && !fetch_pending && !inflight_valid && queue_count == 3'd0;

  // descriptor fetch
  assign store_read = head_valid && !head_void && !next_valid && !fetch_pending && (!head_spare || drained);
  assign head_pop = (store_read && store_grant) || (head_valid && head_void);

  assign fetched.desc = fetch_desc;
  assign fetched.block = store_rdata[5:0];
  assign fetched.words = store_rdata[13:6];
  assign fetched.empty = store_rdata[16:14];
  assign fetched.session = store_rdata[20:17];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= store_read && store_grant;
      if (store_read) begin
        fetch_desc <= head_desc;
        fetch_spare <= head_spare;
      end
    end
  end

  // a spare behind a first copy that ended clean is dropped and its space reclaimed
  assign spare_drop = fetch_pending && fetch_spare && !last_bad[fetched.session];
  assign spare_drop_desc = fetch_desc;
  assign fetch_take = fetch_pending && !spare_drop;

  // Progress of the current packet, read once when it is loaded and then
  // followed through the descriptor's next state, so no wide select sits
  // between these registers and the read issue.
  // The packet to load is selected ahead of the end test, which only picks
  // between the two reads and so stays off the descriptor select.
  assign status_desc = next_valid ? next_packet.desc : fetched.desc;

  always_ff @(posedge clk) begin
    if (current_free) begin
      current_count <= desc_count[8*status_desc +: 8];
      current_ended <= desc_ended[status_desc];
      current_bad <= desc_bad[status_desc];
    end else begin
      current_count <= desc_count[8*current.desc +: 8];
      current_ended <= desc_ended[current.desc];
      current_bad <= desc_bad[current.desc];
    end
  end

  // The link is read a cycle late. A block is left only after its last word
  // has been committed, which is at least two cycles after its link was written.
  always_ff @(posedge clk) begin
    link <= block_link[BLOCK_BITS*current.block +: BLOCK_BITS];
  end

  // read issue
  // Word 6 is read alone while word 7 is not committed, and its row is read again
  // for word 7 or, if the copy ends first, for a closing word with the error.
  assign first_word = {entry, 1'b0};
  assign readable = current_valid
                    && (lead_alone ? current_count >= 8'd2 || current_ended
                                   : first_word < current_count
                                     && (first_word + 8'd2 <= current_count || current_count == current.words
                                         || current_ended || entry == 7'd0));
  assign issue = readable && queue_count + 3'(incoming_words) <= 3'd2;
  assign lead_read = entry == 7'd0 && !lead_alone && current_count == 8'd1 && !current_ended;
  assign closing = lead_alone && current_count < 8'd2;
  assign new_block = entry[2:0] == 3'd0 && entry != 7'd0;
  assign read_block = new_block ? link : current.block;
  assign current_done = current_valid && current_ended && first_word >= current_count;
  assign current_free = !current_valid || current_done;

  assign read_valid = issue;
  assign read_bank = entry[0];
  assign read_addr = {read_block, entry[2:1]};

  assign block_free_valid = (issue && new_block) || current_done;
  assign block_free = current.block;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      lead_alone <= 1'b0;
    end else begin
      if (current_free) begin
        current_valid <= next_valid || fetch_take;
        current <= next_valid ? next_packet : fetched;
        entry <= '0;
        lead_alone <= 1'b0;
        next_valid <= 1'b0;
      end else begin
        if (fetch_take) begin
          next_valid <= 1'b1;
          next_packet <= fetched;
        end
        if (issue) begin
          entry <= entry + 7'(!lead_read);
          lead_alone <= lead_read;
          current.block <= read_block;
        end
      end
    end
  end

  // read data one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      inflight_valid <= 1'b0;
    end else begin
      inflight_valid <= issue;
      if (issue) begin
        inflight_bank <= entry[0];
        inflight_two <= first_word + 8'd2 <= current_count && !lead_alone;
        inflight_skip <= lead_alone;
        // word 6 read alone is never the last word, and a closing word always is
        inflight_tag.closed <= lead_read || closing;
        inflight_tag.last <= closing;
        inflight_tag.error <= closing;
        inflight_tag.last_empty <= 3'd0;
        inflight_tag.index <= first_word;
        inflight_tag.session <= current.session;
        inflight_tag.empty <= current.empty;
        inflight_tag.words <= current.words;
        inflight_tag.desc <= current.desc;
      end
    end
  end

  assign incoming_words = !inflight_valid ? 2'd0 : inflight_two ? 2'd2 : 2'd1;
  assign incoming_data = inflight_bank ? bank1_rdata : bank0_rdata;

  // word queue with the incoming words appended
  always_comb begin
    word_t low;
    word_t high;
    low.data = incoming_data[63:0];
    low.tag = inflight_tag;
    high.data = incoming_data[127:64];
    high.tag = inflight_tag;
    high.tag.index = inflight_tag.index + 8'd1;
    for (int k = 0; k < 6; k++) begin
      if (k < 4 && 3'(k) < queue_count)
        slot[k] = queue[k];
      else if (3'(k) == queue_count && !inflight_skip)
        slot[k] = low;
      else
        slot[k] = high;
    end
  end

  assign head = slot[0];
  assign head_present = queue_count != 3'd0 || inflight_valid;

  // Words of the current packet take their end from its progress registers;
  // words left behind when the packet is done carry their end in the tag.
  // From word 7 on, the newest committed word of an open copy is held back, so
  // that a copy that ends bad can still mark a real word with the error flag.
  assign load = head_present
                && (head.tag.closed || current_ended || head.tag.index == 8'd0
                    || head.tag.index + 8'd1 < current_count)
                && !spare_valid;
  assign head_last = head.tag.closed ? head.tag.last : current_ended && head.tag.index + 8'd1 == current_count;
  assign head_error = head.tag.closed ? head.tag.error
                      : head_last && (current_bad || current_count != head.tag.words);
  assign head_empty = head.tag.closed ? head.tag.last_empty
                      : (head_last && current_count == head.tag.words) ? head.tag.empty : 3'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      queue_next[k] = load ? slot[k + 1] : slot[k];
      if (current_done && !queue_next[k].tag.closed) begin
        queue_next[k].tag.closed = 1'b1;
        queue_next[k].tag.last = queue_next[k].tag.index + 8'd1 == current_count;
        queue_next[k].tag.error = queue_next[k].tag.last
                                  && (current_bad || current_count != queue_next[k].tag.words);
        queue_next[k].tag.last_empty = (queue_next[k].tag.last && current_count == queue_next[k].tag.words)
                                       ? queue_next[k].tag.empty : 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 3'(incoming_words) - 3'(load);
      for (int k = 0; k < 4; k++)
        queue[k] <= queue_next[k];
    end
  end

  // Egress register with a spare behind it, so that egr_ready only steers
  // the two registers and never reaches the word queue.
  always_ff @(posedge clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (load && egr_valid && !egr_ready) begin
      spare_valid <= 1'b1;
      spare <= {head.data, head.tag.index == 8'd0, head_last, head_error, head_empty, head.tag.session,
                head.tag.desc};
    end else if (egr_ready) begin
      if (spare_valid) begin
        {egr_data, egr_first, egr_last, egr_error, egr_empty, egr_session, egr_desc} <= spare;
        spare_valid <= 1'b0;
      end else if (load) begin
        egr_data <= head.data;
        egr_first <= head.tag.index == 8'd0;
        egr_last <= head_last;
        egr_error <= head_error;
        egr_empty <= head_empty;
        egr_session <= head.tag.session;
        egr_desc <= head.tag.desc;
      end
      egr_valid <= spare_valid || load;
    end else if (!egr_valid && load) begin
      egr_valid <= 1'b1;
      egr_data <= head.data;
      egr_first <= head.tag.index == 8'd0;
      egr_last <= head_last;
      egr_error <= head_error;
      egr_empty <= head_empty;
      egr_session <= head.tag.session;
      egr_desc <= head.tag.desc;
    end
  end

  // outcome of the last packet of each session
  always_ff @(posedge clk) begin
    if (rst) begin
      last_bad <= '0;
    end else begin
      if (load && head_last)
        last_bad[head.tag.session] <= head_error;
      if (current_done && current_count == 8'd0)
        last_bad[current.session] <= 1'b1;
    end
  end

  // descriptor release
  assign desc_free_valid[0] = load && head_last;
  assign desc_free[DESC_BITS-1:0] = head.tag.desc;
  assign desc_free_blocks[3:0] = 4'((head.tag.words + 8'd15) >> 4);
  assign desc_free_valid[1] = current_done && current_count == 8'd0;
  assign desc_free[2*DESC_BITS-1:DESC_BITS] = current.desc;
  assign desc_free_blocks[7:4] = 4'((current.words + 8'd15) >> 4);

  assign busy = fetch_pending || next_valid || current_valid || inflight_valid
                || queue_count != 3'd0 || egr_valid || spare_valid;

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) queue_count + 3'(incoming_words) <= 3'd4);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(fetch_pending) || (!next_valid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) !(fetch_pending && fetch_spare) || (current_free));

endmodule
