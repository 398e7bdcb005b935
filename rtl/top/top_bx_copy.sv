// Copy of the crossing counter in a 120 MHz domain of the crossing PLL
module top_bx_copy (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  phase,          // cycle within the crossing, 0 first
  input  logic [11:0] master_bx,      // match domain, changes at crossing starts
  input  logic        reload_toggle,  // match domain
  output logic [11:0] bx,             // valid from the first cycle of each crossing
  output logic        bx_valid,
  output logic        held,           // rst, or no count yet
  output logic [15:0] mismatches
);

  // master_bx is taken at the end of the first cycle of a crossing, 8.33 ns
  // after it last changed and 16.67 ns before it changes again. The path is
  // timed as a path between two outputs of one PLL.
  logic [11:0] sampled;
  logic        reload_seen;
  logic        reload_before;
  logic        reload_pending;
  logic        load_armed;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_reload (.clk(clk), .d(reload_toggle), .q(reload_seen));

  always_ff @(posedge clk) begin
    reload_before <= reload_seen;

    if (phase == 2'd0) sampled <= master_bx;

    if (rst) begin
      bx             <= '0;
      bx_valid       <= 1'b0;
      reload_pending <= 1'b0;
      load_armed     <= 1'b0;
      mismatches     <= '0;
    end else begin
      if (reload_seen != reload_before) reload_pending <= 1'b1;

      if (phase == 2'd0) begin
        load_armed     <= !bx_valid || reload_pending || (reload_seen != reload_before);
        reload_pending <= 1'b0;
      end

      if (phase == 2'd1 && bx_valid && !load_armed && sampled != bx && mismatches != 16'hFFFF)
        mismatches <= mismatches + 16'd1;

      if (phase == 2'd2) begin
        bx         <= load_armed ? sampled + 12'd1 : bx + 12'd1;
        bx_valid   <= bx_valid || load_armed;
        load_armed <= 1'b0;
      end
    end
  end

  // The domain's reset leaves from this flip-flop alone, so that it
  // reaches the far ends of the domain without a LUT on the way.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) held <= 1'b1;
    else     held <= !(bx_valid || (phase == 2'd2 && load_armed));
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && held !== !bx_valid) $error("count copy: held differs from the reset or the valid flag");
`endif

endmodule
