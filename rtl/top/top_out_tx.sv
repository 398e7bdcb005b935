// Output link: edge clock gate, divider and 4:1 output gearboxes
module top_out_tx (
  input  logic            clk_fast,
  input  logic            stop,
  input  logic            div_rst,
  output logic            sclk,
  input  logic [4:0][3:0] d,
  output logic [4:0]      pin
);

  logic bridged, eclk;

  // The edge clock passes the left edge-clock bridge, which makes nextpnr
  // give it ECLK1 of bank 6 and so CLKDIV_L1. Without it both left links take
  // ECLK0 and contend for CLKDIV_L0, and packing fails.
  ECLKBRIDGECS bridge (
    .CLK0   (clk_fast),
    .CLK1   (),
    .SEL    (1'b0),
    .ECSOUT (bridged)
  );

  ECLKSYNCB edge_gate (
    .ECLKI (bridged),
    .STOP  (stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0")
  ) divider (
    .CLKI    (eclk),
    .RST     (div_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  for (genvar l = 0; l < 5; l++) begin : g_lane
    ODDRX2F gearbox (
      .SCLK (sclk),
      .ECLK (eclk),
      .RST  (div_rst),
      .D3   (d[l][3]),
      .D2   (d[l][2]),
      .D1   (d[l][1]),
      .D0   (d[l][0]),
      .Q    (pin[l])
    );
  end

endmodule
