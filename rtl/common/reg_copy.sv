// Register that synthesis keeps apart from its equal copies (see
// syn/synth.tcl), so that each copy drives its own share of a wide fan-out
module reg_copy #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // The initial value, which every flip-flop of the device has after
  // configuration anyway, keeps opt_merge from folding the register this
  // copies into it: kept cells are not merged with each other, but an equal
  // cell without keep is merged into a kept one unless their initial values
  // differ.
  /* verilator lint_off PROCASSINIT */
  logic [W-1:0] copy_stage = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) copy_stage <= d;

  assign q = copy_stage;

endmodule
