// Shared sizes, formats and default tables of the trigger board
package trg_pkg;

  // sizes
  localparam int N_LANES      = 16;
  localparam int N_REGIONS    = 16;
  localparam int N_ENGINES    = 8;
  localparam int N_HYP        = 16;
  localparam int BANK_DEPTH   = 256;
  localparam int BANK_SLOTS   = 8;
  localparam int MAX_AHEAD    = 32;
  localparam int MAX_SPAN     = 16;
  localparam int MAX_HITS     = 16;
  localparam int PRIM_LATENCY = 32;

  // 8b/10b control characters, as decoded bytes
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K29_7 = 8'hFD;

  // stored cluster
  typedef struct packed {
    logic [8:0]  u;
    logic [6:0]  v;
    logic [11:0] t;
    logic [1:0]  span;
    logic [1:0]  wclass;
    logic [1:0]  size;
    logic [1:0]  zero;
  } cluster_t;

  // header beat of a bank return
  typedef struct packed {
    logic [3:0]  count;
    logic        incomplete;
    logic        corrupt;
    logic        overflow;
    logic        stale;
    logic [15:0] zero;
    logic [11:0] bx;
  } bank_head_t;

  // bank read port
  typedef struct packed {
    logic [11:0] bx;
    logic [7:0]  tag;
  } bank_req_t;

  typedef struct packed {
    logic [7:0]  tag;
    logic        head;
    logic        last;
    logic [35:0] data;
  } bank_ret_t;

  // track as received
  typedef struct packed {
    logic [11:0] bx;
    logic [7:0]  id;
    logic [11:0] curv;
    logic [11:0] u0;
    logic [9:0]  v0;
    logic [9:0]  alpha;
    logic [9:0]  lambda;
    logic [21:0] zero;
  } track_t;

  // job from the out domain: output slot and track
  typedef struct packed {
    logic [5:0] slot;
    track_t     track;
  } trk_job_t;

  // result to the out domain, frame bits 55:8
  typedef struct packed {
    logic [11:0] bx;
    logic [7:0]  id;
    logic [3:0]  hyp;
    logic [3:0]  votes;
    logic [11:0] tmin;
    logic        slow;
    logic        timed_out;
    logic        incomplete;
    logic        overflow;
    logic [3:0]  nwin;
  } prim_t;

  typedef struct packed {
    logic [5:0] slot;
    prim_t      prim;
  } result_t;

  localparam logic [3:0] FRAME_PRIM = 4'hA;
  localparam logic [3:0] FRAME_IDLE = 4'h5;

  // default tables and constants
  localparam int KU       = 24;
  localparam int HWV      = 6;
  localparam int HWA      = 1;
  localparam int T0       = 96;
  localparam int RCUT     = 180;
  localparam int VOTE_MIN = 1;
  localparam int SLOW_K1  = 1024;
  localparam int SLOW_K2  = 1463;

  function automatic logic [7:0] walk_default(input logic [3:0] tot);
    return 8'(4 * (15 - int'(tot)));
  endfunction

  function automatic logic [3:0] offset_default(input logic [5:0] col, input logic [5:0] row);
    return 4'((5 * int'(col) + 3 * int'(row)) % 8);
  endfunction

  function automatic logic [4:0] hwu_default(input logic [3:0] i);
    return 5'(6 + int'(i));
  endfunction

  function automatic logic [1:0] span_default(input logic [3:0] j);
    return j[3:2];
  endfunction

  function automatic logic [10:0] path_default(input logic [2:0] a, input logic [2:0] b);
    return 11'(160 + 12 * int'(a) + int'(a) * int'(a) + 2 * int'(b));
  endfunction

  function automatic logic [12:0] invb_default(input logic [3:0] h);
    return 13'(1024 + 192 * int'(h));
  endfunction

  function automatic logic [2:0] wgt_default(input logic [1:0] w);
    case (w)
      2'd0: return 3'd2;
      2'd1: return 3'd3;
      2'd2: return 3'd4;
      default: return 3'd6;
    endcase
  endfunction

  // CRC-8, polynomial 0x07, one bit
  function automatic logic [7:0] crc8_bit(input logic [7:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[7] ^ bit_in;
    return {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
  endfunction

  // CRC-8 over a 60-bit output frame, bits 59 to 8
  function automatic logic [7:0] frame_crc(input logic [51:0] bits);
    logic [7:0] crc;
    crc = 8'h00;
    for (int i = 51; i >= 0; i--) crc = crc8_bit(crc, bits[i]);
    return crc;
  endfunction

endpackage
