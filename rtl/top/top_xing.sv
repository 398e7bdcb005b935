// Crossing strobes in the match domain from the 40 MHz PLL reference
module top_xing (
  input  logic clk_ref,
  input  logic clk,
  output logic xing,        // first match cycle of each crossing
  output logic xing_last,   // second match cycle of each crossing
  output logic ref_slow     // reference divided by 16, for the crossing-clock monitor
);

  // The reference toggles at every crossing start. The match edge that
  // shares that instant still sees the old value (a hold path between two
  // outputs of one PLL), the edge half a crossing later sees the new one
  // (a 12.5 ns setup path), so the strobes have a fixed phase.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] ref_count = '0;
  logic       seen = 1'b0;
  logic       seen_before = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ref) ref_count <= ref_count + 4'd1;

  always_ff @(posedge clk) begin
    seen        <= ref_count[0];
    seen_before <= seen;
  end

  // The strobe is kept apart from the copies that other units take of it,
  // so that none of them takes over its fan-out.
  assign xing_last = seen ^ seen_before;

  reg_copy #(.W(1)) strobe (.clk, .d(xing_last), .q(xing));
  assign ref_slow  = ref_count[3];

endmodule
