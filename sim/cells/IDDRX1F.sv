// Behavioural model of the ECP5 IDDRX1F input register pair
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
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output Q0,
  output Q1
);

  // At each SCLK rising edge t, Q0 takes the bit sampled at the rising edge
  // one period before (the earlier bit) and Q1 the bit sampled at the falling
  // edge between them.
  logic rise_sample = 1'b0;
  logic fall_sample = 1'b0;
  logic q0 = 1'b0;
  logic q1 = 1'b0;

  wire reset_now = (RST === 1'b1);

  always @(posedge SCLK or posedge reset_now) begin
    if (reset_now) begin
      rise_sample <= 1'b0;
      q0          <= 1'b0;
      q1          <= 1'b0;
    end else begin
      q0          <= rise_sample;
      q1          <= fall_sample;
      rise_sample <= D;
    end
  end

  always @(negedge SCLK) begin
    if (!reset_now) fall_sample <= D;
  end

  assign Q0 = q0;
  assign Q1 = q1;

endmodule
/* verilator lint_restore */
