// Adders, subtractors and comparisons for the carry-chain map check
module ops (
  input  logic [15:0]  a,
  input  logic [15:0]  b,
  input  logic         ci,
  output logic [76:0]  y
);
  logic signed [11:0] sa, sb;

  assign sa = a[11:0];
  assign sb = b[11:0];

  assign y[15:0]  = a + b;
  assign y[27:16] = a[11:0] - b[11:0];
  assign y[28]    = a[11:0] < b[11:0];
  assign y[29]    = sa < sb;
  assign y[30]    = a[8:0] >= b[8:0];
  assign y[31]    = a[12:0] > 13'd4000;
  assign y[38:32] = a[6:0] + 7'd1;
  assign y[44:39] = a[5:0] - b[5:0] - 6'(ci);
  assign y[45]    = a[14:0] <= b[14:0];
  assign y[61:46] = a - 16'd3;
  assign y[62]    = sa >= -12'sd5;
  assign y[75:63] = {1'b0, a[11:0]} + {1'b0, b[11:0]} + 13'(ci);
  assign y[76]    = a[4:0] < b[4:0];
endmodule
