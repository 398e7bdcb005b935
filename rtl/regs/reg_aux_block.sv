// Aux domain registers: reset requests, the count of each domain's resets
// and the losses of the crossing PLL's lock
module reg_aux_block import reg_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  output logic [8:0]  reset_request,   // one cycle, bit per domain code
  input  logic [15:0] lock_losses,
  input  logic [7:0]  domain_rst       // match, out, sram, hitl, hitr, trk, eth, eth_rx
);

  // resets seen in the aux clock, counted on their rising edge
  logic [7:0]      seen, seen_before;
  logic [7:0][7:0] counts;

  for (genvar d = 0; d < 8; d++) begin : g_domain
    reset_sync #(.STAGES(2)) sync_rst (.clk(clk), .arst(domain_rst[d]), .rst(seen[d]));
  end

  // A domain already in reset when the aux domain starts is not counted.
  always_ff @(posedge clk) begin
    if (rst) begin
      seen_before <= '1;
      counts      <= '0;
    end else begin
      seen_before <= seen;
      for (int d = 0; d < 8; d++)
        if (seen[d] && !seen_before[d] && counts[d] != 8'hFF) counts[d] <= counts[d] + 8'd1;
    end
  end

  // Register port in two steps, as in the other blocks: the access is
  // decoded where it arrives from the bridge and answered a cycle later. The
  // reset request is gated with the aux reset, which may have started in
  // between.
  logic       hit, refused, request_write;
  logic [2:0] select;
  logic [8:0] request;

  always_ff @(posedge clk) begin
    hit           <= 1'b0;
    refused       <= 1'b0;
    request_write <= 1'b0;
    select        <= '0;
    request       <= reg_wdata[8:0];
    if (reg_stb && reg_addr[15:3] == '0 && reg_addr[2:0] >= 3'd2 && reg_addr[2:0] <= 3'd5) begin
      hit <= 1'b1;
      if (reg_addr[2:0] == 3'd2) request_write <= reg_we;
      else if (reg_we)           refused       <= 1'b1;
      else
        case (reg_addr[1:0])
          2'd3:    select <= 3'b001;
          2'd0:    select <= 3'b010;
          default: select <= 3'b100;
        endcase
    end
  end

  always_ff @(posedge clk) begin
    reg_ack       <= hit;
    reg_status    <= refused ? ST_READ_ONLY : ST_DONE;
    reg_rdata     <= (select[0] ? counts[3:0] : '0) | (select[1] ? counts[7:4] : '0) |
                     (select[2] ? 32'(lock_losses) : '0);
    reset_request <= (request_write && !rst) ? request : '0;
  end

endmodule
