// Track receiver, arrival stamp, slot table and output link.
// Track slots are assembled in the track clock and written every cycle into an
// elastic buffer, which the out clock reads every cycle once it holds
// READ_LEVEL entries. The out domain dates each slot from its read cycle less
// the buffer level and the receive pipeline, stamps the arrival crossing from
// its own crossing count and reserves the output slot 32 crossings later. Jobs
// and results cross to and from the match clock in dual-clock FIFOs, and the
// slot table sends one frame per crossing whatever the match domain does.
module out_path import trg_pkg::*; (
  input  logic                trk_clk,
  input  logic                trk_rst,
  input  logic [2:0][3:0]     trk_q,
  input  logic                out_clk,
  input  logic                out_rst,
  input  logic [1:0]          out_phase,
  input  logic [11:0]         out_bx,
  output logic [4:0][3:0]     out_d,
  input  logic                clk,
  input  logic                rst,
  output logic                job_valid,
  input  logic                job_ready,
  output trk_job_t            job,
  input  logic                res_valid,
  input  result_t             res,
  output logic                trk_aligned,
  output logic [15:0]         trk_dropped,
  output logic [15:0]         late_results,
  output logic [15:0]         phase_changes,

  // register bus: status in the track clock, events in the out clock
  output logic [2:0]          trk_lanes_locked,
  output logic                trk_deskewed,
  output logic [4:0]          trk_level,
  output logic [3:0]          trk_read_phase,
  output logic                track_stamped,
  output logic                sent_result,
  output logic                sent_timed_out,

  // primitive tap
  output logic                sent_valid,
  output logic [59:0]         sent_frame
);

  localparam logic [1:0] KIND_NONE  = 2'd0;
  localparam logic [1:0] KIND_TRACK = 2'd2;
  localparam logic [1:0] KIND_DROP  = 2'd3;

  // Receive delay. t1 is the track clock edge at which the IDDRX2F presents
  // the slot's last bit (the first SCLK edge after its sample at the bit
  // centre). The slot is written into the elastic buffer TRK_PIPE track cycles
  // later: gearbox, candidate, lane buffer, head, slot, write. The read side
  // counts an entry from the second out edge after its write, so in cycle j
  // the newest counted entry was written in out cycle j-2, and the entry read
  // in cycle k, level-1 entries older than the newest counted in cycle k-1,
  // was written in cycle k-1-level. t1 thus lies in out cycle
  // k-1-level-TRK_PIPE, which is k-10 at the steady level READ_LEVEL+1. The
  // slot end lies 1/8, 3/8, 5/8 or 7/8 of a cycle before t1 (last bit on Q3,
  // Q2, Q1 or Q0), and one more cycle is taken off where an out edge falls
  // between the two. This assumes the slot end and t1 lie at least 2 ns from
  // out clock edges and the link is frequency-locked to the crossing clock.
  localparam int READ_LEVEL = 2;
  localparam int TRK_PIPE   = 6;

  // ---------------------------------------------------------------- reset copies

  // Each block takes its own copy of its domain reset, one flip-flop from the
  // ports, so that no reset net crosses the die in front of logic. The write
  // sides of the track buffer and the job FIFO stay on the port resets,
  // because they must take a word in the first cycle after a reset.
  logic [2:0] lane_rst;
  logic       assemble_rst;
  logic       stamp_rst, slots_rst, elastic_rd_rst, result_rd_rst;
  logic       job_rd_rst, result_wr_rst;

  reset_sync #(.STAGES(1)) assemble_reset (.clk(trk_clk), .arst(trk_rst), .rst(assemble_rst));
  reset_sync #(.STAGES(1)) stamp_reset (.clk(out_clk), .arst(out_rst), .rst(stamp_rst));
  reset_sync #(.STAGES(1)) slots_reset (.clk(out_clk), .arst(out_rst), .rst(slots_rst));
  reset_sync #(.STAGES(1)) elastic_rd_reset (.clk(out_clk), .arst(out_rst), .rst(elastic_rd_rst));
  reset_sync #(.STAGES(1)) result_rd_reset (.clk(out_clk), .arst(out_rst), .rst(result_rd_rst));
  reset_sync #(.STAGES(1)) job_rd_reset (.clk, .arst(rst), .rst(job_rd_rst));
  reset_sync #(.STAGES(1)) result_wr_reset (.clk, .arst(rst), .rst(result_wr_rst));

  // ---------------------------------------------------------------- track clock

  logic [2:0]       lane_locked;
  logic [2:0]       lane_valid;
  logic [2:0]       lane_good;
  logic [2:0][39:0] lane_word;
  logic [2:0][1:0]  lane_offset;

  for (genvar l = 0; l < 3; l++) begin : g_lane
    // The lanes stay on the port reset. A copy of their own one cycle later
    // passes the realignment tests too, but has not been placed and timed.
    assign lane_rst[l] = trk_rst;

    trk_lane lane (
      .clk        (trk_clk),
      .rst        (lane_rst[l]),
      .q          (trk_q[l]),
      .locked     (lane_locked[l]),
      .word_valid (lane_valid[l]),
      .word_good  (lane_good[l]),
      .word       (lane_word[l]),
      .offset     (lane_offset[l])
    );
  end

  logic        trk_slot_aligned;
  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [1:0]  slot_end;
  logic [95:0] slot_track;

  trk_assemble assemble (
    .clk        (trk_clk),
    .rst        (assemble_rst),
    .locked     (lane_locked),
    .word_valid (lane_valid),
    .word_good  (lane_good),
    .word       (lane_word),
    .offset     (lane_offset),
    .aligned    (trk_slot_aligned),
    .slot_valid (slot_valid),
    .slot_kind  (slot_kind),
    .slot_end   (slot_end),
    .track      (slot_track)
  );

  // half-cycle phase reference
  logic trk_toggle;

  always_ff @(posedge trk_clk) begin
    if (assemble_rst) trk_toggle <= 1'b0;
    else         trk_toggle <= ~trk_toggle;
  end

  // The elastic buffer takes one entry per track cycle while the lanes are
  // locked and for 15 cycles after a lane unlocks. The out side then finds it
  // empty and starts again at its fixed occupancy once the lanes lock, which
  // re-centres the buffer after every realignment. The tail entries hold no
  // slot, because the assembler flushes when a lane unlocks, and they keep
  // the buffer level steady while the last slots are read and stamped.
  logic       writing;

  trk_write_hold write_window (.clk(trk_clk), .rst(trk_rst), .locked(&lane_locked), .writing);

  // elastic buffer entries
  typedef struct packed {
    logic        aligned;
    logic        aligned_track;
    logic [1:0]  kind;
    logic [1:0]  slot_end;
    logic [95:0] track;
  } entry_t;

  entry_t      wr_entry;
  entry_t      rd_entry;
  logic        rd_valid;
  logic [4:0]  rd_level;
  logic        reading;
  logic        wr_full, wr_stop;
  logic [4:0]  wr_level;

  // Whether the out side takes the slot is decided in the track clock and
  // written beside it, so take is one LUT of registers in front of the job
  // FIFO's write enable.
  assign wr_entry = {trk_slot_aligned, trk_slot_aligned && slot_valid && slot_kind == KIND_TRACK,
                     slot_valid ? slot_kind : KIND_NONE, slot_end, slot_track};

  async_fifo #(.WIDTH($bits(entry_t)), .DEPTH_LOG2(4)) elastic (
    .wr_clk   (trk_clk),
    .wr_rst   (trk_rst),
    .wr_en    (writing),
    .wr_data  (wr_entry),
    .wr_full  (wr_full),
    .wr_stop  (wr_stop),
    .wr_count (wr_level),
    .rd_clk   (out_clk),
    .rd_rst   (elastic_rd_rst),
    .rd_en    (reading),
    .rd_data  (rd_entry),
    .rd_valid (rd_valid),
    .rd_count (rd_level)
  );

  // ---------------------------------------------------------------- out clock

  // crossing count and cycle within ten (one track slot)
  logic [5:0] crossing;
  logic [5:0] crossing_next;
  logic [5:0] crossing_after;
  logic [3:0] cycle10;

  always_ff @(posedge out_clk) begin
    if (stamp_rst) begin
      crossing       <= '0;
      crossing_next  <= 6'd1;
      crossing_after <= 6'd2;
      cycle10        <= '0;
    end else begin
      if (out_phase == 2'd2) begin
        crossing       <= crossing_next;
        crossing_next  <= crossing_after;
        crossing_after <= crossing_after + 6'd1;
      end
      cycle10 <= (cycle10 == 4'd9) ? 4'd0 : cycle10 + 4'd1;
    end
  end

  // The track clock edge is located to half an out cycle by sampling its
  // toggle on both out clock edges. Both samplers are synchronizers. The
  // falling-edge sampler has half an out cycle and reads a copy of the
  // toggle of its own, kept inverted so that synthesis cannot merge it with
  // the toggle, so that the copy can sit by the sampler (with the toggle
  // shared, one placement put 4.69 ns between the two).
  // The falling-edge sampler is two falling-edge flip-flops, and only the
  // second meets the rising edge, half a cycle later: with one, the sample
  // sat by the toggle copy and reached the rising-edge register over a
  // 3.47 ns net and an inverter, 0.098 ns short of the half cycle (one seed
  // of the forty-third run). The second sample stands where the first
  // rising-edge stage stood, so the comparison reads the same instants.
  logic [2:0] rise_sample;
  logic       trk_toggle_n;
  logic       fall_sample_n, fall_second_n;
  logic       fall_moved_n;
  logic       first_half;

  reg_copy #(.W(1)) trk_toggle_fall (.clk(trk_clk), .d(assemble_rst ? 1'b1 : !trk_toggle_n), .q(trk_toggle_n));

`ifndef SYNTHESIS
  logic toggle_checks;

  initial toggle_checks = 1'b0;

  always @(posedge trk_clk) begin
    if (assemble_rst === 1'b1) toggle_checks <= 1'b1;
    if (toggle_checks && trk_toggle_n !== !trk_toggle)
      $error("out path: the falling-edge sampler's toggle copy differs from the toggle");
  end
`endif

  always_ff @(negedge out_clk) begin
    fall_sample_n <= trk_toggle_n;
    fall_second_n <= fall_sample_n;
  end

  always_ff @(posedge out_clk) begin
    rise_sample  <= {rise_sample[1:0], trk_toggle};
    fall_moved_n <= fall_second_n;
    first_half   <= rise_sample[2] == fall_moved_n;
  end

`ifndef SYNTHESIS
  // The same flag from the earlier chain: one falling-edge sample, then two
  // rising-edge stages. The two chains start from different register
  // contents, so they are compared once four rising edges have passed
  // since the checks began.
  logic [1:0] direct_moved;
  logic       direct_first_half;
  logic [2:0] edges_checked;

  initial edges_checked = '0;

  always @(posedge out_clk) begin
    direct_moved      <= {direct_moved[0], !fall_sample_n};
    direct_first_half <= rise_sample[2] != direct_moved[1];
    if (toggle_checks && edges_checked != 3'd4) edges_checked <= edges_checked + 3'd1;
    if (edges_checked == 3'd4 && direct_first_half !== first_half)
      $error("out path: the edge flag from two falling-edge samples differs from the earlier chain's");
  end
`endif

  // Buffer read at fixed occupancy. The flag steady is reading with settle
  // at 3, registered from the same conditions a cycle ahead.
  logic       present;
  logic [1:0] settle;
  logic       steady;

  assign present = steady && rd_valid;

  always_ff @(posedge out_clk) begin
    if (stamp_rst) begin
      reading <= 1'b0;
      settle  <= '0;
      steady  <= 1'b0;
    end else begin
      steady <= reading && rd_valid && settle[1];
      if (!reading) begin
        reading <= (rd_level >= 5'(READ_LEVEL));
        settle  <= '0;
      end else if (!rd_valid) begin
        reading <= 1'b0;
      end else if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge out_clk)
    if (!stamp_rst && steady != (reading && settle == 2'd3)) $error("steady out of step with the buffer read");
`endif

  // Arrival stamp. While the buffer is read every cycle, the entry read in
  // cycle k was written in out cycle k-1-L for the level L sampled in any of
  // the cycles before, so the stamp is prepared over two cycles from the level
  // three cycles back, for both places of the slot end, and picked in cycle k.
  logic [4:0] level;
  logic [1:0] phase_k;
  logic [5:0] back [2];
  logic [5:0] base [2];
  logic       late_edge;

  assign phase_k = (out_phase == 2'd0) ? 2'd2 : out_phase - 2'd1;

  // floor((phase - 1 - level - TRK_PIPE - late) / 3) + PRIM_LATENCY, as a table
  function automatic logic [5:0] slot_offset(input int phase, input int fill, input int late);
    int value;
    value = phase - 1 - fill - TRK_PIPE - late;
    return 6'(((value + 60) / 3) - 20 + PRIM_LATENCY);
  endfunction

  logic [5:0] offset_table [4][32][2];

  always_comb
    for (int p = 0; p < 4; p++)
      for (int f = 0; f < 32; f++)
        for (int l = 0; l < 2; l++) offset_table[p][f][l] = slot_offset(p, f, l);

  always_ff @(posedge out_clk) begin
    level <= rd_level;
    for (int late = 0; late < 2; late++) begin
      back[late] <= offset_table[phase_k][level][late];
      base[late] <= ((out_phase == 2'd2) ? crossing_next : crossing) + back[late];
    end
  end

  always_comb begin
    case (rd_entry.slot_end)
      2'd0:    late_edge = 1'b0;
      2'd3:    late_edge = 1'b1;
      default: late_edge = first_half;
    endcase
  end

  logic        take;
  logic [5:0]  take_slot;
  logic        reserve;
  logic [5:0]  reserve_slot;
  logic [19:0] reserve_tag;

  assign take      = present && rd_entry.aligned_track;
  assign take_slot = base[late_edge];

  always_ff @(posedge out_clk) begin
    if (stamp_rst) reserve <= 1'b0;
    else         reserve <= take;
    reserve_slot <= take_slot;
    reserve_tag  <= rd_entry.track[95:76];
  end

  // inverted copies for the slot table's row read
  logic       reserve_row_n;
  logic [5:0] reserve_row_slot_n;

  reg_copy #(.W(7)) reserve_copy (
    .clk(out_clk),
    .d  ({!(take && !stamp_rst), ~take_slot}),
    .q  ({reserve_row_n, reserve_row_slot_n})
  );

  // read phase: out cycle of the slot's write, modulo ten
  logic [3:0] read_phase;
  logic [3:0] slot_phase;
  logic       phase_known;
  logic       result_late;

  logic [3:0] modulo_ten [32];

  always_comb
    for (int i = 0; i < 32; i++) modulo_ten[i] = 4'(i % 10);

  always_ff @(posedge out_clk) slot_phase <= modulo_ten[5'd20 + 5'(cycle10) - level];

  function automatic logic [15:0] bump(input logic [15:0] value, input logic event_now);
    return (event_now && value != 16'hFFFF) ? value + 16'd1 : value;
  endfunction

  always_ff @(posedge out_clk) begin
    if (stamp_rst) begin
      trk_aligned   <= 1'b0;
      trk_dropped   <= '0;
      late_results  <= '0;
      phase_changes <= '0;
      phase_known   <= 1'b0;
      read_phase    <= '0;
    end else begin
      trk_aligned  <= present && rd_entry.aligned;
      trk_dropped  <= bump(trk_dropped, present && rd_entry.aligned && rd_entry.kind == KIND_DROP);
      late_results <= bump(late_results, result_late);
      if (present && rd_entry.aligned && rd_entry.kind != KIND_NONE) begin
        phase_known   <= 1'b1;
        read_phase    <= slot_phase;
        phase_changes <= bump(phase_changes, phase_known && slot_phase != read_phase);
      end
    end
  end

  // slot table and serializer
  logic    result_valid;
  result_t result;

  out_slots slots (
    .clk          (out_clk),
    .rst          (slots_rst),
    .phase        (out_phase),
    .bx           (out_bx),
    .crossing_next(crossing_next),
    .crossing_after(crossing_after),
    .reserve      (reserve),
    .reserve_slot (reserve_slot),
    .reserve_tag  (reserve_tag),
    .reserve_row_n(reserve_row_n),
    .reserve_row_slot_n(reserve_row_slot_n),
    .result_valid (result_valid),
    .result       (result),
    .result_late  (result_late),
    .sent_result  (sent_result),
    .sent_timed_out(sent_timed_out),
    .out_d        (out_d),
    .sent_valid   (sent_valid),
    .sent_frame   (sent_frame)
  );

  // ---------------------------------------------------------------- match clock

  // Figures for the engine budget, from the cell models without routing
  // delay. job_valid is set at most 10.9 match cycles after the slot's last
  // bit at the pins: t1 up to 7/8 of an out cycle after it, the read 10 out
  // cycles after t1, the job FIFO write one cycle later and three match
  // edges to job_valid. A result is sent if res_valid is taken at least
  // 66.7 ns (5.33 match cycles) before its output crossing starts: three out
  // edges to the slot check and two more to the write, which must precede
  // the read of the slot in the second cycle of the crossing before.

  trk_job_t   job_in;
  logic       job_full, job_stop;
  logic [3:0] job_level_out;
  logic [3:0] job_level_in;

  assign job_in = {take_slot, rd_entry.track};

  async_fifo #(.WIDTH($bits(trk_job_t)), .DEPTH_LOG2(3)) job_fifo (
    .wr_clk   (out_clk),
    .wr_rst   (out_rst),
    .wr_en    (take),
    .wr_data  (job_in),
    .wr_full  (job_full),
    .wr_stop  (job_stop),
    .wr_count (job_level_out),
    .rd_clk   (clk),
    .rd_rst   (job_rd_rst),
    .rd_en    (job_ready),
    .rd_data  (job),
    .rd_valid (job_valid),
    .rd_count (job_level_in)
  );

  logic       res_full, res_stop;
  logic [3:0] res_level_in;
  logic [3:0] res_level_out;

  async_fifo #(.WIDTH($bits(result_t)), .DEPTH_LOG2(3)) result_fifo (
    .wr_clk   (clk),
    .wr_rst   (result_wr_rst),
    .wr_en    (res_valid),
    .wr_data  (res),
    .wr_full  (res_full),
    .wr_stop  (res_stop),
    .wr_count (res_level_in),
    .rd_clk   (out_clk),
    .rd_rst   (result_rd_rst),
    .rd_en    (1'b1),
    .rd_data  (result),
    .rd_valid (result_valid),
    .rd_count (res_level_out)
  );

  assign trk_lanes_locked = lane_locked;
  assign trk_deskewed     = trk_slot_aligned;
  assign trk_level        = wr_level;
  assign trk_read_phase   = read_phase;
  assign track_stamped    = reserve;

  logic unused;
  assign unused = ^{wr_full, wr_stop, job_full, job_stop, job_level_out, job_level_in,
                    res_full, res_stop, res_level_in, res_level_out};

endmodule
