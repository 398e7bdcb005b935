// Four copies of one reset and of one register, which synthesis must keep apart
module four_copies (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] d,
  input  logic       e,
  output logic [3:0] q,
  output logic [3:0] r
);

  for (genvar i = 0; i < 4; i++) begin : g_copy
    logic copy_rst;

    reset_sync #(.STAGES(1)) copy (.clk, .arst(rst), .rst(copy_rst));

    always_ff @(posedge clk) q[i] <= copy_rst ? 1'b0 : d[i];

    reg_copy #(.W(1)) register (.clk, .d(e), .q(r[i]));
  end

endmodule
