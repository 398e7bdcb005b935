// Single-cycle pulse across clock domains through a toggle
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic synced;
  logic last;

  always_ff @(posedge src_clk) begin
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;
  end

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_toggle (.clk(dst_clk), .d(toggle), .q(synced));

  // Pulses closer together than about three destination cycles merge.
  always_ff @(posedge dst_clk) begin
    last <= synced;
  end

  assign dst_pulse = (synced != last) && !dst_rst;

endmodule
