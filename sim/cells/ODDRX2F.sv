// Behavioural model of the ECP5 ODDRX2F 4:1 output gearbox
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
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);

  // D3..D0 are taken at the SCLK rising edge t. D0 drives Q from the first
  // ECLK rising edge after t (one ECLK period later when SCLK comes from a
  // CLKDIVF of the same ECLK), and D1, D2, D3 follow on the next three ECLK
  // edges. The load edge is found by time stamp, so an ECLK edge coinciding
  // with t never loads the word taken at t.
  logic [3:0] captured = '0;
  realtime    captured_at = -1.0;
  logic       pending = 1'b0;
  logic [3:0] shift = '0;
  integer     index = 4;
  logic       pin = 1'b0;

  wire reset_now = (RST === 1'b1);

  always @(posedge SCLK or posedge reset_now) begin
    if (reset_now) begin
      pending = 1'b0;
    end else begin
      captured    = {D3, D2, D1, D0};
      captured_at = $realtime;
      pending     = 1'b1;
    end
  end

  always @(posedge ECLK or negedge ECLK or posedge reset_now) begin
    if (reset_now) begin
      index = 4;
      pin  <= 1'b0;
    end else if (ECLK === 1'b1 && pending && captured_at < $realtime) begin
      shift   = captured;
      pending = 1'b0;
      pin    <= shift[0];
      index   = 1;
    end else if (index < 4) begin
      pin  <= shift[index];
      index = index + 1;
    end
  end

  assign Q = pin;

endmodule
/* verilator lint_restore */
