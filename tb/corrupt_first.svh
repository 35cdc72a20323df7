// number 100 arrives first on line 0 with a MAC error found at eop, and lines 1 to 3 then
// deliver clean copies; the book builder should still receive a good packet 100
task automatic test_corrupt_first();
  power_on();
  configure_feeds(8'h01, 1);
  wait_core(32);
  for (int l = 0; l < line_total; l++) begin
    add_idle(0, l, (l == 0) ? 0 : 4);
    add_frame(0, l, 0, 99, udp_for_words(30));
    add_frame(0, l, 0, 100, udp_for_words(30), (l == 0) ? END_MAC_ERROR : END_CLEAN);
    add_frame(0, l, 0, 101, udp_for_words(30));
  end
  loose[0] = 1;
  drain();
  if (!delivered_clean.exists(sequence_key(0, 0, 100)))
    fail("number 100 reached out_ only with out_error, no clean copy followed");
endtask
