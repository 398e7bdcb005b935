// Source-synchronous input link: edge clock gate, divider, input delays and 4:1 gearboxes
module top_link_rx #(
  parameter int LANES = 8
) (
  input  logic                  pin_clk,
  input  logic [LANES-1:0]      pin_data,
  input  logic                  stop,
  input  logic                  div_rst,
  output logic                  sclk,
  output logic [LANES-1:0][3:0] q
);

  logic eclk;

  ECLKSYNCB edge_gate (
    .ECLKI (pin_clk),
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

  // Word alignment is done in the fabric, so ALIGNWD stays low. The delays
  // start at zero taps and keep their control ports for later tuning.
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (0)
    ) delay (
      .A         (pin_data[l]),
      .LOADN     (1'b1),
      .MOVE      (1'b0),
      .DIRECTION (1'b0),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX2F gearbox (
      .D       (delayed),
      .SCLK    (sclk),
      .ECLK    (eclk),
      .RST     (div_rst),
      .ALIGNWD (1'b0),
      .Q3      (q[l][3]),
      .Q2      (q[l][2]),
      .Q1      (q[l][1]),
      .Q0      (q[l][0])
    );
  end

endmodule
