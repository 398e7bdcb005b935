// Flip-flops whose data input synthesis ties to a constant: a reset
// synchronizer's first stage, set and cleared asynchronously.
module tie_flops (
  input  wire       clk,
  input  wire [1:0] arst,
  input  wire [3:0] d,
  output reg  [3:0] q
);

  reg set_stage, clear_stage;

  always @(posedge clk or posedge arst[0])
    if (arst[0]) set_stage <= 1'b1;
    else         set_stage <= 1'b0;

  always @(posedge clk or posedge arst[1])
    if (arst[1]) clear_stage <= 1'b0;
    else         clear_stage <= 1'b1;

  always @(posedge clk) q <= d ^ {2{set_stage, clear_stage}};

endmodule
