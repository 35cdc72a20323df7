module host_decoder import arb_pkg::*; (
  input  logic clk,
  input  logic rst,

  input  logic host_valid,
  input  logic host_last,
  input  logic [63:0] host_data,

  output logic [FEEDS-1:0] cfg_req,
  output logic [FEEDS-1:0] cfg_write,
  output logic [FEEDS*12-1:0] cfg_addr,
  output logic [FEEDS*64-1:0] cfg_wdata,
  input  logic [FEEDS-1:0] cfg_ack,
  input  logic [FEEDS*64-1:0] cfg_rdata,
  input  logic [FEEDS-1:0] cfg_error,

  input  logic [63:0] timestamp,
  input  logic [LINES-1:0] vote_result,
  output logic [23:0] vote_window,
  output logic [15:0] vote_threshold,

  output logic reply_valid,
  output logic reply_more,
  output logic [127:0] reply_data,
  input  logic reply_take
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

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [3:0] TARGET_TOP = 4'd8;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_FORMAT = 4'd1;
  localparam logic [3:0] STATUS_ADDRESS = 4'd2;
  localparam logic [15:0] THRESHOLD_RESET = 16'd0;

  logic word_valid;
  logic word_last;
  logic [63:0] word;
  logic in_packet;
  logic [1:0] length;
  logic [63:0] header_held;
  logic [63:0] header;
  logic complete;
  logic is_read;
  logic is_write;
  logic [3:0] arrival_status;

  logic [63:0] entry_header [4];
  logic [63:0] entry_data [4];
  logic [2:0] write_pointer;
  logic [2:0] execute_pointer;
  logic [2:0] read_pointer;
  logic queue_full;
  logic queue_write;
  logic [31:0] reply_drops;

  logic pending;
  logic [63:0] command;
  logic [63:0] command_data;
  logic command_write;
  logic [3:0] command_target;
  logic [11:0] command_address;
  logic to_tile;
  logic to_top;
  logic immediate;
  logic busy;
  logic start;
  logic answered;
  logic answer_error;
  logic [63:0] answer_data;
  logic finish;
  logic [3:0] result_status;
  logic [63:0] result_data;
  logic [63:0] top_read_data;

  logic request_write;
  logic [11:0] request_address;
  logic [63:0] request_data;

  // host capture
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= host_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (host_valid) begin
      word_last <= host_last;
      word <= host_data;
    end
  end

  // packet assembly, length counts the words before this one
  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      length <= 2'd0;
    end else if (word_valid) begin
      in_packet <= !word_last;
      if (word_last) begin
        length <= 2'd0;
      end else if (length != 2'd2) begin
        length <= length + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid & !in_packet) begin
      header_held <= word;
    end
  end

  // format and address checks at the last word
  assign header = in_packet ? header_held : word;
  assign complete = word_valid & word_last;
  assign is_read = (header[63:56] == OPCODE_READ) & (length == 2'd0);
  assign is_write = (header[63:56] == OPCODE_WRITE) & (length == 2'd1);

  always_comb begin
    if (!(is_read | is_write)) begin
      arrival_status = STATUS_FORMAT;
    end else if ((header[47:44] > TARGET_TOP) | ((header[47:44] == TARGET_TOP) & (header[11:0] > 12'h004))) begin
      arrival_status = STATUS_ADDRESS;
    end else begin
      arrival_status = STATUS_OK;
    end
  end

  // command queue, whose entries turn into replies in place
  assign queue_full = write_pointer == {!read_pointer[2], read_pointer[1:0]};
  assign queue_write = complete & !queue_full;

  always_ff @(posedge clk) begin
    if (queue_write) begin
      entry_header[write_pointer[1:0]] <= {header[63:44], arrival_status, header[39:0]};
      entry_data[write_pointer[1:0]] <= word;
    end
    if (finish) begin
      entry_header[execute_pointer[1:0]][43:40] <= result_status;
      entry_data[execute_pointer[1:0]] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      execute_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, queue_write};
      execute_pointer <= execute_pointer + {2'd0, finish};
      read_pointer <= read_pointer + {2'd0, reply_take};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_drops <= '0;
    end else if (complete & queue_full) begin
      reply_drops <= reply_drops + 32'd1;
    end
  end

  // commands are carried out one at a time in queue order
  assign pending = execute_pointer != write_pointer;
  assign command = entry_header[execute_pointer[1:0]];
  assign command_data = entry_data[execute_pointer[1:0]];
  assign command_write = command[57];
  assign command_target = command[47:44];
  assign command_address = command[11:0];
  assign immediate = pending & ((command[43:40] != STATUS_OK) | command_target[3]);
  assign to_top = pending & (command[43:40] == STATUS_OK) & command_target[3];
  assign to_tile = pending & (command[43:40] == STATUS_OK) & !command_target[3];
  assign start = to_tile & !busy;

  // one tile request at a time, so every tile sees the same request fields
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= command_write;
      request_address <= command_address;
      request_data <= command_data;
    end
  end

  assign cfg_write = {FEEDS{request_write}};
  assign cfg_addr = {FEEDS{request_address}};
  assign cfg_wdata = {FEEDS{request_data}};

  always_comb begin
    answer_data = '0;
    answer_error = 1'b0;
    for (int tile = 0; tile < FEEDS; tile++) begin
      answer_data |= {64{cfg_req[tile] & cfg_ack[tile]}} & cfg_rdata[64*tile+:64];
      answer_error |= cfg_req[tile] & cfg_ack[tile] & cfg_error[tile];
    end
  end

  assign answered = (cfg_req & cfg_ack) != '0;

  for (genvar tile = 0; tile < FEEDS; tile++) begin : gen_request
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_req[tile] <= 1'b0;
      end else if (cfg_req[tile] & cfg_ack[tile]) begin
        cfg_req[tile] <= 1'b0;
      end else if (start & (command_target[2:0] == tile)) begin
        cfg_req[tile] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (answered) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end
  end

  // top registers
  always_comb begin
    case (command_address)
      12'h000: top_read_data = {40'd0, vote_window};
      12'h001: top_read_data = {48'd0, vote_threshold};
      12'h002: top_read_data = {{(64 - LINES){1'b0}}, vote_result};
      12'h003: top_read_data = {32'd0, reply_drops};
      12'h004: top_read_data = timestamp;
      default: top_read_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vote_window <= VOTE_WINDOW_RESET;
      vote_threshold <= THRESHOLD_RESET;
    end else if (to_top & command_write) begin
      if (command_address == 12'h000) begin
        vote_window <= command_data[23:0];
      end
      if (command_address == 12'h001) begin
        vote_threshold <= command_data[15:0];
      end
    end
  end

  // results
  assign finish = immediate | (busy & answered);

  always_comb begin
    if (!immediate) begin
      result_status = answer_error ? STATUS_ADDRESS : STATUS_OK;
      result_data = (request_write | answer_error) ? '0 : answer_data;
    end else begin
      result_status = command[43:40];
      result_data = (to_top & !command_write) ? top_read_data : '0;
    end
  end

  // replies in command order
  assign reply_valid = read_pointer != execute_pointer;
  assign reply_more = (execute_pointer - read_pointer) > 3'd1;
  assign reply_data = {entry_data[read_pointer[1:0]], entry_header[read_pointer[1:0]]};

  single_request: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !checks_armed) (cfg_req & (cfg_req - 1'b1)) == '0);

endmodule
