`timescale 1ns/1ps

module scan_shift_tb;
  parameter int CHAINS = 2;
  parameter int CYCLES = 16;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  string pattern_file;
  string result_file;
  int result;

  // both clocks at the shift rate and in phase, resets released
  `SCAN_TOP dut (
    .clk_core(clk),
    .clk_line(clk),
    .rst_core_n(1'b1),
    .rst_line_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // inputs change and outputs are read at the falling edge, half a period from every capture
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("result=%s", result_file))
      $fatal(1, "scan shift: +pattern= and +result= are needed");
    $readmemb(pattern_file, pattern);
    result = $fopen(result_file, "w");
    if (result == 0)
      $fatal(1, "scan shift: cannot write %s", result_file);

    scan_in = pattern[0];
    for (int k = 0; k < CYCLES; k++) begin
      @(negedge clk);
      $fwrite(result, "%b\n", scan_out);
      if (k + 1 < CYCLES)
        scan_in = pattern[k + 1];
    end

    $fclose(result);
    $finish;
  end
endmodule
