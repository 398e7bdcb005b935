// Write window of the track elastic buffer: open while the three lanes are
// locked and for 15 track cycles after one unlocks. The window flag is a
// register of its own, loaded with whether the count's next value is above
// zero, so the buffer's write decision is one LUT from registers. Under
// FORMAL the flag is asserted equal to the count's zero test in every
// state; the proof of the out unit's make file shows it by induction.
module trk_write_hold (
  input  logic clk,
  input  logic rst,
  input  logic locked,    // all three lanes locked
  output logic writing
);

  logic [3:0] count;

`ifdef FORMAL
  initial begin
    count   = '0;
    writing = 1'b0;
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= '0;
      writing <= 1'b0;
    end else begin
      if (locked)              count <= 4'hF;
      else if (count != 4'd0)  count <= count - 4'd1;
      writing <= locked || (count[3:1] != 3'd0);
    end
  end

`ifdef FORMAL
  always_comb assert (writing == (count != 4'd0));
`elsif SYNTHESIS
`else
  always @(posedge clk)
    if (rst === 1'b0 && writing !== (count != 4'd0))
      $error("track write window: flag differs from the count");
`endif

endmodule
