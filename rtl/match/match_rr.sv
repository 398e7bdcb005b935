// Round-robin arbiter with one-hot grant; the pointer moves past the winner
module match_rr #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [N-1:0] req,
  input  logic         advance,
  input  logic [N-1:0] winner,   // grant itself, or a registered copy of it
  output logic [N-1:0] grant
);

  logic [N-1:0]   served;
  logic [N-1:0]   upto;
  logic [2*N-1:0] both;
  logic [2*N-1:0] first;

  // The lowest request above the pointer, else the lowest of all, from one
  // carry chain over both halves.
  assign both  = {req, req & ~served};
  assign first = both & ~(both - (2*N)'(1));
  assign grant = first[N-1:0] | first[2*N-1:N];

  // The winner and every position below it, from a second carry chain. As
  // an OR per position, synthesis built a ripple of LUTs through all the
  // positions. The winner has one bit set at most, and none set leaves the
  // pointer alone.
  assign upto = winner | (winner - N'(1));

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && !$onehot0(winner)) $error("round-robin winner has more than one bit set");
`endif

  always_ff @(posedge clk) begin
    if (rst)
      served <= '0;
    else if (advance && |winner)
      served <= upto;
  end

endmodule
