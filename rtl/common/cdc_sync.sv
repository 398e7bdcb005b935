// Multi-flop synchronizer for level signals
module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2,
  parameter logic [WIDTH-1:0] INIT = '0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Synchronizer flops carry no reset, only their power-up value.
  /* verilator lint_off PROCASSINIT */
  logic [STAGES-1:0][WIDTH-1:0] stage = {STAGES{INIT}};
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) stage[i] <= stage[i-1];
  end

  assign q = stage[STAGES-1];

endmodule
