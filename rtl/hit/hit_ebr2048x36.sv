// Four 2048x9 block RAMs side by side as one 2048x36 memory, write and read
// port on one clock, output held while re is low
module hit_ebr2048x36 (
  input  logic        clk,
  input  logic        we,
  input  logic [10:0] waddr,
  input  logic [35:0] wdata,
  input  logic        re,
  input  logic [10:0] raddr,
  output logic [35:0] rdata
);

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar b = 0; b < 4; b++) begin : g_slice
    logic [8:0] slice_in, slice_out;

    assign slice_in           = wdata[9*b +: 9];
    assign rdata[9*b +: 9]    = slice_out;

    DP16KD #(
      .DATA_WIDTH_A (9),
      .DATA_WIDTH_B (9),
      .REGMODE_A    ("NOREG"),
      .REGMODE_B    ("NOREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_A   ("0b000"),
      .CSDECODE_B   ("0b000"),
      .WRITEMODE_A  ("NORMAL"),
      .WRITEMODE_B  ("NORMAL"),
      .GSR          ("DISABLED")
    ) ram (
      .CLKA(clk), .CEA(we), .OCEA(1'b1), .WEA(we), .RSTA(1'b0),
      .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
      .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0),
      .ADA3(waddr[0]), .ADA4(waddr[1]), .ADA5(waddr[2]), .ADA6(waddr[3]), .ADA7(waddr[4]),
      .ADA8(waddr[5]), .ADA9(waddr[6]), .ADA10(waddr[7]), .ADA11(waddr[8]), .ADA12(waddr[9]),
      .ADA13(waddr[10]),
      .DIA0(slice_in[0]), .DIA1(slice_in[1]), .DIA2(slice_in[2]), .DIA3(slice_in[3]),
      .DIA4(slice_in[4]), .DIA5(slice_in[5]), .DIA6(slice_in[6]), .DIA7(slice_in[7]),
      .DIA8(slice_in[8]), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0), .DIA13(1'b0),
      .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
      .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
      .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
      .CLKB(clk), .CEB(re), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
      .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0),
      .ADB3(raddr[0]), .ADB4(raddr[1]), .ADB5(raddr[2]), .ADB6(raddr[3]), .ADB7(raddr[4]),
      .ADB8(raddr[5]), .ADB9(raddr[6]), .ADB10(raddr[7]), .ADB11(raddr[8]), .ADB12(raddr[9]),
      .ADB13(raddr[10]),
      .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0),
      .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0),
      .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
      .DOB0(slice_out[0]), .DOB1(slice_out[1]), .DOB2(slice_out[2]), .DOB3(slice_out[3]),
      .DOB4(slice_out[4]), .DOB5(slice_out[5]), .DOB6(slice_out[6]), .DOB7(slice_out[7]),
      .DOB8(slice_out[8]), .DOB9(), .DOB10(), .DOB11(), .DOB12(), .DOB13(), .DOB14(), .DOB15(),
      .DOB16(), .DOB17()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
