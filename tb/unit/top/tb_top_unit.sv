// Directed tests of the top level's clocks, resets, timing block and out phase
`timescale 1ps/1ps
module tb_top_unit;
  import tb_pkg::encode_8b10b;
  import tb_pkg::crc8_step;
  import tb_pkg::crc8_frame;
  import tb_pkg::crc4_message;
  import tb_pkg::track_lane_word;

  localparam real CROSSING = 25000.0;
  localparam real BIT      = 25000.0 / 12.0;
  localparam real SLOT     = 40.0 * BIT;
  localparam real TRACK_PHASE = 20833.0;
  localparam int  LATENCY  = 32;

  string test_name;
  int    failures = 0;
  string first_failure = "";
  int    end_crossing = 1000;

  function automatic void fail(input string reason);
    if (failures == 0) first_failure = reason;
    failures++;
    if (failures <= 20) $display("tb: %0t ps: %s", $time, reason);
  endfunction

  function automatic longint crossing_of(input real t);
    return longint'($floor(t / CROSSING));
  endfunction

  // ---------------------------------------------------------------- board

  logic        bx_clk = 1'b0;
  logic        ttc_data = 1'b0;
  logic        hitl_clk = 1'b0, hitr_clk = 1'b0, trk_clk = 1'b0;
  logic [7:0]  hitl_data = '0, hitr_data = '0;
  logic [2:0]  trk_data = '0;
  logic [4:0]  out_data;
  logic        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld;
  logic [18:0] sram_addr;
  logic [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;
  logic        eth_clk25 = 1'b0;
  logic        eth_rxc = 1'b0;
  logic        eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0]  eth_txd;
  wire         eth_mdio;

  pullup sram_dq_pullup [35:0] (sram_dq);
  pullup eth_mdio_pullup (eth_mdio);

  trg_top board (
    .bx_clk      (bx_clk),
    .ttc_data    (ttc_data),
    .hitl_clk    (hitl_clk),
    .hitl_data   (hitl_data),
    .hitr_clk    (hitr_clk),
    .hitr_data   (hitr_data),
    .trk_clk     (trk_clk),
    .trk_data    (trk_data),
    .out_data    (out_data),
    .sram_clk    (sram_clk),
    .sram_addr   (sram_addr),
    .sram_dq     (sram_dq),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_bw_n   (sram_bw_n),
    .eth_clk25   (eth_clk25),
    .eth_txc     (eth_txc),
    .eth_txd     (eth_txd),
    .eth_tx_ctl  (eth_tx_ctl),
    .eth_rxc     (eth_rxc),
    .eth_rxd     (4'h0),
    .eth_rx_ctl  (1'b0),
    .eth_mdc     (eth_mdc),
    .eth_mdio    (eth_mdio),
    .eth_rst_n   (eth_rst_n),
    .eth_int_n   (1'b1)
  );

  // ---------------------------------------------------------------- clocks

  always #20000 eth_clk25 = ~eth_clk25;
  always #4000 eth_rxc = ~eth_rxc;

  initial begin
    forever begin
      bx_clk = 1'b1;
      #12500;
      bx_clk = 1'b0;
      #12500;
    end
  end

  // ---------------------------------------------------------------- timing system

  // The timing system's count is zero at crossing count_zero. A test moves
  // count_zero to model a restart of the count.
  longint count_zero = 500;
  longint markers [$];

  function automatic logic [11:0] system_count(input longint index);
    return 12'(index - count_zero);
  endfunction

  initial begin
    logic [3:0] nibble;
    logic [3:0] message [5];
    longint sent_until = -1;
    message[0] = 4'hC;
    message[1] = 4'h0;
    message[2] = 4'h0;
    message[3] = 4'h0;
    message[4] = crc4_message(16'hC000);
    for (longint index = 0; ; index++) begin
      nibble = 4'h0;
      foreach (markers[m])
        if (index >= markers[m] && index < markers[m] + 5) nibble = message[index - markers[m]];
      for (int b = 3; b >= 0; b--) begin
        #(real'(index) * CROSSING + real'(3 - b) * CROSSING / 4.0 - $realtime);
        ttc_data = nibble[b];
      end
    end
  end

  // ---------------------------------------------------------------- hit lanes

  // Every lane sends idle words back to back, each carrying the timing
  // system's count of the crossing in which it starts. The forwarded clock
  // toggles in the middle of each bit and rises in even bits.
  bit left_dead = 0;

  function automatic logic [39:0] idle_word(input logic [11:0] current, inout logic rd);
    logic [31:0] word;
    logic [7:0]  crc;
    logic [10:0] code;
    logic [39:0] line;
    logic [15:0] body;
    body = {4'h0, current};
    crc = 8'h00;
    for (int i = 15; i >= 0; i--) crc = crc8_step(crc, body[i]);
    word = {8'hBC, 4'h0, current[11:8], current[7:0], crc};
    for (int s = 0; s < 4; s++) begin
      code = encode_8b10b(word[31 - 8*s -: 8], s == 0, rd);
      rd = code[10];
      line[39 - 10*s -: 10] = code[9:0];
    end
    return line;
  endfunction

  task automatic drive_hit_side(input int side, input real phase);
    logic [39:0] word;
    logic rd;
    longint n;
    real t;
    bit dead;
    rd = 1'b0;
    word = '0;
    for (n = 0; ; n++) begin
      t = phase + real'(n) * BIT;
      if (n % 40 == 0) word = idle_word(system_count(crossing_of(t)), rd);
      dead = (side == 0) && left_dead;
      #(t - $realtime);
      if (side == 0) hitl_data = dead ? 8'h00 : {8{word[39 - n % 40]}};
      else           hitr_data = {8{word[39 - n % 40]}};
      #(BIT / 2.0);
      if (side == 0) hitl_clk = dead ? 1'b0 : (n % 2 == 0);
      else           hitr_clk = (n % 2 == 0);
    end
  endtask

  initial drive_hit_side(0, 3100.0);
  initial drive_hit_side(1, 11700.0);

  // ---------------------------------------------------------------- track link

  typedef struct {
    longint     slot;
    longint     arrival;
    logic [11:0] bx;
    logic [7:0] id;
    int         seen;
    longint     pin;
    bit         timed_out;
    bit         may_miss;
  } track_record_t;

  track_record_t tracks [$];
  int            track_of_slot [longint];
  logic [7:0]    next_id = 8'd1;

  function automatic real slot_end(input longint slot);
    return TRACK_PHASE + real'(slot + 1) * SLOT;
  endfunction

  function automatic longint slot_arrival(input longint slot);
    return crossing_of(TRACK_PHASE + real'(slot + 1) * SLOT);
  endfunction

  // tracks on every stride-th slot whose arrival lies in [first, last]
  function automatic void plan_tracks(input longint first, input longint last, input int stride);
    longint slot;
    track_record_t record;
    slot = longint'($floor((real'(first) * CROSSING - TRACK_PHASE) / SLOT)) - 1;
    for (; slot_arrival(slot) <= last; slot++) begin
      if (slot_arrival(slot) < first || slot % stride != 0 || track_of_slot.exists(slot)) continue;
      record.slot = slot;
      record.arrival = slot_arrival(slot);
      record.bx = system_count(record.arrival) - 12'd60;
      record.id = next_id;
      record.seen = 0;
      record.pin = 0;
      record.timed_out = 0;
      record.may_miss = 0;
      next_id++;
      track_of_slot[slot] = tracks.size();
      tracks.push_back(record);
    end
  endfunction

  function automatic logic [95:0] track_bits(input track_record_t record);
    return {record.bx, record.id, 12'd0, 12'd800, 10'd240, 10'd0, 10'd0, 22'd0};
  endfunction

  initial begin
    logic [39:0] words [3];
    logic [95:0] track;
    longint slot;
    real t;
    for (longint n = 0; ; n++) begin
      slot = n / 40;
      if (n % 40 == 0) begin
        if (track_of_slot.exists(slot)) begin
          track = track_bits(tracks[track_of_slot[slot]]);
          for (int lane = 0; lane < 3; lane++) words[lane] = track_lane_word(1, track[95 - 32*lane -: 32]);
        end else begin
          for (int lane = 0; lane < 3; lane++) words[lane] = track_lane_word(0, {12'hB5C, 4'(lane), 16'(slot)});
        end
      end
      t = TRACK_PHASE + real'(n) * BIT;
      #(t - $realtime);
      for (int lane = 0; lane < 3; lane++) trk_data[lane] = words[lane][39 - n % 40];
      #(BIT / 2.0);
      trk_clk = (n % 2 == 0);
    end
  end

  // ---------------------------------------------------------------- output link receiver

  // The bit grid follows the latest edge on any lane and each bit is sampled
  // in its middle. Three good idle frames a crossing apart give the frame
  // alignment, two bad frames in a row drop it.
  typedef struct {
    longint      pin;
    real         offset;
    logic [59:0] frame;
  } frame_record_t;

  frame_record_t frames [$];
  real    grid_ref;
  bit     grid_valid = 0;
  bit     locked = 0;
  int     align;
  int     candidates = 0;
  int     bad_in_row = 0;
  longint bit_count = 0;
  longint candidate_bit;
  real    sample_time [16];
  logic [11:0] lane_bits [5];

  always @(out_data) begin
    grid_ref = $realtime;
    grid_valid = 1;
  end

  function automatic logic [59:0] current_frame();
    return {lane_bits[0], lane_bits[1], lane_bits[2], lane_bits[3], lane_bits[4]};
  endfunction

  function automatic bit good_crc(input logic [59:0] frame);
    return frame[7:0] == crc8_frame(frame);
  endfunction

  function automatic bit good_idle(input logic [59:0] frame);
    return frame[59:56] == 4'h5 && frame[43:8] == '0 && good_crc(frame);
  endfunction

  task automatic take_frame();
    frame_record_t record;
    real first_bit;
    first_bit = sample_time[(bit_count - 11) % 16] - BIT / 2.0;
    record.pin = longint'($floor((first_bit + BIT / 2.0) / CROSSING));
    record.offset = first_bit - real'(record.pin) * CROSSING;
    record.frame = current_frame();
    frames.push_back(record);
    if (!good_crc(record.frame) || (record.frame[59:56] != 4'h5 && record.frame[59:56] != 4'hA)) begin
      bad_in_row++;
      if (bad_in_row == 2) begin
        locked = 0;
        candidates = 0;
      end
    end else begin
      bad_in_row = 0;
    end
  endtask

  initial begin
    real next, steps;
    wait (grid_valid);
    forever begin
      steps = $floor(($realtime - grid_ref) / BIT - 0.5) + 1.0;
      next = grid_ref + (steps + 0.5) * BIT;
      if (next < $realtime + 1.0) next = next + BIT;
      #(next - $realtime);
      bit_count++;
      sample_time[bit_count % 16] = $realtime;
      for (int lane = 0; lane < 5; lane++) lane_bits[lane] = {lane_bits[lane][10:0], out_data[lane]};
      if (!locked) begin
        if (good_idle(current_frame())) begin
          if (candidates > 0 && bit_count == candidate_bit + 12) candidates++;
          else candidates = 1;
          candidate_bit = bit_count;
          if (candidates == 3) begin
            locked = 1;
            bad_in_row = 0;
            align = int'(bit_count % 12);
            take_frame();
          end
        end
      end else if (bit_count % 12 == align) begin
        take_frame();
      end
    end
  end

  // ---------------------------------------------------------------- frame checks

  // Every primitive must belong to a planned track and leave exactly 32
  // crossings after its arrival. Idle frames are checked against the
  // crossing number that expected_idle gives.
  real reference_offset;
  bit  reference_set = 0;
  int  idle_frames = 0;
  int  idle_wrong = 0;
  int  primitives = 0;
  int  timed_out_frames = 0;
  int  frames_checked = 0;

  function automatic int find_track(input logic [11:0] bx, input logic [7:0] id);
    foreach (tracks[i]) if (tracks[i].bx == bx && tracks[i].id == id) return i;
    return -1;
  endfunction

  // idle crossing expected at a pin crossing, or -1 where either is allowed
  longint settle_from = 520;
  longint correction_at = -1;
  longint old_zero = 500;

  function automatic int expected_idle(input longint pin);
    if (pin < settle_from) return -1;
    if (correction_at >= 0 && pin >= correction_at) begin
      if (pin < correction_at + 16) return -1;
      return int'(system_count(pin));
    end
    return int'(12'(pin - old_zero));
  endfunction

  // One good frame per crossing, except in a gap a test allows
  longint last_pin = -1;
  longint gap_from = -1;
  longint gap_to = -1;

  task automatic check_frames();
    frame_record_t record;
    int index, expected;
    while (frames.size() > 0) begin
      record = frames.pop_front();
      if (!good_crc(record.frame) || (record.frame[59:56] != 4'h5 && record.frame[59:56] != 4'hA)) continue;
      frames_checked++;
      if (last_pin >= 0 && record.pin != last_pin + 1 && !(last_pin + 1 >= gap_from && record.pin - 1 <= gap_to))
        fail($sformatf("no good frame from crossing %0d to %0d", last_pin + 1, record.pin - 1));
      last_pin = record.pin;
      if (!reference_set) begin
        reference_offset = record.offset;
        reference_set = 1;
        $display("tb: first frame in crossing %0d, %.0f ps after its start", record.pin, record.offset);
      end else if (record.offset > reference_offset + 100.0 || record.offset < reference_offset - 100.0) begin
        fail($sformatf("frame in crossing %0d starts %.0f ps after the crossing start, first frames %.0f ps",
                       record.pin, record.offset, reference_offset));
        reference_offset = record.offset;
      end
      if (record.frame[59:56] == 4'h5) begin
        idle_frames++;
        expected = expected_idle(record.pin);
        if (expected >= 0 && record.frame[55:44] != 12'(expected)) begin
          idle_wrong++;
          if (idle_wrong <= 3)
            fail($sformatf("idle frame in crossing %0d carries %0d, expected %0d", record.pin,
                           record.frame[55:44], expected));
        end
      end else begin
        index = find_track(record.frame[55:44], record.frame[43:36]);
        if (index < 0) begin
          fail($sformatf("primitive %h in crossing %0d matches no track", record.frame, record.pin));
          continue;
        end
        tracks[index].seen++;
        tracks[index].pin = record.pin;
        tracks[index].timed_out = record.frame[14];
        if (record.frame[14]) timed_out_frames++;
        else primitives++;
        if (tracks[index].seen > 1)
          fail($sformatf("second primitive for track %h in crossing %0d", tracks[index].id, record.pin));
        if (record.pin - tracks[index].arrival != LATENCY)
          fail($sformatf("track %h arrival %0d: primitive in crossing %0d, latency %0d", tracks[index].id,
                         tracks[index].arrival, record.pin, record.pin - tracks[index].arrival));
      end
    end
  endtask

  // tracks due before the end must have been seen unless allowed to miss
  task automatic check_tracks_done(input longint last_crossing);
    int missing = 0;
    foreach (tracks[i]) begin
      if (tracks[i].arrival + LATENCY >= last_crossing || tracks[i].seen > 0 || tracks[i].may_miss) continue;
      missing++;
      if (missing <= 3)
        fail($sformatf("no primitive for track %h arrival %0d", tracks[i].id, tracks[i].arrival));
    end
  endtask

  task automatic wait_crossing(input longint index);
    if (real'(index) * CROSSING < $realtime) begin
      fail($sformatf("test ran past crossing %0d", index));
      return;
    end
    #(real'(index) * CROSSING - $realtime);
  endtask

  task automatic wait_match_edge();
    @(posedge board.clk_match);
    #1;
  endtask

  // ---------------------------------------------------------------- reset monitors

  // Reset lines of every domain, one bit each, and the ones a test expects
  // to move. Any other reset that rises while watch_resets is set fails.
  logic [8:0] resets;
  logic [8:0] resets_allowed = '0;
  bit         watch_resets = 0;
  string      reset_names [9] = '{"lock", "match", "sram", "out", "hitl", "hitr", "trk", "aux", "eth"};

  assign resets = {board.eth_rst, board.aux_rst, board.trk_rst, board.hitr_rst, board.hitl_rst, board.out_rst,
                   board.sram_rst, board.match_rst, board.lock_rst};

  always @(resets) begin
    if (watch_resets)
      for (int i = 0; i < 9; i++)
        if (resets[i] === 1'b1 && !resets_allowed[i]) fail($sformatf("%s reset asserted", reset_names[i]));
  end

  // No port takes a transfer while the logic behind it is in reset.
  int transfers_in_reset = 0;

  function automatic void transfer_in_reset(input string port);
    transfers_in_reset++;
    if (transfers_in_reset <= 3) fail($sformatf("%s takes a transfer in reset", port));
  endfunction

  always @(posedge board.clk_match) begin
    if (board.match_rst) begin
      if (board.job_valid && board.job_ready) transfer_in_reset("job port");
      if (board.res_valid) transfer_in_reset("result port");
      if (|(board.bank_req_valid & board.bank_req_ready)) transfer_in_reset("bank request port");
      if (|(board.bank_ret_valid & board.bank_ret_ready)) transfer_in_reset("bank return port");
    end
  end

  always @(posedge board.out_clk) begin
    if (board.out_rst) begin
      if (board.output_path.job_fifo.wr_en && !board.output_path.job_fifo.wr_full)
        transfer_in_reset("job FIFO write");
      if (board.output_path.result_fifo.rd_valid) transfer_in_reset("result FIFO read");
      if (board.output_path.reading && board.output_path.rd_valid) transfer_in_reset("track buffer read");
    end
  end

  always @(posedge board.clk_sram) begin
    if ((board.sram_rst || board.rec_rst) && board.rec_valid && board.rec_ready) transfer_in_reset("record port");
  end

  always @(posedge board.trk_clk_div) begin
    if (board.trk_rst && !board.output_path.elastic.wr_full) transfer_in_reset("track buffer write");
  end

  always @(posedge board.hitl_clk_div) begin
    if (board.hitl_rst && board.hits.g_lane[0].fifo_wr && !board.hits.g_lane[0].fifo_full)
      transfer_in_reset("left lane 0 FIFO write");
  end

  always @(posedge board.hitr_clk_div) begin
    if (board.hitr_rst && board.hits.g_lane[8].fifo_wr && !board.hits.g_lane[8].fifo_full)
      transfer_in_reset("right lane 0 FIFO write");
  end

  // A FIFO write side whose reset has ended must take a word in its first
  // cycle, sampled at the edge that ends that cycle.
  int first_cycle_checks = 0;

  task automatic ready_after(input string port, input bit full);
    first_cycle_checks++;
    if (full) fail($sformatf("%s not ready in the first cycle after its reset", port));
  endtask

  always @(negedge board.trk_rst) begin
    @(posedge board.trk_clk_div);
    if (watch_resets) ready_after("track buffer write", board.output_path.elastic.wr_full);
  end

  always @(negedge board.out_rst) begin
    @(posedge board.out_clk);
    if (watch_resets) ready_after("job FIFO write", board.output_path.job_fifo.wr_full);
  end

  always @(negedge board.hitl_rst) begin
    @(posedge board.hitl_clk_div);
    if (watch_resets) ready_after("left lane 0 FIFO write", board.hits.g_lane[0].fifo_full);
  end

  always @(negedge board.hitr_rst) begin
    @(posedge board.hitr_clk_div);
    if (watch_resets) ready_after("right lane 0 FIFO write", board.hits.g_lane[8].fifo_full);
  end

  // handshakes in the first match cycle after a forced reset ends
  task automatic report_first_cycle(input string domain);
    $display("tb: first match cycle after the %s reset: job %0d/%0d result %0d bank requests %h/%h", domain,
             board.job_valid, board.job_ready, board.res_valid, board.bank_req_valid, board.bank_req_ready);
  endtask

  // ---------------------------------------------------------------- tests

  task automatic start_board();
    markers.push_back(500);
    wait_crossing(480);
    if (board.lock_rst !== 1'b0) fail("crossing PLL domains still in reset at crossing 480");
  endtask

  // out_phase_retry
  // After a normal start the phase check is made to fail once, which starts
  // the out sequence again. In the next two attempts the divider is held for
  // one extra 240 MHz cycle just after the edge clock restarts (a rising
  // ALIGNWD at the CLKDIVF model). Its CDIVX then has exactly the edges it
  // would have had if the divider had been released on the next edge clock
  // cycle, which is the other of the two phases a real divider can start on.
  task automatic out_phase_retry();
    int restarts_before, slips;
    real offset_before;
    longint lost_at;
    end_crossing = 1100;
    start_board();
    wait_crossing(600);
    check_frames();
    if (!reference_set) begin
      fail("no frames after a normal start");
      return;
    end
    offset_before = reference_offset;
    restarts_before = int'(board.out_restarts);
    if (restarts_before != 0) fail($sformatf("%0d out restarts in a normal start", restarts_before));

    // phase reported lost for a few cycles
    lost_at = crossing_of($realtime);
    gap_from = lost_at;
    gap_to = lost_at + 400;
    force board.out_phase_ok = 1'b0;
    repeat (6) wait_match_edge();
    release board.out_phase_ok;

    slips = 0;
    while (slips < 2) begin
      wait (board.out_reset.state == 3'd4);
      #20000;
      force board.out_link.divider.ALIGNWD = 1'b1;
      #20000;
      force board.out_link.divider.ALIGNWD = 1'b0;
      slips++;
      wait (board.out_reset.state != 3'd4);
      if (board.out_reset.state != 3'd0) fail($sformatf("attempt %0d with a slipped divider released", slips));
    end
    wait (board.out_reset.state == 3'd5);
    $display("tb: out domain released in crossing %0d, restarts %0d", crossing_of($realtime),
             board.out_restarts);
    if (int'(board.out_restarts) - restarts_before != 3)
      fail($sformatf("restart counter moved by %0d, expected 3", int'(board.out_restarts) - restarts_before));
    settle_from = crossing_of($realtime) + 4;
    wait_crossing(end_crossing - 10);
    check_frames();
    if (reference_offset != offset_before)
      fail($sformatf("frame offset %.0f ps after the retries, %.0f ps before", reference_offset, offset_before));
    if (frames_checked < 300) fail($sformatf("only %0d good frames", frames_checked));
    $display("tb: phase lost at crossing %0d, frame offset %.0f ps", lost_at, reference_offset);
  endtask

  // marker_correction
  task automatic marker_correction();
    longint jump;
    bit toggle_before;
    end_crossing = 6000;
    jump = 1700;
    markers.push_back(1100);
    markers.push_back(jump);
    markers.push_back(jump + 4096);
    plan_tracks(jump + 4096 - 60, jump + 4096 + 60, 1);
    start_board();
    wait_crossing(1100 + 10);
    check_frames();
    toggle_before = board.reload_toggle;
    $display("tb: copy mismatches before the correction: match %0d out %0d sram %0d", board.copy_mismatches,
             board.out_bx_mismatches, board.sram_bx_mismatches);
    if (board.marker_mismatches != 1) fail($sformatf("%0d marker mismatches after one bad marker",
                                                     board.marker_mismatches));

    // the count restarts: the timing system's zero moves to the jump
    wait_crossing(jump);
    count_zero = jump;
    wait_crossing(jump + 20);
    #(CROSSING / 2.0);
    if (board.reload_toggle != toggle_before) fail("copies reloaded after one disagreeing marker");
    if (board.master_bx != 12'(crossing_of($realtime) - old_zero))
      fail($sformatf("master count %0d after one disagreeing marker, expected %0d", board.master_bx,
                     12'(crossing_of($realtime) - old_zero)));
    check_frames();

    correction_at = jump + 4096;
    wait_crossing(jump + 4096 + 20);
    if (board.reload_toggle == toggle_before) fail("copies not reloaded after the correction");
    if (board.marker_mismatches != 3) fail($sformatf("%0d marker mismatches, expected 3", board.marker_mismatches));
    wait_match_edge();
    if (board.master_bx != system_count(crossing_of($realtime)))
      fail($sformatf("master %0d, timing system %0d", board.master_bx, system_count(crossing_of($realtime))));
    if (board.match_bx != board.master_bx) fail($sformatf("match copy %0d, master %0d", board.match_bx,
                                                          board.master_bx));
    if (board.out_bx != board.master_bx && board.out_bx != board.master_bx + 12'd1)
      fail($sformatf("out copy %0d, master %0d", board.out_bx, board.master_bx));
    if (board.sram_bx != board.master_bx && board.sram_bx != board.master_bx + 12'd1)
      fail($sformatf("sram copy %0d, master %0d", board.sram_bx, board.master_bx));
    wait_crossing(end_crossing - 5);
    check_frames();
    check_tracks_done(end_crossing - 6);
    $display("tb: copy mismatches after the correction: match %0d out %0d sram %0d", board.copy_mismatches, board.out_bx_mismatches,
             board.sram_bx_mismatches);
  endtask

  // domain_resets
  task automatic force_reset(input string domain, input longint from, input longint last_crossing);
    wait_crossing(from);
    wait_match_edge();
    case (domain)
      "out":   begin resets_allowed[3] = 1; force board.out_hold = 1'b1; end
      "trk":   begin resets_allowed[6] = 1; force board.trk_hold = 1'b1; end
      "hitl":  begin resets_allowed[4] = 1; force board.hitl_hold = 1'b1; end
      "hitr":  begin resets_allowed[5] = 1; force board.hitr_hold = 1'b1; end
      default: fail($sformatf("no forced reset for %s", domain));
    endcase
    wait_crossing(last_crossing);
    @(posedge board.clk_match);
    // A released variable keeps its forced value until the design next
    // writes it, and the sequencers leave their holds alone while running,
    // so each line is forced low before it is released.
    case (domain)
      "out":   begin force board.out_hold = 1'b0; release board.out_hold; end
      "trk":   begin force board.trk_hold = 1'b0; release board.trk_hold; end
      "hitl":  begin force board.hitl_hold = 1'b0; release board.hitl_hold; end
      "hitr":  begin force board.hitr_hold = 1'b0; release board.hitr_hold; end
      default: ;
    endcase
    @(posedge board.clk_match);
    #1;
    report_first_cycle(domain);
  endtask

  task automatic allow_missing(input longint first, input longint last);
    foreach (tracks[i])
      if (tracks[i].arrival >= first && tracks[i].arrival <= last) tracks[i].may_miss = 1;
  endtask

  // The track lanes hunt for their sync headers one bit every other word,
  // which takes up to 80 slots after the link leaves reset.
  task automatic wait_track_lock(output longint locked_at);
    wait (board.output_path.lane_locked == 3'b111 && board.trk_aligned);
    locked_at = crossing_of($realtime);
    $display("tb: track link aligned in crossing %0d", locked_at);
  endtask

  // Register requests go in at the request port of the register bus, where
  // the MAC will deliver them; the reply's status and data are read back from
  // its byte buffer.
  int request_seq = 1;

  task automatic register_request(input logic op, input logic [15:0] addr, input logic [31:0] data,
                                  output logic [7:0] status, output logic [31:0] value);
    @(posedge board.clk_eth);
    force board.rq_seq   = 16'(request_seq);
    force board.rq_op    = {7'd0, op};
    force board.rq_addr  = {16'd0, addr};
    force board.rq_data  = data;
    force board.rq_valid = 1'b1;
    @(posedge board.clk_eth);
    force board.rq_valid = 1'b0;
    request_seq++;
    for (int i = 0; i < 400 && !board.rp_valid; i++) @(posedge board.clk_eth);
    if (!board.rp_valid) begin
      fail($sformatf("no reply to the request for %h", addr));
      status = 8'hFF;
      return;
    end
    force board.rp_addr = 10'd4;
    repeat (2) @(posedge board.clk_eth);
    status = board.rp_byte;
    for (int b = 0; b < 4; b++) begin
      force board.rp_addr = 10'(10 + b);
      repeat (2) @(posedge board.clk_eth);
      value = {value[23:0], board.rp_byte};
    end
    force board.rp_done = 1'b1;
    @(posedge board.clk_eth);
    force board.rp_done = 1'b0;
  endtask

  // RESET_REQUEST for one domain; the reset starts 1,024 aux cycles later
  // and lasts 1,024 aux cycles, 1,638 crossings each.
  task automatic request_reset(input string domain, input int index, output longint rise, output longint fall);
    logic [7:0]  status;
    logic [31:0] value;
    longint      asked;
    asked = crossing_of($realtime);
    register_request(1, 16'h0002, 32'(1) << index, status, value);
    if (status != 0) fail($sformatf("RESET_REQUEST for %s: status %0d", domain, status));
    $display("tb: %s reset requested in crossing %0d", domain, asked);
    case (domain)
      "match": begin wait (board.match_rst); rise = crossing_of($realtime); wait (!board.match_rst); end
      default: begin wait (board.sram_rst);  rise = crossing_of($realtime); wait (!board.sram_rst);  end
    endcase
    fall = crossing_of($realtime);
    $display("tb: %s reset from crossing %0d to %0d", domain, rise, fall);
    // the request itself takes a few aux cycles to reach the aux domain
    if (rise - asked < 1636 || rise - asked > 1656)
      fail($sformatf("%s reset started %0d crossings after its request", domain, rise - asked));
    if (fall - rise < 1634 || fall - rise > 1642)
      fail($sformatf("%s reset lasted %0d crossings", domain, fall - rise));
  endtask

  // An access issued as soon as the bridge sees the domain out of reset
  task automatic access_after_reset(input string domain, input logic [15:0] addr, input logic [7:0] status_want,
                                    input logic [31:0] value_want);
    logic [7:0]  status;
    logic [31:0] value;
    case (domain)
      "match": while (board.register_bus.bus.g_domain[0].g_bridge.bridge.dom_in_reset) @(posedge board.clk_eth);
      default: while (board.register_bus.bus.g_domain[2].g_bridge.bridge.dom_in_reset) @(posedge board.clk_eth);
    endcase
    register_request(0, addr, 0, status, value);
    if (status != status_want || (status == 0 && value != value_want))
      fail($sformatf("first access after the %s reset: status %0d value %h", domain, status, value));
    else $display("tb: first access after the %s reset: status %0d value %h", domain, status, value);
  endtask

  task automatic domain_resets();
    longint base, out_release, realigned, match_rise, match_fall, sram_rise, sram_fall;
    real out_release_ps;
    int first_track;
    int primitives_before;
    logic [7:0]  status;
    logic [31:0] counts;
    start_board();
    wait_track_lock(base);
    // Three slots take ten crossings. The base is kept at 2 modulo 10, so
    // that the out reset, forced from base + 300 to base + 340, ends in a
    // crossing where a slot ends 4.2 ns after the release, whenever the
    // track link happens to lock.
    base = base + 20;
    base = base + (12 - base % 10) % 10;
    end_crossing = int'(base) + 6900;
    // Every slot carries a track up to the track link's reset. The lanes
    // then deskew on idle slots, so from there on every other slot is idle.
    plan_tracks(base, base + 690, 1);
    plan_tracks(base + 700, end_crossing - 40, 2);
    watch_resets = 1;

    // The match reset is requested first. While its request waits, the
    // out and link domains are reset by force.
    fork
      begin
        wait_crossing(base + 50);
        resets_allowed[1] = 1;
        request_reset("match", 0, match_rise, match_fall);
      end
      begin
        // Out domain. Tracks whose slot ends before out_rst falls may go
        // without a primitive, every later one must get its own.
        gap_from = base + 300;
        gap_to = base + 400;
        force_reset("out", base + 300, base + 340);
        wait (!board.out_rst);
        out_release_ps = $realtime;
        out_release = crossing_of($realtime);
        resets_allowed[3] = 0;
        $display("tb: out_rst released in crossing %0d at %.0f ps", out_release, out_release_ps);
        foreach (tracks[i])
          if (tracks[i].arrival >= base + 300 - LATENCY && slot_end(tracks[i].slot) < out_release_ps)
            tracks[i].may_miss = 1;
        first_track = -1;
        foreach (tracks[i])
          if (first_track < 0 && slot_end(tracks[i].slot) >= out_release_ps) first_track = i;
        if (first_track < 0 || slot_end(tracks[first_track].slot) > out_release_ps + 8333.0)
          fail("no track slot ends in the first out cycle after the out reset");

        // hit links
        force_reset("hitl", base + 450, base + 480);
        resets_allowed[4] = 0;
        force_reset("hitr", base + 550, base + 580);
        resets_allowed[5] = 0;
        wait_crossing(base + 640);
        if (board.lane_up !== 16'hFFFF) fail($sformatf("lanes up %h after the hit link resets", board.lane_up));

        // track link, which takes up to 80 slots to align again
        force_reset("trk", base + 700, base + 730);
        resets_allowed[6] = 0;
        wait_track_lock(realigned);
        allow_missing(base + 700, realigned + 1);
      end
    join

    // match domain: nothing of a track arriving in its reset has a result
    resets_allowed[1] = 0;
    wait_match_edge();
    report_first_cycle("match");
    access_after_reset("match", 16'h0308, 0, 32'd44);
    wait_crossing(match_fall + 80);
    check_frames();
    foreach (tracks[i])
      if (tracks[i].arrival >= match_rise + 2 && tracks[i].arrival < match_fall - 2 && tracks[i].seen > 0 &&
          !tracks[i].timed_out)
        fail($sformatf("track %h arriving in the match reset has a result", tracks[i].id));
    primitives_before = primitives;

    // sram domain, alone from its request on
    resets_allowed[2] = 1;
    request_reset("sram", 2, sram_rise, sram_fall);
    resets_allowed[2] = 0;
    access_after_reset("sram", 16'h0609, 0, 32'd19);
    wait_crossing(sram_fall + 20);
    if (board.sram_bx != board.master_bx && board.sram_bx != board.master_bx + 12'd1)
      fail($sformatf("sram copy %0d after its reset, master %0d", board.sram_bx, board.master_bx));

    // the aux domain counted each reset once
    register_request(0, 16'h0003, 0, status, counts);
    if (status != 0 || counts != 32'h0101_0101)
      fail($sformatf("RESET_COUNT_0 %h, status %0d", counts, status));

    wait_crossing(end_crossing - 5);
    check_frames();
    check_tracks_done(end_crossing - 6);
    if (primitives == primitives_before) fail("no primitive with a result after the match reset");
    if (board.phase_changes != 0) fail($sformatf("%0d read phase changes", board.phase_changes));
    if (first_cycle_checks != 4) fail($sformatf("%0d first-cycle checks, expected 4", first_cycle_checks));
    $display("tb: first track after the out reset: slot end %.0f ps after out_rst fell, primitive in crossing %0d",
             slot_end(tracks[first_track].slot) - out_release_ps, tracks[first_track].pin);
    foreach (tracks[i])
      if (tracks[i].seen == 0 && tracks[i].arrival + LATENCY < end_crossing - 6)
        $display("tb: track %h arrival %0d, slot end %.0f ps, has no primitive (allowed %0d)", tracks[i].id,
                 tracks[i].arrival, slot_end(tracks[i].slot), tracks[i].may_miss);
      else if (tracks[i].arrival >= out_release - 2 && tracks[i].arrival <= out_release + 2)
        $display("tb: track %h arrival %0d, slot end %.0f ps, primitive in crossing %0d", tracks[i].id,
                 tracks[i].arrival, slot_end(tracks[i].slot), tracks[i].pin);
  endtask

  // clock_loss
  task automatic clock_loss();
    real stopped_at, held_at;
    int realigns_before;
    longint base;
    start_board();
    wait_track_lock(base);
    base = base + 20;
    end_crossing = int'(base) + 400;
    plan_tracks(base, end_crossing - 40, 3);
    if (board.lane_up !== 16'hFFFF) fail($sformatf("lanes up %h before the loss", board.lane_up));
    if (board.hitl_hold) fail("left link held before the loss");
    realigns_before = int'(board.hitl_realigns);
    watch_resets = 1;
    resets_allowed[4] = 1;

    wait_crossing(base + 60);
    left_dead = 1;
    @(negedge hitl_clk);
    stopped_at = $realtime;
    fork
      begin
        wait (board.hitl_hold);
        held_at = $realtime;
      end
      #(20.0 * CROSSING);
    join_any
    disable fork;
    if (!board.hitl_hold) fail("left clock loss not seen within 20 crossings");
    else if (held_at - stopped_at > 16.0 * CROSSING)
      fail($sformatf("left clock loss seen after %.1f crossings", (held_at - stopped_at) / CROSSING));
    else $display("tb: left clock loss seen after %.1f crossings", (held_at - stopped_at) / CROSSING);
    wait_crossing(base + 80);
    if (board.lane_up[7:0] !== 8'h00) fail($sformatf("left lanes up %h while the clock is stopped", board.lane_up));
    if (board.lane_up[15:8] !== 8'hFF) fail($sformatf("right lanes up %h while the left clock is stopped",
                                                      board.lane_up));

    wait_crossing(base + 160);
    left_dead = 0;
    $display("tb: left clock back in crossing %0d", base + 160);
    wait_crossing(base + 260);
    if (board.hitl_hold) fail("left link still held 100 crossings after its clock returned");
    if (int'(board.hitl_realigns) != realigns_before + 1)
      fail($sformatf("left realignments %0d, expected %0d", board.hitl_realigns, realigns_before + 1));
    if (board.lane_up !== 16'hFFFF) fail($sformatf("lanes up %h after the left clock returned", board.lane_up));
    wait_crossing(end_crossing - 5);
    check_frames();
    check_tracks_done(end_crossing - 6);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) $fatal(1, "FAIL unknown no +test=<name>");
    case (test_name)
      "out_phase_retry":   out_phase_retry();
      "marker_correction": marker_correction();
      "domain_resets":     domain_resets();
      "clock_loss":        clock_loss();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (idle_frames == 0) fail("no idle frame");
    if (failures == 0)
      $display("PASS %s frames=%0d idle=%0d primitives=%0d timed_out=%0d tracks=%0d offset_ps=%.0f", test_name,
               frames_checked, idle_frames, primitives, timed_out_frames, tracks.size(), reference_offset);
    else
      $display("FAIL %s %s (%0d failures)", test_name, first_failure, failures);
    $finish;
  end

  // guard against a hang
  initial begin
    #(10000.0 * CROSSING);
    $display("FAIL %s time-out", test_name);
    $finish;
  end

endmodule
