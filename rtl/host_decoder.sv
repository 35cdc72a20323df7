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
  output logic window_write,
  output logic [15:0] vote_threshold,

  output logic reply_valid,
  output logic reply_more,
  output logic [127:0] reply_data,
  input  logic reply_take
);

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
  logic [3:0] target;
  logic [11:0] address;
  logic to_tile;
  logic to_top;
  logic immediate;
  logic [3:0] immediate_status;
  logic [63:0] top_read_data;
  logic [127:0] immediate_reply;
  logic [31:0] reply_drops;

  logic [FEEDS-1:0] dispatch;
  logic [FEEDS-1:0] slot_done;
  logic [FEEDS-1:0] slot_error;
  logic [FEEDS*8-1:0] slot_tag;
  logic [FEEDS-1:0] pending_valid;
  logic [FEEDS-1:0] pending_write;
  logic [FEEDS*12-1:0] pending_addr;
  logic [FEEDS*64-1:0] pending_wdata;
  logic [FEEDS*8-1:0] pending_tag;
  logic [FEEDS-1:0] free_now;
  logic [FEEDS-1:0] load_pending;
  logic [FEEDS-1:0] load_dispatch;
  logic [FEEDS-1:0] store_pending;
  logic [FEEDS-1:0] request_drop;

  logic [FEEDS-1:0] tile_choice;
  logic [FEEDS-1:0] tile_reply_go;
  logic [127:0] tile_reply;
  logic reply_offer;
  logic queue_write;
  logic queue_drop;
  logic [127:0] queue_entry;
  logic [127:0] queue [4];
  logic [2:0] queue_write_pointer;
  logic [2:0] queue_read_pointer;
  logic queue_full;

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

  // decode at the last word
  assign header = in_packet ? header_held : word;
  assign complete = word_valid & word_last;
  assign target = header[47:44];
  assign address = header[11:0];
  assign is_read = (header[63:56] == OPCODE_READ) & (length == 2'd0);
  assign is_write = (header[63:56] == OPCODE_WRITE) & (length == 2'd1);
  assign to_tile = complete & (is_read | is_write) & !target[3];
  assign to_top = complete & (is_read | is_write) & (target == TARGET_TOP);
  assign immediate = complete & !to_tile;

  for (genvar tile = 0; tile < FEEDS; tile++) begin : gen_dispatch
    assign dispatch[tile] = to_tile & (target[2:0] == tile);
  end

  always_comb begin
    if (!(is_read | is_write)) begin
      immediate_status = STATUS_FORMAT;
    end else if ((target != TARGET_TOP) | (address > 12'h004)) begin
      immediate_status = STATUS_ADDRESS;
    end else begin
      immediate_status = STATUS_OK;
    end
  end

  // top registers
  always_comb begin
    case (address)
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
      window_write <= 1'b0;
    end else begin
      window_write <= to_top & is_write & (address == 12'h000);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vote_window <= VOTE_WINDOW_RESET;
      vote_threshold <= THRESHOLD_RESET;
    end else if (to_top & is_write) begin
      if (address == 12'h000) begin
        vote_window <= word[23:0];
      end
      if (address == 12'h001) begin
        vote_threshold <= word[15:0];
      end
    end
  end

  assign immediate_reply[63:0] = {header[63:44], immediate_status, header[39:0]};
  assign immediate_reply[127:64] = (to_top & is_read & (immediate_status == STATUS_OK)) ? top_read_data : '0;

  // reply selection, an immediate reply first, then the lowest finished tile
  assign tile_choice = slot_done & ~(slot_done - 1'b1);
  assign tile_reply_go = immediate ? '0 : tile_choice;

  always_comb begin
    tile_reply = '0;
    for (int tile = 0; tile < FEEDS; tile++) begin
      tile_reply |= {128{tile_choice[tile]}} & {
        cfg_wdata[64*tile+:64],
        cfg_write[tile] ? OPCODE_WRITE : OPCODE_READ,
        slot_tag[8*tile+:8],
        1'b0,
        tile[2:0],
        slot_error[tile] ? STATUS_ADDRESS : STATUS_OK,
        28'd0,
        cfg_addr[12*tile+:12]
      };
    end
  end

  assign reply_offer = immediate | (slot_done != '0);
  assign queue_full = queue_write_pointer == {!queue_read_pointer[2], queue_read_pointer[1:0]};
  assign queue_write = reply_offer & !queue_full;
  assign queue_drop = reply_offer & queue_full;
  assign queue_entry = immediate ? immediate_reply : tile_reply;

  // tile requests, one outstanding and one waiting per tile
  assign free_now = ~cfg_req & (~slot_done | tile_reply_go);
  assign load_pending = free_now & pending_valid;
  assign load_dispatch = free_now & ~pending_valid & dispatch;
  assign store_pending = dispatch & ~load_dispatch & (~pending_valid | load_pending);
  assign request_drop = dispatch & ~load_dispatch & ~store_pending;

  for (genvar tile = 0; tile < FEEDS; tile++) begin : gen_slot
    always_ff @(posedge clk) begin
      if (rst) begin
        cfg_req[tile] <= 1'b0;
        slot_done[tile] <= 1'b0;
        pending_valid[tile] <= 1'b0;
      end else begin
        if (cfg_req[tile] & cfg_ack[tile]) begin
          cfg_req[tile] <= 1'b0;
        end else if (load_pending[tile] | load_dispatch[tile]) begin
          cfg_req[tile] <= 1'b1;
        end
        if (cfg_req[tile] & cfg_ack[tile]) begin
          slot_done[tile] <= 1'b1;
        end else if (tile_reply_go[tile]) begin
          slot_done[tile] <= 1'b0;
        end
        if (store_pending[tile]) begin
          pending_valid[tile] <= 1'b1;
        end else if (load_pending[tile]) begin
          pending_valid[tile] <= 1'b0;
        end
      end
    end

    // the write data register holds the read data once the tile answers
    always_ff @(posedge clk) begin
      if (load_pending[tile]) begin
        cfg_write[tile] <= pending_write[tile];
        cfg_addr[12*tile+:12] <= pending_addr[12*tile+:12];
        cfg_wdata[64*tile+:64] <= pending_wdata[64*tile+:64];
        slot_tag[8*tile+:8] <= pending_tag[8*tile+:8];
      end else if (load_dispatch[tile]) begin
        cfg_write[tile] <= is_write;
        cfg_addr[12*tile+:12] <= address;
        cfg_wdata[64*tile+:64] <= word;
        slot_tag[8*tile+:8] <= header[55:48];
      end else if (cfg_req[tile] & cfg_ack[tile]) begin
        cfg_wdata[64*tile+:64] <= (cfg_write[tile] | cfg_error[tile]) ? '0 : cfg_rdata[64*tile+:64];
        slot_error[tile] <= cfg_error[tile];
      end
    end

    always_ff @(posedge clk) begin
      if (store_pending[tile]) begin
        pending_write[tile] <= is_write;
        pending_addr[12*tile+:12] <= address;
        pending_wdata[64*tile+:64] <= word;
        pending_tag[8*tile+:8] <= header[55:48];
      end
    end
  end

  // reply queue
  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[queue_write_pointer[1:0]] <= queue_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + {2'd0, queue_write};
      queue_read_pointer <= queue_read_pointer + {2'd0, reply_take};
    end
  end

  assign reply_valid = queue_write_pointer != queue_read_pointer;
  assign reply_more = (queue_write_pointer - queue_read_pointer) > 3'd1;
  assign reply_data = queue[queue_read_pointer[1:0]];

  // a request that finds its tile's buffer full is counted with the lost replies
  always_ff @(posedge clk) begin
    if (rst) begin
      reply_drops <= '0;
    end else if (queue_drop | (request_drop != '0)) begin
      if (reply_drops < 32'hFFFF_FFFE) begin
        reply_drops <= reply_drops + {31'd0, queue_drop} + {31'd0, request_drop != '0};
      end else begin
        reply_drops <= 32'hFFFF_FFFF;
      end
    end
  end

endmodule
