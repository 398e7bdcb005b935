// Skid register between a producer and a consumer whose ready is late. The
// producer sees a registered ready, and a word passes straight through while
// the spare register is empty, so the skid adds no latency.
module hit_skid #(
  parameter int W = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [W-1:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [W-1:0] out_data
);

  logic         spare_valid;
  logic [W-1:0] spare_data;

  assign in_ready  = !spare_valid;
  assign out_valid = spare_valid || in_valid;
  assign out_data  = spare_valid ? spare_data : in_data;

  // A word offered while the spare is empty is taken from the producer in
  // any case, so it is kept whenever the consumer does not take it.
  always_ff @(posedge clk) begin
    spare_valid <= !rst && out_valid && !out_ready;
    if (!spare_valid) spare_data <= in_data;
  end

endmodule
