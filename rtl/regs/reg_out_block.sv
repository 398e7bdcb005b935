// Out domain registers: track stamps, primitives sent and the out status
module reg_out_block import reg_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  input  logic [15:0] phase_changes,
  input  logic [15:0] slots_dropped,
  input  logic [15:0] results_late,
  input  logic        track_stamped,
  input  logic        sent_result,
  input  logic        sent_timed_out,
  input  logic [11:0] out_bx,
  input  logic        phase_ok_async,
  input  logic [15:0] restarts          // already in the out clock
);

  logic [31:0] tracks, primitives, timed_out;
  logic        phase_ok;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_phase_ok (.clk(clk), .d(phase_ok_async), .q(phase_ok));

  always_ff @(posedge clk) begin
    if (rst) begin
      tracks     <= '0;
      primitives <= '0;
      timed_out  <= '0;
    end else begin
      if (track_stamped && !(&tracks))      tracks     <= tracks + 32'd1;
      if (sent_result && !(&primitives))    primitives <= primitives + 32'd1;
      if (sent_timed_out && !(&timed_out))  timed_out  <= timed_out + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    reg_ack    <= 1'b0;
    reg_status <= ST_DONE;
    reg_rdata  <= '0;
    if (reg_stb && ((reg_addr >= 16'h0202 && reg_addr <= 16'h0204) ||
                    (reg_addr >= 16'h0400 && reg_addr <= 16'h0404))) begin
      reg_ack <= 1'b1;
      if (reg_we) reg_status <= ST_READ_ONLY;
      else
        case (reg_addr)
          16'h0202: reg_rdata <= 32'(phase_changes);
          16'h0203: reg_rdata <= 32'(slots_dropped);
          16'h0204: reg_rdata <= tracks;
          16'h0400: reg_rdata <= {restarts, 15'd0, phase_ok};
          16'h0401: reg_rdata <= 32'(out_bx);
          16'h0402: reg_rdata <= primitives;
          16'h0403: reg_rdata <= timed_out;
          default:  reg_rdata <= 32'(results_late);
        endcase
    end
  end

endmodule
