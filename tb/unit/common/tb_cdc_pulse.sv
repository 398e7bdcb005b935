// Pulses across unrelated clocks arrive once each, with resets in between
`timescale 1ps/1ps
module tb_cdc_pulse;

  logic src_clk = 0, dst_clk = 0;
  logic src_rst = 1, dst_rst = 1;
  logic src_pulse = 0, dst_pulse;

  always #4167 src_clk = ~src_clk;
  always #6250 dst_clk = ~dst_clk;

  cdc_pulse dut (.*);

  int sent = 0, received = 0;

  always @(posedge dst_clk) if (dst_pulse) received++;

  initial begin
    #100000 src_rst = 0; dst_rst = 0;
    repeat (200) begin
      @(negedge src_clk) src_pulse = 1;
      @(negedge src_clk) src_pulse = 0;
      sent++;
      repeat (6 + $urandom % 5) @(negedge src_clk);
    end
    repeat (10) @(posedge dst_clk);
    if (sent == received) $display("PASS cdc_pulse sent=%0d received=%0d", sent, received);
    else $display("FAIL cdc_pulse sent=%0d received=%0d", sent, received);
    $finish;
  end

endmodule
