// Track link status register, in the track link domain
module reg_trk_block import reg_pkg::*; (
  input  logic        clk,
  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  input  logic [2:0]  lanes_locked,
  input  logic        deskewed,
  input  logic [4:0]  level,
  input  logic [3:0]  read_phase_out    // out domain, changes rarely
);

  logic [3:0] read_phase;

  cdc_sync #(.WIDTH(4), .STAGES(2)) sync_phase (.clk(clk), .d(read_phase_out), .q(read_phase));

  // The access is decoded where it arrives from the bridge and answered a
  // cycle later.
  logic read_stb, write_stb;

  always_ff @(posedge clk) begin
    read_stb  <= reg_stb && reg_addr == 16'h0200 && !reg_we;
    write_stb <= reg_stb && reg_addr == 16'h0200 && reg_we;
  end

  always_ff @(posedge clk) begin
    reg_ack    <= read_stb || write_stb;
    reg_status <= write_stb ? ST_READ_ONLY : ST_DONE;
    reg_rdata  <= read_stb ? {11'd0, level, 4'd0, read_phase, 3'd0, deskewed, 1'b0, lanes_locked} : '0;
  end

endmodule
