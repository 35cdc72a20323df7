module header_parse import arb_pkg::*; (
  input  logic [63:0] header_word,
  input  logic line_enable,
  input  logic [15:0] udp_port,
  input  logic [SESSIONS*32-1:0] session_id,
  input  logic [SESSIONS-1:0] session_enable,
  output logic header_ok,
  output logic [SESSION_BITS-1:0] session,
  output logic [7:0] body_words,
  output logic [2:0] body_empty
);

  logic [31:0] identifier;
  logic [15:0] port;
  logic [SESSIONS-1:0] match;

  assign identifier = header_word[31:0];
  assign port = header_word[47:32];
  assign body_words = header_word[55:48];
  assign body_empty = header_word[58:56];

  // session lookup
  for (genvar s = 0; s < SESSIONS; s++) begin : g_match
    assign match[s] = session_enable[s] && (session_id[32*s +: 32] == identifier);
  end

  // two enabled sessions with one identifier: the lower index wins
  logic [SESSIONS-1:0] lowest_match;

  assign lowest_match = match & ~(match - 1'b1);

  always_comb begin
    session = '0;
    for (int s = 0; s < SESSIONS; s++)
      session = session | (lowest_match[s] ? SESSION_BITS'(s) : '0);
  end

  assign header_ok = line_enable && (port == udp_port) && (match != '0);

endmodule
