// Register that synthesis keeps apart from its equal copies (see
// syn/synth.tcl), so that each copy drives its own share of a wide fan-out
module reg_copy #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  logic [W-1:0] copy_stage;

  always_ff @(posedge clk) copy_stage <= d;

  assign q = copy_stage;

endmodule
