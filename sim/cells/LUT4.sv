// Behavioural model of the ECP5 LUT4, Z = INIT[{D, C, B, A}]
module LUT4 #(
  parameter logic [15:0] INIT = 16'h0000
) (
  input  A,
  input  B,
  input  C,
  input  D,
  output Z
);

  // A mux tree like the slice's, so that an unknown input that the
  // function ignores gives no unknown output in four-state runs
  logic [7:0] by_d;
  logic [3:0] by_c;
  logic [1:0] by_b;

  assign by_d = D ? INIT[15:8] : INIT[7:0];
  assign by_c = C ? by_d[7:4] : by_d[3:0];
  assign by_b = B ? by_c[3:2] : by_c[1:0];
  assign Z    = A ? by_b[1] : by_b[0];

endmodule
