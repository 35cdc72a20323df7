package arb_pkg;

  // sizing
  parameter int SESSIONS = 8;
  parameter int SESSION_BITS = 4;
  parameter int LINES = 4;
  parameter int FEEDS = 8;

  // scan chains: per tile and for the top, one on clk_core and one on clk_line
  parameter int TILE_CHAINS = 2;
  parameter int TOP_CHAINS = 2 * FEEDS + 2;

  // held bitmap and sequence-table slots per session
  parameter int WINDOW = 32;
  parameter int WINDOW_BITS = 5;
  parameter int TAG_BITS = 10;

  // body buffer
  parameter int DESCRIPTORS = 64;
  parameter int DESC_BITS = 6;
  parameter int BLOCKS = 64;
  parameter int BLOCK_BITS = 6;
  parameter int BLOCK_WORDS = 16;
  parameter int MAX_BODY_WORDS = 184;
  parameter int RESERVE_BLOCKS = 12;

  // engine answers
  typedef enum logic [1:0] {
    ANS_FIRST = 2'd0,
    ANS_LATE  = 2'd1,
    ANS_DROP  = 2'd2,
    ANS_SPARE = 2'd3
  } answer_t;

  // frame format
  parameter logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  parameter logic [7:0] IP_VERSION_IHL = 8'h45;
  parameter logic [7:0] IP_PROTO_UDP = 8'd17;
  parameter int MIN_UDP_LENGTH = 26;
  parameter int MAX_UDP_LENGTH = 1480;

  // configuration reset values
  parameter logic [19:0] GAP_LIMIT_RESET = 20'd4096;
  parameter logic [15:0] UDP_PORT_RESET = 16'd30000;
  parameter logic [23:0] VOTE_WINDOW_RESET = 24'd65536;

endpackage
