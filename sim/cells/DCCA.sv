// Behavioural model of the ECP5 DCCA global clock buffer with enable
`timescale 1ps/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  // CE is taken while CLKI is low, so the output never has a short pulse.
  logic enable = 1'b1;

  always @(negedge CLKI) enable <= (CE !== 1'b0);

  assign CLKO = CLKI & enable;

endmodule
/* verilator lint_restore */
