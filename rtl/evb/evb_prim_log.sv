// Primitive log of the event builder. Every primitive frame the out domain
// sends crosses into the match domain through a small dual-clock FIFO and is
// logged in order, 256 entries in block RAM, read with two cycles of latency
// because the block output is slow. A second table keeps, for each
// of the last 256 crossings, how many frames had been logged when it began,
// so a window's send range is found with two reads. Counts are twelve bits,
// so an entry that has been overwritten is recognised.
module evb_prim_log (
  input  logic        out_clk,
  input  logic        out_rst,
  input  logic        sent_valid,
  input  logic [59:0] sent_frame,

  input  logic        clk,
  input  logic        rst,
  input  logic [11:0] bx_now,
  output logic [11:0] written,

  input  logic        mark_read,
  input  logic [7:0]  mark_crossing,
  output logic [11:0] mark,

  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [59:0] read_data
);

  logic        frame_valid;
  logic [59:0] frame;

  // The write side takes its own copy of the out reset, so the reset net
  // from the out domain ends at one flip-flop beside the FIFO. The copy
  // releases one out cycle after the out reset. The out slots cannot send in
  // that cycle, because their own copy of the out reset releases with this
  // one and the primitive tap is a register cleared in reset (checked below).
  logic write_rst;

  reset_sync #(.STAGES(1)) write_reset (.clk(out_clk), .arst(out_rst), .rst(write_rst));

`ifndef SYNTHESIS
  // A frame lost at the start of the out reset is lost with or without the
  // copy, so only the release cycle is checked.
  always @(posedge out_clk)
    if (sent_valid && write_rst && !out_rst) $error("primitive frame sent while the log's write side leaves reset");
`endif

  // The read side takes a copy of the match reset too, because the crossing
  // FIFO carries that reset into the out domain and its synchronizer lies
  // beside the write side. The FIFO is empty when the copy releases, one
  // match cycle after the match reset, since the FIFO holds its write side
  // until the copy has passed through the out side's synchronizer.
  logic read_rst;

  reset_sync #(.STAGES(1)) read_reset (.clk, .arst(rst), .rst(read_rst));

  // A frame every third out cycle is drained a frame a match cycle, so the
  // FIFO never fills.
  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(.WIDTH(60), .DEPTH_LOG2(2)) crossing (
    .wr_clk   (out_clk),
    .wr_rst   (write_rst),
    .wr_en    (sent_valid),
    .wr_data  (sent_frame),
    .wr_full  (),
    .wr_stop  (),
    .wr_count (),
    .rd_clk   (clk),
    .rd_rst   (read_rst),
    .rd_en    (frame_valid),
    .rd_data  (frame),
    .rd_valid (frame_valid),
    .rd_count ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic [59:0] entries [256];
  logic [59:0] entry;
  logic [11:0] marks [256];
  logic [11:0] last_bx;

  always_ff @(posedge clk) begin
    if (frame_valid) entries[written[7:0]] <= frame;
    if (read) entry <= entries[read_addr];
    read_data <= entry;
    if (bx_now != last_bx) marks[bx_now[7:0]] <= written;
    if (mark_read) mark <= marks[mark_crossing];
    last_bx <= bx_now;
  end

  always_ff @(posedge clk) begin
    if (rst)              written <= '0;
    else if (frame_valid) written <= written + 12'd1;
  end

endmodule
