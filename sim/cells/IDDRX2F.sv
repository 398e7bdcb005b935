// Behavioural model of the ECP5 IDDRX2F 4:1 input gearbox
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
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // D is sampled on both ECLK edges. At each SCLK rising edge t, Q3..Q0 take
  // the four bits sampled at the ECLK edges of the last SCLK cycle, that is
  // in [t - 2 ECLK periods, t), Q0 the earliest. A sample taken at t itself
  // belongs to the next word whatever the order of events within the time
  // step, so the word boundary never depends on the simulator. Q holds for
  // one SCLK cycle. A rising ALIGNWD, taken at an SCLK edge, moves the word
  // boundary by one bit (this matches no documented latency and is only
  // used when the fabric asks for it).
  logic [7:0] history = '0;
  realtime    stamp [8];
  logic [3:0] word = '0;
  integer     slip = 0;
  logic       align_last = 1'b0;

  wire reset_now = (RST === 1'b1);

  initial for (int i = 0; i < 8; i++) stamp[i] = -1.0;

  always @(posedge ECLK or negedge ECLK) begin
    history <= {history[6:0], D};
    stamp[0] <= $realtime;
    for (int i = 1; i < 8; i++) stamp[i] <= stamp[i-1];
  end

  always @(posedge SCLK or posedge reset_now) begin
    if (reset_now) begin
      word       <= '0;
      slip       = 0;
      align_last <= 1'b0;
    end else begin
      integer newest;
      newest = (stamp[0] == $realtime) ? 1 : 0;
      newest = newest + slip;
      word <= {history[newest], history[newest+1], history[newest+2], history[newest+3]};
      align_last <= (ALIGNWD === 1'b1);
      if (ALIGNWD === 1'b1 && !align_last) slip = (slip + 1) % 4;
    end
  end

  assign {Q3, Q2, Q1, Q0} = word;

endmodule
/* verilator lint_restore */
