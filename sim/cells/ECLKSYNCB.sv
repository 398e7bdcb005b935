// Behavioural model of the ECP5 ECLKSYNCB edge clock gate
`timescale 1ps/1ps
// Behavioural code: blocking updates and string parameters are intended.
/* verilator lint_save */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken at the falling edge of ECLKI, so the gate opens and closes
  // only while ECLKI is low and never cuts a pulse.
  logic enable = 1'b0;

  always @(negedge ECLKI) enable <= (STOP !== 1'b1);

  assign ECLKO = ECLKI & enable;

endmodule
/* verilator lint_restore */
