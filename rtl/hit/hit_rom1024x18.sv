// One 1024x18 block RAM as a table, read on port B and registered at its output
module hit_rom1024x18 #(
  parameter logic [1023:0][17:0] WORDS = '0
) (
  input  logic        clk,
  input  logic        re,
  input  logic [9:0]  addr,
  output logic [17:0] rdata
);

  // 16 words of 18 bits in each 20-bit field of an INITVAL row
  function automatic logic [319:0] row(input int index);
    logic [319:0] bits;
    bits = '0;
    for (int i = 0; i < 16; i++) bits[20 * i +: 18] = WORDS[16 * index + i];
    return bits;
  endfunction

  /* verilator lint_off PINCONNECTEMPTY */
  DP16KD #(
    .DATA_WIDTH_A (18),
    .DATA_WIDTH_B (18),
    .REGMODE_A    ("NOREG"),
    .REGMODE_B    ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .GSR          ("DISABLED"),
      .INITVAL_00(row(0)),
      .INITVAL_01(row(1)),
      .INITVAL_02(row(2)),
      .INITVAL_03(row(3)),
      .INITVAL_04(row(4)),
      .INITVAL_05(row(5)),
      .INITVAL_06(row(6)),
      .INITVAL_07(row(7)),
      .INITVAL_08(row(8)),
      .INITVAL_09(row(9)),
      .INITVAL_0A(row(10)),
      .INITVAL_0B(row(11)),
      .INITVAL_0C(row(12)),
      .INITVAL_0D(row(13)),
      .INITVAL_0E(row(14)),
      .INITVAL_0F(row(15)),
      .INITVAL_10(row(16)),
      .INITVAL_11(row(17)),
      .INITVAL_12(row(18)),
      .INITVAL_13(row(19)),
      .INITVAL_14(row(20)),
      .INITVAL_15(row(21)),
      .INITVAL_16(row(22)),
      .INITVAL_17(row(23)),
      .INITVAL_18(row(24)),
      .INITVAL_19(row(25)),
      .INITVAL_1A(row(26)),
      .INITVAL_1B(row(27)),
      .INITVAL_1C(row(28)),
      .INITVAL_1D(row(29)),
      .INITVAL_1E(row(30)),
      .INITVAL_1F(row(31)),
      .INITVAL_20(row(32)),
      .INITVAL_21(row(33)),
      .INITVAL_22(row(34)),
      .INITVAL_23(row(35)),
      .INITVAL_24(row(36)),
      .INITVAL_25(row(37)),
      .INITVAL_26(row(38)),
      .INITVAL_27(row(39)),
      .INITVAL_28(row(40)),
      .INITVAL_29(row(41)),
      .INITVAL_2A(row(42)),
      .INITVAL_2B(row(43)),
      .INITVAL_2C(row(44)),
      .INITVAL_2D(row(45)),
      .INITVAL_2E(row(46)),
      .INITVAL_2F(row(47)),
      .INITVAL_30(row(48)),
      .INITVAL_31(row(49)),
      .INITVAL_32(row(50)),
      .INITVAL_33(row(51)),
      .INITVAL_34(row(52)),
      .INITVAL_35(row(53)),
      .INITVAL_36(row(54)),
      .INITVAL_37(row(55)),
      .INITVAL_38(row(56)),
      .INITVAL_39(row(57)),
      .INITVAL_3A(row(58)),
      .INITVAL_3B(row(59)),
      .INITVAL_3C(row(60)),
      .INITVAL_3D(row(61)),
      .INITVAL_3E(row(62)),
      .INITVAL_3F(row(63)),
    .INIT_DATA    ("STATIC")
  ) ram (
    .CLKA(1'b0), .CEA(1'b0), .OCEA(1'b0), .WEA(1'b0), .RSTA(1'b0),
    .CSA0(1'b0), .CSA1(1'b0), .CSA2(1'b0),
    .ADA0(1'b0), .ADA1(1'b0), .ADA2(1'b0), .ADA3(1'b0), .ADA4(1'b0), .ADA5(1'b0), .ADA6(1'b0),
    .ADA7(1'b0), .ADA8(1'b0), .ADA9(1'b0), .ADA10(1'b0), .ADA11(1'b0), .ADA12(1'b0), .ADA13(1'b0),
    .DIA0(1'b0), .DIA1(1'b0), .DIA2(1'b0), .DIA3(1'b0), .DIA4(1'b0), .DIA5(1'b0), .DIA6(1'b0),
    .DIA7(1'b0), .DIA8(1'b0), .DIA9(1'b0), .DIA10(1'b0), .DIA11(1'b0), .DIA12(1'b0),
    .DIA13(1'b0), .DIA14(1'b0), .DIA15(1'b0), .DIA16(1'b0), .DIA17(1'b0),
    .DOA0(), .DOA1(), .DOA2(), .DOA3(), .DOA4(), .DOA5(), .DOA6(), .DOA7(), .DOA8(),
    .DOA9(), .DOA10(), .DOA11(), .DOA12(), .DOA13(), .DOA14(), .DOA15(), .DOA16(), .DOA17(),
    .CLKB(clk), .CEB(re), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB0(1'b0), .CSB1(1'b0), .CSB2(1'b0),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0),
    .ADB4(addr[0]), .ADB5(addr[1]), .ADB6(addr[2]), .ADB7(addr[3]), .ADB8(addr[4]),
    .ADB9(addr[5]), .ADB10(addr[6]), .ADB11(addr[7]), .ADB12(addr[8]), .ADB13(addr[9]),
    .DIB0(1'b0), .DIB1(1'b0), .DIB2(1'b0), .DIB3(1'b0), .DIB4(1'b0), .DIB5(1'b0), .DIB6(1'b0),
    .DIB7(1'b0), .DIB8(1'b0), .DIB9(1'b0), .DIB10(1'b0), .DIB11(1'b0), .DIB12(1'b0),
    .DIB13(1'b0), .DIB14(1'b0), .DIB15(1'b0), .DIB16(1'b0), .DIB17(1'b0),
    .DOB0(rdata[0]), .DOB1(rdata[1]), .DOB2(rdata[2]), .DOB3(rdata[3]), .DOB4(rdata[4]),
    .DOB5(rdata[5]), .DOB6(rdata[6]), .DOB7(rdata[7]), .DOB8(rdata[8]), .DOB9(rdata[9]),
    .DOB10(rdata[10]), .DOB11(rdata[11]), .DOB12(rdata[12]), .DOB13(rdata[13]),
    .DOB14(rdata[14]), .DOB15(rdata[15]), .DOB16(rdata[16]), .DOB17(rdata[17])
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
