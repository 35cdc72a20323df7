// line 0 of the tile carries the traffic settings and starts the traffic on
// its line_valid. line 1 carries the statistics settings and enables them.
module arb_tile (
  input  logic clk_core,
  input  logic clk_line,
  input  logic rst_core_n,
  input  logic rst_line_n,
  input  logic [3:0] line_valid,
  input  logic [3:0] line_sop,
  input  logic [3:0] line_eop,
  input  logic [3:0] line_error,
  input  logic [11:0] line_empty,
  input  logic [255:0] line_data,
  output logic egr_valid,
  input  logic egr_ready,
  output logic [63:0] egr_data,
  output logic egr_first,
  output logic egr_last,
  output logic [2:0] egr_empty,
  output logic egr_error,
  output logic [3:0] egr_session,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic cfg_ack,
  output logic [63:0] cfg_rdata,
  output logic cfg_error,
  input  logic [63:0] ts_value,
  output logic [3:0] stat_loss,
  output logic [3:0] stat_mismatch,
  output logic stat_active,
  input  logic [3:0] vote_healthy,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  logic [2:0] id;
  logic [7:0] packets;
  logic [7:0] min_words;
  logic [7:0] max_words;
  logic [7:0] word_gap;
  logic [7:0] packet_gap;
  logic with_errors;
  logic started;
  logic [15:0] number;
  logic [7:0] index;
  logic [7:0] words;
  logic [7:0] wait_count;

  assign id = line_data[2:0];
  assign scan_out = 2'b00;

  function automatic logic [7:0] body_words(input logic [15:0] n);
    body_words = min_words + 8'((32'(n) * 7 + 32'(id) * 3) % (32'(max_words) - 32'(min_words) + 1));
  endfunction

  // egress traffic
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      started <= 1'b0;
      egr_valid <= 1'b0;
      number <= '0;
      index <= '0;
      wait_count <= '0;
    end else if (!started) begin
      if (line_valid[0]) begin
        started <= 1'b1;
        packets <= line_data[15:8];
        min_words <= line_data[23:16];
        max_words <= line_data[31:24];
        word_gap <= line_data[39:32];
        packet_gap <= line_data[47:40];
        with_errors <= line_data[48];
        number <= '0;
        index <= '0;
        wait_count <= '0;
      end
    end else if (egr_valid) begin
      if (egr_ready) begin
        egr_valid <= 1'b0;
        if (egr_last) begin
          number <= number + 16'd1;
          index <= '0;
          wait_count <= packet_gap;
        end else begin
          index <= index + 8'd1;
          wait_count <= word_gap;
        end
      end
    end else if (wait_count != 0) begin
      wait_count <= wait_count - 8'd1;
    end else if (number < 16'(packets)) begin
      words = body_words(number);
      egr_valid <= 1'b1;
      egr_data <= {5'd0, id, number, index, words, 24'(number * 16'd31 + 16'(index))};
      egr_first <= index == 0;
      egr_last <= index == words - 8'd1;
      egr_empty <= 3'(number + 16'(id));
      egr_error <= with_errors & (number[1:0] == 2'd3) & (index == words - 8'd1);
      egr_session <= 4'((32'(number) + 32'(id)) % 12);
    end
  end

  // configuration registers
  logic [63:0] registers [256];
  logic [255:0] written;
  logic busy;
  logic [2:0] delay;
  logic [7:0] lfsr;
  logic expect_drop;
  logic held_write;
  logic [11:0] held_addr;
  logic [63:0] held_wdata;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      cfg_ack <= 1'b0;
      busy <= 1'b0;
      expect_drop <= 1'b0;
      written <= '0;
      lfsr <= 8'h5B ^ {5'd0, id};
    end else begin
      cfg_ack <= 1'b0;
      lfsr <= {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
      if (expect_drop) begin
        if (cfg_req) begin
          // the request drops in the cycle after the acknowledge
          $error("tile %0d: cfg_req still high two cycles after cfg_ack", id);
        end
        expect_drop <= 1'b0;
      end else if (cfg_ack) begin
        expect_drop <= 1'b1;
      end else if (busy) begin
        if (!cfg_req) begin
          $error("tile %0d: cfg_req dropped before cfg_ack", id);
        end
        if (cfg_write != held_write || cfg_addr != held_addr || (cfg_write && cfg_wdata != held_wdata)) begin
          $error("tile %0d: request changed while held", id);
        end
        if (delay != 0) begin
          delay <= delay - 3'd1;
        end else begin
          busy <= 1'b0;
          cfg_ack <= 1'b1;
          cfg_error <= cfg_addr >= 12'h100;
          if (cfg_addr < 12'h100) begin
            if (cfg_write) begin
              registers[cfg_addr[7:0]] <= cfg_wdata;
              written[cfg_addr[7:0]] <= 1'b1;
              cfg_rdata <= 64'hDEAD_BEEF_0000_0000;
            end else begin
              cfg_rdata <= written[cfg_addr[7:0]] ? registers[cfg_addr[7:0]]
                                                  : {8'hC0, 5'd0, id, 36'd0, cfg_addr};
            end
          end else begin
            cfg_rdata <= 64'hBAD0_0000_0000_0000;
          end
        end
      end else if (cfg_req) begin
        busy <= 1'b1;
        delay <= {1'b0, lfsr[1:0]};
        held_write <= cfg_write;
        held_addr <= cfg_addr;
        held_wdata <= cfg_wdata;
      end
    end
  end

  // statistics: every period an active pulse and a loss on each bad line
  logic [7:0] stat_count;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      stat_count <= '0;
      stat_loss <= '0;
      stat_mismatch <= '0;
      stat_active <= 1'b0;
    end else begin
      stat_loss <= '0;
      stat_mismatch <= '0;
      stat_active <= 1'b0;
      if (line_valid[1]) begin
        stat_count <= stat_count + 8'd1;
        if (stat_count == line_data[79:72]) begin
          stat_count <= '0;
          stat_active <= line_data[68];
          stat_loss <= line_data[67:64];
          stat_mismatch <= line_data[67:64] & {4{line_data[69]}};
        end
      end
    end
  end

endmodule
