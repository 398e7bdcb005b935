// Lane receiver testbench: serial 8b/10b stream in, lane FIFO entries checked
`timescale 1ps/1ps
module tb_lane_rx;
  import tb_hit_pkg::*;
  import hit_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [3:0]  q = 4'h0;
  logic        fifo_wr, fifo_full = 1'b0;
  logic [35:0] fifo_data;
  logic        up, aligned, error_pulse;

  always #4167 clk = ~clk;

  hit_lane_rx dut (
    .clk         (clk),
    .rst         (rst),
    .q           (q),
    .fifo_wr     (fifo_wr),
    .fifo_data   (fifo_data),
    .fifo_full   (fifo_full),
    .up          (up),
    .aligned     (aligned),
    .error_pulse (error_pulse),
    .code_error  ()
  );

  int failures = 0;

  task automatic fail(input string what);
    $display("FAIL %s at %0t", what, $time);
    failures++;
  endtask

  // line
  bit          line [$];
  bit          disparity = 1'b0;
  logic [11:0] idle_current = 12'd100;
  bit          idles_on = 1'b1;

  task automatic put_symbol(input logic [7:0] value, input bit k, input bit wrong = 1'b0);
    logic [10:0] coded;
    coded = encode(value, k, wrong ? !disparity : disparity);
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

  // A frame is queued whole, so no idle can fall inside it.
  task automatic put_frame(input logic [11:0] first, input logic [31:0] hits [$], input logic [7:0] last,
                           input bit bad_crc = 1'b0, input int wrong_at = -1);
    logic [15:0] crc = 16'hFFFF;
    logic [7:0]  sof [3];
    sof = '{{4'h0, first[11:8]}, first[7:0], 8'h01};
    put_symbol(8'hFB, 1);
    foreach (sof[i]) begin
      put_symbol(sof[i], 0);
      crc = crc16(crc, sof[i]);
    end
    foreach (hits[h]) begin
      for (int s = 0; s < 4; s++) begin
        logic [7:0] b;
        logic [31:0] w;
        w = hits[h];
        b = w[31 - 8*s -: 8];
        put_symbol(b, 0, (h * 4 + s) == wrong_at);
        crc = crc16(crc, b);
      end
    end
    put_symbol(8'hFD, 1);
    put_symbol(last, 0);
    crc = crc16(crc, last);
    if (bad_crc) crc = crc ^ 16'h0100;
    put_symbol(crc[15:8], 0);
    put_symbol(crc[7:0], 0);
  endtask

  always @(posedge clk) begin
    if (idles_on && line.size() < 8) put_idle(idle_current);
    if (line.size() >= 4) begin
      q[0] <= line.pop_front();
      q[1] <= line.pop_front();
      q[2] <= line.pop_front();
      q[3] <= line.pop_front();
    end else begin
      q <= 4'h0;
    end
  end

  // entries
  logic [35:0] got [$];
  logic [35:0] expected [$];
  int          error_count = 0;
  int          realigns = 0;

  // The parser reads checks registered a cycle earlier, which needs every
  // two words at least two cycles apart, and the offset mask needs a hit or
  // end word at least three cycles after the word before it.
  int since_word = 99;
  always @(posedge clk) begin
    if (dut.word_valid) begin
      if (since_word < 1) fail("two words in consecutive cycles");
      if (since_word < 2 && dut.word_kind inside {dut.W_HIT, dut.W_EOF}) fail("hit or end word right after a word");
      since_word = 0;
    end else if (since_word < 99) begin
      since_word++;
    end
  end

  always @(posedge clk) begin
    if (fifo_wr && !fifo_full) got.push_back(fifo_data);
    if (error_pulse) error_count++;
    if (!rst && dut.realign && dut.aligned) realigns++;
  end

  function automatic logic [35:0] ctl(input logic [2:0] kind, input logic [11:0] value);
    return {1'b0, kind, 20'h0, value};
  endfunction

  function automatic logic [35:0] hit(input logic [31:0] word);
    return {4'b1000, word};
  endfunction

  task automatic drain(input int extra_words = 4);
    wait (line.size() <= 8);
    repeat (10 * extra_words) @(posedge clk);
  endtask

  task automatic check(input string step);
    if (got.size() != expected.size()) begin
      fail($sformatf("%s: %0d entries, expected %0d", step, got.size(), expected.size()));
      foreach (got[i]) $display("  got %09h", got[i]);
      foreach (expected[i]) $display("  expected %09h", expected[i]);
    end else begin
      foreach (got[i])
        if (got[i] !== expected[i]) fail($sformatf("%s: entry %0d is %09h, expected %09h", step, i, got[i], expected[i]));
    end
    got.delete();
    expected.delete();
  endtask

  logic [9:0] sweep_code = '0;
  logic       sweep_rd = 1'b0;
  logic [7:0] sweep_data;
  logic       sweep_k, sweep_error, sweep_rd_out;

  tb_dec8b10b sweep_decoder (
    .clk    (clk),
    .code   (sweep_code),
    .rd_in  (sweep_rd),
    .data   (sweep_data),
    .k      (sweep_k),
    .error  (sweep_error),
    .rd_out (sweep_rd_out)
  );

  // Every code group of the standard decodes back to its byte and running
  // disparity, and every other group with either disparity is flagged.
  task automatic decoder_sweep();
    bit known [2][1024];
    logic [8:0] meaning [2][1024];
    bit after [2][1024];
    int bad = 0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int v = 0; v < 512; v++) begin
        logic [10:0] c;
        if (v >= 256 && !valid_k(8'(v))) continue;
        c = encode(8'(v), v >= 256, rd[0]);
        known[rd][c[9:0]] = 1;
        meaning[rd][c[9:0]] = 9'(v);
        after[rd][c[9:0]] = c[10];
      end
    end
    for (int rd = 0; rd < 2; rd++) begin
      for (int c = 0; c < 1024; c++) begin
        logic [7:0] data;
        logic k, error;
        sweep_code = 10'(c);
        sweep_rd   = rd[0];
        // the block registers the address and then its output
        repeat (2) @(posedge clk);
        #1;
        data = sweep_data; k = sweep_k; error = sweep_error;
        if (known[rd][c]) begin
          if (error || {k, data} != meaning[rd][c] || sweep_rd_out != after[rd][c]) bad++;
        end else if (!error) begin
          bad++;
          if (bad < 5) $display("  group %010b rd%0d not flagged", c[9:0], rd);
        end
      end
    end
    if (bad != 0) fail($sformatf("decoder sweep: %0d groups wrong", bad));
  endtask

  initial begin
    logic [31:0] hits [$];
    logic [10:0] c;
    int errors_before;

    // code groups quoted in the standard's tables
    c = encode(8'hBC, 1, 0); if (c[9:0] != 10'b0011111010) fail("encoder K28.5-");
    c = encode(8'hBC, 1, 1); if (c[9:0] != 10'b1100000101) fail("encoder K28.5+");
    c = encode(8'hFB, 1, 0); if (c[9:0] != 10'b1101101000) fail("encoder K27.7-");
    c = encode(8'hFD, 1, 1); if (c[9:0] != 10'b0100010111) fail("encoder K29.7+");
    c = encode(8'h00, 0, 0); if (c[9:0] != 10'b1001110100) fail("encoder D0.0-");
    c = encode(8'hF1, 0, 0); if (c[9:0] != 10'b1000110111) fail("encoder D17.7-");
    c = encode(8'hB5, 0, 1); if (c[9:0] != 10'b1010101010) fail("encoder D21.5+");
    decoder_sweep();

    repeat (20) @(posedge clk);
    rst = 1'b0;

    // lock and first completion point
    fork
      begin wait (up); end
      begin repeat (2000) @(posedge clk); fail("lane never came up"); end
    join_any
    disable fork;
    drain();
    expected.push_back(ctl(E_IDLE, 12'd99));
    check("lock");

    idle_current = 12'd101;
    drain();
    expected.push_back(ctl(E_IDLE, 12'd100));
    check("idle step");

    // good frame
    hits = '{hit_word(8'h65, 6'd5, 6'd5, 8'd10, 4'd9), hit_word(8'h65, 6'd6, 6'd5, 8'd12, 4'd3),
             hit_word(8'h67, 6'd40, 6'd2, 8'd200, 4'd15)};
    put_frame(12'd101, hits, 8'h67);
    idle_current = 12'd104;
    drain();
    foreach (hits[i]) expected.push_back(hit(hits[i]));
    expected.push_back(ctl(E_GOOD, 12'd103));
    check("good frame");

    idle_current = 12'd106;
    drain();
    expected.push_back(ctl(E_IDLE, 12'd105));
    check("idle after frame");

    // CRC failure
    errors_before = error_count;
    hits = '{hit_word(8'h6A, 6'd1, 6'd1, 8'd1, 4'd1), hit_word(8'h6B, 6'd1, 6'd2, 8'd1, 4'd1)};
    put_frame(12'd106, hits, 8'h6B, 1'b1);
    drain();
    foreach (hits[i]) expected.push_back(hit(hits[i]));
    expected.push_back(ctl(E_BAD, 12'd0));
    check("crc error");
    if (error_count != errors_before + 1) fail("crc error not counted once");

    // corrupted crossing byte: the hit is rejected, later hits still pass
    hits = '{hit_word(8'h6A, 6'd1, 6'd1, 8'd1, 4'd1), hit_word(8'h20, 6'd9, 6'd9, 8'd9, 4'd9),
             hit_word(8'h6B, 6'd2, 6'd1, 8'd1, 4'd1)};
    put_frame(12'd106, hits, 8'h6B);
    drain();
    expected.push_back(hit(hits[0]));
    expected.push_back(ctl(E_BAD, 12'd0));
    expected.push_back(hit(hits[2]));
    expected.push_back(ctl(E_BREAK, 12'd0));
    check("corrupted crossing");

    // hit below the previous one, then a good frame
    hits = '{hit_word(8'h6B, 6'd1, 6'd1, 8'd1, 4'd1), hit_word(8'h6A, 6'd1, 6'd1, 8'd1, 4'd1)};
    put_frame(12'd106, hits, 8'h6B);
    hits = '{hit_word(8'h6A, 6'd3, 6'd3, 8'd3, 4'd3), hit_word(8'h6C, 6'd4, 6'd4, 8'd4, 4'd4)};
    put_frame(12'd106, hits, 8'h6C);
    drain();
    expected.push_back(hit(hit_word(8'h6B, 6'd1, 6'd1, 8'd1, 4'd1)));
    expected.push_back(ctl(E_BAD, 12'd0));
    expected.push_back(ctl(E_BREAK, 12'd0));
    foreach (hits[i]) expected.push_back(hit(hits[i]));
    expected.push_back(ctl(E_GOOD, 12'd108));
    check("order and good frame");

    // disparity error in the third symbol of a hit
    hits = '{hit_word(8'h6D, 6'd0, 6'd0, 8'd0, 4'd0), hit_word(8'h6E, 6'd7, 6'd7, 8'd7, 4'd7)};
    put_frame(12'd109, hits, 8'h6E, 1'b0, 2);
    drain();
    expected.push_back(ctl(E_BAD, 12'd0));
    expected.push_back(hit(hits[1]));
    expected.push_back(ctl(E_BREAK, 12'd0));
    check("disparity error");

    // one extra bit on the line: the aligner must move to the new boundary
    idle_current = 12'd110;
    drain();
    expected.push_back(ctl(E_IDLE, 12'd109));
    check("idle before slip");
    realigns = 0;
    line.push_back(1'b0);
    drain(12);
    if (realigns != 1) fail($sformatf("bit slip: %0d realignments", realigns));
    if (!up) fail("bit slip dropped the lane");
    hits = '{hit_word(8'h6E, 6'd7, 6'd7, 8'd7, 4'd7)};
    put_frame(12'd110, hits, 8'h6E);
    drain();
    expected.push_back(hit(hits[0]));
    expected.push_back(ctl(E_GOOD, 12'd110));
    check("frame after slip");

    // loss by code errors, then resynchronisation
    idles_on = 1'b0;
    drain(0);
    for (int i = 0; i < 800; i++) line.push_back(1'b0);
    idle_current = 12'd120;
    idles_on = 1'b1;
    drain(30);
    expected.push_back(ctl(E_LOSS, 12'd0));
    expected.push_back(ctl(E_IDLE, 12'd119));
    check("code error loss");

    // loss by silence: only data words for more than 64 crossings
    idles_on = 1'b0;
    drain(0);
    for (int i = 0; i < 25; i++) begin
      put_symbol(8'h11, 0); put_symbol(8'h22, 0); put_symbol(8'h33, 0); put_symbol(8'h44, 0);
    end
    idle_current = 12'd130;
    idles_on = 1'b1;
    drain(30);
    expected.push_back(ctl(E_LOSS, 12'd0));
    expected.push_back(ctl(E_IDLE, 12'd129));
    check("silence loss");

    // four bad frames in a row
    hits = '{hit_word(8'h82, 6'd1, 6'd1, 8'd1, 4'd1)};
    for (int f = 0; f < 4; f++) put_frame(12'd130, hits, 8'h82, 1'b1);
    idle_current = 12'd140;
    drain(30);
    for (int f = 0; f < 3; f++) begin
      expected.push_back(hit(hits[0]));
      expected.push_back(ctl(E_BAD, 12'd0));
    end
    expected.push_back(hit(hits[0]));
    expected.push_back(ctl(E_LOSS, 12'd0));
    expected.push_back(ctl(E_IDLE, 12'd139));
    check("bad frame loss");

    // an entry refused by a full FIFO
    fifo_full = 1'b1;
    hits = '{hit_word(8'h8C, 6'd1, 6'd1, 8'd1, 4'd1)};
    put_frame(12'd140, hits, 8'h8C);
    drain();
    fifo_full = 1'b0;
    idle_current = 12'd142;
    drain(10);
    expected.push_back(ctl(E_LOSS, 12'd0));
    expected.push_back(ctl(E_IDLE, 12'd139));
    expected.push_back(ctl(E_IDLE, 12'd141));
    check("full FIFO");

    // a backwards idle is ignored and counted, an idle jump is taken and counted once
    errors_before = error_count;
    idle_current = 12'd130;
    drain();
    check("backwards idle");
    if (error_count == errors_before) fail("backwards idle not counted");
    idle_current = 12'd142;
    drain();
    check("idle without a step");
    errors_before = error_count;
    idle_current = 12'd200;
    drain();
    expected.push_back(ctl(E_IDLE, 12'd199));
    check("idle jump");
    if (error_count != errors_before + 1) fail($sformatf("idle jump counted %0d times", error_count - errors_before));
    idle_current = 12'd202;
    drain();
    expected.push_back(ctl(E_IDLE, 12'd201));
    check("idle after jump");

    // After a bad frame over 202 to 217 the front end is 16 crossings ahead,
    // and its next frame may end 35 past the completion point and is good.
    errors_before = error_count;
    hits = '{hit_word(8'hCB, 6'd3, 6'd3, 8'd3, 4'd3)};
    put_frame(12'd202, hits, 8'hD9, 1'b1);
    expected.push_back(hit(hits[0]));
    expected.push_back(ctl(E_BAD, 12'd0));
    hits = '{hit_word(8'hDB, 6'd4, 6'd4, 8'd4, 4'd4), hit_word(8'hDD, 6'd5, 6'd5, 8'd5, 4'd5)};
    put_frame(12'd218, hits, 8'hEC);
    idle_current = 12'd238;
    drain();
    foreach (hits[i]) expected.push_back(hit(hits[i]));
    expected.push_back(ctl(E_GOOD, 12'd236));
    expected.push_back(ctl(E_IDLE, 12'd237));
    check("good frame far past the completion point");
    if (error_count != errors_before + 1) fail($sformatf("%0d errors for one bad frame", error_count - errors_before));

    // a last crossing that is not past the completion point still makes the
    // frame bad
    hits = '{hit_word(8'hEE, 6'd7, 6'd7, 8'd7, 4'd7)};
    put_frame(12'd230, hits, 8'hEC);
    drain();
    expected.push_back(hit(hits[0]));
    expected.push_back(ctl(E_BAD, 12'd0));
    check("last crossing behind the completion point");

    if (failures == 0) $display("PASS tb_lane_rx");
    else               $display("FAIL tb_lane_rx: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_lane_rx: time-out");
    $finish;
  end

endmodule
