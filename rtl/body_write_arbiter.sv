module body_write_arbiter import arb_pkg::*; (
  input  logic clk,
  input  logic rst,
  input  logic [LINES-1:0] item_valid,
  input  logic [LINES-1:0] item_has_data,
  input  logic [LINES-1:0] item_lead,
  input  logic [LINES-1:0] item_bank,
  input  logic [LINES*8-1:0] item_addr,
  input  logic [LINES*128-1:0] item_data,
  input  logic [LINES*DESC_BITS-1:0] item_desc,
  input  logic [LINES*8-1:0] item_count,
  output logic [LINES-1:0] item_grant,
  input  logic read_valid,
  input  logic read_bank,
  input  logic [7:0] read_addr,
  output logic [1:0] bank_ce,
  output logic [1:0] bank_we,
  output logic [15:0] bank_addr,
  output logic [255:0] bank_wdata,
  output logic [1:0] commit_valid,
  output logic [2*DESC_BITS-1:0] commit_desc,
  output logic [15:0] commit_count
);

  logic [1:0] pointer [2];
  logic [LINES-1:0] request [2];
  logic [LINES-1:0] lead [2];
  logic [LINES-1:0] choice [2];
  logic [LINES-1:0] pick [2];

  // The egress read wins its bank, because it only reads committed words and
  // every line item can wait a cycle behind it. A word-6 item goes before the
  // other items, so the first word of a copy never waits for another line. Word-6
  // items follow FIRST and SPARE answers, at least two cycles apart.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic egress_hit;
    logic [1:0] winner;
    logic found;

    assign egress_hit = read_valid && read_bank == 1'(b);

    always_comb begin
      for (int l = 0; l < LINES; l++) begin
        request[b][l] = item_valid[l] && item_has_data[l] && item_bank[l] == 1'(b);
        lead[b][l] = request[b][l] && item_lead[l];
      end
      choice[b] = lead[b] != '0 ? lead[b] : request[b];
    end

    // round robin from the pointer
    always_comb begin
      winner = pointer[b];
      found = 1'b0;
      for (int step = 0; step < LINES; step++) begin
        if (!found && choice[b][2'(pointer[b] + 2'(step))]) begin
          winner = 2'(pointer[b] + 2'(step));
          found = 1'b1;
        end
      end
    end

    always_comb begin
      pick[b] = '0;
      if (found && !egress_hit)
        pick[b][winner] = 1'b1;
    end

    assign bank_ce[b] = egress_hit || found;
    assign bank_we[b] = !egress_hit && found;
    assign bank_addr[8*b +: 8] = egress_hit ? read_addr : item_addr[8*winner +: 8];
    assign bank_wdata[128*b +: 128] = item_data[128*winner +: 128];
    assign commit_valid[b] = found && !egress_hit;
    assign commit_desc[DESC_BITS*b +: DESC_BITS] = item_desc[DESC_BITS*winner +: DESC_BITS];
    assign commit_count[8*b +: 8] = item_count[8*winner +: 8];

    always_ff @(posedge clk) begin
      if (rst)
        pointer[b] <= '0;
      else if (commit_valid[b])
        pointer[b] <= winner + 2'd1;
    end
  end

  assign item_grant = pick[0] | pick[1];

endmodule
