package arb_tb_pkg;

  import arb_pkg::*;

  localparam int TOP_LINES = FEEDS * LINES;
  localparam real LINE_PERIOD_NS = 2.56;
  localparam real LINE_START_NS = 1.111;
  localparam real LINE_DRIVE_NS = 1.0;
  localparam real HOST_DRIVE_NS = 0.2;
  localparam int MIN_FRAME_WORDS = 8;

  // how a copy ends on its line
  typedef enum int {
    END_CLEAN,
    END_MAC_ERROR,
    END_TRUNCATED,
    END_LONG,
    END_EARLY,
    END_RUNT,
    END_NO_BODY,
    END_OVERLONG,
    END_CUT
  } end_kind_t;

  // header faults that make the tile drop a frame
  typedef enum int {
    FAULT_NONE,
    FAULT_ETHERTYPE,
    FAULT_PORT,
    FAULT_SESSION
  } header_fault_t;

  typedef struct {
    int feed;
    int line;
    int session;
    int unsigned ident;
    longint unsigned seq;
    int udp_length;
    int unsigned salt;
    int udp_port;
    end_kind_t kind;
    header_fault_t fault;
    bit header_ok;
    int sent_words;
    int sent_empty;
    real sample6_ns;
    real last_ns;
    bit arrived;
    bit first;
    bit timed;
    bit timer_release;
    int previous_same;
  } copy_t;

  function automatic int frame_bytes(int udp_length);
    return 34 + udp_length;
  endfunction

  function automatic int frame_words(int udp_length);
    return (frame_bytes(udp_length) + 7) / 8;
  endfunction

  function automatic int frame_empty(int udp_length);
    return 8 * frame_words(udp_length) - frame_bytes(udp_length);
  endfunction

  function automatic int body_words(int udp_length);
    return (udp_length - 14 + 7) / 8;
  endfunction

  // udp length for a frame of the given number of words (last word 4 bytes short)
  function automatic int udp_for_words(int words);
    return 8 * words - 4 - 34;
  endfunction

  function automatic logic [7:0] payload_byte(int unsigned ident, longint unsigned seq, int unsigned salt, int index);
    logic [31:0] mix;
    mix = seq[31:0] * 32'h9E3779B1;
    mix = mix ^ (seq[63:32] * 32'h7FEB352D);
    mix = mix ^ (index * 32'h85EBCA77);
    mix = mix ^ (ident * 32'hC2B2AE3D);
    mix = mix ^ (salt * 32'h27D4EB2F);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2C1B3C6D;
    mix = mix ^ (mix >> 12);
    return mix[7:0];
  endfunction

  function automatic logic [7:0] frame_byte(copy_t c, int index);
    int u;
    u = c.udp_length;
    case (index)
      0: return 8'h01;
      1: return 8'h00;
      2: return 8'h5e;
      3: return 8'h00;
      4: return 8'h00;
      5: return 8'(c.feed);
      6: return 8'h02;
      7: return 8'h00;
      8: return 8'h00;
      9: return 8'h00;
      10: return 8'(c.feed);
      11: return 8'(c.line);
      12: return (c.fault == FAULT_ETHERTYPE) ? 8'h86 : 8'h08;
      13: return (c.fault == FAULT_ETHERTYPE) ? 8'hdd : 8'h00;
      14: return 8'h45;
      15: return 8'h00;
      16: return 8'((20 + u) >> 8);
      17: return 8'(20 + u);
      18: return 8'(c.seq >> 8);
      19: return 8'(c.seq);
      20: return 8'h40;
      21: return 8'h00;
      22: return 8'h40;
      23: return 8'd17;
      24: return 8'h00;
      25: return 8'h00;
      26: return 8'h0a;
      27: return 8'h00;
      28: return 8'(c.feed);
      29: return 8'(c.line);
      30: return 8'he0;
      31: return 8'h00;
      32: return 8'h01;
      33: return 8'(c.feed);
      34: return 8'h40;
      35: return 8'(c.line);
      36: return 8'(c.udp_port >> 8);
      37: return 8'(c.udp_port);
      38: return 8'(u >> 8);
      39: return 8'(u);
      40: return 8'h00;
      41: return 8'h00;
      42: return 8'(c.ident >> 24);
      43: return 8'(c.ident >> 16);
      44: return 8'(c.ident >> 8);
      45: return 8'(c.ident);
      46: return 8'h00;
      47: return 8'h01;
      default: begin
        if (index >= 48 && index < 56)
          return 8'(c.seq >> (8 * (55 - index)));
        return payload_byte(c.ident, c.seq, c.salt, index);
      end
    endcase
  endfunction

  // unused bytes of the last sent word are zero
  function automatic logic [63:0] frame_word(copy_t c, int k);
    logic [63:0] word;
    int valid_bytes;
    valid_bytes = 8;
    if (k == c.sent_words - 1)
      valid_bytes = 8 - c.sent_empty;
    word = '0;
    for (int i = 0; i < valid_bytes; i++)
      word[8 * i +: 8] = frame_byte(c, 8 * k + i);
    return word;
  endfunction

  function automatic logic [63:0] sequence_word(longint unsigned seq);
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[8 * i +: 8] = 8'(seq >> (8 * (7 - i)));
    return word;
  endfunction

  function automatic longint unsigned word_sequence(logic [63:0] word);
    longint unsigned seq;
    seq = 0;
    for (int i = 0; i < 8; i++)
      seq = (seq << 8) | longint'(word[8 * i +: 8]);
    return seq;
  endfunction

  function automatic logic [63:0] byte_mask(int empty);
    logic [63:0] mask;
    mask = '1;
    for (int i = 8 - empty; i < 8; i++)
      mask[8 * i +: 8] = 8'h00;
    return mask;
  endfunction

endpackage
