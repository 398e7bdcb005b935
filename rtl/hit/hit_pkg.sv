// Lane FIFO entry kinds and the command from clustering to a region bank
package hit_pkg;

  localparam logic [2:0] E_IDLE  = 3'd1;
  localparam logic [2:0] E_GOOD  = 3'd2;
  localparam logic [2:0] E_BAD   = 3'd3;
  localparam logic [2:0] E_BREAK = 3'd4;
  localparam logic [2:0] E_LOSS  = 3'd5;

  typedef struct packed {
    logic        has_cluster;
    logic [7:0]  bx;           // low bits of the cluster's crossing
    logic [35:0] cluster;
    logic        has_control;
    logic [2:0]  kind;
    logic [11:0] value;
  } bank_cmd_t;

  // an 8b/10b code group split into the parts that do not depend on the
  // running disparity
  typedef struct packed {
    logic [7:0] data;
    logic       k;
    logic       valid;       // both sub-blocks are code words of the standard
    logic       k28;
    logic       six_up, six_down, six_balanced_up, six_balanced_down;
    logic       four_up, four_down, four_balanced_up, four_balanced_down;
    logic       alt7, pri7;
    logic       alt_after_neg, alt_after_pos;
    logic       k_x7;
  } dec_class_t;

endpackage
