// Crossing phase of the sram and out domains, and the check of the out clock phase.
// The sram clock is a PLL output, so its phase to the crossing is fixed and
// comes from the match strobe. A negative-edge sram strobe then marks the
// crossing for the out domain, whose divider may start on either 240 MHz
// edge. The out domain sends back a mark of its phase 0, which the sram
// domain samples on both edges and compares with its own phase.
module top_out_phase (
  input  logic       clk_match,
  input  logic       xing,          // match domain flop, high in the first match cycle
  input  logic       xing_last,     // its next value
  input  logic       clk_sram,
  output logic [1:0] sram_phase,
  input  logic       out_clk,
  output logic [1:0] out_phase,
  output logic [1:0] out_phase_bx,  // equal copy for the crossing counter
  output logic       out_phase_ok    // sram domain: out phase right for 8 crossings
);

  /* verilator lint_off PROCASSINIT */
  logic       sram_mark = 1'b0;
  logic [1:0] sram_count = 2'd0;
  logic       sram_strobe = 1'b0;
  logic       out_mark = 1'b0;
  logic [1:0] out_count = 2'd0;
  logic       out_zero = 1'b0;
  logic       seen_rise = 1'b0;
  logic       seen_fall = 1'b0;
  logic       seen_fall_late = 1'b0;
  logic       crossing_good = 1'b0;
  logic [3:0] good_count = 4'd0;
  /* verilator lint_on PROCASSINIT */

  // The strobe falls 4.17 ns before the sram edge that must see it, and the
  // strobe net spans the die, so the sram mark samples a copy of its own.
  logic xing_near;

  reg_copy #(.W(1)) xing_copy (.clk(clk_match), .d(xing_last), .q(xing_near));

`ifndef SYNTHESIS
  logic xing_checked;

  initial xing_checked = 1'b0;

  always @(posedge clk_match) begin
    xing_checked <= 1'b1;
    if (xing_checked && xing_near !== xing) $error("out phase: local crossing strobe differs from the strobe");
  end
`endif

  // sram phase: the match strobe is seen at the second sram edge
  always_ff @(posedge clk_sram) begin
    sram_mark  <= xing_near;
    sram_count <= sram_mark ? 2'd2 : (sram_count == 2'd2 ? 2'd0 : sram_count + 2'd1);
  end

  assign sram_phase = sram_count;

  // The strobe changes on the falling sram edge, half way between the edges
  // of a rightly phased out clock.
  always_ff @(negedge clk_sram) sram_strobe <= (sram_count == 2'd0);

  // out phase
  logic [1:0] out_count_next;

  assign out_count_next = out_mark ? 2'd2 : (out_count == 2'd2 ? 2'd0 : out_count + 2'd1);

  always_ff @(posedge out_clk) begin
    out_mark  <= sram_strobe;
    out_count <= out_count_next;
    out_zero  <= (out_count == 2'd2);
  end

  assign out_phase = out_count;

  // The crossing counter sits apart from the out path, so it gets its own
  // copy of the count, equal to it from the first out clock edge on.
  reg_copy #(.W(2)) bx_phase (.clk(out_clk), .d(out_count_next), .q(out_phase_bx));

  // Check of the out clock. With the right phase, out_zero is high during
  // sram phase 0 and both samples show it in sram phase 1: the falling edge
  // has 4.17 ns either side, and the rising edge sees the old value where the
  // edges coincide (the out clock, coming through its divider, is the later
  // one). Every other phase puts one of the samples elsewhere.
  always_ff @(negedge clk_sram) seen_fall <= out_zero;

  always_ff @(posedge clk_sram) begin
    logic expect_high;
    seen_rise      <= out_zero;
    seen_fall_late <= seen_fall;
    expect_high = (sram_count == 2'd1);
    if (sram_count == 2'd0) begin
      good_count    <= crossing_good ? (good_count == 4'd15 ? good_count : good_count + 4'd1) : 4'd0;
      crossing_good <= (seen_rise == 1'b0) && (seen_fall_late == 1'b0);
    end else if (seen_rise != expect_high || seen_fall_late != expect_high) begin
      crossing_good <= 1'b0;
    end
  end

  assign out_phase_ok = good_count >= 4'd8;

endmodule
