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

  // Read in two steps. The access is decoded into a one-hot select where it
  // arrives from the bridge, and the selected word is registered a cycle
  // later, so neither the bridge's long nets nor the sources' nets meet a
  // wide multiplexer.
  logic       read_stb, write_stb;
  logic [7:0] select;

  always_ff @(posedge clk) begin
    read_stb  <= 1'b0;
    write_stb <= 1'b0;
    select    <= '0;
    if (reg_stb && ((reg_addr >= 16'h0202 && reg_addr <= 16'h0204) ||
                    (reg_addr >= 16'h0400 && reg_addr <= 16'h0404))) begin
      read_stb  <= !reg_we;
      write_stb <= reg_we;
      if (!reg_we)
        case (reg_addr)
          16'h0202: select <= 8'h01;
          16'h0203: select <= 8'h02;
          16'h0204: select <= 8'h04;
          16'h0400: select <= 8'h08;
          16'h0401: select <= 8'h10;
          16'h0402: select <= 8'h20;
          16'h0403: select <= 8'h40;
          default:  select <= 8'h80;
        endcase
    end
  end

  always_ff @(posedge clk) begin
    reg_ack    <= read_stb || write_stb;
    reg_status <= write_stb ? ST_READ_ONLY : ST_DONE;
    reg_rdata  <= (select[0] ? 32'(phase_changes) : '0) |
                  (select[1] ? 32'(slots_dropped) : '0) |
                  (select[2] ? tracks : '0) |
                  (select[3] ? {restarts, 15'd0, phase_ok} : '0) |
                  (select[4] ? 32'(out_bx) : '0) |
                  (select[5] ? primitives : '0) |
                  (select[6] ? timed_out : '0) |
                  (select[7] ? 32'(results_late) : '0);
  end

endmodule
