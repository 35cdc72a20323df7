module seq_table import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic slot_valid,
  input  logic [SESSION_BITS-1:0] slot_session,
  input  logic [63:0] slot_seq,
  input  logic [1:0] slot_line,
  input  logic [15:0] slot_ts,
  input  logic [LINES-1:0] done_valid,
  input  logic [LINES*SESSION_BITS-1:0] done_session,
  input  logic [LINES*64-1:0] done_seq,
  input  logic [LINES*32-1:0] done_hash,
  input  logic [LINES-1:0] done_clean,
  input  logic [LINES-1:0] done_first,
  input  logic [LINES*16-1:0] done_ts,
  output logic [LINES-1:0] ev_loss,
  output logic [LINES-1:0] ev_mismatch,
  output logic [LINES-1:0] ev_too_late,
  output logic [LINES-1:0] ev_bad_end,
  output logic [LINES-1:0] ev_latency_valid,
  output logic [LINES*16-1:0] ev_latency,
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

  // a slot number carries the tag and the slot index within the session
  localparam int NUMBER_BITS = TAG_BITS + WINDOW_BITS;
  localparam int TIME_BITS = 15;
  localparam int INIT_WIDTH = SESSION_BITS + NUMBER_BITS + 2 + TIME_BITS;
  localparam int DONE_WIDTH = SESSION_BITS + NUMBER_BITS + 32 + 2 + 16;
  localparam int QUEUE_DEPTH = 2;
  localparam int SLOTS = SESSIONS * WINDOW;
  localparam int SLOT_INDEX_BITS = $clog2(SLOTS);

  // slot word fields
  localparam int HASH_VALID = 32;
  localparam int MASK_LOW = 33;
  localparam int FIRST_LOW = 37;
  localparam int TAG_LOW = 39;
  localparam int TIME_LOW = 49;

  // request queues
  logic init_valid;
  logic [INIT_WIDTH-1:0] init_data;
  logic init_pop;
  logic init_overflow;

  seq_table_queue #(.WIDTH(INIT_WIDTH), .DEPTH(QUEUE_DEPTH)) u_init_queue (
    .clk(clk),
    .rst(rst),
    .push(slot_valid),
    .push_data({slot_session, slot_seq[NUMBER_BITS-1:0], slot_line, slot_ts[TIME_BITS-1:0]}),
    .pop(init_pop),
    .head_valid(init_valid),
    .head_data(init_data),
    .head_new(),
    .overflow(init_overflow)
  );

  logic [LINES-1:0] done_head_valid;
  logic [DONE_WIDTH-1:0] done_head [LINES];
  logic [LINES-1:0] done_head_new;
  logic [LINES-1:0] done_pop;
  logic [LINES-1:0] done_overflow;

  for (genvar l = 0; l < LINES; l++) begin : g_queue
    seq_table_queue #(.WIDTH(DONE_WIDTH), .DEPTH(QUEUE_DEPTH)) u_done_queue (
      .clk(clk),
      .rst(rst),
      .push(done_valid[l]),
      .push_data({done_session[SESSION_BITS*l +: SESSION_BITS], done_seq[64*l +: NUMBER_BITS],
                  done_hash[32*l +: 32], done_clean[l], done_first[l], done_ts[16*l +: 16]}),
      .pop(done_pop[l]),
      .head_valid(done_head_valid[l]),
      .head_data(done_head[l]),
      .head_new(done_head_new[l]),
      .overflow(done_overflow[l])
    );
  end

  // head fields
  logic [SESSION_BITS-1:0] init_session;
  logic [NUMBER_BITS-1:0] init_number;
  logic [1:0] init_line;
  logic [TIME_BITS-1:0] init_time;
  logic [SESSION_BITS-1:0] head_session [LINES];
  logic [NUMBER_BITS-1:0] head_number [LINES];
  logic [LINES-1:0] head_first;

  assign {init_session, init_number, init_line, init_time} = init_data;

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      head_session[l] = done_head[l][DONE_WIDTH-1 -: SESSION_BITS];
      head_number[l] = done_head[l][DONE_WIDTH-SESSION_BITS-1 -: NUMBER_BITS];
      head_first[l] = done_head[l][16];
    end
  end

  // access stage registers
  logic access_valid;
  logic access_init;
  logic access_bank;
  logic [7:0] access_address;
  logic [SESSION_BITS+WINDOW_BITS-1:0] access_slot;
  logic [1:0] access_line;
  logic [TAG_BITS-1:0] access_tag;
  logic [TIME_BITS-1:0] access_time;
  logic [31:0] access_hash;
  logic access_clean;
  logic access_first;
  logic [15:0] access_ts;

  // issue: a bank that writes this cycle takes no read, which also orders operations on one slot
  logic [LINES-1:0] line_ready;
  logic init_ready;
  logic [1:0] line_rank [LINES];
  logic [LINES-1:0] line_ahead [LINES];
  logic [LINES-1:0] line_grant;
  logic issue_valid;
  logic issue_bank;
  logic [SESSION_BITS-1:0] issue_session;
  logic [NUMBER_BITS-1:0] issue_number;

  // End report order: one that waited from an earlier cycle, then a first copy, then the lower
  // line. The order between lines comes from head flip-flops alone, so that the grant takes one
  // gate level more than a fixed priority.
  always_comb begin
    for (int l = 0; l < LINES; l++)
      line_rank[l] = {done_head_new[l], !head_first[l]};
    for (int l = 0; l < LINES; l++)
      for (int m = 0; m < LINES; m++)
        line_ahead[l][m] = m != l && (line_rank[m] < line_rank[l] || (line_rank[m] == line_rank[l] && m < l));
  end

  always_comb begin
    init_ready = init_valid && !(access_valid && access_bank == init_number[0]);
    for (int l = 0; l < LINES; l++)
      line_ready[l] = done_head_valid[l] && !(access_valid && access_bank == head_number[l][0]);

    for (int l = 0; l < LINES; l++)
      line_grant[l] = !init_ready && line_ready[l] && !(|(line_ready & line_ahead[l]));

    init_pop = init_ready;
    done_pop = line_grant;
    issue_valid = init_ready || |line_grant;

    issue_session = init_session;
    issue_number = init_number;
    for (int l = 0; l < LINES; l++)
      if (line_grant[l]) begin
        issue_session = head_session[l];
        issue_number = head_number[l];
      end
    issue_bank = issue_number[0];
  end

  // slot valid bits: the macros come up with unknown contents and are never cleared
  logic [SLOTS-1:0] slot_live_q;
  logic [SESSION_BITS+WINDOW_BITS-1:0] issue_slot;

  assign issue_slot = {issue_session, issue_number[WINDOW_BITS-1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= issue_valid;
    end

    if (issue_valid) begin
      access_init <= init_ready;
      access_bank <= issue_bank;
      access_address <= {issue_session, issue_number[WINDOW_BITS-1:1]};
      access_slot <= issue_slot;
      access_tag <= issue_number[NUMBER_BITS-1:WINDOW_BITS];
      access_line <= init_line;
      access_time <= init_time;
      for (int l = 0; l < LINES; l++)
        if (line_grant[l]) begin
          access_line <= 2'(l);
          {access_hash, access_clean, access_first, access_ts} <= done_head[l][32+2+16-1:0];
        end
    end
  end

  // macros
  logic [1:0] bank_ce;
  logic [1:0] bank_we;
  logic [7:0] bank_address [2];
  logic [63:0] write_word;
  logic [63:0] read_word [2];
  logic write_slot;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_ce[b] = (issue_valid && issue_bank == b[0]) || (write_slot && access_bank == b[0]);
    assign bank_we[b] = write_slot && access_bank == b[0];
    assign bank_address[b] = bank_we[b] ? access_address : {issue_session, issue_number[WINDOW_BITS-1:1]};

    sram_256x64 u_sram (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_address[b]),
      .wdata(write_word),
      .rdata(read_word[b])
    );
  end

  // update stage
  logic [63:0] old_word;
  logic [31:0] old_hash;
  logic old_hash_valid;
  logic [LINES-1:0] old_mask;
  logic [TAG_BITS-1:0] old_tag;
  logic [TIME_BITS-1:0] old_time;
  logic tag_match;
  logic [LINES-1:0] line_onehot;
  logic access_slot_live;
  logic [LINES-1:0] latency_pending;
  logic [TIME_BITS-1:0] latency_start;
  logic [TIME_BITS-1:0] latency_end;
  logic [15:0] latency_q;

  always_comb begin
    old_word = read_word[access_bank];
    old_hash = old_word[31:0];
    old_hash_valid = old_word[HASH_VALID];
    old_mask = old_word[MASK_LOW +: LINES];
    old_tag = old_word[TAG_LOW +: TAG_BITS];
    old_time = old_word[TIME_LOW +: TIME_BITS];
    access_slot_live = access_slot < (SESSION_BITS+WINDOW_BITS)'(SLOTS) && slot_live_q[access_slot[SLOT_INDEX_BITS-1:0]];
    tag_match = access_slot_live && old_tag == access_tag;
    line_onehot = LINES'(1) << access_line;

    write_slot = access_valid && (access_init || tag_match);
    if (access_init) begin
      write_word = '0;
      write_word[MASK_LOW +: LINES] = line_onehot;
      write_word[FIRST_LOW +: 2] = access_line;
      write_word[TAG_LOW +: TAG_BITS] = access_tag;
      write_word[TIME_LOW +: TIME_BITS] = access_time;
    end else begin
      write_word = old_word;
      write_word[MASK_LOW +: LINES] = old_mask | line_onehot;
      if (access_clean && !old_hash_valid) begin
        write_word[HASH_VALID] = 1'b1;
        write_word[31:0] = access_hash;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_live_q <= '0;
      ev_loss <= '0;
      ev_mismatch <= '0;
      ev_too_late <= '0;
      ev_bad_end <= '0;
      latency_pending <= '0;
      ev_latency_valid <= '0;
    end else begin
      if (access_valid && access_init)
        slot_live_q[access_slot[SLOT_INDEX_BITS-1:0]] <= 1'b1;
      ev_loss <= access_valid && access_init && access_slot_live ? ~old_mask : '0;
      ev_mismatch <= access_valid && !access_init && tag_match && access_clean && old_hash_valid && old_hash != access_hash ? line_onehot : '0;
      ev_too_late <= access_valid && !access_init && !tag_match ? line_onehot : '0;
      ev_bad_end <= access_valid && !access_init && !access_clean ? line_onehot : '0;
      latency_pending <= access_valid && !access_init && tag_match && !access_first ? line_onehot : '0;
      ev_latency_valid <= latency_pending;
    end
    latency_start <= old_time;
    latency_end <= access_ts[TIME_BITS-1:0];
    latency_q <= 16'(TIME_BITS'(latency_end - latency_start));
  end

  // the latency follows the other events by one cycle, to keep the subtraction off the macro output
  // only the line with ev_latency_valid reads its field
  assign ev_latency = {LINES{latency_q}};

  assign busy = init_valid || |done_head_valid || access_valid ||
                |ev_loss || |ev_mismatch || |ev_too_late || |ev_bad_end || |latency_pending || |ev_latency_valid;

  always_ff @(posedge clk)
    if (!rst && checks_armed)
      assert (!init_overflow && done_overflow == '0);

endmodule
