// Region bank testbench: lane commands in, crossing reads checked against a model
`timescale 1ps/1ps
module tb_bank;
  import trg_pkg::*;
  import hit_pkg::*;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       xing = 1'b0;
  logic       lane_dead = 1'b0;
  logic       cmd_valid = 1'b0;
  bank_cmd_t  cmd = '0;
  logic       cmd_ready;
  logic       overflow_pulse;
  logic [11:0] complete_bx;           // for the event builder, not checked here
  logic       complete_valid;
  logic       req_valid = 1'b0;
  logic       req_ready;
  bank_req_t  req = '0;
  logic       ret_valid;
  logic       ret_ready = 1'b1;
  bank_ret_t  ret;

  always #6250 clk = ~clk;

  hit_bank dut (.*);

  int failures = 0;

  function automatic void fail(input string what);
    if (failures < 20) $display("FAIL %s at %0t", what, $time);
    failures++;
  endfunction

  // model of what a read must return
  int          complete = 0;
  bit          lost = 1, fresh = 1, force_incomplete = 1, long_lost = 0;
  int          holder [256];
  int          holder_generation [256];
  int          generation = 0;
  int          count [256];
  bit          flag_corrupt [256], flag_overflow [256];
  logic [35:0] slots [256][8];
  int          overflows = 0;

  function automatic int wrap(input int x);
    return x & 12'hFFF;
  endfunction

  function automatic bit is_after(input int x);
    int d = wrap(x - complete);
    return d != 0 && d < 2048;
  endfunction

  function automatic void touch(input int x);
    int e = x & 255;
    if (holder[e] != x || holder_generation[e] != generation) begin
      holder[e] = x;
      holder_generation[e] = generation;
      count[e] = 0;
      flag_corrupt[e] = 0;
      flag_overflow[e] = 0;
    end
  endfunction

  // Realignment gaps and idle jumps are kept by the bank as two ranges each
  // (0 the newer). A new range pushes the newer one into the older place, and
  // only with both places held does it take in what is left of the newer one.
  int gap_last [2] = '{-1, -1};
  int gap_n [2] = '{0, 0};
  int jump_last [2] = '{-1, -1};
  int jump_n [2] = '{0, 0};
  bit check_between = 0;
  int between_checked = 0;

  function automatic int joined(input int last, input int n, input int value, input int want);
    int since, reach;
    if (last < 0) return want;
    since = wrap(value - last);
    if (since >= 256) return want;
    reach = (since + n > 256) ? 256 : since + n;
    return (reach > want) ? reach : want;
  endfunction

  // A range is not written into the entries. The reader flags every crossing
  // in it that the bank still holds, and only its last crossing is swept.
  function automatic bit in_range(input int last, input int n, input int x);
    return last >= 0 && wrap(complete - x) < 256 && wrap(last - x) < n;
  endfunction

  function automatic void expire();
    int age;
    for (int r = 0; r < 2; r++) begin
      age = wrap(complete - gap_last[r]);
      if (gap_last[r] >= 0 && age >= 256 && age < 2048) gap_last[r] = -1;
      age = wrap(complete - jump_last[r]);
      if (jump_last[r] >= 0 && age >= 256 && age < 2048) jump_last[r] = -1;
    end
  endfunction

  function automatic void add_range(inout int last [2], inout int n [2], input int value, input int want);
    if (last[0] >= 0 && last[1] >= 0) begin
      n[0] = joined(last[0], n[0], value, want);
    end else begin
      last[1] = last[0];
      n[1] = n[0];
      n[0] = want;
    end
    last[0] = value;
  endfunction

  function automatic bit in_ranges(input int last [2], input int n [2], input int x);
    return in_range(last[0], n[0], x) || in_range(last[1], n[1], x);
  endfunction

  function automatic void model_cmd(input bank_cmd_t c);
    if (lane_dead) return;
    if (c.has_cluster && !lost) begin
      int x = wrap(complete + 1 + ((c.bx - complete - 1) & 255));
      int e = x & 255;
      touch(x);
      if (count[e] < 8) begin
        slots[e][count[e]] = c.cluster;
        count[e]++;
      end else begin
        flag_overflow[e] = 1;
        overflows++;
      end
    end
    if (!c.has_control) return;
    case (c.kind)
      E_IDLE, E_GOOD: begin
        int d = wrap(c.value - complete);
        if (lost) begin
          // after a reset or a long loss the distance means nothing
          bit whole = fresh || long_lost;
          int n = (!whole && d <= 256) ? d : 256;
          if (whole || d > 256) generation = (generation + 1) % 4;
          if (!whole && d == 0) touch(c.value);
          else begin
            add_range(gap_last, gap_n, c.value, n);
            touch(c.value);
          end
          lost = 0;
          fresh = 0;
          force_incomplete = 0;
          long_lost = 0;
          complete = c.value;
        end else if (d != 0 && d <= (c.kind == E_GOOD ? 64 : 32)) begin
          for (int x = complete + 1; x != complete + d + 1; x++) touch(wrap(x));
          complete = c.value;
        end else if (d > 32 && d < 2048) begin
          // idle jump: sweep 32, the rest up to the new point corrupt
          int n = (d - 32 > 256) ? 256 : d - 32;
          for (int i = 1; i <= 32; i++) touch(wrap(complete + i));
          add_range(jump_last, jump_n, c.value, n);
          touch(c.value);
          complete = c.value;
        end
      end
      E_BAD: if (!lost) for (int i = 1; i <= 32; i++) begin
        touch(wrap(complete + i));
        flag_corrupt[(complete + i) & 255] = 1;
      end
      E_LOSS: lost = 1;
      default: ;
    endcase
    expire();
  endfunction

  // Status reads against a plain copy of the status memory that takes every
  // write: the writer's entry while an operation waits to be written, and the
  // reader's entry while a request is held. This checks the forwarding around
  // the block RAMs, which a read and a write of one entry in the same cycle
  // would otherwise leave undefined.
  logic [$bits(dut.updated)-1:0] shadow [256];
  int status_errors = 0;

  initial for (int i = 0; i < 256; i++) shadow[i] = '0;

  always @(posedge clk) begin
    if (dut.wr_go) shadow[dut.wr_x[7:0]] <= dut.updated;
  end

  always @(negedge clk) begin
    if (!rst && dut.wr_valid && dut.wr_current !== shadow[dut.wr_x[7:0]]) begin
      if (status_errors < 5) $display("FAIL writer status of entry %0d at %0t", dut.wr_x[7:0], $time);
      status_errors++;
    end
    if (!rst && dut.req_held &&
        (dut.taken_hit ? dut.taken_value : dut.block_status) !== shadow[dut.req_q.bx[7:0]]) begin
      if (status_errors < 5) $display("FAIL reader status of entry %0d at %0t", dut.req_q.bx[7:0], $time);
      status_errors++;
    end
  end

  // commands
  bank_cmd_t commands [$];

  always @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      model_cmd(cmd);
      void'(commands.pop_front());
    end
  end

  always @(negedge clk) begin
    cmd_valid <= commands.size() != 0;
    if (commands.size() != 0) cmd <= commands[0];
  end

  function automatic bank_cmd_t control(input logic [2:0] kind, input int value);
    bank_cmd_t c = '0;
    c.has_control = 1;
    c.kind = kind;
    c.value = 12'(value);
    return c;
  endfunction

  int sequence_number = 0;

  // Cluster data carries its crossing and its order, so every beat can be
  // traced back whatever the timing of the read.
  function automatic bank_cmd_t cluster(input int x, input bank_cmd_t with_control = '0);
    bank_cmd_t c = with_control;
    c.has_cluster = 1;
    c.bx = 8'(x);
    c.cluster = {12'(x), 24'(sequence_number)};
    sequence_number++;
    return c;
  endfunction

  task automatic settle();
    wait (commands.size() == 0);
    repeat (4) @(posedge clk);
    while (dut.op_valid || dut.wr_valid || dut.run_active || dut.ctl_pending) @(posedge clk);
    repeat (2) @(posedge clk);
  endtask

  // reads
  typedef struct {
    int          bx;
    logic [7:0]  tag;
  } request_t;

  request_t  requests [$];
  request_t  accepted [$];
  bank_ret_t beats [$];
  int        responses = 0;
  int        stall_percent = 0;
  bit        exact = 1;

  bit taken = 0;

  always @(negedge clk) begin
    if (!req_valid || taken) begin
      taken = 0;
      req_valid <= requests.size() != 0;
      if (requests.size() != 0) begin
        req.bx  <= 12'(requests[0].bx);
        req.tag <= requests[0].tag;
      end
    end
    ret_ready <= ($urandom_range(99) >= stall_percent);
  end

  always @(posedge clk) begin
    if (rst && req_ready) fail("request accepted in reset");
    if (req_valid && req_ready) begin
      accepted.push_back(requests.pop_front());
      taken = 1;
    end
    if (ret_valid && ret_ready) check_beat(ret);
  end

  function automatic void check_beat(input bank_ret_t b);
    request_t r;
    if (accepted.size() == 0) begin
      fail("beat without a request");
      return;
    end
    r = accepted[0];
    if (b.tag !== r.tag) fail($sformatf("tag %02h, expected %02h", b.tag, r.tag));
    if (beats.size() == 0 && !b.head) fail("first beat is not a header");
    if (beats.size() != 0 && b.head) fail("header inside a response");
    beats.push_back(b);
    if (beats[0].data[35:32] + 1 == beats.size()) begin
      if (!b.last) fail("last beat not flagged");
      check_response(r);
      beats.delete();
      void'(accepted.pop_front());
      responses++;
    end else if (b.last) begin
      fail("early last");
      beats.delete();
      void'(accepted.pop_front());
    end
  endfunction

  function automatic void check_response(input request_t r);
    bank_head_t h = beats[0].data;
    int e = r.bx & 255;
    int previous = -1;
    if (h.bx != 12'(r.bx)) fail("header crossing");
    for (int k = 1; k < beats.size(); k++) begin
      if (beats[k].data[35:24] != 12'(r.bx)) fail($sformatf("crossing %0d returned a cluster of %0d", r.bx, beats[k].data[35:24]));
      if (int'(beats[k].data[23:0]) <= previous) fail("clusters out of order");
      previous = int'(beats[k].data[23:0]);
    end
    if (exact) begin
      bit after = is_after(r.bx);
      bit mine = !long_lost && holder[e] == r.bx && holder_generation[e] == generation &&
                 (after || wrap(complete - r.bx) < 256);
      bit gap = in_ranges(gap_last, gap_n, r.bx);
      bit jump = in_ranges(jump_last, jump_n, r.bx);
      bank_head_t want = '0;
      want.bx = 12'(r.bx);
      want.count = mine ? 4'(count[e]) : 4'd0;
      want.incomplete = force_incomplete || after || gap;
      want.corrupt = (mine && flag_corrupt[e]) || jump;
      want.overflow = mine && flag_overflow[e];
      want.stale = !mine && !after && !gap && !jump && !long_lost;
      if (h !== want) fail($sformatf("crossing %0d header %09h, expected %09h", r.bx, h, want));
      // a crossing after the older gap and before the newer one must read clean
      if (check_between && gap_last[1] >= 0 && wrap(r.bx - gap_last[1]) < 256 &&
          wrap(gap_last[0] - r.bx) < 256 && wrap(gap_last[0] - r.bx) >= gap_n[0] && r.bx != gap_last[1]) begin
        if (h.incomplete || h.stale || h.corrupt) fail($sformatf("crossing %0d between two gaps flagged", r.bx));
        between_checked++;
      end
      for (int k = 1; k < beats.size() && k <= want.count; k++)
        if (beats[k].data !== slots[e][k-1]) fail($sformatf("crossing %0d slot %0d", r.bx, k-1));
    end
  endfunction

  task automatic read_all(input int bxs [$], input int stall);
    stall_percent = stall;
    foreach (bxs[i]) requests.push_back('{bx: wrap(bxs[i]), tag: 8'($urandom)});
    wait (requests.size() == 0);
    wait (accepted.size() == 0);
    repeat (2) @(posedge clk);
  endtask

  int window [$];
  int overflow_seen = 0;
  always @(posedge clk) if (overflow_pulse) overflow_seen++;

  initial begin
    for (int e = 0; e < 256; e++) begin
      holder[e] = e;
      holder_generation[e] = 0;
    end

    repeat (3) @(posedge clk);
    requests.push_back('{bx: 5, tag: 8'h11});
    repeat (5) @(posedge clk);
    rst = 1'b0;
    wait (accepted.size() == 0 && requests.size() == 0);
    repeat (2) @(posedge clk);

    // first completion point after reset marks the whole bank incomplete
    commands.push_back(control(E_IDLE, 300));
    settle();
    window = {};
    for (int x = 40; x < 310; x++) window.push_back(x);
    read_all(window, 0);

    // clusters, one crossing overflowing, good frame
    for (int i = 0; i < 3; i++) commands.push_back(cluster(301));
    for (int i = 0; i < 9; i++) commands.push_back(cluster(302));
    commands.push_back(cluster(305));
    commands.push_back(cluster(305, control(E_GOOD, 305)));
    commands.push_back(cluster(320));
    settle();
    if (overflow_seen != 1) fail($sformatf("%0d overflow pulses", overflow_seen));
    window = {};
    for (int x = 296; x < 330; x++) window.push_back(x);
    read_all(window, 0);
    read_all(window, 60);

    // bad frame marks the next 32 crossings
    commands.push_back(cluster(306, control(E_BAD, 0)));
    commands.push_back(control(E_BREAK, 0));
    settle();
    read_all(window, 30);

    // a lap of the bank: old entries are stale, new ones cleared on first use
    for (int x = 306; x < 700; x += 7) begin
      commands.push_back(cluster(x + 1));
      commands.push_back(cluster(x + 2));
      commands.push_back(cluster(x + 2, control(E_IDLE, x + 7)));
    end
    settle();
    window = {};
    for (int x = 280; x < 720; x += 3) window.push_back(x);
    read_all(window, 20);

    // loss: crossings past the completion point read incomplete, and the
    // resynchronisation marks the gap
    commands.push_back(cluster(complete + 3, control(E_LOSS, 0)));
    commands.push_back(cluster(complete + 4));
    settle();
    window = {};
    for (int x = complete - 5; x < complete + 60; x++) window.push_back(x);
    read_all(window, 0);
    commands.push_back(control(E_IDLE, complete + 40));
    settle();
    read_all(window, 10);

    // dead side: commands are dropped until the next completion point
    lane_dead = 1'b1;
    repeat (2) @(posedge clk);
    lost = 1;
    commands.push_back(cluster(complete + 1, control(E_GOOD, complete + 2)));
    settle();
    lane_dead = 1'b0;
    commands.push_back(control(E_IDLE, complete + 3));
    settle();
    read_all(window, 0);

    // A long loss makes every read incomplete and empty: a request then
    // comes over a thousand crossings after the completion point, and an
    // entry with the right tag holds a crossing 4096 older.
    commands.push_back(control(E_LOSS, 0));
    settle();
    for (int i = 0; i < 1030; i++) begin
      xing = 1'b1;
      @(posedge clk);
      xing = 1'b0;
      @(posedge clk);
    end
    force_incomplete = 1;
    long_lost = 1;
    read_all(window, 0);
    commands.push_back(control(E_IDLE, complete + 3000));
    settle();
    window = {};
    for (int x = complete - 300; x < complete + 10; x += 2) window.push_back(x);
    read_all(window, 0);

    // a loss of nearly a whole crossing lap: an entry left from 4096
    // crossings earlier carries the right tag and must not come back
    commands.push_back(cluster(complete + 1, control(E_IDLE, complete + 2)));
    commands.push_back(control(E_LOSS, 0));
    commands.push_back(control(E_IDLE, complete + 4096 - 10));
    for (int i = 1; i <= 4; i++) commands.push_back(control(E_IDLE, complete + 4096 - 10 + 5 * i));
    settle();
    window = {};
    for (int x = complete - 20; x < complete + 5; x++) window.push_back(x);
    read_all(window, 0);

    // a good frame after a bad one may end more than 32 past the
    // completion point, and its crossings are swept, not marked
    commands.push_back(control(E_BAD, 0));
    commands.push_back(cluster(complete + 18));
    commands.push_back(cluster(complete + 20, control(E_GOOD, complete + 35)));
    settle();
    window = {};
    for (int x = complete - 40; x < complete + 40; x++) window.push_back(x);
    read_all(window, 0);

    // idle jumps, short and longer than the bank, after a bad frame
    commands.push_back(control(E_BAD, 0));
    commands.push_back(cluster(complete + 2));
    commands.push_back(control(E_IDLE, complete + 45));
    settle();
    window = {};
    for (int x = complete - 60; x < complete + 40; x++) window.push_back(x);
    read_all(window, 0);
    commands.push_back(control(E_BAD, 0));
    commands.push_back(control(E_IDLE, complete + 300));
    settle();
    window = {};
    for (int x = complete - 330; x < complete + 40; x++) window.push_back(x);
    read_all(window, 0);

    // two realignments within one bank length: the ranges stay apart and
    // the crossings between them read clean
    for (int x = complete + 20; x <= complete + 100; x += 20) commands.push_back(control(E_IDLE, x));
    commands.push_back(control(E_LOSS, 0));
    commands.push_back(control(E_IDLE, complete + 130));
    settle();
    for (int i = 0; i < 3; i++) commands.push_back(control(E_IDLE, complete + 20 * (i + 1)));
    commands.push_back(cluster(complete + 61, control(E_LOSS, 0)));
    commands.push_back(control(E_IDLE, complete + 90));
    settle();
    window = {};
    for (int x = complete - 280; x < complete + 40; x++) window.push_back(x);
    read_all(window, 0);
    between_checked = 0;
    check_between = 1;
    read_all(window, 0);
    check_between = 0;
    if (between_checked < 50) fail($sformatf("only %0d clean crossings between the two ranges", between_checked));

    // a third one within the bank length joins the newer range, and two idle
    // jumps within the bank length stay apart
    commands.push_back(control(E_IDLE, complete + 20));
    commands.push_back(control(E_LOSS, 0));
    commands.push_back(control(E_IDLE, complete + 50));
    settle();
    for (int i = 0; i < 2; i++) begin
      commands.push_back(control(E_IDLE, complete + 10));
      commands.push_back(control(E_BAD, 0));
      commands.push_back(control(E_IDLE, complete + 70));
      settle();
    end
    window = {};
    for (int x = complete - 290; x < complete + 20; x++) window.push_back(x);
    read_all(window, 0);

    // the ranges expire once the bank has moved a whole length past them
    for (int x = complete + 30; x <= complete + 600; x += 30) commands.push_back(control(E_IDLE, x));
    settle();
    window = {};
    for (int x = complete - 700; x < complete + 10; x += 3) window.push_back(x);
    read_all(window, 0);

    // A long loss whose new completion point comes 4,106 crossings after the
    // old one: the distance reads as 10, and entries written before the loss
    // carry the tags of crossings in the gap.
    begin
      int origin;
      origin = complete;
      commands.push_back(cluster(origin + 1));
      commands.push_back(cluster(origin + 3));
      commands.push_back(cluster(origin + 3, control(E_IDLE, origin + 5)));
      commands.push_back(control(E_LOSS, 0));
      settle();
      for (int i = 0; i < 1030; i++) begin
        xing = 1'b1;
        @(posedge clk);
        xing = 1'b0;
        @(posedge clk);
      end
      force_incomplete = 1;
      long_lost = 1;
      commands.push_back(control(E_IDLE, origin + 4096 + 15));
      settle();
      window = {};
      for (int x = origin - 20; x < origin + 40; x++) window.push_back(x);
      read_all(window, 0);
    end

    // requests taken as the writer updates their entry: one crossing filling
    // up, read in turn with an empty one
    exact = 0;
    for (int i = 0; i < 8; i++) commands.push_back(cluster(complete + 3));
    commands.push_back(control(E_IDLE, complete + 4));
    for (int i = 0; i < 60; i++) requests.push_back('{bx: wrap(complete + 3 - 2 * (i % 2)), tag: 8'(i)});
    settle();
    wait (requests.size() == 0 && accepted.size() == 0);
    repeat (4) @(posedge clk);
    exact = 1;

    // reads racing the writer on the same crossing: every response must be
    // whole and ordered
    exact = 0;
    stall_percent = 25;
    for (int i = 0; i < 8; i++) commands.push_back(cluster(complete + 1));
    for (int i = 0; i < 120; i++) requests.push_back('{bx: wrap(complete + 1), tag: 8'(i)});
    for (int i = 0; i < 40; i++) commands.push_back(cluster(complete + 2 + (i % 3)));
    commands.push_back(control(E_IDLE, complete + 5));
    settle();
    wait (requests.size() == 0 && accepted.size() == 0);
    repeat (4) @(posedge clk);
    exact = 1;
    window = {};
    for (int x = complete - 2; x < complete + 8; x++) window.push_back(x);
    read_all(window, 0);

    // reads of full crossings while the writer takes their entries for the
    // crossing one lap later
    begin
      int base;
      base = complete + 1;
      for (int i = 0; i < 8; i++)
        for (int k = 0; k < 8; k++) commands.push_back(cluster(base + i));
      for (int x = base + 29; x <= base + 239; x += 30) commands.push_back(control(E_IDLE, x));
      settle();
      exact = 0;
      stall_percent = 10;
      for (int i = 0; i < 8; i++)
        for (int r = 0; r < 6; r++) requests.push_back('{bx: wrap(base + i), tag: 8'(r)});
      for (int i = 0; i < 8; i++) begin
        repeat (25 + 3 * i) @(posedge clk);
        commands.push_back(cluster(base + 256 + i));
      end
      settle();
      wait (requests.size() == 0 && accepted.size() == 0);
      repeat (4) @(posedge clk);
      exact = 1;
    end

    // back-to-back requests at full rate: one beat every cycle
    begin
      int cycles, beats_seen;
      cycles = 0;
      beats_seen = 0;
      for (int i = 0; i < 40; i++) requests.push_back('{bx: wrap(complete - 3 + (i % 6)), tag: 8'(i)});
      stall_percent = 0;
      repeat (2) @(posedge clk);
      while (requests.size() != 0 || accepted.size() != 0) begin
        @(posedge clk);
        cycles++;
        if (ret_valid) beats_seen++;
      end
      if (beats_seen + 3 < cycles) fail($sformatf("%0d beats in %0d cycles", beats_seen, cycles));
    end

    if (overflows != overflow_seen) fail("overflow count differs from the model");
    if (status_errors != 0) fail($sformatf("%0d status reads differ from the written values", status_errors));
    $display("%0d responses checked", responses);
    if (failures == 0) $display("PASS tb_bank");
    else               $display("FAIL tb_bank: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_bank: time-out");
    $finish;
  end

endmodule
