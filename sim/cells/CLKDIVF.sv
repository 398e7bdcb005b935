// Behavioural model of the ECP5 CLKDIVF edge clock divider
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
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  initial begin
    if (DIV != "2.0") $fatal(1, "%m: only DIV \"2.0\" is modelled");
  end

  // RST clears the output at once and is released at a falling edge of CLKI.
  // The first CDIVX rising edge after the release is the next CLKI rising
  // edge. A rising ALIGNWD, taken at a falling edge, holds CDIVX for one
  // extra CLKI cycle, which moves the word boundary by one CLKI cycle.
  logic held_reset = 1'b1;
  logic align_last = 1'b0;
  logic slip_request = 1'b0;
  logic slip_done = 1'b0;
  logic divided = 1'b0;

  wire reset_now = (RST === 1'b1);

  always @(negedge CLKI or posedge reset_now) begin
    if (reset_now) begin
      held_reset <= 1'b1;
      align_last <= 1'b0;
    end else begin
      held_reset <= 1'b0;
      align_last <= (ALIGNWD === 1'b1);
      if (ALIGNWD === 1'b1 && !align_last) slip_request <= ~slip_request;
    end
  end

  // CDIVX is updated with blocking assignments, in the same scheduling
  // region as the PLL outputs, so flops on CDIVX and flops on other PLL
  // clocks that share an edge all sample before any of them updates.
  always @(posedge CLKI or posedge reset_now) begin
    if (reset_now || held_reset) begin
      divided   = 1'b0;
      slip_done = slip_request;
    end else if (divided && slip_request != slip_done) begin
      slip_done = slip_request;
    end else begin
      divided = ~divided;
    end
  end

  assign CDIVX = divided;

endmodule
/* verilator lint_restore */
