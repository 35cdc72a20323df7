// number 100 arrives first on line 0 with a MAC error found at eop, and lines 1 to 3 then
// deliver clean copies in step; one of them is kept as a spare, so feed 0 must show 100 closed
// with out_error, then 100 clean, then 101
bit corrupt_watch;
bit corrupt_open;
longint unsigned corrupt_number;
string corrupt_seen[$];

always @(posedge clk_core) begin
  if (corrupt_watch && rst_core_n && out_valid && out_ready && !out_reply && out_feed == 3'd0) begin
    if (!corrupt_open)
      corrupt_number = word_sequence(out_data[63:0]);
    corrupt_open = !out_last;
    if (out_last && out_error)
      corrupt_seen.push_back($sformatf("%0d with out_error", corrupt_number));
    else if (out_last)
      corrupt_seen.push_back($sformatf("%0d", corrupt_number));
  end
end

task automatic test_corrupt_first();
  string want[$];
  power_on();
  configure_feeds(8'h01, 1);
  wait_core(32);
  corrupt_watch = 1;
  for (int l = 0; l < line_total; l++) begin
    add_idle(0, l, (l == 0) ? 0 : 4);
    add_frame(0, l, 0, 99, udp_for_words(30));
    add_frame(0, l, 0, 100, udp_for_words(30), (l == 0) ? END_MAC_ERROR : END_CLEAN);
    add_frame(0, l, 0, 101, udp_for_words(30));
  end
  loose[0] = 1;
  drain();
  corrupt_watch = 0;

  want = '{"99", "100 with out_error", "100", "101"};
  if (corrupt_seen != want) begin
    string seen;
    seen = "";
    foreach (corrupt_seen[i])
      seen = {seen, (i == 0) ? "" : ", ", corrupt_seen[i]};
    fail($sformatf("feed 0 delivered %s, expected 99, 100 with out_error, 100, 101", seen));
  end
  if (!delivered_clean.exists(sequence_key(0, 0, 100)))
    fail("number 100 reached out_ only with out_error, no clean copy followed");

  // the spare counts as a late copy, and the first copy's bad end on its own line
  expect_count(0, 0, COUNT_FIRST, 3, "first copies");
  expect_count(0, 0, COUNT_BAD_END, 1, "bad ends");
  for (int l = 1; l < line_total; l++) begin
    expect_count(0, l, COUNT_FIRST, 0, "first copies");
    expect_count(0, l, COUNT_LATE, 3, "late copies");
    expect_count(0, l, COUNT_BAD_END, 0, "bad ends");
  end
  for (int l = 0; l < line_total; l++)
    expect_count(0, l, COUNT_MISMATCH, 0, "mismatches");
  expect_free_space(0, BLOCKS, DESCRIPTORS, "space after the spare left");
endtask
