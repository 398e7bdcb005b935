// Unit testbench of out_path: track lanes in, output link out, match side stand-in
`timescale 1ps/1ps
module tb_out_path;
  import trg_pkg::*;

  localparam real CROSSING_PS = 25000.0;
  localparam real OUT_PS      = CROSSING_PS / 3.0;
  localparam real BIT_PS      = CROSSING_PS / 12.0;
  localparam real MATCH_PS    = CROSSING_PS / 2.0;
  // first bit of a frame at the pins after the start of its crossing
  localparam real FRAME_DELAY_PS = OUT_PS + 2.0 * BIT_PS;
  // the arrival assumption: slot ends at least this far from out clock edges
  localparam real MARGIN_PS = 2000.0;
  // A result sampled by the match clock earlier than this before the start of
  // its output crossing is sent (first out edge after it at most 58.3 ns before).
  localparam real RESULT_LEAD_PS = 58333.0;

  // ---------------------------------------------------------------- options
  string test_name;
  real   track_phase_ps;
  real   drift_ppm;
  int    clock_odd;
  int    divider_phase;
  int    tracks_wanted;
  int    result_delay;
  int    seed;
  int    job_slack;
  int    lane_skew;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "phases";
    if (!$value$plusargs("phase=%f", track_phase_ps)) track_phase_ps = 3000.0;
    if (!$value$plusargs("ppm=%f", drift_ppm)) drift_ppm = 0.0;
    if (!$value$plusargs("odd=%d", clock_odd)) clock_odd = 0;
    if (!$value$plusargs("divider=%d", divider_phase)) divider_phase = 0;
    if (!$value$plusargs("tracks=%d", tracks_wanted)) tracks_wanted = 30;
    if (!$value$plusargs("delay=%d", result_delay)) result_delay = 20;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("job_slack=%d", job_slack)) job_slack = 0;
    if (!$value$plusargs("skew=%d", lane_skew)) lane_skew = 0;
    void'($urandom(seed));
  end

  // ---------------------------------------------------------------- DUT
  logic            trk_clk;
  logic            trk_rst = 1'b1;
  logic [2:0][3:0] trk_q;
  logic            out_clk = 1'b0;
  logic            out_eclk = 1'b0;
  logic            out_rst = 1'b1;
  logic [1:0]      out_phase = 2'd0;
  logic [11:0]     out_bx = '0;
  logic [4:0][3:0] out_d;
  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            job_valid;
  logic            job_ready = 1'b0;
  trk_job_t        job;
  logic            res_valid = 1'b0;
  result_t         res = '0;
  logic            trk_aligned;
  logic [15:0]     trk_dropped;
  logic [15:0]     late_results;
  logic [15:0]     phase_changes;
  logic [2:0]      trk_lanes_locked;
  logic            trk_deskewed, track_stamped, sent_result, sent_timed_out;
  logic [4:0]      trk_level;
  logic [3:0]      trk_read_phase;
  logic            sent_valid;
  logic [59:0]     sent_frame;

  out_path dut (.*);

  // ---------------------------------------------------------------- clocks
  // Crossing c starts at c * 25 ns. The out clock and its edge clock have a
  // rising edge at every crossing start; the match clock is offset by 3 ns.
  initial begin
    longint k = 0;
    forever begin
      real t;
      t = real'(k) * OUT_PS / 4.0;
      #(t - $realtime);
      out_eclk = (k % 2 == 0);
      if (k % 4 == 0) out_clk = 1'b1;
      if (k % 4 == 2) out_clk = 1'b0;
      k++;
    end
  end

  initial begin
    #3000;
    forever #(MATCH_PS / 2.0) clk = ~clk;
  end

  longint out_cycle = 0;

  always @(posedge out_clk) begin
    out_cycle <= out_cycle + 1;
    out_phase <= 2'(out_cycle % 3);
    out_bx    <= 12'(out_cycle / 3);
  end

  // ---------------------------------------------------------------- output link
  logic [4:0] out_pin;

  for (genvar k = 0; k < 5; k++) begin : g_oddr
    ODDRX2F oddr (.SCLK(out_clk), .ECLK(out_eclk), .RST(out_rst),
                  .D3(out_d[k][3]), .D2(out_d[k][2]), .D1(out_d[k][1]), .D0(out_d[k][0]),
                  .Q(out_pin[k]));
  end

  // ---------------------------------------------------------------- track link
  logic       trk_eclk = 1'b0;
  logic [2:0] trk_line = '0;
  logic       divider_rst = 1'b1;

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(trk_eclk), .RST(divider_rst), .ALIGNWD(1'b0), .CDIVX(trk_clk));

  for (genvar l = 0; l < 3; l++) begin : g_iddr
    IDDRX2F iddr (.D(trk_line[l]), .SCLK(trk_clk), .ECLK(trk_eclk), .RST(1'b0), .ALIGNWD(1'b0),
                  .Q3(trk_q[l][3]), .Q2(trk_q[l][2]), .Q1(trk_q[l][1]), .Q0(trk_q[l][0]));
  end

  // slots with tracks, bit errors and lane swaps; every other slot is idle
  logic [95:0] slot_track [longint];
  int          slot_error [longint];
  bit          link_stopped = 0;
  real         phase_step_ps = 0.0;

  function automatic logic [5:0] crc6(input logic [33:0] bits);
    logic [5:0] crc = '0;
    for (int i = 33; i >= 0; i--)
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  function automatic logic [39:0] lane_word(input longint slot, input int lane);
    logic [33:0] head;
    logic [39:0] word;
    if (slot_track.exists(slot)) head = {2'b10, slot_track[slot][95 - 32 * lane -: 32]};
    else                         head = {2'b01, 12'hB5C, 4'(lane), 16'(slot)};
    if (slot_error.exists(slot) && slot_error[slot] == 2 && lane == 2) head = {2'b01, 12'hB5C, 4'(lane), 16'(slot)};
    word = {head, crc6(head)};
    if (slot_error.exists(slot) && slot_error[slot] == 1 && lane == 1) word[20] = ~word[20];
    return word;
  endfunction

  // Bit n starts at line_time(n); the forwarded clock has its edges at bit
  // centres, rising at even bits (or odd ones with +odd=1).
  function automatic real line_time(input longint n);
    return track_phase_ps + phase_step_ps + real'(n) * BIT_PS * (1.0 - drift_ppm * 1.0e-6);
  endfunction

  // Lane 1 runs lane_skew bits behind the others (ahead when negative); a
  // slot ends with the last bit of its latest lane.
  function automatic real slot_end_ps(input longint slot);
    return line_time(40 * (slot + 1) + ((lane_skew > 0) ? longint'(lane_skew) : 0));
  endfunction

  longint line_bit = 0;

  initial begin
    longint n;
    n = 0;
    forever begin
      real t;
      logic [2:0] bits;
      for (int lane = 0; lane < 3; lane++) begin
        longint index, slot;
        index = n + 1000 - ((lane == 1) ? longint'(lane_skew) : 0);
        slot = index / 40 - 25;
        bits[lane] = lane_word(slot, lane)[39 - int'(index % 40)];
      end
      t = line_time(n);
      if (t > $realtime) #(t - $realtime);
      line_bit = n;
      for (int lane = 0; lane < 3; lane++) trk_line[lane] <= link_stopped ? 1'b0 : bits[lane];
      t = 0.5 * (line_time(n) + line_time(n + 1));
      if (t > $realtime) #(t - $realtime);
      if (!link_stopped) trk_eclk <= (n % 2 == longint'(clock_odd));
      n++;
    end
  end

  // The divider reset is released at the falling edge at the centre of bit
  // n + 1, so CDIVX rises at the centre of bit n + 2, which is 2*divider + odd
  // modulo 4.
  task automatic start_track_clock();
    divider_rst = 1'b1;
    trk_rst = 1'b1;
    wait (line_bit % 4 == longint'((2 * divider_phase + clock_odd + 2) % 4) && line_bit > 8);
    #(0.75 * BIT_PS);
    divider_rst = 1'b0;
    repeat (8) @(posedge trk_clk);
    trk_rst = 1'b0;
  endtask

  // ---------------------------------------------------------------- expectations
  typedef struct {
    logic [11:0] bx;
    logic [7:0]  id;
    longint      slot;
    int          arrival_lo;
    int          arrival_hi;
    bit          allow_timeout;
    bit          need_timeout;
    bit          seen;
    bit          optional;
    bit          timed_out;
    real         result_ps;
  } expect_t;

  expect_t expected [$];
  int errors = 0;
  int checked_primitives = 0;
  int checked_timeouts = 0;
  int checked_idles = 0;
  int results_in_time = 0;
  int results_missed = 0;
  int sweep_delays = 0;
  int exact_arrivals = 0;
  bit allow_timeout_all = 0;
  bit need_timeout_all = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR %0t ps: %s", $time, text);
  endtask

  function automatic prim_t result_for(input track_t track);
    prim_t prim = '0;
    prim.bx         = track.bx;
    prim.id         = track.id;
    prim.hyp        = track.curv[3:0];
    prim.votes      = track.curv[7:4];
    prim.tmin       = track.u0;
    prim.slow       = track.id[0];
    prim.incomplete = track.id[1];
    prim.overflow   = track.id[2];
    prim.nwin       = track.v0[3:0];
    return prim;
  endfunction

  // A slot end closer than MARGIN_PS to an out clock edge may stamp either
  // side. With drift the buffer level only estimates the write cycle to
  // level * drift, so a track clock edge (t1) within EDGE_PS of an out edge
  // may stamp either side too.
  localparam real EDGE_PS = 500.0;

  task automatic send_track(input longint slot);
    track_t  track;
    expect_t entry;
    real     t_end, local_ps, t1, t1_local;
    track        = '0;
    track.bx     = 12'($urandom);
    track.id     = 8'($urandom);
    track.curv   = 12'($urandom);
    track.u0     = 12'($urandom);
    track.v0     = 10'($urandom);
    track.alpha  = 10'($urandom);
    track.lambda = 10'($urandom);
    slot_track[slot] = track;
    t_end = slot_end_ps(slot);
    local_ps = t_end - OUT_PS * $floor(t_end / OUT_PS);
    entry.bx = track.bx;
    entry.id = track.id;
    entry.slot = slot;
    entry.arrival_lo = int'($floor(t_end / CROSSING_PS));
    entry.arrival_hi = entry.arrival_lo;
    if (local_ps < MARGIN_PS)          entry.arrival_lo = int'($floor((t_end - MARGIN_PS) / CROSSING_PS));
    if (OUT_PS - local_ps < MARGIN_PS) entry.arrival_hi = int'($floor((t_end + MARGIN_PS) / CROSSING_PS));
    t1 = t_end + (real'((clock_odd + 2 * divider_phase + 400 - ((lane_skew > 0) ? lane_skew : 0)) % 4) + 0.5) * BIT_PS;
    t1_local = t1 - OUT_PS * $floor(t1 / OUT_PS);
    if (drift_ppm != 0.0 && (t1_local < EDGE_PS || OUT_PS - t1_local < EDGE_PS)) begin
      entry.arrival_lo = int'($floor((t_end - OUT_PS) / CROSSING_PS));
      entry.arrival_hi = int'($floor((t_end + OUT_PS) / CROSSING_PS));
    end
    if (entry.arrival_lo == entry.arrival_hi) exact_arrivals++;
    entry.allow_timeout = allow_timeout_all;
    entry.need_timeout = need_timeout_all;
    entry.seen = 0;
    entry.optional = 0;
    entry.timed_out = 0;
    entry.result_ps = -1.0;
    expected.push_back(entry);
  endtask

  // ---------------------------------------------------------------- frame checker
  function automatic logic [7:0] crc8(input logic [51:0] bits);
    logic [7:0] crc = '0;
    for (int i = 51; i >= 0; i--) crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ bits[i]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  bit checking = 0;

  initial begin
    longint c = 0;
    forever begin
      logic [59:0] frame;
      for (int b = 0; b < 12; b++) begin
        real t;
        t = real'(c) * CROSSING_PS + FRAME_DELAY_PS + (real'(b) + 0.5) * BIT_PS;
        #(t - $realtime);
        for (int k = 0; k < 5; k++) frame[59 - 12 * k - b] = out_pin[k];
      end
      if (checking) check_frame(int'(c), frame);
      c++;
    end
  end

  task automatic check_frame(input int c, input logic [59:0] frame);
    int found = -1;
    if (frame[7:0] != crc8(frame[59:8])) begin
      fail($sformatf("crossing %0d frame %h has a bad CRC", c, frame));
      return;
    end
    if (frame[59:56] == FRAME_IDLE) begin
      if (frame[55:44] != 12'(c) || frame[43:8] != '0) fail($sformatf("crossing %0d bad idle frame %h", c, frame));
      foreach (expected[i])
        if (!expected[i].seen && !expected[i].optional && expected[i].arrival_lo + 32 == c &&
            expected[i].arrival_hi == expected[i].arrival_lo)
          fail($sformatf("crossing %0d idle where track %h.%h (slot %0d) was due", c, expected[i].bx, expected[i].id,
                         expected[i].slot));
      checked_idles++;
      return;
    end
    if (frame[59:56] != FRAME_PRIM) begin
      fail($sformatf("crossing %0d bad frame type %h", c, frame));
      return;
    end
    foreach (expected[i])
      if (!expected[i].seen && expected[i].bx == frame[55:44] && expected[i].id == frame[43:36]) found = i;
    if (found < 0) begin
      fail($sformatf("crossing %0d unexpected primitive %h", c, frame));
      return;
    end
    expected[found].seen = 1;
    expected[found].timed_out = frame[14];
    if (expected[found].result_ps >= 0.0) begin
      if (frame[14]) results_missed++;
      else           results_in_time++;
    end
    if (expected[found].result_ps >= 0.0 && expected[found].arrival_lo == expected[found].arrival_hi) begin
      real deadline;
      deadline = real'(c) * CROSSING_PS - RESULT_LEAD_PS;
      if (expected[found].result_ps < deadline - 100.0 && frame[14])
        fail($sformatf("crossing %0d track %h.%h timed out, its result came %.0f ps before the deadline", c,
                       frame[55:44], frame[43:36], deadline - expected[found].result_ps));
      if (expected[found].result_ps > deadline + 100.0 && !frame[14])
        fail($sformatf("crossing %0d track %h.%h sent a result that came %.0f ps after the deadline", c,
                       frame[55:44], frame[43:36], expected[found].result_ps - deadline));
    end
    if (c < expected[found].arrival_lo + 32 || c > expected[found].arrival_hi + 32)
      fail($sformatf("track %h.%h slot %0d ends %.0f ps: frame in crossing %0d, arrival %0d..%0d",
                     frame[55:44], frame[43:36], expected[found].slot, slot_end_ps(expected[found].slot),
                     c, expected[found].arrival_lo, expected[found].arrival_hi));
    if (frame[14]) begin
      prim_t t_out = '0;
      t_out.bx = frame[55:44];
      t_out.id = frame[43:36];
      t_out.timed_out = 1'b1;
      if (frame[55:8] != t_out) fail($sformatf("crossing %0d bad timed-out frame %h", c, frame));
      if (!expected[found].allow_timeout && !expected[found].need_timeout)
        fail($sformatf("crossing %0d track %h.%h timed out", c, frame[55:44], frame[43:36]));
      checked_timeouts++;
    end else begin
      if (frame[55:8] != result_for(slot_track[expected[found].slot]))
        fail($sformatf("crossing %0d primitive %h does not match its result", c, frame));
      if (expected[found].need_timeout)
        fail($sformatf("crossing %0d track %h.%h has a result where a timeout was due", c, frame[55:44], frame[43:36]));
      checked_primitives++;
    end
  endtask

  // ---------------------------------------------------------------- match side stand-in
  int  stall_percent = 20;
  bit  answer = 1;
  int  job_latency_max = 0;
  int  jobs_taken = 0;
  int  results_sent = 0;
  longint result_due [$];
  result_t result_queue [$];
  longint match_cycle = 0;
  result_t injected;
  bit      injected_valid = 0;
  longint  injected_at = 0;
  int      results_offered_in_reset = 0;
  bit      rst_before = 1;

  always @(posedge clk) begin
    match_cycle <= match_cycle + 1;
    if (res_valid && !rst)
      foreach (expected[i])
        if (expected[i].bx == res.prim.bx && expected[i].id == res.prim.id) expected[i].result_ps = $realtime;
    // a match reset also clears the results still in the crossing to the out clock
    if (rst)
      foreach (expected[i])
        if (expected[i].result_ps > $realtime - 100000.0) expected[i].result_ps = -1.0;
    if (rst && job_valid) fail("job_valid while the match domain is in reset");
    if (job_valid && job_ready && !rst) begin
      result_t r;
      r.slot = job.slot;
      r.prim = result_for(job.track);
      jobs_taken++;
      if (answer) begin
        int delay;
        delay = sweep_delays ? result_delay + jobs_taken % 16 : result_delay;
        result_due.push_back(match_cycle + longint'(delay));
        result_queue.push_back(r);
      end
    end
    job_ready <= !rst && ($urandom % 100 >= stall_percent);
    res_valid <= 1'b0;
    // A result still pending when the match reset starts is offered once in
    // the middle of the reset; the port must refuse it, so its track times out.
    if (rst) begin
      if (result_queue.size() > 0 && !injected_valid) begin
        injected = result_queue[0];
        injected_valid = 1;
        injected_at = match_cycle + 4;
        foreach (expected[i])
          if (expected[i].bx == injected.prim.bx && expected[i].id == injected.prim.id) expected[i].need_timeout = 1;
      end
      result_due.delete();
      result_queue.delete();
      if (injected_valid && match_cycle == injected_at) begin
        res_valid <= 1'b1;
        res <= injected;
        results_offered_in_reset++;
      end
    end
    // In the first cycle after the reset a result for no reserved slot is
    // offered; the port must take it and count it late.
    if (!rst && rst_before && checking && test_name == "match_reset") begin
      res_valid <= 1'b1;
      res <= '{slot: 6'd0, prim: '{bx: 12'hFFF, id: 8'hFF, default: '0}};
    end
    rst_before = rst;
    if (result_due.size() > 0 && result_due[0] <= match_cycle) begin
      res_valid <= 1'b1;
      res <= result_queue.pop_front();
      void'(result_due.pop_front());
      results_sent++;
    end
  end

  // job_valid must come within JOB_CYCLES match cycles of the slot's last bit
  localparam int JOB_CYCLES = 12;
  bit head_new = 1;

  always @(posedge clk) begin
    if (!rst && job_valid && head_new) begin
      foreach (expected[i])
        if (expected[i].bx == job.track.bx && expected[i].id == job.track.id) begin
          real cycles;
          cycles = ($realtime - slot_end_ps(expected[i].slot)) / MATCH_PS;
          if (int'($ceil(cycles)) > job_latency_max) job_latency_max = int'($ceil(cycles));
          if (cycles > real'(JOB_CYCLES + job_slack))
            fail($sformatf("job %h.%h came %.1f match cycles after its slot ended", job.track.bx, job.track.id, cycles));
        end
    end
    head_new = !job_valid || job_ready;
  end

  // Every lane must lock within LOCK_CYCLES track cycles of the end of a
  // track reset: five sweeps of twelve cycles, eight words, and two words for
  // false candidates. It is five sweeps, not four, because here the reset ends
  // eight cycles after the track clock starts, while the first sweep's
  // candidates are still filling.
  localparam int LOCK_CYCLES = 160;
  int  lock_wait = -1;
  int  lock_wait_max = 0;

  always @(posedge trk_clk) begin
    if (trk_rst) lock_wait = 0;
    else if (lock_wait >= 0) begin
      if (&trk_lanes_locked) begin
        if (lock_wait > lock_wait_max) lock_wait_max = lock_wait;
        lock_wait = -1;
      end else begin
        lock_wait++;
        if (lock_wait == LOCK_CYCLES + 1)
          fail($sformatf("lanes %b not locked %0d track cycles after the track reset", trk_lanes_locked,
                         LOCK_CYCLES));
      end
    end
  end

  // ---------------------------------------------------------------- sequences
  task automatic wait_crossings(input int n);
    #(real'(n) * CROSSING_PS);
  endtask

  task automatic wait_aligned();
    fork
      wait (trk_aligned === 1'b1);
      begin
        wait_crossings(1000);
        fail("track link did not align");
      end
    join_any
    disable fork;
    wait_crossings(2);
  endtask

  function automatic longint next_free_slot();
    real now_slots;
    now_slots = ($realtime - track_phase_ps - phase_step_ps) / (40.0 * BIT_PS * (1.0 - drift_ppm * 1.0e-6));
    return longint'($ceil(now_slots)) + 3;
  endfunction

  // tracks every `spacing` slots (3.33 crossings is the rate limit)
  task automatic send_tracks(input int count, input int spacing);
    longint slot;
    slot = next_free_slot();
    for (int i = 0; i < count; i++) begin
      send_track(slot);
      slot += spacing;
    end
    while (slot_end_ps(slot) > $realtime) wait_crossings(1);
  endtask

  // Tracks in every slot from first_slot on, without waiting for them
  task automatic queue_tracks(input int count, input longint first_slot);
    for (int i = 0; i < count; i++) send_track(first_slot + i);
  endtask

  task automatic wait_slot(input longint slot);
    while (slot_end_ps(slot) > $realtime) wait_crossings(1);
  endtask

  // Tracks whose slots end between the start of a realignment and the first
  // slot it can carry may be lost; every later one must leave on time.
  int  lost_allowed = 0;
  int  lost_window_tracks = 0;
  int  after_tracks = 0;

  // Marked from the start of the realignment, because a lost track's frame
  // is due before the lanes align again. The marks are lifted from the
  // tracks after the first slot that can follow the alignment.
  task automatic allow_loss(input real from_ps);
    foreach (expected[i])
      if (slot_end_ps(expected[i].slot) >= from_ps) expected[i].optional = 1;
  endtask

  task automatic require_from(input real from_ps);
    foreach (expected[i]) begin
      if (slot_end_ps(expected[i].slot) > from_ps) after_tracks++;
      if (expected[i].optional) begin
        if (slot_end_ps(expected[i].slot) > from_ps) expected[i].optional = 0;
        else                                         lost_window_tracks++;
      end
    end
  endtask

  // count tracks in every slot, with a track domain reset after the first few
  task automatic reset_under_load(input int count, input int lead);
    longint first;
    real    reset_ps, up_ps;
    first = next_free_slot();
    queue_tracks(count, first);
    wait_slot(first + lead);
    reset_ps = $realtime;
    allow_loss(reset_ps - 250000.0);
    start_track_clock();
    wait (trk_aligned === 1'b1);
    up_ps = $realtime;
    require_from(up_ps - 100000.0);
    wait_slot(first + count - 1);
    drain();
    report_loss(up_ps - reset_ps);
  endtask

  task automatic drain();
    wait_crossings(40);
  endtask

  task automatic report_loss(input real realign_ps);
    int lost = 0;
    int kept = 0;
    foreach (expected[i])
      if (expected[i].optional) begin
        if (expected[i].seen) kept++;
        else                  lost++;
      end
    $display("%s: realignment took %.0f ns, %0d tracks in its window, %0d lost, %0d kept, %0d after it",
             test_name, realign_ps / 1000.0, lost_window_tracks, lost, kept, after_tracks);
    if (lost == 0) fail("no track was lost, so the realignment was not under load");
    if (after_tracks < tracks_wanted / 3)
      fail("the realignment did not complete while the tracks came");
  endtask

  task automatic finish();
    int missing = 0;
    foreach (expected[i])
      if (!expected[i].seen && !expected[i].optional) begin
        missing++;
        if (missing <= 5) fail($sformatf("track %h.%h of slot %0d never left", expected[i].bx, expected[i].id,
                                          expected[i].slot));
      end
    $display("%s: %0d tracks (%0d with an exact arrival), %0d primitives, %0d timed out, %0d idle frames",
             test_name, expected.size(), exact_arrivals, checked_primitives, checked_timeouts, checked_idles);
    $display("%s: trk_dropped %0d, late_results %0d, phase_changes %0d, jobs %0d, results %0d, job latency max %0d",
             test_name, trk_dropped, late_results, phase_changes, jobs_taken, results_sent, job_latency_max);
    $display("%s: results against the deadline: %0d in time, %0d missed", test_name, results_in_time, results_missed);
    $display("%s: lanes locked at most %0d track cycles after a track reset", test_name, lock_wait_max);
    if (expected.size() == 0) fail("no tracks were checked");
    if (errors == 0) $display("PASS %s", test_name);
    else             $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  endtask

  initial begin
    #1000;
    start_track_clock();
    wait_crossings(4);
    @(posedge out_clk);
    out_rst <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    wait_aligned();
    checking = 1;

    case (test_name)
      // slot ends at the three phases of the crossing, one track per four slots
      "phases": begin
        send_tracks(tracks_wanted, 4);
        drain();
      end

      // the line drifts by more than one crossing against the out clock
      "drift": begin
        send_tracks(tracks_wanted, 4);
        drain();
      end

      // no results: every track leaves as a timed-out primitive
      "timeout": begin
        answer = 0;
        need_timeout_all = 1;
        send_tracks(tracks_wanted, 4);
        drain();
      end

      // results come after their slot was sent
      "late": begin
        result_delay = 70;
        need_timeout_all = 1;
        send_tracks(tracks_wanted, 4);
        drain();
        if (late_results != 16'(tracks_wanted)) fail($sformatf("late_results %0d, sent %0d", late_results, tracks_wanted));
      end

      // match reset in mid-traffic: the frames keep their timing
      "match_reset": begin
        allow_timeout_all = 1;
        fork
          send_tracks(tracks_wanted, 4);
          begin
            wait_crossings(30);
            @(posedge clk);
            rst <= 1'b1;
            wait_crossings(25);
            @(posedge clk);
            rst <= 1'b0;
          end
        join
        drain();
        if (checked_timeouts == 0 || checked_primitives == 0)
          fail("match reset left no timed-out or no answered track");
        if (results_offered_in_reset != 1) fail("no result was offered during the match reset");
        if (late_results != 16'd1)
          fail($sformatf("late_results %0d, the result after the reset was not taken once", late_results));
      end

      // track domain reset in mid-traffic, the link keeps its phase
      "trk_reset": begin
        send_tracks(tracks_wanted / 2, 4);
        drain();
        start_track_clock();
        wait_aligned();
        send_tracks(tracks_wanted / 2, 4);
        drain();
        if (phase_changes != 16'd0) fail($sformatf("phase_changes %0d after a reset at the same phase", phase_changes));
      end

      // out domain reset in mid-traffic: frames stop during the reset, and
      // tracks whose slots were reserved before it may be lost
      "out_reset": begin
        send_tracks(tracks_wanted / 2, 4);
        wait_crossings(10);
        checking = 0;
        @(posedge out_clk);
        out_rst <= 1'b1;
        foreach (expected[i]) expected[i].optional = 1;
        wait_crossings(6);
        @(posedge out_clk);
        out_rst <= 1'b0;
        wait_crossings(2);
        checking = 1;
        wait_aligned();
        send_tracks(tracks_wanted / 2, 4);
        drain();
      end

      // bit errors and lane disagreement drop their slots and are counted
      "errors": begin
        longint slot;
        slot = next_free_slot() + 2;
        for (int i = 0; i < 6; i++) begin
          slot_track[slot] = 96'h0;
          slot_track[slot][95:64] = $urandom;
          slot_error[slot] = 1 + i % 2;
          slot += 8;
        end
        send_tracks(tracks_wanted, 4);
        drain();
        if (trk_dropped != 16'd6) fail($sformatf("trk_dropped %0d, 6 slots were spoiled", trk_dropped));
      end

      // the link stops and comes back half a crossing later, through a track reset
      "realign": begin
        send_tracks(tracks_wanted / 2, 4);
        drain();
        link_stopped = 1;
        wait_crossings(20);
        phase_step_ps = 12500.0;
        link_stopped = 0;
        start_track_clock();
        wait_aligned();
        send_tracks(tracks_wanted / 2, 4);
        drain();
        if (phase_changes != 16'd1) fail($sformatf("phase_changes %0d after one realignment", phase_changes));
      end

      // result delays step across the last moment a result is still sent
      "deadline": begin
        sweep_delays = 1;
        allow_timeout_all = 1;
        send_tracks(tracks_wanted, 4);
        drain();
        if (results_in_time == 0 || results_missed == 0)
          fail($sformatf("deadline not crossed: %0d in time, %0d missed", results_in_time, results_missed));
        begin
          int missed = 0;
          foreach (expected[i]) if (expected[i].result_ps >= 0.0 && expected[i].timed_out) missed++;
          if (late_results != 16'(missed))
            fail($sformatf("late_results %0d, %0d results missed their slot", late_results, missed));
        end
      end

      // a track in every slot through a track domain reset: the lanes relock
      // and deskew on track words, and the tracks after that keep 32 crossings
      "full_reset": begin
        reset_under_load(tracks_wanted, tracks_wanted / 3);
        if (phase_changes != 16'd0) fail($sformatf("phase_changes %0d after a reset at the same phase", phase_changes));
      end

      // a track in every slot before the link stops and from the moment it
      // returns half a crossing later, so no idle slot reaches the deskew
      "full_realign": begin
        longint first;
        real     stop_ps, up_ps;
        first = next_free_slot();
        queue_tracks(tracks_wanted / 2, first);
        wait_slot(first + tracks_wanted / 2 - 1);
        stop_ps = $realtime;
        allow_loss(stop_ps - 250000.0);
        link_stopped = 1;
        wait_crossings(20);
        phase_step_ps = 12500.0;
        first = next_free_slot() - 2;
        queue_tracks(tracks_wanted / 2, first);
        allow_loss(stop_ps);
        link_stopped = 0;
        start_track_clock();
        wait (trk_aligned === 1'b1);
        up_ps = $realtime;
        require_from(up_ps - 100000.0);
        wait_slot(first + tracks_wanted / 2 - 1);
        drain();
        if (phase_changes != 16'd1) fail($sformatf("phase_changes %0d after one realignment", phase_changes));
        report_loss(up_ps - stop_ps);
      end

      // Lane 1 falls a whole slot further behind in mid-run. The next idle
      // slot shows unequal sequence numbers, the lanes align again on idle
      // heads and learn the new lag, and a track domain reset under a track
      // in every slot then deskews with that lag.
      "skew_change": begin
        logic [7:0] lag_before;
        send_tracks(tracks_wanted / 8, 4);
        lag_before = dut.assemble.lag[1];
        lane_skew += 40;
        wait_crossings(20);
        if (trk_aligned !== 1'b1) fail("lanes not aligned again after the skew change");
        if (dut.assemble.lag[1] - lag_before < 8'd9 || dut.assemble.lag[1] - lag_before > 8'd11)
          fail($sformatf("lane 1 lag %0d, %0d before a skew change of a slot", dut.assemble.lag[1], lag_before));
        send_tracks(tracks_wanted / 8, 4);
        reset_under_load(tracks_wanted * 3 / 4, tracks_wanted / 8);
      end

      default: fail({"unknown test ", test_name});
    endcase
    finish();
  end

  initial begin
    #200ms;
    fail("time limit");
    finish();
  end

endmodule
