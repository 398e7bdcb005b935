// Behavioural model of the ECP5 ODDRX1F output register pair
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
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  // D0 and D1 are taken at the SCLK rising edge t. D0 drives Q from the next
  // rising edge (t + one period) and D1 from the falling edge after it.
  logic hold0 = 1'b0;
  logic hold1 = 1'b0;
  logic late1 = 1'b0;
  logic pin = 1'b0;

  wire reset_now = (RST === 1'b1);

  always @(posedge SCLK or negedge SCLK or posedge reset_now) begin
    if (reset_now) begin
      hold0 <= 1'b0;
      hold1 <= 1'b0;
      late1 <= 1'b0;
      pin   <= 1'b0;
    end else if (SCLK === 1'b1) begin
      pin   <= hold0;
      late1 <= hold1;
      hold0 <= D0;
      hold1 <= D1;
    end else begin
      pin <= late1;
    end
  end

  assign Q = pin;

endmodule
/* verilator lint_restore */
