// ============================================================
// ec_tb_pkg.sv   Packet fields, GF arithmetic and beat patterns
// ============================================================

package ec_tb_pkg;

  // ------------------------------------------------------------
  // Opcodes
  // ------------------------------------------------------------

  localparam int OP_FULL_WRITE    = 1;
  localparam int OP_PARTIAL_WRITE = 2;
  localparam int OP_CFG_WRITE     = 3;
  localparam int OP_CFG_READ      = 4;
  localparam int OP_READ_DATA     = 5;
  localparam int OP_COMPLETION    = 6;
  localparam int OP_WRITE_DATA    = 8;
  localparam int OP_WRITE_PARITY  = 9;
  localparam int OP_READ_REQUEST  = 10;
  localparam int OP_CFG_RESPONSE  = 11;

  localparam int STRIP_BEATS = 64;

  // Write states in the model
  localparam int W_NEW     = 0;
  localparam int W_LIVE    = 1;
  localparam int W_DONE    = 2;
  localparam int W_DROPPED = 3;
  localparam int W_ABORTED = 4;
  localparam int W_CUT     = 5;

  // Comparison of a configuration response
  localparam int CHECK_MODEL = 0;
  localparam int CHECK_NONE  = 1;
  localparam int CHECK_VALUE = 2;

  // Return packets of the target model
  localparam int RET_READ       = 0;
  localparam int RET_COMPLETION = 1;
  localparam int RET_RAW        = 2;

  // ------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------

  localparam int REG_ID          = 8'h00;
  localparam int REG_CTRL        = 8'h01;
  localparam int REG_STATUS      = 8'h02;
  localparam int REG_DROPS       = 8'h03;
  localparam int REG_COEF_SELECT = 8'h04;
  localparam int REG_COEF_DATA0  = 8'h05;
  localparam int REG_COEF_COMMIT = 8'h09;
  localparam int REG_COEF_LOAD   = 8'h0A;
  localparam int REG_SLICE_BASE  = 8'h40;

  localparam logic [63:0] ENGINE_ID = 64'h4543_0100;

  // ------------------------------------------------------------
  // Beat as queued at a source
  // ------------------------------------------------------------

  typedef struct packed {
    logic         first;
    logic         last;
    logic [1:0]   dest;
    int           packet;
    int           index;
    int           not_before;
    int           spacing;
    logic         paced;
    logic [511:0] data;
  } beat_t;

  // ------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------

  function automatic logic [511:0] make_header(input int opcode, input int tag, input logic [31:0] stripe,
                                               input int profile, input int dmask, input int pmask,
                                               input int strip, input int count);
    logic [511:0] h;
    h          = '0;
    h[3:0]     = 4'(opcode);
    h[23:8]    = 16'(tag);
    h[55:24]   = stripe;
    h[61:56]   = 6'(profile);
    h[71:64]   = 8'(dmask);
    h[75:72]   = 4'(pmask);
    h[79:76]   = 4'(strip);
    h[83:80]   = 4'(count);
    return h;
  endfunction

  function automatic logic [511:0] make_cfg_header(input int opcode, input int tag, input int addr,
                                                   input logic [63:0] wdata);
    logic [511:0] h;
    h         = '0;
    h[3:0]    = 4'(opcode);
    h[23:8]   = 16'(tag);
    h[95:88]  = 8'(addr);
    h[159:96] = wdata;
    return h;
  endfunction

  function automatic int hdr_opcode(input logic [511:0] h);
    return int'(h[3:0]);
  endfunction

  function automatic int hdr_tag(input logic [511:0] h);
    return int'(h[23:8]);
  endfunction

  function automatic logic [31:0] hdr_stripe(input logic [511:0] h);
    return h[55:24];
  endfunction

  function automatic int hdr_profile(input logic [511:0] h);
    return int'(h[61:56]);
  endfunction

  function automatic int hdr_dmask(input logic [511:0] h);
    return int'(h[71:64]);
  endfunction

  function automatic int hdr_pmask(input logic [511:0] h);
    return int'(h[75:72]);
  endfunction

  function automatic int hdr_strip(input logic [511:0] h);
    return int'(h[79:76]);
  endfunction

  function automatic int hdr_count(input logic [511:0] h);
    return int'(h[83:80]);
  endfunction

  function automatic int hdr_addr(input logic [511:0] h);
    return int'(h[95:88]);
  endfunction

  function automatic logic [63:0] hdr_wdata(input logic [511:0] h);
    return h[159:96];
  endfunction

  function automatic int popcount8(input int mask);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) n += (mask >> i) & 1;
    return n;
  endfunction

  // ------------------------------------------------------------
  // GF(2^8), polynomial 0x11D
  // ------------------------------------------------------------

  function automatic logic [7:0] gf_mul_byte(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p;
    logic [7:0] x;
    p = 8'h00;
    x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p ^= x;
      x = x[7] ? ((x << 1) ^ 8'h1D) : (x << 1);
    end
    return p;
  endfunction

  // Every byte of the beat multiplied by x. The reduction term 0x1D has bits 4, 3, 2
  // and 0, so the carried bit is spread by shifts that stay inside its byte.
  function automatic logic [511:0] gf_xtime(input logic [511:0] v);
    logic [511:0] carry;
    carry = (v >> 7) & {64{8'h01}};
    return ((v << 1) & {64{8'hFE}}) ^ (carry << 4) ^ (carry << 3) ^ (carry << 2) ^ carry;
  endfunction

  function automatic logic [511:0] gf_scale(input logic [7:0] c, input logic [511:0] v);
    logic [511:0] p;
    logic [511:0] x;
    p = '0;
    x = v;
    for (int i = 0; i < 8; i++) begin
      if (c[i]) p ^= x;
      x = gf_xtime(x);
    end
    return p;
  endfunction

  function automatic logic [7:0] coef_of(input logic [255:0] profile, input int row, input int strip);
    return profile[64*row + 8*strip +: 8];
  endfunction

  // ------------------------------------------------------------
  // Beat patterns
  // ------------------------------------------------------------

  function automatic int unsigned mix32(input int unsigned x);
    x ^= x >> 16;
    x *= 32'h7FEB_352D;
    x ^= x >> 15;
    x *= 32'h846C_A68B;
    x ^= x >> 16;
    return x;
  endfunction

  function automatic logic [511:0] pattern_beat(input int unsigned seed, input int strip, input int beat);
    logic [511:0] v;
    int unsigned  base;
    base = mix32(seed ^ mix32(32'(strip) * 32'h9E37_79B9 + 32'(beat) * 32'h85EB_CA6B + 32'h1234_5678));
    for (int w = 0; w < 16; w++) v[32*w +: 32] = mix32(base + 32'(w) * 32'hC2B2_AE35);
    return v;
  endfunction

  // Content a target holds for a strip that no capsule has written
  function automatic logic [511:0] initial_beat(input logic [31:0] stripe, input int strip, input int beat);
    return pattern_beat(mix32(stripe ^ 32'h5EED_0000), strip, beat);
  endfunction

  function automatic longint store_key(input logic [31:0] stripe, input int strip, input int beat);
    return longint'({22'd0, stripe, 4'(strip), 6'(beat)});
  endfunction

endpackage
