// Dual-clock record buffer between the event builder (match) and the SRAM
// writer (sram). The builder writes a record anywhere above the committed
// pointer and then commits its end. The committed pointer crosses by a
// toggle handshake, because it jumps by a whole record and a gray code would
// not hold, and it is held steady until the sram side has taken it. The read
// pointer comes back in gray code. Either side's reset holds both. The
// block output goes through a two-entry fabric queue before it leaves, so
// the record port to the SRAM writer starts at flip-flops and its ready
// reaches only the queue's read side.
module evb_record_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        write,
  input  logic [9:0]  write_addr,
  input  logic [33:0] write_data,     // first, last, word
  input  logic        commit,
  input  logic [10:0] commit_end,
  output logic [10:0] base,           // committed pointer, where the next record starts
  output logic [10:0] space,          // free words from the committed pointer
  output logic        ready,          // low while either side is in reset

  input  logic        sram_clk,
  input  logic        sram_rst,
  output logic        rec_valid,
  output logic [31:0] rec_data,
  output logic        rec_first,
  output logic        rec_last,
  input  logic        rec_ready,
  output logic        rec_flush       // read side held by the match reset
);

  function automatic logic [10:0] to_gray(input logic [10:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is the parity of the code bits from its own up, formed alone,
  // so that synthesis builds a tree per bit and not one chain through all
  // of them (nine LUTs deep in the forty-fourth run). The initial block
  // compares it with the chain for every code.
  function automatic logic [10:0] from_gray(input logic [10:0] g);
    logic [10:0] b;
    for (int i = 0; i <= 10; i++) b[i] = ^(g >> i);
    return b;
  endfunction

`ifndef SYNTHESIS
  initial begin
    logic [10:0] chain;
    for (int code = 0; code < 2 ** 11; code++) begin
      chain[10] = code[10];
      for (int i = 9; i >= 0; i--) chain[i] = chain[i+1] ^ code[i];
      if (from_gray(11'(code)) !== chain) $error("gray decode of %0d differs from the chain", code);
    end
  end
`endif

  // joint resets
  // The match reset reaches the sram side's synchronizer through a copy of
  // its own beside the buffer, so the crossing starts here and not at the
  // far reset tree. The copy releases a match cycle late, which only holds
  // the read side a cycle longer. The write side takes the copy too: the
  // domain's reset flip-flop had been placed 95 columns away and reached the
  // assembler's discard decision through the buffer's ready in 8.9 ns. The
  // write side then refuses words for one more cycle after a match reset.
  logic write_side_rst, read_side_rst, sram_rst_here, rst_in_sram, match_rst_copy;

  reset_sync #(.STAGES(1)) match_copy (.clk(clk), .arst(rst), .rst(match_rst_copy));
  reset_sync #(.STAGES(3)) sync_sram_rst (.clk(clk), .arst(sram_rst), .rst(sram_rst_here));
  reset_sync #(.STAGES(3)) sync_match_rst (.clk(sram_clk), .arst(match_rst_copy), .rst(rst_in_sram));

  assign write_side_rst = match_rst_copy || sram_rst_here;
  assign read_side_rst  = sram_rst || rst_in_sram;

  // The SRAM writer drops the record it has begun with this, because the
  // rest of that record is gone from the buffer.
  assign rec_flush = rst_in_sram;

  logic [33:0] mem [1024];

  always_ff @(posedge clk) begin
    if (write) mem[write_addr] <= write_data;
  end

  // write side
  logic [10:0] published;
  logic        offer_toggle;
  logic        taken_toggle, taken_here;
  logic [10:0] read_gray, read_gray_here;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_taken (.clk(clk), .d(taken_toggle), .q(taken_here));
  cdc_sync #(.WIDTH(11), .STAGES(2)) sync_read (.clk(clk), .d(read_gray), .q(read_gray_here));

  // Free space is registered from the base of the next cycle. The read
  // pointer's extra cycle of lag can only make it look smaller.
  logic [10:0] read_here, base_next, space_next;

  assign base_next = write_side_rst ? 11'd0 : commit ? commit_end : base;

  always_ff @(posedge clk) begin
    read_here  <= from_gray(read_gray_here);
    space_next <= 11'd1024 - (base_next - read_here);
  end

  assign ready = !write_side_rst;
  assign space = write_side_rst ? 11'd0 : space_next;

  always_ff @(posedge clk or posedge write_side_rst) begin
    if (write_side_rst) begin
      base         <= '0;
      published    <= '0;
      offer_toggle <= 1'b0;
    end else begin
      if (commit) base <= commit_end;
      if (taken_here == offer_toggle && published != base) begin
        published    <= base;
        offer_toggle <= ~offer_toggle;
      end
    end
  end

  // read side
  // The block output lands in a two-entry queue. The SRAM writer sits across
  // the die, and in the forty-second run its ready reached the enable of a
  // single output register through the fetch decision in 10.1 ns of the
  // 8.33 ns sram clock. Now the block output is moved on from the queue's
  // registered count alone, and the ready only steps the read select, the
  // count and the valid flag.
  logic        offer_here, offer_seen;
  logic [10:0] visible, read_ptr;
  logic        fetch, ram_valid, to_out, out_valid, pop;
  logic        wr_sel, rd_sel;
  logic [1:0]  out_count, out_count_next;
  logic [33:0] ram_data, out_entry0, out_entry1, out_word;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_offer (.clk(sram_clk), .d(offer_toggle), .q(offer_here));

  assign to_out         = ram_valid && !out_count[1];
  assign fetch          = (read_ptr != visible) && (!ram_valid || to_out);
  assign pop            = out_valid && rec_ready;
  assign out_count_next = out_count + {1'b0, to_out} - {1'b0, pop};

  always_ff @(posedge sram_clk) begin
    if (fetch) ram_data <= mem[read_ptr[9:0]];
    if (to_out && !wr_sel) out_entry0 <= ram_data;
    if (to_out &&  wr_sel) out_entry1 <= ram_data;
  end

  // The published pointer has been steady for the two synchronizer cycles
  // by the time the toggle is seen here.
  always_ff @(posedge sram_clk or posedge read_side_rst) begin
    if (read_side_rst) begin
      visible      <= '0;
      offer_seen   <= 1'b0;
      taken_toggle <= 1'b0;
      read_ptr     <= '0;
      read_gray    <= '0;
      ram_valid    <= 1'b0;
      out_valid    <= 1'b0;
      out_count    <= '0;
      wr_sel       <= 1'b0;
      rd_sel       <= 1'b0;
    end else begin
      if (offer_here != offer_seen) begin
        visible      <= published;
        offer_seen   <= offer_here;
        taken_toggle <= offer_here;
      end
      if (fetch) begin
        read_ptr  <= read_ptr + 11'd1;
        read_gray <= to_gray(read_ptr + 11'd1);
      end
      ram_valid <= fetch || (ram_valid && !to_out);
      out_count <= out_count_next;
      out_valid <= out_count_next != 2'd0;
      wr_sel    <= wr_sel ^ to_out;
      rd_sel    <= rd_sel ^ pop;
`ifndef SYNTHESIS
      // The queue never holds more than two words, and the valid flag is
      // its count's.
      if (out_count == 2'd3 || out_valid != (out_count != 2'd0))
        $error("record buffer output queue: count %0d, valid %b", out_count, out_valid);
`endif
    end
  end


  assign rec_valid = out_valid;
  assign out_word  = rd_sel ? out_entry1 : out_entry0;
  assign rec_data  = out_word[31:0];
  assign rec_first = out_word[33];
  assign rec_last  = out_word[32];

endmodule
