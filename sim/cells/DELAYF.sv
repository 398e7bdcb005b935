// Behavioural model of the ECP5 DELAYF input delay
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
module DELAYF #(
  parameter         DEL_MODE  = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);

  // The delay is DEL_VALUE taps of a nominal 25 ps and stays fixed in
  // simulation (zero for DEL_VALUE 0). LOADN, MOVE and DIRECTION only update
  // the tap count, which sets CFLAG at either end of the 0 to 127 range.
  localparam realtime TAP = 25.0;
  localparam realtime DELAY = TAP * DEL_VALUE;

  integer taps = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE) begin
    if (LOADN === 1'b0)             taps = DEL_VALUE;
    else if (DIRECTION === 1'b1)    taps = (taps > 0) ? taps - 1 : 0;
    else                            taps = (taps < 127) ? taps + 1 : 127;
  end

  assign CFLAG = (taps == 0 && DIRECTION === 1'b1) || (taps == 127 && DIRECTION !== 1'b1);

  if (DEL_VALUE == 0) begin : g_zero
    assign Z = A;
  end else begin : g_delay
    logic delayed = 1'b0;
    always @(A) delayed <= #(DELAY) A;
    assign Z = delayed;
  end

endmodule
/* verilator lint_restore */
