module line_fifo (
  input  logic clk_write,
  input  logic clk_write_gated,
  input  logic rst_write,
  input  logic push,
  input  logic push_control,
  input  logic push_end,
  input  logic [63:0] push_data,
  output logic full,
  input  logic clk_read,
  input  logic clk_read_gated,
  input  logic rst_read,
  input  logic pop,
  output logic empty,
  output logic head_control,
  output logic arrival_end,
  output logic pop_control,
  output logic [63:0] pop_data
);

  // pointers
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_synced;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_synced;

  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge clk_write_gated) begin
    if (rst_write) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  assign full = (write_gray == {~read_gray_synced[6:5], read_gray_synced[4:0]});

  // Control words cannot be marked inside the 64-bit entry, so two flags per entry (end record,
  // control word) are kept in flops next to the macro. The pointers protect them exactly as they
  // protect the macro.
  logic [63:0][1:0] control_flag;

  always_ff @(posedge clk_write_gated) begin
    if (push) begin
      control_flag[write_pointer[5:0]] <= {push_end, push_control};
    end
  end

  sram_fifo_64x64 u_sram (
    .wclk(clk_write_gated),
    .wen(push),
    .waddr(write_pointer[5:0]),
    .wdata(push_data),
    .rclk(clk_read_gated),
    .ren(pop),
    .raddr(read_pointer[5:0]),
    .rdata(pop_data)
  );

  // read pointer

  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge clk_read_gated) begin
    if (rst_read) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  assign empty = (read_gray == write_gray_synced);
  assign head_control = control_flag[read_pointer[5:0]][0];

  // The synchronized write pointer moves by at most one entry a core cycle, because the line side
  // writes at most once a line cycle. Each step makes one entry readable, and an end record among
  // them is flagged in the cycle in which it can first be read.
  logic [6:0] seen_gray;
  logic [5:0] seen_index;
  logic arrival;

  assign arrival = write_gray_synced != seen_gray;
  assign arrival_end = arrival && control_flag[seen_index][1];

  always_ff @(posedge clk_read_gated) begin
    if (rst_read) begin
      seen_gray <= 7'd0;
      seen_index <= 6'd0;
    end else if (arrival) begin
      seen_gray <= write_gray_synced;
      seen_index <= seen_index + 6'd1;
    end
  end

  always_ff @(posedge clk_read_gated) begin
    if (pop) begin
      pop_control <= head_control;
    end
  end

  // pointer synchronizers on the ungated clocks
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_sync
    sync_bit u_write_gray_sync (
      .clk(clk_read),
      .rst(rst_read),
      .d(write_gray[bit_index]),
      .q(write_gray_synced[bit_index])
    );

    sync_bit u_read_gray_sync (
      .clk(clk_write),
      .rst(rst_write),
      .d(read_gray[bit_index]),
      .q(read_gray_synced[bit_index])
    );
  end

endmodule
