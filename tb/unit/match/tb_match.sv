// Unit testbench of the matching path: match_core against sixteen bank models
module tb_match import trg_pkg::*, match_ref_pkg::*, match_store_pkg::*; #(
  parameter int JOB_BUDGET = 44
);
  timeunit 1ns;
  timeprecision 1ps;

  // beats a job can take and still finish within a budget of 44 cycles
  localparam int NO_TIMEOUT_BEATS = 19;

  logic clk = 0;
  logic rst = 1;
  always #6.25 clk = ~clk;

  logic             job_valid = 0;
  logic             job_ready;
  trk_job_t         job;
  logic             res_valid;
  result_t          res;
  logic [15:0]      bank_req_valid, bank_req_ready;
  bank_req_t [15:0] bank_req;
  logic [15:0]      bank_ret_valid, bank_ret_ready;
  bank_ret_t [15:0] bank_ret;
  logic [31:0]      jobs_aborted;

  // settings at their configuration values, with the budget of this build
  match_pkg::match_set_t set;
  logic             radius_we = 0;
  logic [1:0]       radius_class = '0;
  logic [11:0]      radius_value = '0;
  logic             tab_we = 0;
  logic [1:0]       tab_sel = '0;
  logic [5:0]       tab_addr = '0;
  logic [12:0]      tab_wdata = '0;
  logic [12:0]      tab_rdata;
  logic             job_started;

  assign set = '{ku: 10'(KU), hwv: 5'(HWV), hwa: 2'(HWA), t0: 12'(T0), vote_min: 4'(VOTE_MIN),
                 slow_k1: 16'(SLOW_K1), slow_k2: 16'(SLOW_K2), budget: 7'(JOB_BUDGET), builder_gap: 4'd3};

  // event builder port, idle but in the builder case
  logic [15:0]      bld_req_valid = '0, bld_req_ready, bld_ret_valid, bld_ret_ready = '1;
  bank_req_t [15:0] bld_req = '0;
  bank_ret_t [15:0] bld_ret;

  match_core dut (.*);

  for (genvar r = 0; r < 16; r++) begin : g_bank
    match_bank_model #(.REGION(r)) bank (
      .clk, .rst,
      .req_valid(bank_req_valid[r]), .req_ready(bank_req_ready[r]), .req(bank_req[r]),
      .ret_valid(bank_ret_valid[r]), .ret_ready(bank_ret_ready[r]), .ret(bank_ret[r]));
  end

  // bookkeeping
  longint cycle = 0;
  int     errors = 0;
  int     checks = 0;

  typedef struct {
    prim_t  wanted;
    bit     must_finish;
    bit     open;
    longint accepted;
    longint finished;
    bit     done;
  } entry_t;

  entry_t   jobs [64];
  int       next_slot = 0;
  int       submitted = 0;
  int       results = 0;
  int       late = 0;
  trk_job_t feed [$];
  int       feed_gap = 0;
  int       gap_left = 0;
  longint   last_latency;
  logic [31:0] aborted_base = 0;
  bit       trace = $test$plusargs("trace");

  // the first cycle after each reset
  longint reset_end = -1;
  logic   was_reset = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (was_reset && !rst) reset_end <= cycle;
    was_reset <= rst;
  end

  function automatic void fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $time, what);
  endfunction

  function automatic string show(input prim_t p);
    return $sformatf("bx=%0d id=%0d hyp=%0d votes=%0d tmin=%0d slow=%0d inc=%0d ovf=%0d nwin=%0d",
                     p.bx, p.id, p.hyp, p.votes, p.tmin, p.slow, p.incomplete, p.overflow, p.nwin);
  endfunction

  // expected result of a track from the reference and the current bank contents
  function automatic prim_t reference(input track_t tr);
    window_t w;
    tally_t  s;
    w = extrapolate(tr);
    tally_start(s);
    for (int r = 0; r < 16; r++) begin
      if (!w.regions[r]) continue;
      for (int d = 0; d < 2; d++) begin
        int c = (int'(tr.bx) + d) & 4095;
        tally_head(s, flags[r][c]);
        for (int k = 0; k < int'(count[r][c]); k++) tally_cluster(s, w, d, slots[r][c][k]);
      end
    end
    return tally_result(s, tr, w);
  endfunction

  function automatic int beats_of(input track_t tr);
    window_t w = extrapolate(tr);
    int n = 0;
    for (int r = 0; r < 16; r++)
      if (w.regions[r])
        for (int d = 0; d < 2; d++) n += 1 + int'(count[r][(int'(tr.bx) + d) & 4095]);
    return n;
  endfunction

  // queue a track; returns its slot
  function automatic int submit(input track_t tr, input prim_t wanted, input bit must_finish = 1);
    trk_job_t j;
    int slot = next_slot;
    next_slot = (next_slot + 1) % 64;
    if (jobs[slot].open) fail($sformatf("slot %0d reused while open", slot));
    jobs[slot] = '{wanted: wanted, must_finish: must_finish, open: 1, accepted: -1, finished: -1, done: 0};
    j.slot  = 6'(slot);
    j.track = tr;
    feed.push_back(j);
    submitted++;
    return slot;
  endfunction

  function automatic int submit_ref(input track_t tr, input bit must_finish = 1);
    return submit(tr, reference(tr), must_finish);
  endfunction

  // job driver
  always @(posedge clk) begin
    if (job_valid && job_ready) begin
      jobs[job.slot].accepted = cycle;
      if (trace) $display("%0d: accepted slot %0d bx %0d", cycle, job.slot, job.track.bx);
      void'(feed.pop_front());
      gap_left = feed_gap;
    end else if (gap_left > 0) begin
      gap_left--;
    end
    if (feed.size() > 0 && gap_left == 0) begin
      job_valid <= 1;
      job       <= feed[0];
    end else begin
      job_valid <= 0;
    end
  end

  // result monitor
  always @(posedge clk) begin
    if (!rst && res_valid) begin
      int slot;
      longint latency;
      slot = int'(res.slot);
      latency = cycle - jobs[slot].accepted;
      if (trace) $display("%0d: result slot %0d %s", cycle, slot, show(res.prim));
      checks++;
      results++;
      if (!jobs[slot].open) begin
        fail($sformatf("result for slot %0d that has no open job", slot));
      end else begin
        jobs[slot].open = 0;
        jobs[slot].done = 1;
        jobs[slot].finished = cycle;
        last_latency = latency;
        if (res.prim !== jobs[slot].wanted)
          fail($sformatf("slot %0d\n  got    %s\n  wanted %s", slot, show(res.prim), show(jobs[slot].wanted)));
        if (latency > JOB_BUDGET) begin
          late++;
          fail($sformatf("slot %0d latency %0d over the budget", slot, latency));
        end
      end
    end
  end

  // Builder driver. Requests go to crossings that no engine job reads, and
  // the builder's ready drops at random. Every answer must come back whole
  // and in order, beside the engines' traffic.
  bit        bld_on = 0;
  int        bld_stall = 0;
  bank_req_t bld_sent [16][$];
  int        bld_next [16];
  int        bld_reads = 0;

  always @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      if (bld_req_valid[b] && bld_req_ready[b]) bld_sent[b].push_back(bld_req[b]);

      if (bld_ret_valid[b] && bld_ret_ready[b]) begin
        bank_req_t r;
        int c, k;
        if (bld_sent[b].size() == 0) begin
          fail($sformatf("builder beat from bank %0d without a request", b));
        end else begin
          r = bld_sent[b][0];
          c = int'(r.bx);
          k = bld_next[b];
          if (bld_ret[b].tag !== (r.tag | 8'h80) || bld_ret[b].head !== (k == 0) ||
              bld_ret[b].last !== (k == int'(count[b][c])) ||
              bld_ret[b].data !== (k == 0 ? {count[b][c], flags[b][c], 16'h0, r.bx} : slots[b][c][k-1]))
            fail($sformatf("builder beat %0d of bank %0d crossing %0d differs", k, b, c));
          if (k == int'(count[b][c])) begin
            void'(bld_sent[b].pop_front());
            bld_next[b] = 0;
            bld_reads++;
          end else begin
            bld_next[b] = k + 1;
          end
        end
      end

      // no random draws while off, so that the other cases see the same traffic
      if (bld_on && (!bld_req_valid[b] || bld_req_ready[b])) begin
        bld_req_valid[b] <= bld_sent[b].size() < 3 && $urandom_range(7) == 0;
        bld_req[b]       <= '{bx: 12'(3000 + $urandom_range(7)), tag: 8'($urandom_range(127))};
      end else if (!bld_on && bld_req_ready[b]) begin
        bld_req_valid[b] <= 1'b0;
      end
      bld_ret_ready[b] <= !bld_on || $urandom_range(99) >= bld_stall;
    end
  end

  // ready must stay low in reset
  always @(posedge clk) if (rst && job_ready) fail("job_ready high in reset");

  task automatic wait_drained(input int limit = 4000);
    int n = 0;
    while ((feed.size() > 0 || open_jobs() + presumed > int'(jobs_aborted - aborted_base)) && n < limit) begin
      @(posedge clk);
      n++;
    end
    repeat (JOB_BUDGET + 40) @(posedge clk);
    if (feed.size() > 0) fail("jobs never taken");
  endtask

  // A job still open well past its budget can only have been aborted. Its
  // slot is freed so that long runs can reuse it, and settle() checks the
  // count against the abort counter.
  int presumed = 0;

  function automatic void expire(input int slot);
    if (jobs[slot].open && jobs[slot].accepted >= 0 &&
        cycle - jobs[slot].accepted > longint'(JOB_BUDGET + 8)) begin
      if (jobs[slot].must_finish) fail($sformatf("slot %0d had to finish", slot));
      jobs[slot].open = 0;
      presumed++;
    end
  endfunction

  function automatic int open_jobs();
    int n = 0;
    for (int s = 0; s < 64; s++) n += jobs[s].open;
    return n;
  endfunction

  // close every open job as aborted; jobs that had to finish are errors
  task automatic settle(input string name);
    int open_now = open_jobs() + presumed;
    int aborted_now = int'(jobs_aborted - aborted_base);
    if (open_now != aborted_now)
      fail($sformatf("%s: %0d jobs without result but %0d counted as aborted", name, open_now, aborted_now));
    for (int s = 0; s < 64; s++) begin
      if (jobs[s].open && jobs[s].must_finish) fail($sformatf("%s: slot %0d had to finish", name, s));
      jobs[s].open = 0;
    end
    aborted_base = jobs_aborted;
    presumed = 0;
  endtask

  function automatic prim_t hand(input track_t tr, input int hyp, input int votes, input int tmin,
                                 input bit slow, input bit incomplete, input bit overflow,
                                 input int nwin);
    prim_t p;
    p.bx = tr.bx;
    p.id = tr.id;
    p.hyp = 4'(hyp);
    p.votes = 4'(votes);
    p.tmin = 12'(tmin);
    p.slow = slow;
    p.timed_out = 0;
    p.incomplete = incomplete;
    p.overflow = overflow;
    p.nwin = 4'(nwin);
    return p;
  endfunction

  // Hand-computed cases. A track with curv 0, alpha 0, lambda 0, u0 800 and
  // v0 320 has uc 100, vc 40, hwu 6, hwv 6, span_exp 0, hwa 1, path 160, so
  // t[h] = 96 + 160*(1024 + 192h)/1024 = 256 + 30h, and only region 1 is read.
  // With RCUT 180 a cluster votes for h when |T - t[h]| is at most 90, 60, 45
  // or 30 for weight classes 0 to 3. The track is slow when
  // (tmin - 96)*1024 >= 160*1463 = 234080, that is tmin >= 325.
  task automatic hand_cases();
    track_t tr;
    int s;

    // window edges: 4 of 8 in crossing bx, 1 of 3 in bx+1 (t = 316 - 1024);
    // class 0 at T 316 votes for h 0 to 5
    tr = make_track(100, 1, 0, 800, 320);
    put(1, 100, cluster(94, 40, 316));
    put(1, 100, cluster(106, 40, 316));
    put(1, 100, cluster(93, 40, 316));
    put(1, 100, cluster(107, 40, 316));
    put(1, 100, cluster(100, 34, 316));
    put(1, 100, cluster(100, 46, 316));
    put(1, 100, cluster(100, 33, 316));
    put(1, 100, cluster(100, 47, 316));
    put(1, 101, cluster(100, 40, -708, 1));
    put(1, 101, cluster(100, 40, -708, 2));
    put(1, 101, cluster(100, 40, -708, 3));
    s = submit(tr, hand(tr, 0, 5, 316, 0, 0, 0, 5));

    // vote tie: class 3 at 361, 391 and 331 vote {3,4}, {4,5} and {2,3};
    // h 3 and 4 have two votes, 3 wins with tmin 331, which is slow
    tr = make_track(200, 2, 0, 800, 320);
    put(1, 200, cluster(100, 40, 361, 0, 3));
    put(1, 200, cluster(100, 40, 391, 0, 3));
    put(1, 200, cluster(100, 40, 331, 0, 3));
    s = submit(tr, hand(tr, 3, 2, 331, 1, 0, 0, 3));

    // weights: 316 class 2 {1,2,3}, 316 class 1 {0..4}, 301 class 3 {1,2},
    // 316 class 3 {1,2,3} (30*6 = 180 just passes), 317 class 3 {2,3}
    tr = make_track(220, 3, 0, 800, 320);
    put(1, 220, cluster(100, 40, 316, 0, 2));
    put(1, 220, cluster(100, 40, 316, 0, 1));
    put(1, 220, cluster(100, 40, 301, 0, 3));
    put(1, 220, cluster(100, 40, 316, 0, 3));
    put(1, 220, cluster(100, 40, 317, 0, 3));
    s = submit(tr, hand(tr, 2, 5, 301, 0, 0, 0, 5));

    // saturation: class 3 at 316 votes {1,2,3}, at 310 {1,2}; 16 clusters give
    // h 1 and 2 sixteen votes and h 3 fifteen, all read 15, so h 1 wins
    tr = make_track(300, 4, 0, 800, 320);
    for (int k = 0; k < 8; k++) put(1, 300, cluster(100, 40, k == 3 ? 310 : 316, 0, 3));
    for (int k = 0; k < 8; k++) put(1, 301, cluster(100, 40, -708, 0, 3));
    set_flags(1, 300, 4'b0010);
    s = submit(tr, hand(tr, 1, 15, 310, 0, 0, 1, 15));

    // slow boundary: class 3 at 325 votes {2,3} and is slow, 324 is not,
    // 325 from crossing bx+1 is slow
    tr = make_track(400, 5, 0, 800, 320);
    put(1, 400, cluster(100, 40, 325, 0, 3));
    s = submit(tr, hand(tr, 2, 1, 325, 1, 0, 0, 1));
    tr = make_track(500, 6, 0, 800, 320);
    put(1, 500, cluster(100, 40, 324, 0, 3));
    s = submit(tr, hand(tr, 2, 1, 324, 0, 0, 0, 1));
    tr = make_track(600, 7, 0, 800, 320);
    put(1, 601, cluster(100, 40, -699, 0, 3));
    s = submit(tr, hand(tr, 2, 1, 325, 1, 0, 0, 1));

    // nothing read: hyp 0, no votes, tmin 4095
    tr = make_track(650, 8, 0, 800, 320);
    s = submit(tr, hand(tr, 0, 0, 4095, 0, 0, 0, 0));

    // Four regions: u0 512 and v0 496 give uc 64 and vc 62, so regions 0, 1, 8
    // and 9 with u 58 to 70 and v 56 to 68. Every status bit but overflow sets
    // incomplete.
    tr = make_track(700, 9, 0, 512, 496);
    set_flags(8, 701, 4'b1000);
    put(9, 700, cluster(64, 62, 346, 0, 3));
    s = submit(tr, hand(tr, 2, 1, 346, 1, 1, 0, 1));
    tr = make_track(710, 10, 0, 512, 496);
    set_flags(0, 710, 4'b0100);
    s = submit(tr, hand(tr, 0, 0, 4095, 0, 1, 0, 0));
    tr = make_track(720, 11, 0, 512, 496);
    set_flags(1, 721, 4'b0001);
    put(0, 720, cluster(58, 56, 316, 0, 3));
    put(8, 721, cluster(70, 68, -708, 0, 3));
    put(1, 720, cluster(71, 62, 316, 0, 3));
    s = submit(tr, hand(tr, 1, 2, 316, 0, 1, 0, 2));
    tr = make_track(730, 12, 0, 512, 496);
    set_flags(9, 730, 4'b0010);
    s = submit(tr, hand(tr, 0, 0, 4095, 0, 0, 1, 0));

    wait_drained();
    settle("hand cases");
  endtask

  // the same job with shuffled cluster order and random stalls per bank
  task automatic order_cases();
    track_t tr;
    prim_t first;
    int s;
    tr = make_track(800, 20, 0, 512, 496);
    put(0, 800, cluster(60, 60, 286, 0, 1));
    put(0, 800, cluster(62, 58, 346));
    put(1, 800, cluster(66, 60, 290, 0, 3));
    put(1, 801, cluster(64, 62, -738));
    put(8, 800, cluster(60, 66, 316, 1));
    put(8, 801, cluster(63, 64, -734, 0, 2));
    put(9, 800, cluster(67, 65, 346));
    put(9, 800, cluster(65, 67, 349));
    put(9, 801, cluster(64, 64, -678));
    put(0, 801, cluster(62, 61, -708, 0, 3));
    first = reference(tr);
    for (int round = 0; round < 12; round++) begin
      stalls(round * 7, round * 6, 1);
      for (int r = 0; r < 16; r++) latency[r] = 2 + $urandom_range(4);
      s = submit(tr, first);
      wait_drained();
    end
    stalls(0, 0, 0);
    for (int r = 0; r < 16; r++) latency[r] = 2;
    settle("order cases");
  endtask

  // random tracks against the reference
  function automatic track_t random_track(input int bx, input int id);
    return make_track(bx, id, int'($urandom_range(4095)) - 2048 >> ($urandom_range(3) * 2),
                      $urandom_range(4095), $urandom_range(1023),
                      int'($urandom_range(1023)) - 512, int'($urandom_range(1023)) - 512);
  endfunction

  task automatic fill_random(input track_t tr, input int density);
    window_t w = extrapolate(tr);
    for (int r = 0; r < 16; r++) begin
      if (!w.regions[r]) continue;
      for (int d = 0; d < 2; d++) begin
        int c = (int'(tr.bx) + d) & 4095;
        int n = $urandom_range(density);
        clear_crossing(r, c);
        if ($urandom_range(9) == 0) set_flags(r, c, 4'($urandom_range(15)));
        for (int k = 0; k < n; k++) begin
          int h = $urandom_range(15);
          int u = w.uc + int'($urandom_range(2 * w.hwu + 4)) - w.hwu - 2;
          int v = w.vc + int'($urandom_range(2 * w.hwv + 4)) - w.hwv - 2;
          int t = w.texp[h] - 1024 * d + int'($urandom_range(40)) - 20;
          if ($urandom_range(7) == 0) t = int'($urandom_range(4095)) - 2048;
          put(r, c, cluster(u < 0 ? 0 : u, v < 0 ? 0 : v, t, $urandom_range(3), $urandom_range(3)));
        end
      end
    end
  endtask

  task automatic random_cases(input int count_jobs, input int density, input int gap,
                              input bit must_finish, input string name);
    int s;
    feed_gap = gap;
    for (int i = 0; i < count_jobs; i++) begin
      track_t tr = random_track((1000 + 3 * i) & 4095, i & 255);
      while (jobs[next_slot].open) begin
        @(posedge clk);
        expire(next_slot);
      end
      fill_random(tr, density);
      s = submit_ref(tr, must_finish);
      repeat (gap) @(posedge clk);
    end
    wait_drained();
    feed_gap = 0;
    settle(name);
  endtask

  // all eight engines on one bank: the bank takes nothing until every engine
  // has posted its two requests, then the grants must rotate over the engines
  task automatic crossbar_case();
    track_t tr;
    int s;
    int seen [8];
    accepted[1].delete();
    req_stall[1] = 100;
    for (int i = 0; i < 8; i++) begin
      tr = make_track(1500 + 2 * i, 40 + i, 0, 800, 320);
      for (int k = 0; k <= i; k++) put(1, 1500 + 2 * i + (k & 1), cluster(100, 40, 256 + 30 * k - 1024 * (k & 1)));
      s = submit_ref(tr);
    end
    while (feed.size() > 0) @(posedge clk);
    repeat (20) @(posedge clk);
    req_stall[1] = 0;
    wait_drained();
    settle("crossbar");
    if (accepted[1].size() != 16) fail($sformatf("bank 1 took %0d requests, not 16", accepted[1].size()));
    for (int e = 0; e < 8; e++) seen[e] = 0;
    for (int k = 0; k < 10 && k < accepted[1].size(); k++) seen[accepted[1][k].tag[6:4]]++;
    for (int e = 0; e < 8; e++)
      if (seen[e] == 0 || seen[e] > 2) fail($sformatf("engine %0d has %0d of the first 10 grants of bank 1", e, seen[e]));
  endtask

  // Builder reads beside random jobs, with the builder's ready low in a
  // third of the cycles. Its crossings are filled once and never change.
  task automatic builder_case();
    int reads;
    for (int b = 0; b < 16; b++) begin
      bld_next[b] = 0;
      for (int c = 3000; c < 3008; c++) begin
        int n = (b + c) % 9;
        clear_crossing(b, c);
        if (c == 3003) set_flags(b, c, 4'(b));
        for (int k = 0; k < n; k++) put(b, c, cluster(10 * k, b, 100 * k - 400, k & 1, k & 3));
      end
    end
    bld_stall = 33;
    bld_on    = 1;
    random_cases(100, 4, 7, 1, "builder port");
    bld_on = 0;
    repeat (200) @(posedge clk);
    reads = 0;
    for (int b = 0; b < 16; b++) reads += bld_sent[b].size();
    if (reads != 0) fail($sformatf("builder port: %0d builder reads never answered", reads));
    if (bld_reads < 100) fail($sformatf("builder port: only %0d builder reads answered", bld_reads));
    $display("builder port: %0d builder reads answered", bld_reads);
    bld_stall = 0;
  endtask

  // reset in mid-traffic, then a job in the first cycle after reset
  task automatic reset_case();
    track_t tr;
    int s;
    feed_gap = 0;
    for (int i = 0; i < 6; i++) begin
      tr = random_track(2000 + 4 * i, i);
      fill_random(tr, 4);
      s = submit_ref(tr, 0);
    end
    repeat (15) @(posedge clk);
    rst <= 1;
    @(posedge clk);
    feed.delete();
    repeat (4) @(posedge clk);
    for (int k = 0; k < 64; k++) jobs[k].open = 0;
    aborted_base = 0;
    presumed = 0;
    tr = make_track(2100, 99, 0, 800, 320);
    put(1, 2100, cluster(100, 40, 325, 0, 3));
    s = submit(tr, hand(tr, 2, 1, 325, 1, 0, 0, 1));
    repeat (2) @(posedge clk);
    rst <= 0;
    wait_drained();
    if (jobs[s].accepted != reset_end)
      fail($sformatf("job waiting at reset taken in cycle %0d, first cycle was %0d", jobs[s].accepted, reset_end));
    settle("reset");
  endtask

  // latency of an empty job and the beat envelope within the budget
  task automatic budget_cases();
    track_t tr;
    int s;
    int smallest_timeout;
    int largest_finished;

    tr = make_track(3000, 1, 0, 800, 320);
    s = submit(tr, hand(tr, 0, 0, 4095, 0, 0, 0, 0));
    wait_drained();
    $display("empty one-region job: %0d cycles from acceptance to res_valid", last_latency);
    tr = make_track(3010, 2, 0, 512, 496);
    s = submit(tr, hand(tr, 0, 0, 4095, 0, 0, 0, 0));
    wait_drained();
    $display("empty four-region job: %0d cycles from acceptance to res_valid", last_latency);
    settle("empty jobs");

    // n clusters over 1, 2 or 4 regions, filling one region first or spread
    smallest_timeout = 1000;
    largest_finished = 0;
    for (int layout = 0; layout < 5; layout++) begin
      for (int n = 0; n <= 32; n++) begin
        int bx = 3100 + 4 * (layout * 40 + n);
        int beats;
        window_t w;
        int regs [$];
        if (layout == 0 && n > 16) continue;
        tr = layout == 0 ? make_track(bx, n, 0, 800, 320) :
             layout < 3  ? make_track(bx, n, 0, 512, 320) : make_track(bx, n, 0, 512, 496);
        w = extrapolate(tr);
        regs.delete();
        for (int q = 0; q < 16; q++) if (w.regions[q]) regs.push_back(q);
        for (int q = 0; q < 16; q++) for (int d = 0; d < 2; d++) clear_crossing(q, bx + d);
        for (int k = 0; k < n; k++) begin
          int spread = layout == 2 || layout == 4;
          int r = spread ? regs[k % regs.size()] : regs[k / 16];
          int j = spread ? k / regs.size() : k % 16;
          int d = j >= 8;
          put(r, bx + d, cluster(w.uc, w.vc, 316 - 1024 * d));
        end
        beats = beats_of(tr);
        s = submit_ref(tr, 0);
        wait_drained();
        if (trace) $display("layout %0d clusters %0d beats %0d: %s", layout, n, beats,
                            jobs[s].done ? $sformatf("%0d cycles", jobs[s].finished - jobs[s].accepted) : "timed out");
        if (!jobs[s].done) begin
          if (beats < smallest_timeout) smallest_timeout = beats;
        end else if (beats > largest_finished) begin
          largest_finished = beats;
        end
        settle("envelope");
      end
    end
    $display("beat envelope: smallest job that timed out had %0d beats, largest that finished %0d",
             smallest_timeout, largest_finished);
    if (smallest_timeout != NO_TIMEOUT_BEATS + 1)
      fail($sformatf("the envelope is %0d beats, not %0d", smallest_timeout - 1, NO_TIMEOUT_BEATS));
  endtask

  // abort, then at once a job on the same crossings and regions
  task automatic abort_case(input int held_bank, input track_t tr, input string name);
    int s_old, s_new;
    logic [31:0] count_before;
    count_before = jobs_aborted;
    hold[held_bank] = 1;
    s_old = submit_ref(tr, 0);
    while (jobs_aborted == count_before) @(posedge clk);
    s_new = submit_ref(tr);
    @(posedge clk);
    while (feed.size() > 0) @(posedge clk);
    hold[held_bank] = 0;
    wait_drained();
    if (jobs[s_old].done) fail($sformatf("%s: aborted job gave a result", name));
    if (!jobs[s_new].done) fail($sformatf("%s: job after the abort gave no result", name));
    if (jobs_aborted != count_before + 1) fail($sformatf("%s: abort count %0d", name, jobs_aborted - count_before));
    settle(name);
  endtask

  task automatic abort_cases();
    track_t tr;
    tr = make_track(3900, 1, 0, 800, 320);
    for (int k = 0; k < 6; k++) put(1, 3900 + (k & 1), cluster(100, 40, 316 - 1024 * (k & 1)));
    abort_case(1, tr, "abort, one region");
    tr = make_track(3950, 2, 0, 512, 496);
    put(0, 3950, cluster(62, 60, 286));
    put(8, 3951, cluster(64, 64, -738));
    put(9, 3950, cluster(66, 63, 346));
    put(9, 3951, cluster(64, 62, -678));
    abort_case(9, tr, "abort, four regions");
  endtask

  // Two four-region jobs of 40 beats go out seven cycles apart and time out
  // with requests still queued at the banks. Two one-region jobs of the same
  // crossing follow as soon as both are aborted and must finish.
  task automatic heavy_abort_case();
    track_t heavy, light;
    window_t w;
    int s;
    logic [31:0] count_before;
    int first_light, second_light;

    heavy = make_track(3980, 60, 0, 512, 496);
    light = make_track(3980, 61, 0, 800, 320);
    w = extrapolate(heavy);
    for (int r = 0; r < 16; r++) begin
      if (!w.regions[r]) continue;
      for (int d = 0; d < 2; d++) clear_crossing(r, 3980 + d);
      for (int k = 0; k < 8; k++) put(r, 3980, cluster(w.uc, w.vc, 316));
    end
    if (beats_of(heavy) != 40) fail($sformatf("heavy abort: heavy job has %0d beats", beats_of(heavy)));
    if (beats_of(light) > NO_TIMEOUT_BEATS) fail("heavy abort: light job over the envelope");

    count_before = jobs_aborted;
    feed_gap = 7;
    s = submit_ref(heavy, 0);
    s = submit_ref(heavy, 0);
    while (jobs_aborted != count_before + 2) @(posedge clk);
    first_light  = submit_ref(light);
    second_light = submit_ref(light);
    wait_drained();
    feed_gap = 0;
    if (!jobs[first_light].done || !jobs[second_light].done)
      fail("heavy abort: a job after the aborts gave no result");
    else
      $display("heavy abort: jobs after the aborts took %0d and %0d cycles",
               jobs[first_light].finished - jobs[first_light].accepted,
               jobs[second_light].finished - jobs[second_light].accepted);
    settle("heavy abort");
  endtask

  // suites
  string suite;

  initial begin
    if (!$value$plusargs("suite=%s", suite)) suite = "func";
    clear_all();
    for (int s = 0; s < 64; s++) jobs[s].open = 0;
    repeat (5) @(posedge clk);
    rst <= 0;
    @(posedge clk);

    if (suite == "func") begin
      hand_cases();
      order_cases();
      stalls(20, 30, 1);
      random_cases(300, 4, 7, 1, "random");
      stalls(0, 0, 0);
      crossbar_case();
      stalls(20, 30, 0);
      builder_case();
      stalls(10, 10, 1);
      reset_case();
      stalls(0, 0, 0);
      if (jobs_aborted != 0) fail($sformatf("%0d jobs aborted with a large budget", jobs_aborted));
    end else begin
      budget_cases();
      abort_cases();
      heavy_abort_case();
      stalls(15, 20, 1);
      random_cases(300, 5, 7, 0, "random at rate");
      $display("random at rate: %0d jobs aborted", jobs_aborted);
    end

    $display("%s: %0d jobs, %0d results checked, %0d errors", suite, submitted, checks, errors);
    if (errors != 0 || checks == 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
