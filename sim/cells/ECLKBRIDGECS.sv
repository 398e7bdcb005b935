// Behavioural model of the ECP5 ECLKBRIDGECS edge clock bridge and selector
`timescale 1ps/1ps
/* verilator lint_save */
/* verilator lint_off PROCASSINIT */
module ECLKBRIDGECS (
  input  CLK0,
  input  CLK1,
  input  SEL,
  output ECSOUT
);

  // SEL is taken while both clocks are low, so a change of source never
  // makes a short pulse. The design keeps SEL constant.
  logic select = 1'b0;

  always @(negedge CLK0 or negedge CLK1) if (!CLK0 && !CLK1) select <= (SEL === 1'b1);

  assign ECSOUT = select ? CLK1 : CLK0;

endmodule
/* verilator lint_restore */
