// Self-check of the hard-cell models
`timescale 1ps/1ps
module tb_cells;

  integer errors = 0;
  bit     mutate = 1'b0;
  integer pairs_checked = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $time);
  endtask

  // reference and PLL
  logic bx_clk = 1'b0;
  always #12500 bx_clk = ~bx_clk;

  wire clk80, clk240, clk120, clk40, pll_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(6), .CLKOS_DIV(2), .CLKOS2_DIV(4), .CLKOS3_DIV(12),
    .CLKOP_CPHASE(5), .CLKOS_CPHASE(1), .CLKOS2_CPHASE(3), .CLKOS3_CPHASE(11),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED"), .CLKOS3_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(bx_clk), .CLKFB(clk80), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b1), .ENCLKOS(1'b1), .ENCLKOS2(1'b1), .ENCLKOS3(1'b1),
    .CLKOP(clk80), .CLKOS(clk240), .CLKOS2(clk120), .CLKOS3(clk40), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge counts over a window
  integer count80 = 0, count240 = 0, count120 = 0, count40 = 0;
  bit     counting = 1'b0;
  always @(posedge clk80)  if (counting) count80++;
  always @(posedge clk240) if (counting) count240++;
  always @(posedge clk120) if (counting) count120++;
  always @(posedge clk40)  if (counting) count40++;

  // reference alignment
  always @(posedge bx_clk) begin
    #1;
    if (pll_lock && !(clk40 && clk80 && clk120 && clk240)) fail("outputs not rising with CLKI");
  end

  // edge clock gate and divider on the 240 MHz output
  logic stop = 1'b0, div_rst = 1'b1, align = 1'b0;
  wire  bridged, eclk, sclk;
  ECLKBRIDGECS bridge (.CLK0(clk240), .CLK1(), .SEL(1'b0), .ECSOUT(bridged));
  ECLKSYNCB gate (.ECLKI(bridged), .STOP(stop), .ECLKO(eclk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(align), .CDIVX(sclk));

  // A flop on CDIVX must see the old value of a flop on another PLL output
  // that is clocked by the same edge, as in hardware with hold met.
  logic    match_toggle = 1'b0, match_before = 1'b0, div_seen = 1'b0;
  realtime match_edge_at = -1.0;
  integer  shared_edges = 0;
  always @(posedge clk80) begin
    match_before = match_toggle;
    match_edge_at = $realtime;
    match_toggle <= ~match_toggle;
  end
  always @(posedge sclk) div_seen <= mutate ? ~match_toggle : match_toggle;
  always @(posedge sclk) begin
    #1;
    if (match_edge_at == $realtime - 1) begin
      shared_edges++;
      if (div_seen !== match_before) fail("CDIVX flop saw the new value of a shared-edge flop");
    end
  end

  // output gearbox: a counter in the SCLK domain
  logic [3:0] out_word = 4'h0;
  wire        out_pin;
  always @(posedge sclk) out_word <= out_word + 4'h1;
  ODDRX2F oddr (.SCLK(sclk), .ECLK(eclk), .RST(div_rst), .D3(out_word[3]), .D2(out_word[2]),
                .D1(out_word[1]), .D0(out_word[0]), .Q(out_pin));

  // serial capture of the output: expect D0 first, one ECLK period after the SCLK edge
  logic [3:0] sent_words [$];
  realtime    sent_times [$];
  integer     out_checked = 0;
  bit         stop_window = 1'b0;
  always @(posedge sclk) begin
    if (!div_rst) begin
      sent_words.push_back(out_word);
      sent_times.push_back($realtime);
    end
  end
  initial forever begin
    logic [3:0] bits, sent;
    realtime at;
    wait (sent_words.size() > 0);
    sent = sent_words.pop_front();
    at = sent_times.pop_front();
    /* verilator lint_off ZERODLY */
    #(at + 4167 + 1000 - $realtime);
    /* verilator lint_on ZERODLY */
    bits[0] = out_pin;
    #2083 bits[1] = out_pin;
    #2083 bits[2] = out_pin;
    #2084 bits[3] = out_pin;
    if (mutate) bits = {bits[0], bits[1], bits[2], bits[3]};
    if (bits !== sent && !stop_window) fail($sformatf("ODDRX2F sent %h for word %h", bits, sent));
    out_checked++;
  end

  // input gearbox fed by a 480 Mb/s stream centred on a forwarded clock
  logic fwd_clk = 1'b0, fwd_run = 1'b0, ser = 1'b0;
  logic [7:0] pattern = 8'h1;
  wire  in_eclk, in_sclk;
  logic in_rst = 1'b1;
  wire  [3:0] q;
  initial begin
    #3000;
    forever begin
      // bit period 2083 ps, clock edge in the middle of each bit
      ser = pattern[7];
      pattern = {pattern[6:0], pattern[7] ^ pattern[5] ^ pattern[4] ^ pattern[3]};
      #1042 if (fwd_run) fwd_clk = ~fwd_clk;
      #1041;
    end
  end
  ECLKSYNCB in_gate (.ECLKI(fwd_clk), .STOP(1'b0), .ECLKO(in_eclk));
  CLKDIVF in_div (.CLKI(in_eclk), .RST(in_rst), .ALIGNWD(1'b0), .CDIVX(in_sclk));
  wire delayed;
  DELAYF #(.DEL_VALUE(0)) in_delay (.A(ser), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG());
  IDDRX2F iddr (.D(delayed), .SCLK(in_sclk), .ECLK(in_eclk), .RST(in_rst), .ALIGNWD(1'b0),
                .Q3(q[3]), .Q2(q[2]), .Q1(q[1]), .Q0(q[0]));

  // sampled stream, earliest bit first
  bit   stream [$];
  always @(posedge in_eclk or negedge in_eclk) if (!in_rst) stream.push_back(ser);
  integer words_checked = 0;
  integer offset = -1;
  integer base = 0;
  always @(posedge in_sclk) begin
    // Q shows the four bits sampled in the previous SCLK cycle; at this edge
    // the stream holds them as its four newest entries before this edge.
    if (!in_rst && words_checked < 200) begin
      logic [3:0] expect_word;
      integer n;
      #1;
      n = stream.size() - 1;   // the sample taken at this very edge
      if (n >= 4) begin
        expect_word = {stream[n-1], stream[n-2], stream[n-3], stream[n-4]};
        if (mutate) expect_word = {expect_word[0], expect_word[1], expect_word[2], expect_word[3]};
        if (q !== expect_word && expect_word != {expect_word[0], expect_word[1], expect_word[2], expect_word[3]})
          fail($sformatf("IDDRX2F gave %b, expected %b", q, expect_word));
        else if (q !== expect_word)
          fail($sformatf("IDDRX2F gave %b, expected %b (palindrome)", q, expect_word));
        words_checked++;
      end
    end
  end

  // single-rate pair on the 80 MHz clock
  logic ttc = 1'b0;
  wire  ttc_q0, ttc_q1, tx_pin;
  logic [1:0] tx_pair = 2'b10;
  IDDRX1F iddr1 (.D(ttc), .SCLK(clk80), .RST(1'b0), .Q0(ttc_q0), .Q1(ttc_q1));
  ODDRX1F oddr1 (.SCLK(clk80), .RST(1'b0), .D0(tx_pair[0]), .D1(tx_pair[1]), .Q(tx_pin));
  always @(posedge clk80) tx_pair <= ~tx_pair;

  // ttc bits centred between the 80 MHz edges: value = bit index parity pattern
  integer ttc_index = 0;
  always @(posedge clk80 or negedge clk80) begin
    if (pll_lock) fork
      begin
        #3125 ttc = ttc_index[1] ^ ttc_index[0] ^ ttc_index[3];
        ttc_index++;
      end
    join_none
  end

  // block RAM
  logic        ram_clk = 1'b0;
  always #5000 ram_clk = ~ram_clk;
  logic [35:0] wdata = '0;
  logic [8:0]  waddr = '0, raddr = '0;
  logic [3:0]  be = 4'hF;
  logic        wen = 1'b0, ren = 1'b0;
  logic [2:0]  csw = 3'b000;
  wire  [35:0] rdata;

  PDPW16KD #(.DATA_WIDTH_W(36), .DATA_WIDTH_R(36), .REGMODE("NOREG"), .CSDECODE_W("0b010"), .CSDECODE_R("0b000")) ram (
    .DI35(wdata[35]), .DI34(wdata[34]), .DI33(wdata[33]), .DI32(wdata[32]), .DI31(wdata[31]), .DI30(wdata[30]),
    .DI29(wdata[29]), .DI28(wdata[28]), .DI27(wdata[27]), .DI26(wdata[26]), .DI25(wdata[25]), .DI24(wdata[24]),
    .DI23(wdata[23]), .DI22(wdata[22]), .DI21(wdata[21]), .DI20(wdata[20]), .DI19(wdata[19]), .DI18(wdata[18]),
    .DI17(wdata[17]), .DI16(wdata[16]), .DI15(wdata[15]), .DI14(wdata[14]), .DI13(wdata[13]), .DI12(wdata[12]),
    .DI11(wdata[11]), .DI10(wdata[10]), .DI9(wdata[9]), .DI8(wdata[8]), .DI7(wdata[7]), .DI6(wdata[6]),
    .DI5(wdata[5]), .DI4(wdata[4]), .DI3(wdata[3]), .DI2(wdata[2]), .DI1(wdata[1]), .DI0(wdata[0]),
    .ADW8(waddr[8]), .ADW7(waddr[7]), .ADW6(waddr[6]), .ADW5(waddr[5]), .ADW4(waddr[4]), .ADW3(waddr[3]),
    .ADW2(waddr[2]), .ADW1(waddr[1]), .ADW0(waddr[0]),
    .BE3(be[3]), .BE2(be[2]), .BE1(be[1]), .BE0(be[0]),
    .CEW(wen), .CLKW(ram_clk), .CSW2(csw[2]), .CSW1(csw[1]), .CSW0(csw[0]),
    .ADR13(raddr[8]), .ADR12(raddr[7]), .ADR11(raddr[6]), .ADR10(raddr[5]), .ADR9(raddr[4]), .ADR8(raddr[3]),
    .ADR7(raddr[2]), .ADR6(raddr[1]), .ADR5(raddr[0]), .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
    .CER(ren), .OCER(1'b1), .CLKR(ram_clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
    .DO35(rdata[35]), .DO34(rdata[34]), .DO33(rdata[33]), .DO32(rdata[32]), .DO31(rdata[31]), .DO30(rdata[30]),
    .DO29(rdata[29]), .DO28(rdata[28]), .DO27(rdata[27]), .DO26(rdata[26]), .DO25(rdata[25]), .DO24(rdata[24]),
    .DO23(rdata[23]), .DO22(rdata[22]), .DO21(rdata[21]), .DO20(rdata[20]), .DO19(rdata[19]), .DO18(rdata[18]),
    .DO17(rdata[17]), .DO16(rdata[16]), .DO15(rdata[15]), .DO14(rdata[14]), .DO13(rdata[13]), .DO12(rdata[12]),
    .DO11(rdata[11]), .DO10(rdata[10]), .DO9(rdata[9]), .DO8(rdata[8]), .DO7(rdata[7]), .DO6(rdata[6]),
    .DO5(rdata[5]), .DO4(rdata[4]), .DO3(rdata[3]), .DO2(rdata[2]), .DO1(rdata[1]), .DO0(rdata[0])
  );

  task automatic ram_write(input logic [8:0] addr, input logic [35:0] data, input logic [3:0] bytes, input logic [2:0] cs);
    @(negedge ram_clk);
    waddr = addr; wdata = data; be = bytes; csw = cs; wen = 1'b1;
    @(negedge ram_clk);
    wen = 1'b0;
  endtask

  task automatic ram_read(input logic [8:0] addr, output logic [35:0] data);
    @(negedge ram_clk);
    raddr = addr; ren = 1'b1;
    @(negedge ram_clk);
    ren = 1'b0;
    data = rdata;
  endtask

  // bidirectional buffer, driven from either side
  logic bb_i = 1'b0, bb_t = 1'b1, bb_drive = 1'b0, bb_value = 1'b0;
  wire  bb_pad, bb_o;
  assign bb_pad = bb_drive ? bb_value : 1'bz;
  BB bb (.I(bb_i), .T(bb_t), .O(bb_o), .B(bb_pad));
  initial begin
    #1000;
    for (int k = 0; k < 8; k++) begin
      bb_t     = k[0];
      bb_drive = k[0];
      bb_i     = k[1];
      bb_value = k[2];
      #10;
      if (bb_o !== ((bb_t ? bb_value : bb_i) ^ mutate)) fail("BB");
    end
  end

  // look-up table, every input pattern
  localparam logic [15:0] LUT_INIT = 16'h9C36;
  logic [3:0] lut_in = '0;
  wire        lut_z;
  LUT4 #(.INIT(LUT_INIT)) lut (.A(lut_in[0]), .B(lut_in[1]), .C(lut_in[2]), .D(lut_in[3]), .Z(lut_z));
  initial begin
    #2000;
    for (int k = 0; k < 16; k++) begin
      lut_in = 4'(k);
      #10;
      if (lut_z !== (LUT_INIT[mutate ? 15 - k : k])) fail("LUT4");
    end
  end

  // sequence
  initial begin
    logic [35:0] word;
    mutate = $test$plusargs("mutate");

    // lock
    fork
      begin
        wait (pll_lock);
        if ($time < 256 * 25000) fail("LOCK too early");
      end
      begin
        #(400 * 25000);
        if (!pll_lock) fail("no LOCK");
      end
    join_any
    wait (pll_lock);

    // frequencies over 1 us
    @(posedge bx_clk); #1;
    counting = 1'b1;
    #1000000;
    counting = 1'b0;
    if (count80 != 80 || count240 != 240 || count120 != 120 || count40 != 40)
      fail($sformatf("PLL edges %0d %0d %0d %0d", count80, count240, count120, count40));

    // divider release and gearbox
    @(posedge clk40); #100;
    div_rst = 1'b0;
    @(posedge sclk); #1;
    if (!clk240 || !eclk) fail("CDIVX not rising with ECLK");
    repeat (40) @(posedge sclk);
    if (out_checked < 30) fail("ODDRX2F words not checked");
    if (shared_edges < 10) fail("no shared CDIVX and CLKOP edges");

    // STOP holds the edge clock low
    @(posedge clk120); stop_window = 1'b1; #100 stop = 1'b1;
    repeat (4) @(posedge clk240);
    #10;
    if (eclk) fail("ECLKSYNCB did not stop");
    repeat (4) @(posedge clk240);
    if (eclk) fail("ECLKSYNCB did not stop");
    stop = 1'b0;
    repeat (4) @(posedge clk240);
    repeat (8) @(posedge clk240);
    stop_window = 1'b0;

    // input gearbox
    fwd_run = 1'b1;
    repeat (8) @(posedge fwd_clk);
    in_rst = 1'b0;
    wait (words_checked == 200);

    // single-rate pair: after a few cycles Q0/Q1 hold consecutive bits
    repeat (10) @(posedge clk80);
    #1;
    if (pairs_checked < 100) fail("single-rate pairs not checked");

    // block RAM
    ram_write(9'd5, 36'h123456789, 4'hF, 3'b010);
    ram_read(9'd5, word);
    if (word !== 36'h123456789) fail($sformatf("PDPW16KD read %h", word));
    ram_write(9'd5, 36'hFFFFFFFFF, 4'b0010, 3'b010);
    ram_read(9'd5, word);
    if (word !== 36'h12347FF89) fail($sformatf("PDPW16KD byte enable read %h", word));
    ram_write(9'd6, 36'hABCDEF012, 4'hF, 3'b000);
    ram_read(9'd6, word);
    if (word !== 36'h0) fail($sformatf("PDPW16KD chip select ignored, read %h", word));

    $display("%s tb_cells: %0d errors", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  // single-rate checks: Q0 is the rising sample one period back, Q1 the falling
  // sample after it; the output shows D0 from the next rising edge, D1 from
  // the falling edge after that
  bit     ttc_samples [$];
  bit     pair_sent [$];
  always @(posedge clk80 or negedge clk80) if (pll_lock) ttc_samples.push_back(ttc);
  always @(posedge clk80) if (pll_lock) begin
    pair_sent.push_back(tx_pair[0]);
    pair_sent.push_back(tx_pair[1]);
  end
  always @(posedge clk80) begin
    integer n;
    #1;
    n = ttc_samples.size();
    if (n >= 8) begin
      if ({ttc_q1, ttc_q0} !== (mutate ? {ttc_samples[n-3], ttc_samples[n-2]} : {ttc_samples[n-2], ttc_samples[n-3]}))
        fail("IDDRX1F pair");
      // four entries back: the pair taken one period ago
      if (tx_pin !== pair_sent[pair_sent.size() - 4]) fail("ODDRX1F first bit");
      pairs_checked++;
    end
  end
  always @(negedge clk80) begin
    #1;
    if (pair_sent.size() >= 8 && tx_pin !== pair_sent[pair_sent.size() - 3]) fail("ODDRX1F second bit");
  end

  initial begin
    #(2000 * 25000);
    fail("time-out");
    $display("FAIL tb_cells: time-out");
    $finish;
  end

endmodule
