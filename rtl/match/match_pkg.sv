// Types and sizes local to the matching path
package match_pkg;
  import trg_pkg::*;

  localparam int TEXP_W  = 13;
  localparam int STAMP_W = 8;

  // bank request tag
  typedef struct packed {
    logic       builder;
    logic [2:0] engine;
    logic [2:0] gen;
    logic       d;
  } match_tag_t;

  // job as the extrapolator hands it to an engine
  typedef struct packed {
    logic [5:0]               slot;
    logic [11:0]              bx;
    logic [7:0]               id;
    logic [STAMP_W-1:0]       stamp;
    logic [8:0]               uc;
    logic [6:0]               vc;
    logic [4:0]               hwu;
    logic [4:0]               hwv;
    logic [1:0]               span_exp;
    logic [1:0]               hwa;
    logic [10:0]              path;
    logic [N_REGIONS-1:0]     regions;
    logic [N_HYP-1:0][TEXP_W-1:0] texp;
  } match_job_t;

  // return beat as an engine sees it: bank data bits 35:4 only
  typedef struct packed {
    logic [2:0]  gen;
    logic        d;
    logic        head;
    logic        last;
    logic [31:0] data;
  } eng_beat_t;

  // engine-side settings, loaded by the register bus later
  typedef struct packed {
    logic [3:0][2:0] wgt;
    logic [11:0]     rcut;
    logic [3:0]      vote_min;
    logic [11:0]     t0;
    logic [15:0]     slow_k1;
    logic [15:0]     slow_k2;
  } eng_cfg_t;

endpackage
