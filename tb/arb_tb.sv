module arb_tb;

  import arb_pkg::*;
  import arb_tb_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_line = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_line_n = 1'b0;
  real core_period_ns = 0.8533;

  logic [TOP_LINES-1:0] line_valid = '0;
  logic [TOP_LINES-1:0] line_sop = '0;
  logic [TOP_LINES-1:0] line_eop = '0;
  logic [TOP_LINES-1:0] line_error = '0;
  logic [3*TOP_LINES-1:0] line_empty = '0;
  logic [64*TOP_LINES-1:0] line_data = '0;
  logic host_valid = 1'b0;
  logic host_last = 1'b0;
  logic [63:0] host_data = 64'd0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [255:0] out_data;
  logic out_last;
  logic out_error;
  logic [1:0] out_words;
  logic [2:0] out_empty;
  logic [2:0] out_feed;
  logic out_reply;
  logic [3:0] out_session;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;
  logic [TOP_CHAINS-1:0] scan_out;

  arb_top dut (.*);

  // loop bounds are variables, so that the compiled bench keeps its loops rolled
  int feed_total = FEEDS;
  int line_total = LINES;
  int top_line_total = TOP_LINES;
  int session_total = SESSIONS;
  int session_slots = 16;
  int slot_total = FEEDS * 16;

  string test_name = "workload";
  int unsigned seed = 1;
  int failures;
  bit verbose;
  real watchdog_ns = 60000.0;

  `include "host_driver.svh"
  `include "line_driver.svh"
  `include "scoreboard.svh"
  `include "out_monitor.svh"

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= 25)
      finish_run();
  endfunction

  function automatic void finish_run();
    $display("run %s: %0d packets delivered (%0d with out_error), %0d timed, worst word-6 latency %0.1f core cycles, %0d failures",
             test_name, packets_delivered, packets_errored, timed_packets, worst_latency_ns / core_period_ns, failures);
    $display("run %s: worst tail %0.1f core cycles from the eop over %0d packets, %0d more left behind earlier packets",
             test_name, worst_tail_ns / core_period_ns, tail_packets, queued_tail_packets);
    if (paced_beats != 0)
      $display("run %s: beats of stored packets at most %0d core cycles apart over %0d beats", test_name, widest_pace,
               paced_beats);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in run %s", failures, test_name);
    $finish;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 8) % limit;
  endfunction


  `include "arb_tb_tests.svh"

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  initial begin
    #(LINE_START_NS);
    forever begin
      #(LINE_PERIOD_NS / 2.0) clk_line = ~clk_line;
    end
  end

  // runs that wait out the reset vote window raise it with +watchdog_ns
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    shadow_reset();
    run_test();
    finish_run();
  end

endmodule
