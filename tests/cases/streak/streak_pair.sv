// A streak kept as a shift register of ones beside the same streak kept as a
// saturating counter, with the property that the two agree in every state.
// MUTATE makes the counter stop one short.
module streak_pair #(
  parameter int N      = 15,
  parameter int MUTATE = 0
) (
  input logic clk,
  input logic clear,
  input logic count
);

  localparam int W = $clog2(N + 1);
  localparam int TOP = N - MUTATE;

  logic [N-1:0] ones;
  logic [W-1:0] total;

  initial begin
    ones  = '0;
    total = '0;
  end

  always_ff @(posedge clk) begin
    if (clear)      ones[N-1:1] <= '0;
    else if (count) ones[N-1:1] <= ones[N-2:0];
    ones[0] <= !clear && (count || ones[0]);

    if (clear)                           total <= '0;
    else if (count && total != W'(TOP)) total <= total + W'(1);
  end

  always_comb
    for (int i = 0; i < N; i++) assert (ones[i] == (total > W'(i)));

endmodule
