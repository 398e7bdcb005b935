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

  logic [N-1:0]   above;
  logic [2*N-1:0] both;
  logic [2*N-1:0] first;

  // The lowest request above the pointer, else the lowest of all, from one
  // carry chain over both halves.
  assign both  = {req, req & above};
  assign first = both & (~both + (2*N)'(1));
  assign grant = first[N-1:0] | first[2*N-1:N];

  always_ff @(posedge clk) begin
    if (rst)
      above <= '1;
    else if (advance && |winner)
      above <= ~((winner << 1) - N'(1));
  end

endmodule
