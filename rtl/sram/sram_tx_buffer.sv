// Transmit buffer of the sender: datagrams written in the sram domain, read in the eth domain
//
// The sender writes the words of a record as they return from the SRAM and
// commits the datagram with its sequence number and ring end pointer once the
// trailer is in. Only committed datagrams cross: the eth side sees a datagram
// when the gray-coded count of committed datagrams passes its own, and then
// sends the two prefix words from the descriptor and the record words from the
// buffer.
module sram_tx_buffer #(
  localparam int DEPTH_LOG2 = 9,
  parameter int SLOTS_LOG2 = 4
) (
  input  logic                  clk_sram,
  input  logic                  sram_rst,
  output logic                  wr_side_rst,
  input  logic                  wr_en,
  input  logic [31:0]           wr_data,
  input  logic                  commit,
  input  logic [31:0]           commit_seq,
  input  logic [19:0]           commit_ptr,
  input  logic [8:0]            commit_len,
  input  logic                  discard,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic                  slot_free,

  input  logic                  clk_eth,
  input  logic                  eth_rst,
  output logic                  evt_valid,
  output logic [31:0]           evt_data,
  output logic                  evt_last,
  input  logic                  evt_ready
);

  localparam int AW = DEPTH_LOG2;
  localparam int SW = SLOTS_LOG2;

  // Gray code of zero-extended counters up to 16 bits. A counter's next
  // value is formed at its own width before it is extended, because an
  // increment inside the 16-bit cast would not wrap, and the code of 2^n
  // cut to n + 1 bits equals the code of 2^n - 1.
  function automatic logic [15:0] to_gray(input logic [15:0] b);
    return b ^ (b >> 1);
  endfunction

  // Each bit is the parity of the code bits from its own up, formed alone,
  // so that synthesis builds a tree per bit and not one chain through all
  // of them (nine LUTs deep in the forty-fourth run). The initial block
  // compares it with the chain for every code.
  function automatic logic [15:0] from_gray(input logic [15:0] g);
    logic [15:0] b;
    for (int i = 0; i <= 15; i++) b[i] = ^(g >> i);
    return b;
  endfunction

`ifndef SYNTHESIS
  initial begin
    logic [15:0] chain;
    for (int code = 0; code < 2 ** 16; code++) begin
      chain[15] = code[15];
      for (int i = 14; i >= 0; i--) chain[i] = chain[i+1] ^ code[i];
      if (from_gray(16'(code)) !== chain) $error("gray decode of %0d differs from the chain", code);
    end
  end
`endif

  // An eth reset clears both sides, so the sender rewinds. A reset of the
  // sram side only drops the datagram being collected; committed datagrams
  // still go out, so the MAC never sees one cut short.
  logic eth_rst_in_sram, rd_side_rst;

  reset_sync #(.STAGES(3)) sync_eth_rst (.clk(clk_sram), .arst(eth_rst), .rst(eth_rst_in_sram));

  assign wr_side_rst = eth_rst_in_sram;

  // The read side runs on its own copy of the eth reset, which releases a
  // cycle later. The write side leaves its reset at least two sram cycles
  // after the eth reset ends, so the read side is out first.
  reset_sync #(.STAGES(1)) read_reset_copy (.clk(clk_eth), .arst(eth_rst), .rst(rd_side_rst));

  // storage: record words in a block RAM, and a descriptor per datagram
  // (length, ring end pointer, sequence number)
  logic [60:0] slots [1 << SW];

  // write side
  logic [AW:0] wptr, cptr, rptr_in_sram;
  logic [AW:0] rgray, rgray_in_sram;
  logic [SW:0] slot_wr, slot_wr_gray, slot_wr_next;
  logic [SW:0] slot_rd_gray, slot_rd_gray_in_sram;

  cdc_sync #(.WIDTH(AW + 1), .STAGES(2)) sync_rptr (.clk(clk_sram), .d(rgray), .q(rgray_in_sram));
  cdc_sync #(.WIDTH(SW + 1), .STAGES(2)) sync_slot_rd (.clk(clk_sram), .d(slot_rd_gray),
                                                       .q(slot_rd_gray_in_sram));

  // The read side's pointers are converted and compared a cycle late, which
  // only ever understates the room.
  logic [SW:0] slots_used;

  always_ff @(posedge clk_sram) begin
    rptr_in_sram <= (AW + 1)'(from_gray(16'(rgray_in_sram)));
    slots_used   <= slot_wr - (SW + 1)'(from_gray(16'(slot_rd_gray_in_sram)));
  end

  // Reads in flight can complete two more records after slot_free was seen.
  // Registered, so it may count one word written in the cycle before as free.
  always_ff @(posedge clk_sram) begin
    wr_free <= (wr_side_rst || sram_rst) ? '0 : (AW + 1)'(1 << AW) - (wptr - rptr_in_sram);
  end

  assign slot_free = !wr_side_rst && !sram_rst && (slots_used < (SW + 1)'((1 << SW) - 3));

  always_ff @(posedge clk_sram) begin
    if (commit && !wr_side_rst && !sram_rst) slots[slot_wr[SW-1:0]] <= {commit_len, commit_ptr, commit_seq};
  end

  assign slot_wr_next = slot_wr + 1'b1;

  always_ff @(posedge clk_sram or posedge wr_side_rst) begin
    if (wr_side_rst) begin
      wptr         <= '0;
      cptr         <= '0;
      slot_wr      <= '0;
      slot_wr_gray <= '0;
    end else begin
      if (discard || sram_rst) begin
        wptr <= cptr;
      end else if (wr_en) begin
        wptr <= wptr + 1'b1;
        if (commit) cptr <= wptr + 1'b1;
      end else if (commit) begin
        cptr <= wptr;
      end
      if (commit && !discard && !sram_rst) begin
        slot_wr      <= slot_wr_next;
        slot_wr_gray <= (SW + 1)'(to_gray(16'(slot_wr_next)));
      end
`ifndef SYNTHESIS
      if (slot_wr_gray !== (SW + 1)'(to_gray(16'(slot_wr))))
        $error("transmit buffer: slot count %0d has gray code %0h", slot_wr, slot_wr_gray);
`endif
    end
  end

  // read side: a fetch engine copies the words of each committed datagram
  // from the block RAM into a four-word queue, and the output sends the two
  // prefix words from the descriptor and then the queue. Every output comes
  // from a register or the descriptor RAM, never from the block RAM itself.
  localparam int QUEUE = 4;

  logic [SW:0] slot_rd, slot_rd_next, slot_wr_gray_in_eth;
  logic [SW:0] fetch_slot, fetch_slot_next, fetch_slot_gray;
  logic        fetch_active, fetch_now;
  logic [8:0]  fetch_left;
  logic [AW:0] fptr, fptr_next;
  logic [35:0] stage_q;
  logic        ram_valid, ram_last, stage_valid, stage_last;
  logic [32:0] queue [QUEUE];
  logic [1:0]  queue_head, queue_tail;
  logic [2:0]  queue_count;
  logic [1:0]  phase;
  logic [51:0] slot_q;
  logic [8:0]  fetch_len;
  logic        take, pop, available, ended;

  cdc_sync #(.WIDTH(SW + 1), .STAGES(2)) sync_slot_wr (.clk(clk_eth), .d(slot_wr_gray),
                                                       .q(slot_wr_gray_in_eth));

  assign fetch_len = slots[fetch_slot[SW-1:0]][60:52];
  assign fetch_now = fetch_active
                     && ({1'b0, queue_count} + {3'b0, ram_valid} + {3'b0, stage_valid} < 4'(QUEUE));

  // The block's own output register holds stage_q, so the eth side never
  // waits for the block's slow output. A word is read two cycles after its
  // address, as from two fabric registers.
  logic        words_we, unused_parity;
  logic [35:0] words_in;

  assign unused_parity = ^stage_q[35:32];

  assign words_we = wr_en && !wr_side_rst && !sram_rst;
  assign words_in = {4'b0, wr_data};

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_W   ("0b000"),
    .CSDECODE_R   ("0b000"),
    .GSR          ("DISABLED")
  ) words (
    .DI35(words_in[35]), .DI34(words_in[34]), .DI33(words_in[33]), .DI32(words_in[32]),
    .DI31(words_in[31]), .DI30(words_in[30]), .DI29(words_in[29]), .DI28(words_in[28]),
    .DI27(words_in[27]), .DI26(words_in[26]), .DI25(words_in[25]), .DI24(words_in[24]),
    .DI23(words_in[23]), .DI22(words_in[22]), .DI21(words_in[21]), .DI20(words_in[20]),
    .DI19(words_in[19]), .DI18(words_in[18]), .DI17(words_in[17]), .DI16(words_in[16]),
    .DI15(words_in[15]), .DI14(words_in[14]), .DI13(words_in[13]), .DI12(words_in[12]),
    .DI11(words_in[11]), .DI10(words_in[10]), .DI9(words_in[9]),   .DI8(words_in[8]),
    .DI7(words_in[7]),   .DI6(words_in[6]),   .DI5(words_in[5]),   .DI4(words_in[4]),
    .DI3(words_in[3]),   .DI2(words_in[2]),   .DI1(words_in[1]),   .DI0(words_in[0]),
    .ADW8(wptr[8]), .ADW7(wptr[7]), .ADW6(wptr[6]), .ADW5(wptr[5]), .ADW4(wptr[4]),
    .ADW3(wptr[3]), .ADW2(wptr[2]), .ADW1(wptr[1]), .ADW0(wptr[0]),
    .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
    .CEW(words_we), .CLKW(clk_sram), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
    .ADR13(fptr[8]), .ADR12(fptr[7]), .ADR11(fptr[6]), .ADR10(fptr[5]), .ADR9(fptr[4]),
    .ADR8(fptr[3]), .ADR7(fptr[2]), .ADR6(fptr[1]), .ADR5(fptr[0]),
    .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
    .CER(1'b1), .OCER(1'b1), .CLKR(clk_eth), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
    .DO35(stage_q[35]), .DO34(stage_q[34]), .DO33(stage_q[33]), .DO32(stage_q[32]),
    .DO31(stage_q[31]), .DO30(stage_q[30]), .DO29(stage_q[29]), .DO28(stage_q[28]),
    .DO27(stage_q[27]), .DO26(stage_q[26]), .DO25(stage_q[25]), .DO24(stage_q[24]),
    .DO23(stage_q[23]), .DO22(stage_q[22]), .DO21(stage_q[21]), .DO20(stage_q[20]),
    .DO19(stage_q[19]), .DO18(stage_q[18]), .DO17(stage_q[17]), .DO16(stage_q[16]),
    .DO15(stage_q[15]), .DO14(stage_q[14]), .DO13(stage_q[13]), .DO12(stage_q[12]),
    .DO11(stage_q[11]), .DO10(stage_q[10]), .DO9(stage_q[9]),   .DO8(stage_q[8]),
    .DO7(stage_q[7]),   .DO6(stage_q[6]),   .DO5(stage_q[5]),   .DO4(stage_q[4]),
    .DO3(stage_q[3]),   .DO2(stage_q[2]),   .DO1(stage_q[1]),   .DO0(stage_q[0])
  );

  assign slot_q    = slots[slot_rd[SW-1:0]][51:0];
  // A committed datagram is seen a cycle late, and after the end of a
  // datagram the next one is looked for in the cycle after. The reset
  // clears available, so it is not needed here.
  assign evt_valid = available && !ended
                     && (phase != 2'd2 || queue_count != 3'd0);
  assign evt_data  = (phase == 2'd0) ? slot_q[31:0] :
                     (phase == 2'd1) ? {12'b0, slot_q[51:32]} : queue[queue_head][31:0];
  assign evt_last  = (phase == 2'd2) && queue[queue_head][32];
  assign take      = evt_valid && evt_ready;
  assign pop       = take && (phase == 2'd2);

  always_ff @(posedge clk_eth) begin
    if (stage_valid) queue[queue_tail] <= {stage_last, stage_q[31:0]};
  end

  assign fptr_next       = fptr + 1'b1;
  assign fetch_slot_next = fetch_slot + 1'b1;
  assign slot_rd_next    = slot_rd + 1'b1;

  always_ff @(posedge clk_eth or posedge rd_side_rst) begin
    if (rd_side_rst) begin
      fetch_slot      <= '0;
      fetch_slot_gray <= '0;
      fetch_active    <= 1'b0;
      fetch_left      <= '0;
      fptr            <= '0;
      rgray           <= '0;
      ram_valid       <= 1'b0;
      ram_last        <= 1'b0;
      stage_valid     <= 1'b0;
      stage_last      <= 1'b0;
      queue_head      <= '0;
      queue_tail      <= '0;
      queue_count     <= '0;
      slot_rd         <= '0;
      slot_rd_gray    <= '0;
      phase           <= 2'd0;
      available       <= 1'b0;
      ended           <= 1'b0;
    end else begin
      available <= (slot_rd_gray != slot_wr_gray_in_eth);
      ended     <= pop && queue[queue_head][32];

      // fetch
      if (!fetch_active && fetch_slot_gray != slot_wr_gray_in_eth) begin
        fetch_active <= 1'b1;
        fetch_left   <= fetch_len;
      end else if (fetch_now) begin
        fptr       <= fptr_next;
        rgray      <= (AW + 1)'(to_gray(16'(fptr_next)));
        fetch_left <= fetch_left - 1'b1;
        if (fetch_left == 9'd1) begin
          fetch_active    <= 1'b0;
          fetch_slot      <= fetch_slot_next;
          fetch_slot_gray <= (SW + 1)'(to_gray(16'(fetch_slot_next)));
        end
      end
      ram_valid   <= fetch_now;
      ram_last    <= fetch_now && (fetch_left == 9'd1);
      stage_valid <= ram_valid;
      stage_last  <= ram_last;

      // queue
      if (stage_valid) queue_tail <= queue_tail + 1'b1;
      if (pop)         queue_head <= queue_head + 1'b1;
      queue_count <= queue_count + {2'b0, stage_valid} - {2'b0, pop};

      // output
      if (take) begin
        if (phase != 2'd2) begin
          phase <= phase + 1'b1;
        end else if (queue[queue_head][32]) begin
          phase        <= 2'd0;
          slot_rd      <= slot_rd_next;
          slot_rd_gray <= (SW + 1)'(to_gray(16'(slot_rd_next)));
        end
      end
`ifndef SYNTHESIS
      // every count that crosses against its gray code
      if (rgray !== (AW + 1)'(to_gray(16'(fptr))) || fetch_slot_gray !== (SW + 1)'(to_gray(16'(fetch_slot)))
          || slot_rd_gray !== (SW + 1)'(to_gray(16'(slot_rd))))
        $error("transmit buffer: gray code differs from its count (fetch %0d, slot %0d, word %0d)",
               fetch_slot, slot_rd, fptr);
`endif
    end
  end

endmodule
