// Hit path testbench: serial lanes in, bank reads checked against a cluster model
`timescale 1ps/1ps

// one serial lane, a word queue played as 4-bit groups
module tb_lane_driver #(
  parameter int PERIOD = 8333
) (
  input  logic       clk,
  output logic [3:0] q
);
  import tb_hit_pkg::*;

  bit          line [$];
  bit          disparity = 1'b0;
  logic [11:0] idle_current = 12'd0;
  bit          enabled = 1'b0;

  task automatic put_symbol(input logic [7:0] value, input bit k);
    logic [10:0] coded;
    coded = encode(value, k, disparity);
    for (int i = 9; i >= 0; i--) line.push_back(coded[i]);
    disparity = coded[10];
  endtask

  task automatic put_idle(input logic [11:0] current);
    logic [7:0] b1, b2;
    b1 = {4'h0, current[11:8]};
    b2 = current[7:0];
    put_symbol(8'hBC, 1);
    put_symbol(b1, 0);
    put_symbol(b2, 0);
    put_symbol(crc8(crc8(8'h00, b1), b2), 0);
  endtask

  task automatic put_frame(input logic [11:0] first, input logic [31:0] hits [$], input logic [7:0] last);
    logic [15:0] crc = 16'hFFFF;
    logic [7:0]  sof [3];
    sof = '{{4'h0, first[11:8]}, first[7:0], 8'h01};
    put_symbol(8'hFB, 1);
    foreach (sof[i]) begin
      put_symbol(sof[i], 0);
      crc = crc16(crc, sof[i]);
    end
    foreach (hits[h]) begin
      logic [31:0] w;
      w = hits[h];
      for (int s = 0; s < 4; s++) begin
        put_symbol(w[31 - 8*s -: 8], 0);
        crc = crc16(crc, w[31 - 8*s -: 8]);
      end
    end
    put_symbol(8'hFD, 1);
    put_symbol(last, 0);
    crc = crc16(crc, last);
    put_symbol(crc[15:8], 0);
    put_symbol(crc[7:0], 0);
  endtask

  always @(posedge clk) begin
    if (enabled && line.size() < 8) put_idle(idle_current);
    if (line.size() >= 4) begin
      q[0] <= line.pop_front();
      q[1] <= line.pop_front();
      q[2] <= line.pop_front();
      q[3] <= line.pop_front();
    end else begin
      q <= 4'h0;
    end
  end
endmodule

module tb_path;
  import trg_pkg::*;
  import tb_hit_pkg::*;

  logic                hitl_clk = 1'b0, hitr_clk = 1'b0, clk = 1'b0;
  logic                hitl_rst = 1'b1, hitr_rst = 1'b1, rst_early = 1'b1;
  logic                rst = 1'b1;
  logic [7:0][3:0]     hitl_q, hitr_q;
  logic                xing = 1'b0;
  logic [1:0]          side_clock_ok = 2'b11;
  logic [1:0]          side_rst_match = 2'b11;
  logic [15:0]         lane_up;
  logic [15:0][15:0]   lane_errors;
  logic [15:0]         bank_req_valid = '0;
  logic [15:0]         bank_req_ready;
  bank_req_t [15:0]    bank_req = '0;
  logic [15:0]         bank_ret_valid;
  logic [15:0]         bank_ret_ready = '1;
  bank_ret_t [15:0]    bank_ret;
  logic [15:0][11:0]   bank_complete;          // for the event builder, not checked here
  logic [15:0]         bank_complete_valid;

  // register bus side, tables and masks left alone
  logic [15:0]         lane_mask = '0;
  logic [15:0]         bank_overflow, lane_code_error, lane_bad_frame, lane_loss;
  logic [15:0]         lane_words, lane_frames;
  logic                walk_we = 1'b0;
  logic                offset_we = 1'b0;
  logic [15:0]         table_addr = '0;
  logic [7:0]          table_wdata = '0;
  logic [7:0]          walk_rdata;
  logic [3:0]          offset_rdata;

  // left at 120 MHz, right 300 ppm slow, match at 80 MHz
  always #4167 hitl_clk = ~hitl_clk;
  always #4168 hitr_clk = ~hitr_clk;
  always #6250 clk = ~clk;

  always @(posedge clk) xing <= !xing;

  // match reset one cycle behind the early reset, as the reset block makes it
  always @(posedge clk or posedge rst_early) rst <= rst_early;

  hit_path dut (.*);

  // drivers on left lane 0 and right lane 1 (region 9); other lanes stay quiet
  logic [3:0] left_q, right_q;
  tb_lane_driver left  (.clk(hitl_clk), .q(left_q));
  tb_lane_driver right (.clk(hitr_clk), .q(right_q));

  always_comb begin
    hitl_q    = '0;
    hitr_q    = '0;
    hitl_q[0] = left_q;
    hitr_q[1] = right_q;
  end

  int failures = 0;

  function automatic void fail(input string what);
    if (failures < 20) $display("FAIL %s at %0t", what, $time);
    failures++;
  endfunction

  // cluster model, written from the stored cluster format
  logic [35:0] stored [2][4096][$];
  bit          dropped [2][4096];
  int          drops [2];

  function automatic logic [11:0] corrected(input logic [31:0] h);
    int t;
    t = 4 * int'(h[11:4]) - 4 * (15 - int'(h[3:0])) - 4 * ((5 * int'(h[23:18]) + 3 * int'(h[17:12])) % 8);
    return 12'(t);
  endfunction

  function automatic void model_frame(input int side, input int region, input logic [11:0] first,
                                      input logic [31:0] hits [$]);
    logic [31:0] members [$];
    for (int i = 0; i <= hits.size(); i++) begin
      bit joins = 0;
      if (i < hits.size() && members.size() != 0 && members.size() < 4) begin
        logic [31:0] p, h;
        p = members[$];
        h = hits[i];
        joins = (h[31:24] == p[31:24]) &&
                (int'(h[23:18]) - int'(p[23:18]) <= 1) && (int'(p[23:18]) - int'(h[23:18]) <= 1) &&
                (int'(h[17:12]) - int'(p[17:12]) <= 1) && (int'(p[17:12]) - int'(h[17:12]) <= 1);
      end
      if (!joins && members.size() != 0) begin
        logic [31:0] seed;
        int lo = 99, hi = -1;
        logic [11:0] x;
        seed = members[0];
        foreach (members[m]) begin
          logic [31:0] w;
          w = members[m];
          if (w[3:0] > seed[3:0]) seed = w;
          if (int'(w[23:18]) < lo) lo = int'(w[23:18]);
          if (int'(w[23:18]) > hi) hi = int'(w[23:18]);
        end
        x = first + 12'(8'(seed[31:24] - first[7:0]));
        if (stored[side][x].size() == 8) begin
          dropped[side][x] = 1;
          drops[side]++;
        end else stored[side][x].push_back({9'(64 * (region % 8) + int'(seed[23:18])),
                                   7'(64 * (region / 8) + int'(seed[17:12])),
                                   corrected(seed), 2'(hi - lo), seed[3:2], 2'(members.size() - 1), 2'b00});
        members.delete();
      end
      if (i < hits.size()) members.push_back(hits[i]);
    end
  endfunction

  // read one crossing of one bank and compare
  task automatic read_check(input int lane, input int side, input logic [11:0] x, input bit expect_incomplete);
    bank_ret_t beats [$];
    bank_head_t h;
    @(negedge clk);
    bank_req_valid[lane] = 1'b1;
    bank_req[lane].bx = x;
    bank_req[lane].tag = 8'(x);
    do @(posedge clk); while (!bank_req_ready[lane]);
    @(negedge clk);
    bank_req_valid[lane] = 1'b0;
    do begin
      @(posedge clk);
      if (bank_ret_valid[lane]) beats.push_back(bank_ret[lane]);
    end while (!(bank_ret_valid[lane] && bank_ret[lane].last));
    h = beats[0].data;
    if (h.count != 4'(stored[side][x].size()))
      fail($sformatf("lane %0d crossing %0d: %0d clusters, expected %0d", lane, x, h.count, stored[side][x].size()));
    if (h.incomplete != expect_incomplete || h.corrupt || h.stale || h.overflow != dropped[side][x])
      fail($sformatf("lane %0d crossing %0d: flags %b", lane, x, {h.incomplete, h.corrupt, h.overflow, h.stale}));
    for (int k = 1; k < beats.size() && k <= stored[side][x].size(); k++)
      if (beats[k].data !== stored[side][x][k-1])
        fail($sformatf("lane %0d crossing %0d slot %0d: %09h, expected %09h", lane, x, k-1, beats[k].data, stored[side][x][k-1]));
  endtask

  // read a crossing whose content is uncertain: only the header and the beat count
  task automatic read_head(input int lane, input logic [11:0] x, output bank_head_t h);
    bank_ret_t beats [$];
    @(negedge clk);
    bank_req_valid[lane] = 1'b1;
    bank_req[lane].bx = x;
    bank_req[lane].tag = 8'(x);
    do @(posedge clk); while (!bank_req_ready[lane]);
    @(negedge clk);
    bank_req_valid[lane] = 1'b0;
    do begin
      @(posedge clk);
      if (bank_ret_valid[lane]) beats.push_back(bank_ret[lane]);
    end while (!(bank_ret_valid[lane] && bank_ret[lane].last));
    h = beats[0].data;
    if (beats.size() != int'(h.count) + 1) fail($sformatf("lane %0d crossing %0d: %0d beats for %0d clusters", lane, x, beats.size(), h.count));
  endtask

  // offset table port as the register block drives it: the address and a
  // write come from its registers, and a read is taken five cycles later
  task automatic table_write(input int lane, input logic [11:0] address, input logic [3:0] value);
    @(negedge clk);
    table_addr  = {4'(lane), address};
    table_wdata = {4'h0, value};
    offset_we   = 1'b1;
    @(negedge clk);
    offset_we   = 1'b0;
  endtask

  task automatic table_read(input int lane, input logic [11:0] address, input logic [3:0] expect_value);
    @(negedge clk);
    table_addr = {4'(lane), address};
    for (int cycle = 1; cycle <= 5; cycle++) begin
      @(posedge clk);
      #1;
      if (cycle >= 4 && offset_rdata !== expect_value)
        fail($sformatf("offset of lane %0d at %03h, cycle %0d after the address: %0d, expected %0d",
                       lane, address, cycle, offset_rdata, expect_value));
    end
  endtask

  task automatic wait_words(input int words);
    repeat (words * 10) @(posedge hitl_clk);
  endtask

  logic [31:0] hits [$];

  task automatic send(input int side, input logic [11:0] first, input logic [31:0] frame_hits [$], input logic [7:0] last);
    if (side == 0) begin
      left.put_frame(first, frame_hits, last);
      model_frame(0, 0, first, frame_hits);
    end else begin
      right.put_frame(first, frame_hits, last);
      model_frame(1, 9, first, frame_hits);
    end
  endtask

  initial begin
    // model formula against the package default
    for (int c = 0; c < 64; c++)
      for (int r = 0; r < 64; r++)
        if (dut.g_lane[0].cluster.offset_formula(3'(c), 3'(r)) != offset_default(6'(c), 6'(r)))
          fail("offset formula differs from the package default");

    left.idle_current = 12'd4000;
    right.idle_current = 12'd4000;
    left.enabled = 1'b1;
    right.enabled = 1'b1;
    repeat (10) @(posedge clk);
    hitl_rst = 1'b0;
    hitr_rst = 1'b0;
    rst_early = 1'b0;
    repeat (4) @(posedge clk);
    side_rst_match = 2'b00;

    fork
      begin wait (lane_up[0] && lane_up[9]); end
      begin repeat (3000) @(posedge clk); fail("lanes never came up"); end
    join_any
    disable fork;
    if (lane_up & ~16'h0201) fail("a quiet lane is up");

    // the first completion point marks the whole bank, 256 match cycles
    repeat (300) @(posedge clk);

    // offset read-back, ready three cycles after the address and held; lane
    // 15 is quiet, so its table may change
    table_read(0, 12'h2C5, offset_default(6'h0B, 6'h05));
    table_read(9, 12'hFFF, offset_default(6'h3F, 6'h3F));
    table_write(15, 12'h2C5, 4'd11);
    table_read(15, 12'h2C5, 4'd11);
    table_read(15, 12'h2C6, offset_default(6'h0B, 6'h06));
    table_read(0, 12'h2C5, offset_default(6'h0B, 6'h05));

    // hand-made clusters: size limit, ties, gaps in column and row
    hits = '{hit_word(8'd161, 6'd10, 6'd10, 8'd30, 4'd5), hit_word(8'd161, 6'd11, 6'd10, 8'd31, 4'd9),
             hit_word(8'd161, 6'd12, 6'd11, 8'd32, 4'd9), hit_word(8'd161, 6'd13, 6'd12, 8'd33, 4'd2),
             hit_word(8'd161, 6'd14, 6'd12, 8'd34, 4'd3), hit_word(8'd161, 6'd16, 6'd12, 8'd35, 4'd3),
             hit_word(8'd162, 6'd16, 6'd12, 8'd0, 4'd0), hit_word(8'd162, 6'd17, 6'd14, 8'd255, 4'd15),
             hit_word(8'd164, 6'd63, 6'd63, 8'd1, 4'd1), hit_word(8'd164, 6'd62, 6'd62, 8'd2, 4'd1)};
    send(0, 12'd4001, hits, 8'd164);
    hits = '{hit_word(8'd162, 6'd0, 6'd0, 8'd100, 4'd7), hit_word(8'd162, 6'd1, 6'd1, 8'd101, 4'd8),
             hit_word(8'd163, 6'd1, 6'd1, 8'd102, 4'd8)};
    send(1, 12'd4001, hits, 8'd163);
    left.idle_current = 12'd4010;
    right.idle_current = 12'd4010;
    wait_words(40);
    for (int x = 4000; x < 4010; x++) begin
      read_check(0, 0, 12'(x), 1'b0);
      read_check(9, 1, 12'(x), 1'b0);
    end
    read_check(0, 0, 12'd4012, 1'b1);

    // random frames across the 4096 wrap
    left.idle_current = 12'd4030;
    right.idle_current = 12'd4030;
    wait_words(10);
    left.idle_current = 12'd4050;
    right.idle_current = 12'd4050;
    wait_words(10);
    left.idle_current = 12'd4080;
    right.idle_current = 12'd4080;
    wait_words(10);
    for (int f = 0; f < 30; f++) begin
      logic [11:0] first;
      int n, x;
      first = 12'(4080 + 3 * f);
      for (int side = 0; side < 2; side++) begin
        hits = {};
        n = $urandom_range(1, 16);
        x = 0;
        for (int i = 0; i < n; i++) begin
          x += ($urandom_range(3) == 0);
          if (x > 2) x = 2;
          hits.push_back(hit_word(8'(first + x), 6'($urandom_range(8, 11)), 6'($urandom_range(20, 23)),
                                  8'($urandom), 4'($urandom)));
        end
        send(side, first, hits, 8'(first + 2));
      end
      left.idle_current = 12'(first + 3);
      right.idle_current = 12'(first + 3);
      wait_words(2);
    end
    left.idle_current = 12'(4080 + 3 * 30 + 3);
    right.idle_current = 12'(4080 + 3 * 30 + 3);
    wait (left.line.size() < 8 && right.line.size() < 8);
    wait_words(20);
    for (int x = 4080; x < 4080 + 90; x++) begin
      read_check(0, 0, 12'(x), 1'b0);
      read_check(9, 1, 12'(x), 1'b0);
    end

    // reset of the left link domain alone, in the middle of a left frame,
    // while the right side keeps sending
    begin
      bank_head_t h;
      hits = {};
      for (int i = 0; i < 12; i++) hits.push_back(hit_word(8'(77 + i / 5), 6'(2 * i), 6'(i), 8'(i), 4'(i)));
      left.put_frame(12'd77, hits, 8'd79);
      hits = '{hit_word(8'd77, 6'd5, 6'd5, 8'd5, 4'd5), hit_word(8'd78, 6'd6, 6'd6, 8'd6, 4'd6)};
      send(1, 12'd77, hits, 8'd78);
      right.idle_current = 12'd79;
      wait_words(6);
      hitl_rst = 1'b1;
      side_rst_match[0] = 1'b1;
      repeat (20) @(posedge clk);
      if (lane_up[0]) fail("left lane up while its domain is in reset");
      if (!lane_up[9]) fail("right lane dropped by a left reset");
      hitl_rst = 1'b0;
      side_rst_match[0] = 1'b0;
      left.idle_current = 12'd90;
      right.idle_current = 12'd90;
      wait (left.line.size() < 8 && right.line.size() < 8);
      wait_words(30);
      if (!lane_up[0]) fail("left lane did not return");
      for (int x = 77; x < 90; x++) begin
        read_head(0, 12'(x), h);
        if (!h.incomplete) fail($sformatf("left crossing %0d not incomplete after the left reset", x));
        read_check(9, 1, 12'(x), 1'b0);
      end
    end

    if (lane_errors[0] != 16'(drops[0]) || lane_errors[9] != 16'(drops[1]))
      fail($sformatf("errors %0d and %0d, expected %0d and %0d dropped clusters",
                     lane_errors[0], lane_errors[9], drops[0], drops[1]));
    $display("%0d and %0d clusters dropped on full crossings", drops[0], drops[1]);

    // reset of the match domain alone, with a request waiting across it
    begin
      bank_head_t h;
      bank_ret_t first_beat;
      hits = '{hit_word(8'd91, 6'd1, 6'd1, 8'd1, 4'd1), hit_word(8'd92, 6'd1, 6'd2, 8'd1, 4'd1)};
      left.put_frame(12'd91, hits, 8'd92);
      right.put_frame(12'd91, hits, 8'd92);
      left.idle_current = 12'd93;
      right.idle_current = 12'd93;
      wait_words(3);
      @(negedge clk);
      rst_early = 1'b1;
      bank_req_valid[9] = 1'b1;
      bank_req[9].bx = 12'd85;
      bank_req[9].tag = 8'hA5;
      repeat (16) begin
        @(posedge clk);
        if (bank_req_ready[9] || bank_ret_valid[9]) fail("bank port active in reset");
      end
      @(negedge clk);
      rst_early = 1'b0;
      @(posedge clk);
      @(posedge clk);
      if (!bank_req_ready[9]) fail("request not taken in the first cycle after reset");
      @(negedge clk);
      bank_req_valid[9] = 1'b0;
      do @(posedge clk); while (!bank_ret_valid[9]);
      first_beat = bank_ret[9];
      h = first_beat.data;
      if (!first_beat.head || first_beat.tag != 8'hA5 || !h.incomplete)
        fail("first read after the match reset is not an incomplete header");
      while (!(bank_ret_valid[9] && bank_ret[9].last)) @(posedge clk);
      left.idle_current = 12'd100;
      right.idle_current = 12'd100;
      wait_words(50);
      // The frame in flight is lost with the FIFO, and its crossings lie
      // before the completion point of the next idle.
      for (int x = 90; x < 93; x++)
        for (int side = 0; side < 2; side++) begin
          read_head(side ? 9 : 0, 12'(x), h);
          if (!h.incomplete) fail($sformatf("lane %0d crossing %0d not incomplete after the match reset", side ? 9 : 0, x));
        end
      hits = '{hit_word(8'd101, 6'd30, 6'd31, 8'd77, 4'd12), hit_word(8'd101, 6'd31, 6'd31, 8'd78, 4'd13)};
      send(0, 12'd100, hits, 8'd102);
      send(1, 12'd100, hits, 8'd102);
      left.idle_current = 12'd104;
      right.idle_current = 12'd104;
      wait_words(40);
      for (int x = 100; x < 104; x++) begin
        read_check(0, 0, 12'(x), 1'b0);
        read_check(9, 1, 12'(x), 1'b0);
      end
    end

    if (lane_errors[0] != 0 || lane_errors[9] != 0) fail("errors counted after the match reset");
    if (failures == 0) $display("PASS tb_path");
    else               $display("FAIL tb_path: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_path: time-out");
    $finish;
  end

endmodule
