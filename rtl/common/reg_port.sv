// Register access taken into flip-flops where it arrives, a strobe in reset dropped
module reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        stb,
  input  logic        we,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        stb_q,
  output logic        we_q,
  output logic [15:0] addr_q,
  output logic [31:0] wdata_q
);

  // The strobe starts low, so that its value before the first edge never
  // reaches a configuration write behind it.
  /* verilator lint_off PROCASSINIT */
  logic strobe = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    strobe  <= stb && !rst;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  assign stb_q = strobe;

endmodule
