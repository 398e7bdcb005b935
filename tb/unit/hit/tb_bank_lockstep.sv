// Region bank against an earlier version of itself, cycle by cycle, under random lane and read traffic
`timescale 1ps/1ps
module tb_bank_lockstep;
  import trg_pkg::*;
  import hit_pkg::*;

  // inputs shared by both banks
  logic      clk = 1'b0, rst = 1'b1, xing = 1'b0, lane_dead = 1'b0;
  logic      cmd_valid = 1'b0, req_valid = 1'b0, ret_ready = 1'b1;
  bank_cmd_t cmd = '0;
  bank_req_t req = '0;

  logic        ref_cmd_ready, ref_overflow, ref_complete_valid, ref_req_ready, ref_ret_valid;
  logic        new_cmd_ready, new_overflow, new_complete_valid, new_req_ready, new_ret_valid;
  logic [11:0] ref_complete, new_complete;
  bank_ret_t   ref_ret, new_ret;

  hit_bank_ref reference (
    .clk, .rst, .xing, .lane_dead, .cmd_valid, .cmd, .cmd_ready(ref_cmd_ready),
    .overflow_pulse(ref_overflow), .complete_bx(ref_complete), .complete_valid(ref_complete_valid),
    .req_valid, .req_ready(ref_req_ready), .req, .ret_valid(ref_ret_valid), .ret_ready, .ret(ref_ret)
  );

  hit_bank dut (
    .clk, .rst, .xing, .lane_dead, .cmd_valid, .cmd, .cmd_ready(new_cmd_ready),
    .overflow_pulse(new_overflow), .complete_bx(new_complete), .complete_valid(new_complete_valid),
    .req_valid, .req_ready(new_req_ready), .req, .ret_valid(new_ret_valid), .ret_ready, .ret(new_ret)
  );

  always #6250 clk = ~clk;

  int          seed;
  longint      limit;
  longint      cycles = 0;
  int          errors = 0;
  int          headers = 0, incomplete = 0, corrupt = 0, stale = 0, forced = 0;
  int          profile = 0;           // 0 busy lane, 1 slow returns, 2 dense reads, 3 quiet lane

  // every port, every cycle
  always @(negedge clk) if (!rst) begin
    cycles++;
    if ({ref_cmd_ready, ref_overflow, ref_complete_valid, ref_req_ready, ref_ret_valid, ref_complete} !==
        {new_cmd_ready, new_overflow, new_complete_valid, new_req_ready, new_ret_valid, new_complete} ||
        (ref_ret_valid && ref_ret !== new_ret)) begin
      if (errors < 10)
        $display("FAIL tb_bank_lockstep: cycle %0d, ready %b/%b, complete %03h/%03h, return %b %h / %b %h",
                 cycles, ref_cmd_ready, new_cmd_ready, ref_complete, new_complete,
                 ref_ret_valid, ref_ret, new_ret_valid, new_ret);
      errors++;
    end
    if (ref_ret_valid && ret_ready && ref_ret.head) begin
      headers++;
      incomplete += int'(ref_ret.data[31]);
      corrupt    += int'(ref_ret.data[30]);
      stale      += int'(ref_ret.data[28]);
    end
  end

  always @(negedge ref_complete_valid) if (!rst) forced++;

  // Steps of every class the writer tells apart: none, a sweep, an idle
  // jump, one longer than the bank, and one past half the crossing count.
  function automatic int step();
    int r = $urandom_range(99);
    if (r < 30) return 0;
    if (r < 70) return $urandom_range(1, 32);
    if (r < 85) return $urandom_range(33, 300);
    if (r < 92) return $urandom_range(301, 2100);
    return $urandom_range(2101, 4095);
  endfunction

  function automatic bank_cmd_t command();
    bank_cmd_t c = '0;
    int        r = $urandom_range(99);
    c.has_cluster = $urandom_range(99) < 50;
    c.bx          = 8'(int'(ref_complete) + (($urandom_range(3) == 0) ? $urandom_range(255) : $urandom_range(1, 34)));
    c.cluster     = {$urandom, 4'($urandom)};
    c.has_control = $urandom_range(99) < 45 || !c.has_cluster;
    if (r < 45)      c.kind = E_IDLE;
    else if (r < 70) c.kind = E_GOOD;
    else if (r < 80) c.kind = E_BAD;
    else if (r < 90) c.kind = E_LOSS;
    else if (r < 95) c.kind = E_BREAK;
    else             c.kind = 3'($urandom_range(7));
    c.value = 12'(int'(ref_complete) + step());
    return c;
  endfunction

  function automatic bank_req_t request();
    bank_req_t q;
    int        r = $urandom_range(99);
    if (r < 70)      q.bx = 12'(int'(ref_complete) + 20 - $urandom_range(300));
    else if (r < 85) q.bx = 12'(int'(ref_complete) + $urandom_range(40));
    else             q.bx = 12'($urandom);
    q.tag = 8'($urandom);
    return q;
  endfunction

  // stimulus, changed on the falling edge
  always @(negedge clk) begin
    if (!cmd_valid || ref_cmd_ready) begin
      cmd_valid <= profile != 3 && $urandom_range(99) < (profile == 0 ? 80 : 30);
      cmd       <= command();
    end
    if (!req_valid || ref_req_ready) begin
      req_valid <= $urandom_range(99) < (profile == 2 ? 95 : 50);
      req       <= request();
    end
    ret_ready <= $urandom_range(99) < (profile == 1 ? 60 : 90);
    xing      <= cycles % 2 == 0;
    if ($urandom_range(9999) == 0) lane_dead <= !lane_dead;
    if ($urandom_range(3999) == 0) profile <= $urandom_range(3);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", limit)) limit = 400000;
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    while (cycles < limit) begin
      @(posedge clk);
      if ($urandom_range(49999) == 0) begin
        rst <= 1'b1;
        repeat ($urandom_range(1, 5)) @(posedge clk);
        rst <= 1'b0;
      end
    end
    $display("%0d cycles, %0d headers: %0d incomplete, %0d corrupt, %0d stale, %0d forced incomplete",
             cycles, headers, incomplete, corrupt, stale, forced);
    if (headers < limit / 4 || incomplete == 0 || corrupt == 0 || stale == 0 || forced == 0)
      $display("FAIL tb_bank_lockstep: traffic too thin to compare");
    else if (errors == 0) $display("PASS tb_bank_lockstep");
    else                  $display("FAIL tb_bank_lockstep: %0d cycles differ", errors);
    $finish;
  end

endmodule
