// Skid register: random offers and stalls, every word out once and in order
module tb_skid;

  logic        clk = 1'b0, rst = 1'b1;
  logic        in_valid = 1'b0, in_ready, out_valid, out_ready = 1'b0;
  logic [15:0] in_data = '0, out_data;

  always #5 clk = ~clk;

  hit_skid #(.W(16)) dut (.*);

  int unsigned sent = 0, received = 0, errors = 0;
  int unsigned passed = 0, stalls = 0;

  task automatic fail(input string what);
    $display("FAIL tb_skid: %s at %0t", what, $time);
    errors++;
  endtask

  // The producer holds a word until it is taken, and its data are a count,
  // so a lost, doubled or reordered word shows at the consumer.
  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) begin
        sent++;
        in_data <= 16'(sent);
      end
      if (out_valid && out_ready) begin
        if (out_data != 16'(received)) fail($sformatf("word %0d out as %0d", received, out_data));
        received++;
        if (in_valid && in_ready && out_data == in_data) passed++;
      end
      if (out_valid && !out_ready) stalls++;
      in_valid  <= (in_valid && !in_ready) || ($urandom_range(0, 3) != 0);
      out_ready <= $urandom_range(0, 2) != 0;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (20000) @(posedge clk);
    if (received < 10000) fail($sformatf("only %0d words through", received));
    if (passed == 0 || stalls == 0) fail("no pass-through or no stall seen");
    if (sent - received > 1) fail($sformatf("%0d words held, the skid keeps one", sent - received));
    if (errors == 0) $display("PASS tb_skid: %0d words, %0d stall cycles", received, stalls);
    $finish;
  end

endmodule
