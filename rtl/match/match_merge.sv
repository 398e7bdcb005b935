// One engine's 16-to-1 return merge. Every bit is two chains of LUTs, one
// for banks 0 to 7 and one for banks 8 to 15, whose outputs are ORed.
// A link of a chain takes one pair of banks and the chain so far: if its pair
// holds the granted bank it picks one of the two by the incoming bit, which up
// to there is still the low bit of the bank number, else it passes that bit
// on. With no grant every chain passes a zero, so the merge gives zero.
module match_merge #(
  parameter int W     = 38,
  parameter int GROUP = 10
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [15:0]         grant,
  input  logic [15:0][W-1:0]  data,
  output logic [W-1:0]        merged
);

  localparam int PAIRS  = 8;
  localparam int COPIES = (W + GROUP - 1) / GROUP;

  // selects of the next cycle: the pair that holds the granted bank, and the
  // low bit of its number for each chain
  logic [PAIRS-1:0] pair_next;
  logic [1:0]       odd_next;

  always_comb begin
    odd_next = '0;
    for (int k = 0; k < PAIRS; k++) begin
      pair_next[k]    = grant[2*k] | grant[2*k+1];
      odd_next[k / 4] = odd_next[k / 4] | grant[2*k+1];
    end
  end

  // Each group of GROUP bits has its own copy of the selects, so that no
  // select drives more than GROUP LUTs.
  logic [COPIES-1:0][PAIRS+1:0] select;

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    reg_copy #(.W(PAIRS + 2)) select_copy (
      .clk, .d(rst ? '0 : {odd_next, pair_next}), .q(select[c]));
  end

  // The links are placed as LUT4 cells because synthesis would rebuild the
  // chains as a mux tree of about 15 LUTs a bit. As chains they take 9, and
  // an AND-OR of one-hot grants takes 11.
  for (genvar i = 0; i < W; i++) begin : g_bit
    logic [PAIRS-1:0] chain;

    for (genvar k = 0; k < PAIRS; k++) begin : g_link
      logic from;

      if (k % 4 == 0) begin : g_start
        assign from = select[i / GROUP][PAIRS + k / 4];
      end else begin : g_next
        assign from = chain[k-1];
      end

      // Z = D ? (A ? C : B) : A
      LUT4 #(.INIT(16'hE4AA)) link (
        .A(from), .B(data[2*k][i]), .C(data[2*k+1][i]), .D(select[i / GROUP][k]), .Z(chain[k]));
    end

    // The chain without the granted bank passes a zero.
    assign merged[i] = chain[3] | chain[7];
  end

endmodule
