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

  always_ff @(posedge clk) begin
    stb_q   <= stb && !rst;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

endmodule
