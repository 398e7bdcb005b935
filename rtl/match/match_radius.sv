// Residual window of each weight class, with a write port for the register bus
module match_radius #(
  parameter logic [3:0][11:0] INIT = '0
) (
  input  logic             clk,
  input  logic             wr_en,
  input  logic [1:0]       wr_class,
  input  logic [11:0]      wr_radius,
  output logic [3:0][11:0] radius
);

  initial radius = INIT;

  always_ff @(posedge clk) begin
    if (wr_en) radius[wr_class] <= wr_radius;
  end

endmodule
