// Paths for the endpoint analysis: a 24-bit add and compare between
// registers, a LUT chain into a falling-edge register and back, and a
// second clock of its own.
module sta_chain (
  input  wire        clk,
  input  wire        clk2,
  input  wire [23:0] a,
  input  wire [23:0] b,
  output reg         over,
  output reg         fall_q,
  output reg  [7:0]  count2
);

  reg [23:0] a_q, b_q, sum_q;

  always @(posedge clk) begin
    a_q   <= a;
    b_q   <= b;
    sum_q <= a_q + b_q;
    over  <= (sum_q + a_q) > {b_q[11:0], a_q[23:12]};
  end

  reg fall;

  always @(negedge clk) fall   <= ^sum_q[23:8];
  always @(posedge clk) fall_q <= fall ^ over;

  always @(posedge clk2) count2 <= count2 + 8'd1;

endmodule
