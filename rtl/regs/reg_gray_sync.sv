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

  // Each bit is its own XOR reduction, so the decode is a tree and not a
  // ripple through every bit above it.
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    assign dst_count[i] = ^gray_seen[WIDTH-1:i];
  end

`ifndef SYNTHESIS
  always @(posedge dst_clk)
    if (!$isunknown(gray_seen) && (dst_count ^ (dst_count >> 1)) !== gray_seen)
      $error("gray sync: the decoded count does not encode back to its Gray code");
`endif

endmodule
