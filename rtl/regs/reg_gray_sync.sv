// A counter that moves by at most one a source cycle, taken into another
// clock in Gray code. A reset of the source may show as one wrong value.
module reg_gray_sync #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] gray, gray_seen;

  always_ff @(posedge src_clk) gray <= src_count ^ (src_count >> 1);

  cdc_sync #(.WIDTH(WIDTH), .STAGES(2)) sync_gray (.clk(dst_clk), .d(gray), .q(gray_seen));

  // The decode takes two cycles. The first registers the Gray code and the
  // parity of each group of four bits, the second forms each bit from at
  // most four code bits and the parities of the groups above it. Written as
  // one reduction per bit, synthesis shares the terms into a chain.
  localparam int GROUPS = (WIDTH + 3) / 4;

  logic [WIDTH-1:0]  gray_held;
  logic [GROUPS-1:0] group_parity;

  always_ff @(posedge dst_clk) begin
    gray_held <= gray_seen;
    for (int g = 0; g < GROUPS; g++)
      group_parity[g] <= ^(gray_seen >> (4 * g) & WIDTH'(4'hF));
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    localparam int G = i / 4;

    assign dst_count[i] = ^(gray_held >> i & WIDTH'(4'hF >> (i % 4))) ^ ^(group_parity >> (G + 1));
  end

`ifndef SYNTHESIS
  always @(posedge dst_clk)
    if (!$isunknown(gray_held) && (dst_count ^ (dst_count >> 1)) !== gray_held)
      $error("gray sync: the decoded count does not encode back to its Gray code");
`endif

endmodule
