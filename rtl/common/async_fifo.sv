// Dual-clock FIFO with gray-coded pointers and a first-word-fall-through output.
// A reset of either side resets both: each side's reset reaches the other side
// with asynchronous assertion, so neither side ever sees the other's pointer
// jump backwards. While either side is in reset the FIFO accepts nothing and
// delivers nothing.
module async_fifo #(
  parameter int WIDTH      = 36,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic                  wr_stop,    // full, or held by the read side's reset
  output logic [DEPTH_LOG2:0]   wr_count,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_valid,
  output logic [DEPTH_LOG2:0]   rd_count
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int AW    = DEPTH_LOG2;

  function automatic logic [AW:0] to_gray(input logic [AW:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is the parity of the code bits from its own up, formed alone,
  // so that synthesis builds a tree per bit and not one chain through all
  // of them (the chain of the sixteen-bit form was nine LUTs deep in the
  // forty-fourth run). The initial block compares it with the chain for
  // every code.
  function automatic logic [AW:0] from_gray(input logic [AW:0] g);
    logic [AW:0] b;
    for (int i = 0; i <= AW; i++) b[i] = ^(g >> i);
    return b;
  endfunction

`ifndef SYNTHESIS
  initial begin
    logic [AW:0] chain;
    for (int code = 0; code < 2 ** (AW + 1); code++) begin
      chain[AW] = code[AW];
      for (int i = AW - 1; i >= 0; i--) chain[i] = chain[i+1] ^ code[i];
      if (from_gray((AW + 1)'(code)) !== chain) $error("gray decode of %0d differs from the chain", code);
    end
  end
`endif

  // joint resets
  logic wr_side_rst, rd_side_rst;
  logic rd_rst_in_wr, wr_rst_in_rd;

  reset_sync #(.STAGES(3)) sync_rd_rst (.clk(wr_clk), .arst(rd_rst), .rst(rd_rst_in_wr));
  reset_sync #(.STAGES(3)) sync_wr_rst (.clk(rd_clk), .arst(wr_rst), .rst(wr_rst_in_rd));

  assign wr_side_rst = wr_rst | rd_rst_in_wr;
  assign rd_side_rst = rd_rst | wr_rst_in_rd;

  // storage
  logic [WIDTH-1:0] mem [DEPTH];

  // pointers
  logic [AW:0] wbin, wgray;
  logic [AW:0] rbin, rgray_r;

  // write side
  logic [AW:0] rgray_in_wr;
  logic [AW:0] wbin_plus1, wgray_plus1;
  logic [AW:0] full_match;
  logic        full_r;
  logic        do_write;

  cdc_sync #(.WIDTH(AW + 1), .STAGES(2)) sync_rgray (.clk(wr_clk), .d(rgray_r), .q(rgray_in_wr));

  // Full is registered. Both candidates for the next cycle are compared with
  // the synchronized read pointer from registered operands, and the write
  // only selects between them, so no adder sits between the pointers and
  // the flag. The reset is left out of the write decision and the read
  // fetch, because the pointers and the output flag are held by their
  // asynchronous reset, and a word written into the storage in reset is
  // overwritten before it can be read. The ports still show full and empty.
  assign full_match = {~rgray_in_wr[AW:AW-1], rgray_in_wr[AW-2:0]};
  assign wr_full    = wr_side_rst || full_r;
  assign wr_stop    = rd_rst_in_wr || full_r;
  assign do_write   = wr_en && !full_r;
  assign wr_count   = wbin - from_gray(rgray_in_wr);

  always_ff @(posedge wr_clk) begin
    if (do_write) mem[wbin[AW-1:0]] <= wr_data;
  end

  always_ff @(posedge wr_clk or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wbin        <= '0;
      wgray       <= '0;
      wbin_plus1  <= (AW + 1)'(1);
      wgray_plus1 <= to_gray((AW + 1)'(1));
      full_r      <= 1'b0;
    end else begin
      if (do_write) begin
        wbin        <= wbin_plus1;
        wgray       <= wgray_plus1;
        wbin_plus1  <= wbin_plus1 + 1'b1;
        wgray_plus1 <= to_gray(wbin_plus1 + 1'b1);
      end
      full_r <= do_write ? (wgray_plus1 == full_match) : (wgray == full_match);
    end
  end

  // read side
  logic [AW:0] wgray_in_rd;
  logic [AW:0] rbin_next;
  logic        ram_has_data;
  logic        fetch;
  logic        out_valid;
  logic [WIDTH-1:0] out_data;

  cdc_sync #(.WIDTH(AW + 1), .STAGES(2)) sync_wgray (.clk(rd_clk), .d(wgray), .q(wgray_in_rd));

  assign rbin_next    = rbin + 1'b1;
  assign ram_has_data = (rgray_r != wgray_in_rd);
  assign fetch        = ram_has_data && (!out_valid || rd_en);

  always_ff @(posedge rd_clk) begin
    if (fetch) out_data <= mem[rbin[AW-1:0]];
  end

  always_ff @(posedge rd_clk or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      rbin      <= '0;
      rgray_r   <= '0;
      out_valid <= 1'b0;
    end else begin
      if (fetch) begin
        rbin    <= rbin_next;
        rgray_r <= to_gray(rbin_next);
      end
      if (fetch)      out_valid <= 1'b1;
      else if (rd_en) out_valid <= 1'b0;
    end
  end

  assign rd_data  = out_data;
  assign rd_valid = out_valid;
  assign rd_count = (from_gray(wgray_in_rd) - rbin) + {{AW{1'b0}}, out_valid};

endmodule
