// Register that synthesis keeps apart from its equal copies (see
// syn/synth.tcl), so that each copy drives its own share of a wide fan-out
module reg_copy #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // An equal register without keep is merged into a copy, so that copy
  // also carries the copied register's fan-out. Copies kept apart from the
  // register they copy (by an initial value) lost timing on the whole board
  // in two runs, so the merge is left in.
  logic [W-1:0] copy_stage;

  always_ff @(posedge clk) copy_stage <= d;

  assign q = copy_stage;

endmodule
