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

  // Read in three steps, because the bridge sits far away by the register
  // bus. The strobe is registered where it arrives, beside flags of the
  // address's upper bits and its low three bits, the one-hot select is formed
  // from those a cycle later, and the selected word is registered in the
  // cycle after that. The bridge holds the address from its strobe until the
  // answer, so the flags taken with the strobe are those of its access.
  logic       arrived, arrived_we;
  logic       upper_clear, page_track, page_out;
  logic [2:0] low;

  always_ff @(posedge clk) begin
    arrived     <= reg_stb;
    arrived_we  <= reg_we;
    upper_clear <= reg_addr[15:11] == '0;
    page_track  <= reg_addr[10:3] == 8'h40;
    page_out    <= reg_addr[10:3] == 8'h80;
    low         <= reg_addr[2:0];
  end

  // select
  logic       track_read, out_read, track_hit, out_hit;
  logic       read_stb, write_stb;
  logic [7:0] select;

  assign track_read = arrived && !arrived_we && upper_clear && page_track;
  assign out_read   = arrived && !arrived_we && upper_clear && page_out;
  assign track_hit  = arrived && upper_clear && page_track && low >= 3'd2 && low <= 3'd4;
  assign out_hit    = arrived && upper_clear && page_out && low <= 3'd4;

  always_ff @(posedge clk) begin
    read_stb  <= (track_hit || out_hit) && !arrived_we;
    write_stb <= (track_hit || out_hit) && arrived_we;
    for (int i = 0; i < 3; i++) select[i] <= track_read && low == 3'(i + 2);
    for (int i = 0; i < 5; i++) select[3 + i] <= out_read && low == 3'(i);
  end

  // The restart count is decoded from Gray code in a ripple of XORs, so it
  // is registered before the read multiplexer.
  logic [15:0] restarts_held;

  always_ff @(posedge clk) restarts_held <= restarts;

  always_ff @(posedge clk) begin
    reg_ack    <= read_stb || write_stb;
    reg_status <= write_stb ? ST_READ_ONLY : ST_DONE;
    reg_rdata  <= (select[0] ? 32'(phase_changes) : '0) |
                  (select[1] ? 32'(slots_dropped) : '0) |
                  (select[2] ? tracks : '0) |
                  (select[3] ? {restarts_held, 15'd0, phase_ok} : '0) |
                  (select[4] ? 32'(out_bx) : '0) |
                  (select[5] ? primitives : '0) |
                  (select[6] ? timed_out : '0) |
                  (select[7] ? 32'(results_late) : '0);
  end

endmodule
