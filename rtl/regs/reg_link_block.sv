// Lane counters of one hit link side, in its link domain
module reg_link_block import reg_pkg::*; #(
  parameter int SIDE = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  input  logic [7:0]  code_error,
  input  logic [7:0]  bad_frame,
  input  logic [7:0]  loss
);

  // counter 8 k + lane at 0x0110 + 16 k + 8 SIDE + lane
  logic       mine;
  logic [1:0] kind;
  logic       read;
  logic       read_valid;
  logic [15:0] read_value;

  assign kind = 2'(reg_addr[5:4] - 2'd1);
  assign mine = reg_addr[15:6] == 10'h004 && reg_addr[5:4] != 2'd0 && reg_addr[3] == 1'(SIDE);
  assign read = reg_stb && mine && !reg_we;

  reg_counter_ram #(.COUNTERS(24)) counters (
    .clk, .rst,
    .events     ({loss, bad_frame, code_error}),
    .read,
    .read_index ({kind, reg_addr[2:0]}),
    .read_valid,
    .read_value
  );

  always_ff @(posedge clk) begin
    reg_ack    <= read_valid;
    reg_status <= ST_DONE;
    reg_rdata  <= read_valid ? 32'(read_value) : '0;
    if (reg_stb && mine && reg_we) begin
      reg_ack    <= 1'b1;
      reg_status <= ST_READ_ONLY;
    end
  end

endmodule
