// Event builder testbench: timing block, crossbar, sixteen bank models,
// primitive source and record reader around evb_core
`timescale 1ps/1ps
module tb_evb;
  import trg_pkg::*;
  import match_pkg::*;
  import tb_evb_pkg::*;

  localparam int CROSSING  = 25000;
  localparam int MAX_WORDS = 360;

  // The planted fault assembles records 55 crossings early, before the last
  // tracks of the window have sent their primitives.
`ifdef EVB_PLANTED
  localparam int TRACK_WAIT = 100;
`else
  localparam int TRACK_WAIT = 155;
`endif

  string test_name;
  int    failures = 0;

  function automatic void fail(input string reason);
    failures++;
    if (failures <= 20) $display("tb: %0t ps: ERROR %s", $time, reason);
  endfunction

  // ---------------------------------------------------------------- clocks

  logic clk, bx_clk;
  logic out_clk = 1'b0, sram_clk = 1'b0;

  initial begin
    clk = 1'b0;
    forever begin
      clk = 1'b1;
      #6250;
      clk = 1'b0;
      #6250;
    end
  end

  initial begin
    bx_clk = 1'b0;
    forever begin
      bx_clk = 1'b1;
      #12500;
      bx_clk = 1'b0;
      #12500;
    end
  end

  always #4167 out_clk = ~out_clk;

  initial begin
    #1300;
    forever #4166 sram_clk = ~sram_clk;
  end

  // Crossing index of the testbench, and the timing system's count, which
  // wraps 20 crossings after the start.
  longint index = -1;

  always @(posedge bx_clk) index <= index + 1;

  function automatic logic [11:0] count_at(input longint i);
    return 12'(i - 20);
  endfunction

  // ---------------------------------------------------------------- resets

  logic lock_rst = 1'b1;
  logic match_rst = 1'b1;
  logic out_rst = 1'b1;
  logic sram_rst = 1'b1;

  initial begin
    repeat (8) @(posedge clk);
    lock_rst <= 1'b0;
    repeat (12) @(posedge clk);
    match_rst <= 1'b0;
  end

  always @(posedge out_clk) if (index > 2) out_rst <= 1'b0;
  always @(posedge sram_clk) if (index > 3) sram_rst <= 1'b0;

  // ---------------------------------------------------------------- timing line

  typedef struct {
    longint      at;
    logic [19:0] nibbles;
  } message_t;

  message_t messages[$];
  logic     ttc = 1'b0;

  function automatic logic [3:0] crc4(input logic [15:0] bits);
    logic [3:0] c;
    c = 4'h0;
    for (int i = 15; i >= 0; i--) c = {c[2:0], 1'b0} ^ ((c[3] ^ bits[i]) ? 4'b0011 : 4'b0000);
    return c;
  endfunction

  initial begin
    for (longint i = 0; i < 20000; i++) begin
      logic [3:0] nibble;
      nibble = 4'h0;
      foreach (messages[m])
        if (i >= messages[m].at && i < messages[m].at + 5)
          nibble = messages[m].nibbles[19 - 4 * (i - messages[m].at) -: 4];
      for (int b = 3; b >= 0; b--) begin
        #(real'(i) * CROSSING + real'(3 - b) * CROSSING / 4.0 - $realtime);
        ttc = nibble[b];
      end
    end
  end

  // markers at every wrap of the count
  initial begin
    for (int k = 0; k < 4; k++)
      messages.push_back('{at: 20 + 4096 * k, nibbles: {4'hC, 12'h000, crc4(16'hC000)}});
  end

  // expected outcome of every accept message, in order
  typedef struct {
    logic [11:0] bx;
    logic [7:0]  lag;
    bit          ok;
  } judged_t;

  judged_t judged[$];
  int      expect_bad = 0, expect_late = 0, expect_duplicate = 0;
  accept_t expected[$];
  logic [11:0] planned_ok[$];
  int      event_next = 0;
  int      abandoned_expected = 0;
  logic [2:0]  half_width = 3'd2;
  logic [15:0] lane_up = '1;

  // An accept whose start nibble is sent in crossing `at`, for the crossing
  // `lag` before it.
  task automatic accept_at(input longint at, input int lag, input bit bad_check = 0);
    logic [11:0] x;
    logic [15:0] bits;
    bit          ok, duplicate;
    x    = count_at(at) - 12'(lag);
    bits = {4'hA, x};
    messages.push_back('{at: at, nibbles: {bits, crc4(bits) ^ (bad_check ? 4'h1 : 4'h0)}});
    duplicate = 0;
    foreach (planned_ok[e]) if (planned_ok[e] == x) duplicate = 1;
    ok = !bad_check && lag <= 240 && !duplicate;
    if (ok) planned_ok.push_back(x);
    if (bad_check)       expect_bad++;
    else if (lag > 240)  expect_late++;
    else if (duplicate)  expect_duplicate++;
    judged.push_back('{bx: x, lag: 8'(lag > 255 ? 255 : lag), ok: ok});
  endtask

  // ---------------------------------------------------------------- timing block

  logic        xing, xing_last;
  logic [11:0] master_bx, match_bx, builder_bx, queue_bx, arrival_bx;
  logic        master_synced, match_bx_valid;
  logic        t_start, t_end, t_ok;
  logic [11:0] t_bx;
  logic [7:0]  t_lag;
  logic [15:0] accepts_good, accepts_bad_check, accepts_late, accepts_duplicate;

  top_xing crossing_strobe (.clk_ref(bx_clk), .clk(clk), .xing(xing), .xing_last(xing_last), .ref_slow());

  top_timing timing (
    .clk               (clk),
    .lock_rst          (lock_rst),
    .rst               (match_rst),
    .xing              (xing),
    .xing_last         (xing_last),
    .ttc_pin           (ttc),
    .master_bx         (master_bx),
    .master_synced     (master_synced),
    .reload_toggle     (),
    .match_bx          (match_bx),
    .builder_bx        (builder_bx),
    .queue_bx          (queue_bx),
    .arrival_bx        (arrival_bx),
    .match_bx_valid    (match_bx_valid),
    .accept_valid      (),
    .accept_bx         (),
    .acc_start         (t_start),
    .acc_bx            (t_bx),
    .acc_lag           (t_lag),
    .acc_end           (t_end),
    .acc_ok            (t_ok),
    .cfg_max_lag       (8'd240),
    .cfg_dup_check     (1'b1),
    .marker_mismatches (),
    .copy_mismatches   (),
    .message_errors    (),
    .accepts_good      (accepts_good),
    .accepts_bad_check (accepts_bad_check),
    .accepts_late      (accepts_late),
    .accepts_duplicate (accepts_duplicate)
  );

  // Accepts reach the builder from the timing block, or straight from the
  // testbench where a test needs one in a given cycle.
  bit          direct = 0;
  logic        d_start = 1'b0, d_end = 1'b0, d_ok = 1'b0;
  logic [11:0] d_bx = '0;
  logic [7:0]  d_lag = '0;
  logic        acc_start, acc_end, acc_ok;
  logic [11:0] acc_bx;
  logic [7:0]  acc_lag;

  assign acc_start = direct ? d_start : t_start;
  assign acc_end   = direct ? d_end   : t_end;
  assign acc_ok    = direct ? d_ok    : t_ok;
  assign acc_bx    = direct ? d_bx    : t_bx;
  assign acc_lag   = direct ? d_lag   : t_lag;

  // Judge the timing block's announcements against the messages sent. The
  // builder's event numbers follow the accepts that pass.
  int judged_seen = 0;

  always @(posedge clk) begin
    if (acc_end && !match_rst && !acc_ok) abandoned_expected++;
    if (!direct && t_start) begin
      if (judged_seen >= judged.size()) fail("acc_start without an accept message");
      else if (t_bx != judged[judged_seen].bx || t_lag != judged[judged_seen].lag)
        fail($sformatf("acc_start bx %0d lag %0d, expected bx %0d lag %0d", t_bx, t_lag,
                       judged[judged_seen].bx, judged[judged_seen].lag));
    end
    if (!direct && t_end) begin
      if (judged_seen < judged.size()) begin
        if (t_ok != judged[judged_seen].ok)
          fail($sformatf("accept for %0d judged %0d, expected %0d", t_bx, t_ok, judged[judged_seen].ok));
        if (t_ok) begin
          expected.push_back('{bx: judged[judged_seen].bx, h: half_width, lag: judged[judged_seen].lag,
                               event_number: 32'(event_next), masked: ~lane_up});
        end
      end
      judged_seen++;
    end
    if (acc_end && !match_rst && acc_ok) event_next++;
  end

  // ---------------------------------------------------------------- crossbar and banks

  logic [N_ENGINES-1:0]                eng_load = '0;
  logic [N_ENGINES-1:0][N_REGIONS-1:0] eng_regions = '0;
  logic [N_ENGINES-1:0][11:0]          eng_bx = '0;
  logic [N_ENGINES-1:0][2:0]           eng_gen = '0;
  logic                                eng_post_valid;
  logic [2:0]                          eng_post_engine;
  logic [N_REGIONS-1:0]                eng_post_regions;
  logic [14:0]                         eng_post_entry;

  // the engines' loads as the dispatcher posts them
  always_comb begin
    eng_post_valid   = |eng_load;
    eng_post_engine  = '0;
    eng_post_regions = '0;
    eng_post_entry   = '0;
    for (int e = 0; e < N_ENGINES; e++)
      if (eng_load[e]) begin
        eng_post_engine  = 3'(e);
        eng_post_regions = eng_regions[e];
        eng_post_entry   = {eng_bx[e], eng_gen[e]};
      end
  end
  logic [N_ENGINES-1:0]                eng_beat_valid;
  eng_beat_t [N_ENGINES-1:0]           eng_beat;

  logic [15:0]      bld_req_valid, bld_req_ready, bld_ret_valid, bld_ret_ready;
  bank_req_t [15:0] bld_req;
  bank_ret_t [15:0] bld_ret;
  logic [15:0]      bank_req_valid, bank_req_ready, bank_ret_valid, bank_ret_ready;
  bank_req_t [15:0] bank_req;
  bank_ret_t [15:0] bank_ret;

  match_xbar xbar (
    .clk, .rst(match_rst), .builder_gap(4'd3),
    .eng_load, .eng_clear('0), .eng_post_valid, .eng_post_engine, .eng_post_regions, .eng_post_entry,
    .eng_beat_valid, .eng_beat,
    .bld_req_valid, .bld_req_ready, .bld_req,
    .bld_ret_valid, .bld_ret_ready, .bld_ret,
    .bank_req_valid, .bank_req_ready, .bank_req,
    .bank_ret_valid, .bank_ret_ready, .bank_ret);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    tb_evb_bank #(.REGION(b)) bank (
      .clk, .rst(match_rst),
      .req_valid(bank_req_valid[b]), .req_ready(bank_req_ready[b]), .req(bank_req[b]),
      .ret_valid(bank_ret_valid[b]), .ret_ready(bank_ret_ready[b]), .ret(bank_ret[b]));
  end

  // lanes complete two crossings behind the count
  logic [15:0][11:0] bank_complete;

  always @(posedge clk) for (int b = 0; b < 16; b++) bank_complete[b] <= match_bx - 12'd2;

  // ---------------------------------------------------------------- builder

  logic        sent_valid = 1'b0;
  logic [59:0] sent_frame = '0;
  logic        rec_valid, rec_first, rec_last;
  logic        rec_ready = 1'b1;
  logic [31:0] rec_data;
  logic        reg_stb = 1'b0, reg_we = 1'b0, reg_ack;
  logic [15:0] reg_addr = '0;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;

  evb_core #(.TRACK_WAIT(TRACK_WAIT)) dut (
    .clk, .rst(match_rst), .bx_now(builder_bx), .queue_bx(queue_bx), .arrival_bx(arrival_bx), .bx_valid(match_bx_valid),
    .acc_start, .acc_bx, .acc_lag, .acc_end, .acc_ok,
    .cfg_half_width({1'b0, half_width}),
    .lane_up, .bank_complete, .bank_complete_valid('1),
    .bld_req_valid, .bld_req_ready, .bld_req, .bld_ret_valid, .bld_ret_ready, .bld_ret,
    .out_clk, .out_rst, .sent_valid, .sent_frame,
    .sram_clk, .sram_rst, .rec_valid, .rec_data, .rec_first, .rec_last, .rec_ready,
    .reg_stb, .reg_we, .reg_addr, .reg_wdata(32'd0), .reg_ack, .reg_status, .reg_rdata);

  // header arrivals at the builder port, with the reuse check of the format
  always @(posedge clk) begin
    if (!match_rst) begin
      for (int b = 0; b < 16; b++) begin
        if (bld_ret_valid[b] && bld_ret_ready[b] && bld_ret[b].head) begin
          logic [11:0] age;
          age = match_bx - bld_ret[b].data[11:0];
          arrivals[b].push_back('{bx: bld_ret[b].data[11:0], late: age >= 12'd260 && age < 12'd2048});
        end
      end
    end else begin
      for (int b = 0; b < 16; b++) arrivals[b].delete();
    end
  end

  // the match copy must follow the timing system once the master is loaded
  always @(posedge clk) begin
    if (xing && match_bx_valid && master_synced && !match_rst && match_bx != count_at(index))
      fail($sformatf("match copy %0d, timing system %0d", match_bx, count_at(index)));
  end

  // ---------------------------------------------------------------- primitive source

  typedef struct {
    longint      at;
    logic [59:0] frame;
  } plan_t;

  plan_t  plans[$];
  longint last_sent = -10;
  int     track_id = 0;

  // a track of crossing `bx` arriving `latency` crossings after it, sent 32 later
  function automatic void track(input longint arrival, input int latency);
    logic [51:0] head;
    logic [11:0] bx;
    int          k;
    bx   = count_at(arrival) - 12'(latency);
    head = {4'hA, bx, 8'(track_id), 4'($urandom), 4'($urandom), 12'($urandom), 4'($urandom), 4'($urandom)};
    track_id++;
    k = 0;
    while (k < plans.size() && plans[k].at <= arrival + 32) k++;
    plans.insert(k, '{at: arrival + 32, frame: {head, frame_crc(head)}});
  endfunction

  always @(posedge out_clk) begin
    sent_valid <= 1'b0;
    if (!out_rst && plans.size() != 0 && plans[0].at <= index && index > last_sent) begin
      sent_valid <= 1'b1;
      sent_frame <= plans[0].frame;
      sent_prims.push_back('{sent: index, frame: plans[0].frame});
      last_sent = index;
      void'(plans.pop_front());
    end
  end

  // background tracks, one every four crossings
  task automatic background(input longint from, input longint to);
    for (longint a = from; a < to; a += 4) track(a, $urandom_range(120, 56));
  endtask

  // ---------------------------------------------------------------- record reader (sram domain)

  logic [31:0] received[$][$];
  logic [31:0] open_record[$];
  bit          record_open = 0;
  int          ready_percent = 80;
  bit          hold_ready = 0;

  always @(posedge sram_clk) begin
    rec_ready <= !hold_ready && ($urandom_range(99) < ready_percent);
    if (dut.record_buffer.read_side_rst) begin
      record_open = 0;
      open_record.delete();
    end else if (rec_valid && rec_ready) begin
      if (rec_first) begin
        if (record_open) fail("record started inside another");
        record_open = 1;
        open_record.delete();
      end else if (!record_open) begin
        fail("word outside a record");
      end
      if (record_open) begin
        open_record.push_back(rec_data);
        if (rec_last) begin
          if (open_record.size() != int'(open_record[0][15:0]))
            fail($sformatf("record of %0d words has length %0d", open_record.size(), open_record[0][15:0]));
          received.push_back(open_record);
          record_open = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- engines

  // Engine jobs of four regions and two crossings, one every `engine_gap`
  // cycles over the eight engines. Each job's beats are counted until all
  // have arrived.
  int     engine_gap = 0;
  int     burst_gap = 5;
  int     second_lag = 240;
  int     first_lag = 240;
  int     engine_job = 0;
  longint cycle = 0;
  longint job_start[N_ENGINES];
  int     job_left[N_ENGINES];
  int     job_longest[2] = '{0, 0};     // without and with builder reads in the last 64 cycles
  int     jobs_done = 0, jobs_cut = 0;
  longint builder_last = -1000;

  always @(posedge clk) if (|(bld_req_valid & bld_req_ready)) builder_last <= cycle;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    eng_load <= '0;
    if (!match_rst && engine_gap != 0 && cycle % engine_gap == 0 && master_synced) begin
      int          e, first, beats;
      logic [11:0] bx;
      e     = engine_job % N_ENGINES;
      first = $urandom_range(12);
      bx    = match_bx - 12'd70;
      beats = 0;
      for (int r = first; r < first + 4; r++)
        for (int d = 0; d < 2; d++) beats += 1 + count_of(r, bx + 12'(d));
      eng_load[e]    <= 1'b1;
      eng_regions[e] <= 16'hF << first;
      eng_bx[e]      <= bx;
      eng_gen[e]     <= 3'(engine_job / N_ENGINES);
      if (job_left[e] > 0) jobs_cut++;
      job_left[e]  = beats;
      job_start[e] = cycle + 1;
      engine_job++;
    end
    for (int e = 0; e < N_ENGINES; e++) begin
      if (eng_beat_valid[e] && job_left[e] > 0) begin
        job_left[e]--;
        if (job_left[e] == 0) begin
          jobs_done++;
`ifdef EVB_DEBUG
          if (cycle - job_start[e] > 28) $display("dbg %0t job on engine %0d took %0d cycles", $time, e, cycle - job_start[e]);
`endif
          if (cycle - job_start[e] > job_longest[cycle - builder_last < 64])
            job_longest[cycle - builder_last < 64] = int'(cycle - job_start[e]);
        end
      end
    end
  end

  // Builder share: while engine requests wait at a bank, builder requests are
  // taken at most one in BUILDER_GAP + 1 cycles.
  longint last_builder[16];
  int     capped_grants = 0, held_by_cap = 0;

  logic   [15:0] engines_waiting;

  initial foreach (last_builder[b]) last_builder[b] = -100;

  for (genvar b = 0; b < 16; b++) begin : g_waiting
    assign engines_waiting[b] = |xbar.g_bank[b].eng_wants;
  end

  always @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      logic waiting;
      waiting = engines_waiting[b];
      if (!match_rst && bld_req_valid[b] && bld_req_ready[b]) begin
        if (waiting) begin
          capped_grants++;
          if (cycle - last_builder[b] < 4)
            fail($sformatf("bank %0d: builder taken %0d cycles after its last request while engines wait",
                           b, cycle - last_builder[b]));
        end
        last_builder[b] = cycle;
      end
      if (!match_rst && bld_req_valid[b] && !bld_req_ready[b] && waiting) held_by_cap++;
    end
  end

  // ---------------------------------------------------------------- checks

  task automatic at_crossing(input longint i);
    while (index < i) @(posedge bx_clk);
  endtask

  // One access, driven on the falling edge away from the edges the design
  // samples. Returns whether it was answered within eight cycles.
  task automatic access(input logic [15:0] address, input bit write, output bit answered,
                        output logic [1:0] status, output logic [31:0] value);
    int waited;
    @(negedge clk);
    reg_stb  = 1'b1;
    reg_we   = write;
    reg_addr = address;
    @(negedge clk);
    reg_stb  = 1'b0;
    value    = '0;
    status   = '0;
    answered = 0;
    waited   = 0;
    while (!answered && waited < 8) begin
      if (waited > 0) @(negedge clk);
      waited++;
      if (reg_ack) begin
        answered = 1;
        value    = reg_rdata;
        status   = reg_status;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit         answered;
    logic [1:0] status;
    access(address, 0, answered, status, value);
    if (!answered) fail($sformatf("register %h not answered", address));
    else if (status != 2'd0) fail($sformatf("register %h status %0d", address, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input int value, input string name);
    logic [31:0] got;
    read_register(address, got);
    if (got !== 32'(value)) fail($sformatf("%s (%h) reads %0d, expected %0d", name, address, got, value));
  endtask

  // Compare every received record with the reference. Records of event
  // numbers in `may_lose` may be missing.
  int  reused_records = 0, too_long_records = 0, truncated_records = 0;
  bit  may_lose[int];
  int  lost = 0;

  task automatic compare_records();
    bit seen[int];
    foreach (received[r]) begin
      int n;
      n = int'(received[r][1]);
      if (seen.exists(n)) fail($sformatf("event %0d received twice", n));
      seen[n] = 1;
    end
    foreach (expected[e]) begin
      logic [31:0] words[$];
      bit          ok;
      int          found;
      reference(expected[e], MAX_WORDS, words, ok);
      found = -1;
      foreach (received[r]) if (received[r][1] == expected[e].event_number) found = r;
      if (found < 0) begin
        if (may_lose.exists(int'(expected[e].event_number))) lost++;
        else fail($sformatf("no record for event %0d (crossing %0d)", expected[e].event_number, expected[e].bx));
        continue;
      end
      if (!ok) fail($sformatf("event %0d: reads of its window not found at the builder port", expected[e].event_number));
      if (words[0][21]) reused_records++;
      if (words[0][20]) too_long_records++;
      if (words[0][16]) truncated_records++;
      if (received[found].size() != words.size()) begin
        fail($sformatf("event %0d: %0d words, expected %0d", expected[e].event_number,
                       received[found].size(), words.size()));
      end
      for (int w = 0; w < words.size() && w < received[found].size(); w++) begin
        if (received[found][w] !== words[w]) begin
          fail($sformatf("event %0d word %0d: %h, expected %h", expected[e].event_number, w,
                         received[found][w], words[w]));
          break;
        end
      end
    end
    foreach (received[r])
      if (int'(received[r][1]) >= expected.size() && !may_lose.exists(int'(received[r][1])))
        fail($sformatf("unexpected record, event %0d", received[r][1]));
  endtask

  task automatic check_registers(input int dropped_full = 0);
    int records;
    records = received.size();
    expect_register(16'h0500, records + lost - dropped_full, "EVENTS");
    expect_register(16'h0501, reused_records, "EVENTS_REUSED");
    expect_register(16'h0502, abandoned_expected, "EVENTS_ABANDONED");
    expect_register(16'h0503, truncated_records, "EVENTS_TRUNCATED");
    expect_register(16'h0504, too_long_records, "EVENTS_TOO_LONG");
    expect_register(16'h0505, dropped_full, "BUFFER_FULL_DROPS");
    expect_register(16'h0507, 0, "LOG_OVERFLOWS");
    expect_register(16'h0508, 0, "QUEUE_FULL_DROPS");
    begin
      bit          answered;
      logic [1:0]  status;
      logic [31:0] value;
      read_register(16'h0506, value);
      if (expected.size() != 0 && (value < 1 || value > 16)) fail($sformatf("QUEUE_HIGH_WATER reads %0d", value));
      access(16'h0500, 1, answered, status, value);
      if (!answered || status != 2'd3 || value != 0) fail("a write to EVENTS was not refused as read only");
      access(16'h0509, 0, answered, status, value);
      if (answered) fail("0x0509 was answered");
      access(16'h04FF, 0, answered, status, value);
      if (answered) fail("0x04FF was answered");
    end
  endtask

  task automatic check_timing_counts();
    int good;
    good = 0;
    foreach (judged[j]) if (judged[j].ok) good++;
    if (judged_seen != judged.size()) fail($sformatf("%0d accepts judged, %0d sent", judged_seen, judged.size()));
    if (accepts_good != 16'(good)) fail($sformatf("ACCEPTS %0d, expected %0d", accepts_good, good));
    if (accepts_bad_check != 16'(expect_bad)) fail($sformatf("ACCEPTS_BAD_CHECK %0d", accepts_bad_check));
    if (accepts_late != 16'(expect_late)) fail($sformatf("ACCEPTS_LATE %0d", accepts_late));
    if (accepts_duplicate != 16'(expect_duplicate)) fail($sformatf("ACCEPTS_DUPLICATE %0d", accepts_duplicate));
  endtask


`ifdef EVB_DEBUG
  tb_evb_debug debug ();
`endif

  // ---------------------------------------------------------------- tests

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    void'($value$plusargs("gap=%d", burst_gap));
    void'($value$plusargs("second=%d", second_lag));
    void'($value$plusargs("first=%d", first_lag));
    $display("tb: test %s", test_name);

    case (test_name)

      // Accepts at lags from 30 to 240 at the usual occupancy, some waiting
      // for their tracks, with a masked lane and flagged entries.
      "normal": begin
        flag_entry[key(3, count_at(1000) - 12'd200)] = 4'b1000;
        flag_entry[key(9, count_at(1013) - 12'd160)] = 4'b0100;
        flag_entry[key(12, count_at(1013) - 12'd161)] = 4'b0010;
        stale_entry[key(7, count_at(1026) - 12'd240)] = 1;
        spread = 2;
        background(40, 1400);
        at_crossing(900);
        lane_up[5] = 1'b0;
        accept_at(1000, 200);
        accept_at(1013, 160);
        accept_at(1026, 240);
        accept_at(1039, 100);
        accept_at(1052, 30);
        accept_at(1065, 239);
        at_crossing(1400);
      end

      // overlapping windows, h = 3
      "overlap": begin
        half_width = 3'd3;
        background(40, 1300);
        accept_at(1000, 200);
        accept_at(1005, 204);
        accept_at(1010, 207);
        accept_at(1015, 120);
        accept_at(1020, 124);
        at_crossing(1300);
      end

      // An early accept whose window's tracks arrive up to 120 crossings after
      // their crossing: the record waits for their primitives.
      "early": begin
        half_width = 3'd1;
        background(40, 590);
        background(620, 700);
        track(603, 114);
        track(607, 117);
        track(611, 120);
        track(546, 56);
        accept_at(500, 10);
        at_crossing(900);
      end

      // Accepts at exactly 240 and around it across the 4096 wrap, late,
      // duplicate and bad check field.
      "wrap": begin
        background(4100, 4700);
        accept_at(4341, 227);
        accept_at(4355, 240);
        accept_at(4368, 252);
        accept_at(4381, 241);
        accept_at(4394, 240);
        accept_at(4407, 253);
        accept_at(4420, 200);
        accept_at(4433, 213);
        accept_at(4446, 200, 1);
        at_crossing(4700);
      end

      // Full occupancy at a lag of 240: the record is cut at 360 words, and
      // whatever crossing is read after its reuse horizon is flagged.
      "full": begin
        full_occupancy = 1;
        background(40, 1000);
        accept_at(600, 240);
        at_crossing(1600);
      end

      // a record over 360 words without late reads
      "toolong": begin
        full_occupancy = 1;
        background(40, 1000);
        accept_at(600, 180);
        at_crossing(1600);
      end

      // The same with one cluster in every block, so the block that does not
      // fit holds a single cluster, and no tracks, so that no primitive
      // sets the too-long flag in its place.
      "toolong_single": begin
        single_occupancy = 1;
        half_width = 3'd7;
        accept_at(600, 180);
        at_crossing(1600);
      end

      // A failed check field while the window is being read: the record is
      // dropped. A good accept at 240 follows.
      "badcheck": begin
        background(40, 900);
        accept_at(600, 240, 1);
        accept_at(605, 240);
        accept_at(610, 241);
        accept_at(615, 230, 1);
        at_crossing(900);
      end

      // Pairs of accepts as close as the accept rules allow, while engines
      // keep the banks busy: ten crossings apart at the largest lag, or five
      // apart with the later at 234. Nothing may be lost.
      "burst": begin
        engine_gap = 7;
        light_occupancy = 1;
        background(40, 1200);
        for (int p = 0; p < 8; p++) begin
          accept_at(600 + 25 * p, 240);
          if (p < 4) accept_at(610 + 25 * p, 240);
          else       accept_at(605 + 25 * p, 234);
        end
        at_crossing(1200);
        if (capped_grants == 0) fail("the builder's share cap was never exercised");
      end

      // Beyond the accept rules: pairs at 240 five crossings apart. The later
      // record of a pair may lose crossings, and must say so.
      "burst_tight": begin
        engine_gap = 7;
        light_occupancy = 1;
        background(40, 1200);
        for (int p = 0; p < 8; p++) begin
          accept_at(600 + 25 * p, first_lag);
          accept_at(600 + burst_gap + 25 * p, second_lag);
        end
        at_crossing(1200);
      end

      // The record buffer fills while the SRAM side takes nothing.
      "full_buffer": begin
        background(40, 1200);
        hold_ready = 1;
        for (int a = 0; a < 14; a++) begin
          accept_at(600 + 7 * a, 200);
          may_lose[a] = 1;
        end
        at_crossing(720);
        while ((dut.queue.waiting | dut.queue.busy) != 0) at_crossing(index + 10);
        hold_ready = 0;
        at_crossing(1200);
      end

      // A match-domain reset while a record is assembled, then an accept in
      // the first cycle after it ends.
      "reset": begin
        logic [11:0] x;
        direct = 1;
        background(40, 1100);
        at_crossing(700);
        @(negedge clk);
        d_start = 1'b1;
        d_bx    = count_at(index) - 12'd200;
        d_lag   = 8'd200;
        @(negedge clk);
        d_start = 1'b0;
        @(negedge clk);
        d_end = 1'b1;
        d_ok  = 1'b1;
        @(negedge clk);
        d_end = 1'b0;
        wait (int'(dut.assemble.state) == 1);
        repeat (5) @(negedge clk);
        match_rst = 1'b1;
        repeat (20) @(negedge clk);
        // the accept is announced in the first cycle after the reset
        match_rst = 1'b0;
        d_start   = 1'b1;
        d_bx      = count_at(index) - 12'd20;
        d_lag     = 8'd20;
        x         = count_at(index) - 12'd20;
        event_next = 0;
        @(negedge clk);
        d_start = 1'b0;
        @(negedge clk);
        d_end = 1'b1;
        @(negedge clk);
        d_end = 1'b0;
        expected.delete();
        expected.push_back('{bx: x, h: half_width, lag: 8'd20, event_number: 0, masked: ~lane_up});
        may_lose.delete();
        at_crossing(1000);
      end

      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // drain until the builder is idle and the stream empty
    for (int waited = 0; waited < 4000; waited += 20) begin
      at_crossing(index + 20);
      if ((dut.queue.waiting | dut.queue.busy) == 0 && !rec_valid && !record_open &&
          dut.record_buffer.read_ptr == dut.record_buffer.base) break;
    end
    at_crossing(index + 20);
    compare_records();
    if (!direct) check_timing_counts();
    if (test_name == "full_buffer") begin
      int fill;
      // The first records are kept and the rest dropped, because a record
      // needs 360 free words and nothing is read meanwhile.
      fill = 0;
      foreach (received[r]) begin
        fill += received[r].size();
        if (received[r][1] != 32'(r)) fail($sformatf("record %0d has event %0d", r, received[r][1]));
      end
      if (lost == 0) fail("no record was dropped on a full buffer");
      if (1024 - fill >= MAX_WORDS) fail($sformatf("records dropped with %0d words free", 1024 - fill));
      check_registers(lost);
    end else begin
      if (lost != 0) fail($sformatf("%0d records lost", lost));
      check_registers(0);
    end
    if (test_name == "burst" && reused_records != 0) fail($sformatf("%0d records of the burst lost a crossing", reused_records));
    if (engine_gap != 0) begin
      $display("tb: engine jobs %0d, %0d reloaded unfinished, longest %0d cycles alone and %0d beside builder reads",
               jobs_done, jobs_cut, job_longest[0], job_longest[1]);
      $display("tb: builder requests taken while engines waited %0d, cycles held back by the cap %0d",
               capped_grants, held_by_cap);
    end
    if (test_name == "full" && too_long_records != 1) fail("the full window was not cut at 360 words");
    if ((test_name == "toolong" || test_name == "toolong_single") && (too_long_records != 1 || reused_records != 0))
      fail("record not cut, or flagged reused");
    $display("tb: %0d records received, %0d expected, %0d lost, %0d reused, %0d too long", received.size(),
             expected.size(), lost, reused_records, too_long_records);
    if (failures == 0) $display("PASS %s", test_name);
    else               $display("FAIL %s (%0d errors)", test_name, failures);
    $finish;
  end

  initial begin
    #(longint'(12000) * CROSSING);
    $display("FAIL %s timeout", test_name);
    $finish;
  end

endmodule
module tb_evb_debug;
  always @(posedge tb_evb.clk) begin
    if (tb_evb.dut.assemble.buffer_commit) $display("dbg %0t commit end %0d", $time, tb_evb.dut.assemble.buffer_end);
    if (tb_evb.dut.take) $display("dbg %0t take slot %0d", $time, tb_evb.dut.offer_slot);
    if (tb_evb.dut.assemble.order_pop) $display("dbg %0t assemble slot %0d", $time, tb_evb.dut.assemble.order_slot);
    if (tb_evb.dut.assemble.release_slot) $display("dbg %0t release %0d words %0d state", $time, tb_evb.dut.assemble.release_index, tb_evb.dut.assemble.words);
    if (tb_evb.acc_start) $display("dbg %0t acc_start %0d lag %0d", $time, tb_evb.acc_bx, tb_evb.acc_lag);
    if (tb_evb.acc_end) $display("dbg %0t acc_end ok %0d", $time, tb_evb.acc_ok);
    if (tb_evb.acc_start) $display("dbg %0t acc_start at match_bx %0d index %0d", $time, tb_evb.match_bx, tb_evb.index);
    for (int b = 0; b < 16; b++)
      if (tb_evb.bld_ret_valid[b] && tb_evb.bld_ret[b].head && (b == 0 || tb_evb.match_bx - tb_evb.bld_ret[b].data[11:0] >= 12'd253))
        $display("dbg %0t bank %0d header bx %0d at match_bx %0d", $time, b, tb_evb.bld_ret[b].data[11:0], tb_evb.match_bx);
    for (int b = 0; b < 16; b++)
      if (tb_evb.bld_req_valid[b] && tb_evb.bld_req_ready[b] && b == 0)
        $display("dbg %0t bank %0d request bx %0d", $time, b, tb_evb.bld_req[b].bx);
    if (tb_evb.dut.built) $display("dbg %0t built", $time);
    if (tb_evb.reg_ack) $display("dbg %0t ack %h data %h", $time, tb_evb.reg_addr, tb_evb.reg_rdata);
  end
  always @(posedge tb_evb.sram_clk) if (tb_evb.rec_valid && tb_evb.rec_ready) $display("dbg %0t word %h first %0d last %0d", $time, tb_evb.rec_data, tb_evb.rec_first, tb_evb.rec_last);
endmodule
