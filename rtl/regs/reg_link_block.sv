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
  input  logic [7:0]  loss,
  input  logic [7:0]  words,
  input  logic [7:0]  frames
);

  // Error counters 8 k + lane at 0x0110 + 16 k + 8 SIDE + lane, traffic
  // counters at 0x0160 + 16 k + 8 SIDE + lane. Words come every tenth cycle
  // at most, so they have a RAM of their own rather than a longer round.
  logic        errors_mine, traffic_mine;
  logic [1:0]  kind;
  logic        errors_valid, traffic_valid;
  logic [15:0] errors_value, traffic_value;

  assign kind         = 2'(reg_addr[5:4] - 2'd1);
  assign errors_mine  = reg_addr[15:6] == 10'h004 && reg_addr[5:4] != 2'd0 && reg_addr[3] == 1'(SIDE);
  assign traffic_mine = reg_addr[15:5] == 11'h00B && reg_addr[3] == 1'(SIDE);

  // The block sits by its lanes, far from the bridge, so the access is
  // decoded where it arrives and the RAMs see registered reads.
  logic       errors_read, traffic_read, refused;
  logic [4:0] errors_index;
  logic [3:0] traffic_index;

  always_ff @(posedge clk) begin
    errors_read   <= reg_stb && errors_mine && !reg_we;
    traffic_read  <= reg_stb && traffic_mine && !reg_we;
    refused       <= reg_stb && (errors_mine || traffic_mine) && reg_we;
    errors_index  <= {kind, reg_addr[2:0]};
    traffic_index <= {reg_addr[4], reg_addr[2:0]};
  end

  reg_counter_ram #(.COUNTERS(24)) error_counters (
    .clk, .rst,
    .events        ({loss, bad_frame, code_error}),
    .read_in       (errors_read),
    .read_index_in (errors_index),
    .read_valid    (errors_valid),
    .read_value    (errors_value)
  );

  reg_counter_ram #(.COUNTERS(16)) traffic_counters (
    .clk, .rst,
    .events        ({frames, words}),
    .read_in       (traffic_read),
    .read_index_in (traffic_index),
    .read_valid    (traffic_valid),
    .read_value    (traffic_value)
  );

  always_ff @(posedge clk) begin
    reg_ack    <= errors_valid || traffic_valid || refused;
    reg_status <= refused ? ST_READ_ONLY : ST_DONE;
    reg_rdata  <= errors_valid ? 32'(errors_value) : traffic_valid ? 32'(traffic_value) : '0;
  end

endmodule
