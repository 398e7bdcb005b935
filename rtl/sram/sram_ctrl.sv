// SRAM controller and multi-event buffer
//
// The writer takes complete records from the event builder, writes them into a
// ring in the SRAM with the trailer's CRC-16, and reduces or drops a record when
// the ring is full. The sender reads committed records back, collects each in
// the transmit buffer and hands it to the MAC as one datagram. Acknowledgements
// from the host free space, and a timeout or an acknowledgement that passes the
// sender rewinds it to the acknowledged point. One SRAM command is issued per
// cycle, writes first, with a dead cycle wherever the bus turns around.
module sram_ctrl (
  input  logic        clk_sram,
  input  logic        sram_rst,
  input  logic        clk_eth,
  input  logic        eth_rst,

  // records from the event builder, sram domain
  input  logic        rec_valid,
  input  logic [31:0] rec_data,
  input  logic        rec_first,
  input  logic        rec_last,
  output logic        rec_ready,
  output logic        rec_rst,
  input  logic        rec_flush,

  // event datagrams, eth domain
  output logic        evt_valid,
  output logic [31:0] evt_data,
  output logic        evt_last,
  input  logic        evt_ready,

  // acknowledgements, eth domain
  input  logic        ack_valid,
  input  logic [31:0] ack_seq,
  input  logic [19:0] ack_ptr,

  // register slave, sram domain
  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n
);

  localparam int CYCLES_PER_US = 120;

  // Records unacknowledged at most: a ring of 2^19 words holds fewer than
  // 2^17 records of five words or more.
  localparam int SEQ_WINDOW = 17;

  // RING_SIZE takes 10 to 19
  localparam logic [31:0] RING_SIZES = 32'h000F_FC00;

  // Cycles from the issue register to the end of a write's data phase at the
  // pins. The fault switch moves written at the command instead, which the
  // unit testbench must catch.
`ifdef SRAM_FAULT_EARLY_COMMIT
  localparam int COMMIT_STAGES = 0;
`else
  localparam int COMMIT_STAGES = 6;
`endif

  function automatic logic [15:0] crc16_word(input logic [15:0] crc_in, input logic [31:0] word);
    logic [15:0] crc;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ word[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  // The written word's part of the CRC is formed bit by bit from its taps,
  // because abc keeps the bit-serial form of crc16_word six LUTs deep.
  // The taps are one flat vector, 32 bits an output bit, because Icarus
  // takes no packed array parameter.
  function automatic logic [511:0] word_taps();
    logic [511:0] taps;
    logic [15:0]  column;
    taps = '0;
    for (int i = 0; i < 32; i++) begin
      column = crc16_word(16'h0, 32'(1) << i);
      for (int o = 0; o < 16; o++) taps[32 * o + i] = column[o];
    end
    return taps;
  endfunction

  localparam logic [511:0] WORD_TAPS = word_taps();

  // The register's part, the step of the CRC over a zero word, in the same
  // flat form, 16 bits an output bit: from the bit-serial form abc had
  // built the step eight LUTs deep.
  function automatic logic [255:0] state_taps();
    logic [255:0] taps;
    logic [15:0]  column;
    taps = '0;
    for (int i = 0; i < 16; i++) begin
      column = crc16_word(16'(1) << i, 32'h0);
      for (int o = 0; o < 16; o++) taps[16 * o + i] = column[o];
    end
    return taps;
  endfunction

  localparam logic [255:0] STATE_TAPS = state_taps();

  function automatic logic [15:0] state_part(input logic [15:0] state);
    logic [15:0] part;
    for (int o = 0; o < 16; o++) part[o] = ^(state & STATE_TAPS[16 * o +: 16]);
    return part;
  endfunction

  function automatic logic [15:0] word_part(input logic [31:0] word);
    logic [15:0] part;
    for (int o = 0; o < 16; o++) part[o] = ^(word & WORD_TAPS[32 * o +: 32]);
    return part;
  endfunction

  function automatic logic seq_before(input logic [31:0] a, input logic [31:0] b);
    return $signed(a - b) < 0;
  endfunction

  // ---------------------------------------------------------------- reset

  // The domain reset comes from one flip-flop far away, so the controller
  // runs on its own one-stage copy, which asserts with it and releases a
  // cycle later. The copy starts set, so that simulation sees the
  // controller in reset before the first clock edge, as the set input holds
  // it in the device.
  logic reset_stage = 1'b1;
  logic rst;

  always_ff @(posedge clk_sram or posedge sram_rst) begin
    if (sram_rst) reset_stage <= 1'b1;
    else          reset_stage <= 1'b0;
  end

  assign rst = reset_stage;

`ifndef SYNTHESIS
  // Simulation checks start a cycle after the first reset is seen, when
  // every register they read has been loaded.
  logic reset_seen = 1'b0, checks_on = 1'b0;

  always @(posedge clk_sram) begin
    reset_seen <= reset_seen || rst;
    checks_on  <= reset_seen;
  end
`endif

  // The record buffer's sram side has a copy of its own (rec_rst). The
  // writer's end of the port has another, equal to it in an sram reset, so
  // both ends leave that reset in the same cycle, and a header offered in
  // that cycle is taken. A match reset empties the buffer's sram side too
  // (rec_flush), and with it the rest of a record the writer may have
  // begun, so the writer's copy also takes that reset.
  reset_sync #(.STAGES(1)) record_reset (.clk(clk_sram), .arst(sram_rst), .rst(rec_rst));

  logic record_rst;

  reset_sync #(.STAGES(1)) writer_reset (.clk(clk_sram), .arst(sram_rst || rec_flush), .rst(record_rst));

  // ---------------------------------------------------------------- configuration

  // Configuration registers keep their values through a reset of the domain.
  logic [31:0] timeout_us = 32'd1000;
  logic [4:0]  ring_size_cfg = 5'd19;
  logic [4:0]  ring_size = 5'd19;
  logic [19:0] ring_mask = 20'hFFFFF;
  logic [19:0] ring_span = 20'h80000;

  // The span is decoded bit by bit and the mask follows from it a cycle
  // later through the carry chain. Decoded bit by bit, the mask became a
  // ripple through all twenty bits in synthesis. The size only changes at
  // the start of a domain reset, so both are right long before it ends.
  always_ff @(posedge clk_sram) begin
    for (int i = 0; i < 20; i++) ring_span[i] <= 5'(i) == ring_size;
    ring_mask <= 20'({ring_span, 1'b0} - 21'd1);
  end

`ifndef SYNTHESIS
  always @(posedge clk_sram)
    if (rst === 1'b0 && (ring_span != 20'(1) << ring_size || ring_mask != 20'((21'd2 << ring_size) - 21'd1)))
      $error("ring span or mask does not match the ring size");
`endif

  // A new ring size is taken in a reset of the domain. Whether it differs is
  // registered, because it gates the reset of every pointer. RING_SIZE is
  // never written during a reset, so the flag is right from the second cycle
  // of a reset on, and it clears itself once the size is taken.
  logic resize = 1'b0;

  always_ff @(posedge clk_sram) resize <= ring_size != ring_size_cfg && !(rst && resize);

  // ---------------------------------------------------------------- ring state

  // The pointers and sequence numbers have no reset term. A reset of the
  // domain drops the uncommitted part of the ring and rewinds the sender,
  // but the committed records and the host's view of them stay.
  logic [19:0] write_ptr = '0, written_ptr = '0, read_ptr = '0;
  logic [19:0] write_ptr_plus = 20'd1;
  logic [19:0] sent_ptr = '0, high_ptr = '0, acked_ptr = '0;
  logic [31:0] next_seq = '0, written_seq = '0, send_seq = '0;
  logic [31:0] high_seq = '0, acked_seq = '0, send_seq_plus = 32'd1;
  logic [19:0] record_ptr, record_ptr_plus;
  logic        restart;

  logic [19:0] acked_next;
  logic        rewind_pending, rewind_now, rewind_request;
  logic        take_word, take_last, take_first;
  logic [31:0] acked_seq_next;
  logic        at_high;

  // ---------------------------------------------------------------- acknowledgement crossing

  logic [51:0] ack_word;
  logic        ack_in, ack_take;
  logic        ack_full_unused, ack_stop_unused;
  logic [2:0]  ack_wr_count_unused, ack_rd_count_unused;

  async_fifo #(.WIDTH(52), .DEPTH_LOG2(2)) ack_fifo (
    .wr_clk   (clk_eth),
    .wr_rst   (eth_rst),
    .wr_en    (ack_valid),
    .wr_data  ({ack_ptr, ack_seq}),
    .wr_full  (ack_full_unused),
    .wr_stop  (ack_stop_unused),
    .wr_count (ack_wr_count_unused),
    .rd_clk   (clk_sram),
    .rd_rst   (rst),
    .rd_en    (ack_take),
    .rd_data  (ack_word),
    .rd_valid (ack_in),
    .rd_count (ack_rd_count_unused)
  );

  // ---------------------------------------------------------------- acknowledgement judge

  // An acknowledgement is first held in a register by the judge, so the
  // FIFO's output does not reach the carry chains. Its ring offset from
  // acked is formed in the next cycle, and it is compared with acked and
  // high in the cycle after that and applied in the next. No judgement is
  // made in an apply cycle or the one after, so acked does not move from
  // the offset to the apply, and high_span has caught up with acked. high
  // only grows, which could only turn an acceptance into a refusal.
  logic        held_valid, held_aged, judge, apply_last;
  logic [51:0] held_word;
  logic [19:0] held_offset;
  logic        apply_valid;
  logic [31:0] apply_seq;
  logic [19:0] apply_ptr;
  logic        apply_after_acked, apply_after_high, apply_ptr_inside;
  logic        apply_past_send, apply_past_next, sent_moved, sent_rewound, passes_sender;
  logic [19:0] high_span;
  logic        ack_after_high;
  logic        ack_accept, ack_error, ack_stale, ack_passes;

  assign ack_take = ack_in && !held_valid;
  assign judge    = held_aged && !apply_valid && !apply_last;

  always_ff @(posedge clk_sram) begin
    if (rst) held_valid <= 1'b0;
    else     held_valid <= ack_take || (held_valid && !judge);
    held_aged   <= held_valid && !judge && !rst;
    apply_last  <= apply_valid;
    held_offset <= (held_word[51:32] - acked_ptr) & ring_mask;
    if (ack_take) held_word <= ack_word;
  end

  always_ff @(posedge clk_sram) begin
    apply_valid <= judge && !rst;
    if (judge) begin
      apply_seq         <= held_word[31:0];
      apply_ptr         <= held_word[51:32];
      // "a after b" is the sign of b - a, which needs no zero test
      apply_after_acked <= seq_before(acked_seq, held_word[31:0]);
      apply_after_high  <= seq_before(high_seq, held_word[31:0]);
      apply_ptr_inside  <= held_offset <= high_span;
      apply_past_send   <= seq_before(send_seq, held_word[31:0]);
      apply_past_next   <= seq_before(send_seq_plus, held_word[31:0]);
    end
    sent_moved   <= take_last;
    sent_rewound <= rewind_now;
    high_span    <= (high_ptr - acked_ptr) & ring_mask;
  end

  // Whether the acknowledgement passes the sender is judged against send_seq
  // as it will be when the acknowledgement is applied: one further after a
  // record was sent in the cycle of the comparison, or acked after a rewind.
  assign passes_sender = sent_rewound ? apply_after_acked : sent_moved ? apply_past_next : apply_past_send;

`ifdef SRAM_FAULT_ACK_AFTER_HIGH
  assign ack_after_high = 1'b0;
`else
  assign ack_after_high = apply_after_high;
`endif

  // The decode reads a copy of the controller's reset of its own, equal to
  // it: the controller's copy over 3.7 ns into this decode, ahead of the 69
  // registers it loads, made one placement miss the sram clock by 0.83 ns.
  logic judge_rst;

  reset_sync #(.STAGES(1)) judge_reset (.clk(clk_sram), .arst(sram_rst), .rst(judge_rst));

`ifndef SYNTHESIS
  always @(posedge clk_sram)
    if (checks_on && judge_rst !== rst) $error("acknowledgement decode's reset copy differs from the controller's");
`endif

  assign ack_accept = apply_valid && !judge_rst && apply_after_acked && !ack_after_high && apply_ptr_inside;
  assign ack_error  = apply_valid && !judge_rst && apply_after_acked && (ack_after_high || !apply_ptr_inside);
  assign ack_stale  = apply_valid && !judge_rst && !apply_after_acked;
  assign ack_passes = ack_accept && passes_sender;

  assign acked_next     = ack_accept ? apply_ptr : acked_ptr;
  assign acked_seq_next = ack_accept ? apply_seq : acked_seq;

  // ---------------------------------------------------------------- SRAM command slot

  logic        last_read;
  logic        issue_write, issue_read;
  logic        cmd_valid, cmd_write;
  logic [18:0] cmd_addr;
  logic [31:0] cmd_data, cmd_word;
  logic        cmd_trailer;
  logic        write_slot;

  // A write may follow a write or an idle cycle, a read a read or an idle
  // cycle (the read side keeps its own record of the last write). The slot
  // reads a copy of the controller's reset of its own, equal to it, kept
  // apart by synthesis: the controller's copy reaches every part of it, and
  // its net into the write decision had taken 4.7 ns on seed 1 of the
  // thirty-fifth run (and 4.6 ns on seed 3 of the thirty-third).
  logic slot_rst;

  reset_sync #(.STAGES(1)) slot_reset (.clk(clk_sram), .arst(sram_rst), .rst(slot_rst));

  assign write_slot = !slot_rst && !last_read;

  // ---------------------------------------------------------------- writer

  localparam logic [2:0] WR_IDLE = 3'd0, WR_FULL = 3'd1, WR_HEADER = 3'd2,
                         WR_SKIP = 3'd3, WR_DROP = 3'd4;

  logic [2:0]  wr_state, state_next;
  logic [1:0]  wr_header;
  logic [15:0] crc, crc_part;
  logic        crc_pending;
  logic [19:0] free_now, free_less_one, acked_span;
  logic        took_word;
  logic        fits_full, fits_header;
  logic        wr_takes, write_waiting, head_discard;
  logic [31:0] wr_word, wr_data;
  logic        wr_is_last;

  // Input stage: behind the port stage, a head register that the writer
  // works on and a skid register, so rec_ready comes from flip-flops. A header is
  // judged against the free space in its first cycle in the head, the
  // judgement is registered and held in the second, copied for the writer
  // in the third, and the header is taken from the fourth on. Its length
  // comes from the record buffer across the die, so we let it land in a
  // register before it meets the carry chains, and the judgement lands in
  // one before it meets the writer's decisions. That delays each record by
  // three cycles and changes no decision: no write happens while a header
  // waits in the head, and acked can only free space meanwhile.
  logic        in_valid, in_first, in_last, in_take, in_load, in_judged, in_settled, in_decided;
  logic [31:0] in_data;
  logic        skid_valid, skid_first, skid_last;
  logic [31:0] skid_data;
  logic [31:0] next_data;
  logic        next_first, next_last;

  // The record port lands in a register stage of its own first: the record
  // buffer sits across the die, and its first and last flags over 5.1 ns
  // into the head's action decision made two seeds of the forty-first run
  // miss the sram clock. The stage passes a word on whenever the skid
  // register is empty, and takes one whenever it is empty or passes its
  // word on, so the port's ready is one gate of three flip-flops as before.
  logic        port_valid, port_first, port_last, port_pass;
  logic [31:0] port_data;

  assign port_pass = !skid_valid;

  always_ff @(posedge clk_sram) begin
    if (record_rst)     port_valid <= 1'b0;
    else if (rec_ready) port_valid <= rec_valid;
    if (!port_valid || port_pass) begin
      port_data  <= rec_data;
      port_first <= rec_first;
      port_last  <= rec_last;
    end
  end

  assign next_data  = skid_valid ? skid_data  : port_data;
  assign next_first = skid_valid ? skid_first : port_first;
  assign next_last  = skid_valid ? skid_last  : port_last;
  assign in_load    = !in_valid || in_take;

  // at least five words free, written as logic rather than a compare
  function automatic logic fits_five(input logic [19:0] free);
    return free[19:3] != '0 || (free[2] && free[1:0] != 2'd0);
  endfunction

  // The length fits when the free space less the length keeps its sign.
  function automatic logic fits(input logic [15:0] length, input logic [19:0] free);
    // only the sign is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [20:0] difference;
    /* verilator lint_on UNUSEDSIGNAL */
    difference = {1'b0, free} - {5'b0, length};
    return !difference[20];
  endfunction

  // The compare is made against the free space with and without the write
  // of the cycle before, and that write picks the result, so the carry
  // chains start at flip-flops. The flags are registered every cycle and
  // count only for a word that stayed in the head.
  logic [1:0] full_by, header_by;
  logic       fits_full_now, fits_header_now;

  // The compare reads its own copy of the head's length, loaded as the head
  // is and kept inverted so that synthesis cannot merge it with the head
  // word, whose fan-out across the writer put a 4.2 ns net in front of the
  // carry chains.
  // Its load is one LUT of four flip-flops, kept apart from the head's
  // shared take, so that the enable of the copy starts beside the copy.
  logic [15:0] length_n;
  (* keep *) logic length_load;

  assign length_load = !in_valid || head_discard || (write_waiting && !last_read);

  reg_copy #(.W(16)) length_copy (.clk(clk_sram), .d(length_load ? ~next_data[15:0] : length_n), .q(length_n));

`ifndef SYNTHESIS
  always @(posedge clk_sram) begin
    if (checks_on && in_valid && length_n !== ~in_data[15:0])
      $error("length copy differs from the head word");
    if (checks_on && length_load !== in_load)
      $error("length copy's load differs from the head's");
  end
`endif

  assign full_by         = {fits(~length_n, free_less_one), fits(~length_n, free_now)};
  assign header_by       = {fits_five(free_less_one), fits_five(free_now)};
  assign fits_full_now   = took_word ? full_by[1] : full_by[0];
  assign fits_header_now = took_word ? header_by[1] : header_by[0];

  // The skid register loads whenever it is empty and the head holds, since
  // its word counts only with skid_valid, so no handshake or reset is in
  // its enable.
  always_ff @(posedge clk_sram) begin
    if (record_rst) begin
      in_valid   <= 1'b0;
      in_judged  <= 1'b0;
      in_settled <= 1'b0;
      in_decided <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (in_load) in_valid <= skid_valid || port_valid;
      in_judged  <= !in_load;
      in_settled <= in_judged && !in_load;
      in_decided <= in_settled && !in_load;
      if (in_load) skid_valid <= 1'b0;
      else if (port_valid && port_pass) skid_valid <= 1'b1;
    end
    if (!skid_valid && !in_load) begin
      skid_data  <= port_data;
      skid_first <= port_first;
      skid_last  <= port_last;
    end
    if (in_load) begin
      in_data  <= next_data;
      in_first <= next_first;
      in_last  <= next_last;
    end
    if (!in_judged) begin
      fits_full   <= fits_full_now;
      fits_header <= fits_header_now;
    end
  end

  // The writer's decisions read their own copy of the judgement, because
  // the reduced header's data select pulls the flags themselves towards the
  // write data. The copy is loaded from the judgement's flip-flops alone, so
  // the placer can move it to the writer, and is right from the header's
  // third cycle in the head.
  logic decide_full, decide_header;

  reg_copy #(.W(2)) fits_copy (.clk(clk_sram), .d({fits_full, fits_header}), .q({decide_full, decide_header}));

  // The reduced header's data select reads a copy of its own, loaded as the
  // judgement is and kept inverted, so that synthesis cannot merge it with
  // the judgement: as one flip-flop it sat by the writer and reached the
  // CRC part's logic across the die.
  logic reduce_header;

  reg_copy #(.W(1)) reduce_copy (.clk(clk_sram), .d(in_judged ? reduce_header : !fits_full_now), .q(reduce_header));

`ifndef SYNTHESIS
  always @(posedge clk_sram)
    if (checks_on && reduce_header !== !fits_full)
      $error("reduced-header select differs from the judgement");
`endif

  // {wants, discards} of a head word. The writer wants exactly the words it
  // does not discard, except a header whose judgement is not yet settled,
  // which waits.
  function automatic logic [1:0] head_action(input logic [2:0] state, input logic first, input logic last,
                                             input logic judged, input logic kept);
    case (state)
      WR_IDLE:            return !first ? 2'b01 : !judged ? 2'b00 : kept ? 2'b10 : 2'b01;
      WR_FULL, WR_HEADER: return 2'b10;
      WR_SKIP:            return last ? 2'b10 : 2'b01;
      default:            return 2'b01;
    endcase
  endfunction

  function automatic logic [2:0] state_after(input logic [2:0] state, input logic first, input logic last,
                                             input logic full, input logic header, input logic [1:0] count);
    case (state)
      WR_IDLE:          return !first ? WR_IDLE : full ? WR_FULL : header ? WR_HEADER : last ? WR_IDLE : WR_DROP;
      WR_FULL:          return last ? WR_IDLE : WR_FULL;
      WR_HEADER:        return count == 2'd3 ? WR_SKIP : WR_HEADER;
      WR_SKIP, WR_DROP: return last ? WR_IDLE : state;
      default:          return WR_IDLE;
    endcase
  endfunction

  // Whether the head word is written or discarded is registered a cycle
  // ahead, so the issue and read decisions start at flip-flops. It is
  // formed for each way the head can go, taken, held or filled while
  // empty, and in_take picks one last. A word that stays in the head is
  // a cycle further on by then, and a new one is not.
  logic [2:0] state_taken;
  logic [1:0] action_taken, action_held, action_filled, action_next;
  logic       arriving;

  assign arriving      = skid_valid || port_valid;
  assign state_taken   = state_after(wr_state, in_first, in_last, decide_full, decide_header, wr_header);
  assign action_taken  = arriving ? head_action(state_taken, next_first, next_last, 1'b0, 1'b0) : 2'b00;
  assign action_held   = head_action(wr_state, in_first, in_last, in_settled, decide_full || decide_header);
  assign action_filled = arriving ? head_action(wr_state, next_first, next_last, 1'b0, 1'b0) : 2'b00;
  assign action_next   = record_rst ? 2'b00 : in_take ? action_taken : in_valid ? action_held : action_filled;
  assign state_next    = record_rst ? WR_IDLE : in_take ? state_taken : wr_state;

  // The reduced header is put in whenever a header does not fit, before
  // in_first and fits_header are known. A word that is then discarded
  // reaches neither the SRAM nor the CRC, and this keeps those two
  // decisions out of the path into crc_part.
  always_comb begin
    wr_data    = in_data;
    wr_is_last = 1'b0;
    if (wr_state == WR_IDLE && reduce_header) wr_data = {in_data[31:24], in_data[23:16] | 8'h09, 16'd5};
    wr_word = wr_data;
    if (in_last && (wr_state == WR_FULL || wr_state == WR_SKIP)) begin
      wr_word    = {in_data[31:16], 16'h0};
      wr_is_last = 1'b1;
    end
  end

  // The head moves on with a discard or a write. in_take leaves the reset
  // out, so in the first cycle of a reset it may pass a word unwritten,
  // which the reset would have flushed from the head anyway.
  assign wr_takes    = write_waiting && write_slot;
  assign issue_write = wr_takes;
  assign in_take     = head_discard || (write_waiting && !last_read);
  assign rec_ready   = !record_rst && (!port_valid || port_pass);

  // Free space for the head word, from the write pointer of the cycle
  // before and acked of the cycle before that, so no adder of this cycle's
  // write is in the path.
  always_ff @(posedge clk_sram) begin
    acked_span    <= acked_ptr + ring_span;
    free_now      <= (acked_span - write_ptr) & ring_mask;
    free_less_one <= (acked_span - write_ptr_plus) & ring_mask;
    took_word     <= wr_takes;

    {write_waiting, head_discard} <= action_next;
    wr_state <= state_next;
    if (in_take && !rst) begin
      if (wr_state == WR_IDLE)   wr_header <= 2'd1;
      if (wr_state == WR_HEADER) wr_header <= wr_header + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Registered decisions against their direct forms. The judgement may lag
  // the acknowledgements, so it may only refuse a header that now fits, and
  // in its first cycle it must be exact when acked has not moved.
  logic        wants_direct, discards_direct;
  logic [19:0] span_before [2];

  assign {wants_direct, discards_direct} = head_action(wr_state, in_first, in_last, in_decided,
                                                       fits_full || fits_header);

  always @(posedge clk_sram) begin
    span_before[0] <= acked_span;
    span_before[1] <= span_before[0];
    if (checks_on && (write_waiting !== (in_valid && wants_direct) || head_discard !== (in_valid && discards_direct)))
      $error("writer's registered want or discard differs from the direct form");
    if (checks_on && !rst && in_valid && in_judged && in_first && wr_state == WR_IDLE
        && (fits_full && !fits_full_now || fits_header && !fits_header_now
            || !in_settled && span_before[0] == span_before[1] && (fits_full != fits_full_now || fits_header != fits_header_now)))
      $error("header judged on free space that has since shrunk or moved");
    if (checks_on && in_valid && in_settled && {decide_full, decide_header} !== {fits_full, fits_header})
      $error("writer's copy of the fit judgement differs from the judgement");
  end
`endif

  // The CRC takes each written word a cycle later, from registers, and the
  // trailer folds in the word of the cycle before if it is still pending.
  // The step is linear, so the written word's part is formed as it is
  // written and only the register's part is left for the next cycle. The
  // trailer leaves the issue register with a zero CRC field, and the
  // register, final by then, is put in on the way to the pins.
  //
  // A record's start value is applied a cycle late, in the fold of header 0,
  // whose step from 0xFFFF is a constant. The register is not read in that
  // cycle, because the word before was a trailer or none, and the issue
  // decision then reaches only two flip-flops here instead of the
  // register's sixteen set inputs.
  localparam logic [15:0] CRC_START_STEP = crc16_word(16'hFFFF, 32'h0);

  logic        crc_start;
  logic [15:0] crc_step;

  assign crc_step = (crc_start ? CRC_START_STEP : state_part(crc)) ^ crc_part;

  always_ff @(posedge clk_sram) begin
    crc_pending <= wr_takes && !wr_is_last;
    crc_start   <= wr_takes && wr_state == WR_IDLE;
    crc_part    <= word_part(wr_data);
    if (crc_pending) crc <= crc_step;
  end

  // commit of a record once the data phase of its trailer is over
  logic        commit_now, commit_done;
  logic [19:0] commit_now_ptr, commit_done_ptr;

  // A commit is always a write, so its end is write + 1 and no issue
  // decision reaches the delay line.
  assign commit_now     = wr_takes && wr_is_last;
  assign commit_now_ptr = write_ptr_plus;

  if (COMMIT_STAGES == 0) begin : g_commit_at_command
    assign commit_done     = commit_now;
    assign commit_done_ptr = commit_now_ptr;
  end else begin : g_commit_after_data
    logic [COMMIT_STAGES-1:0] line;
    logic [19:0]              line_ptr [COMMIT_STAGES];

    always_ff @(posedge clk_sram) begin
      line[0]     <= commit_now && !rst;
      line_ptr[0] <= commit_now_ptr;
      for (int i = 1; i < COMMIT_STAGES; i++) begin
        line[i]     <= line[i-1] && !rst;
        line_ptr[i] <= line_ptr[i-1];
      end
    end

    assign commit_done     = line[COMMIT_STAGES-1];
    assign commit_done_ptr = line_ptr[COMMIT_STAGES-1];
  end

  // ---------------------------------------------------------------- sender

  logic        buffer_rst;
  logic [9:0]  buffer_free;
  logic        buffer_slot;
  logic [3:0]  in_flight;
  logic        rd_valid, rd_parity_error;
  logic [31:0] rd_data;
  logic        rd_length_two;
  logic        collecting;
  logic [15:0] remaining;
  logic        one_left;
  logic [19:0] record_end;
  logic [8:0]  record_words;
  logic        read_wanted, timer_expired;

  // The sender reads only below written, never while a rewind waits, and
  // only into transmit buffer room that no read in flight has claimed.
  logic        buffer_room;

  logic        read_ready, last_write;
  logic [19:0] read_gap;

  // Whether a read may go is decided a cycle ahead from registers, and this
  // cycle's read picks between the two outcomes. The words below written
  // and the buffer room less reads in flight fall only by that read, the
  // buffer's free count may be a word high, and a rewind blocks the cycle
  // and the one after, when read has just jumped.
  logic        last_issue, rewound;

  // The gap itself is registered, so it is two cycles old when used, and
  // the reads of those two cycles are taken off.
  always_ff @(posedge clk_sram) begin
    read_gap   <= (written_ptr - read_ptr) & ring_mask;
    last_issue <= issue_read;
    rewound    <= rewind_now;
  end

  // Both outcomes are formed from registers, and this cycle's read only
  // picks one of them.
  logic gap_if_read, gap_if_idle, room_if_read, room_if_idle;

  assign gap_if_read  = last_issue ? (read_gap[19:2] != '0 || read_gap[1:0] == 2'd3) : read_gap[19:1] != '0;
  assign gap_if_idle  = last_issue ? read_gap[19:1] != '0 : read_gap != 20'd0;
  assign room_if_read = {2'b0, buffer_free} > {8'b0, in_flight} + 12'd4;
  assign room_if_idle = {2'b0, buffer_free} > {8'b0, in_flight} + 12'd3;

  always_ff @(posedge clk_sram) begin
    read_ready <= issue_read ? gap_if_read && room_if_read : gap_if_idle && room_if_idle;
    buffer_room <= buffer_slot && !buffer_rst && !rewind_now && !rewound && !rst
                   && !rewind_request && !rewind_pending;
    last_write  <= issue_write;
  end

  // buffer_room also holds that no rewind waits in its cycle: outside a
  // reset and a rewind, the wait starts from a request or goes on. Taken
  // into the register, this leaves the read decision one LUT shallower
  // (the controller alone had missed 160 MHz on it by five LUT levels).
  assign read_wanted = read_ready && buffer_room && !rst;

`ifndef SYNTHESIS
  logic room_direct;

  always @(posedge clk_sram) begin
    room_direct <= buffer_slot && !buffer_rst && !rewind_now && !rewound && !rst;
    if (checks_on && buffer_room !== (room_direct && !rewind_pending))
      $error("registered read room differs from its direct form");
  end
`endif
  assign issue_read  = read_wanted && !write_waiting && !last_write;

  assign take_word  = rd_valid && !rewind_pending && !buffer_rst;
  assign take_first = take_word && !collecting;
  assign take_last  = take_word && collecting && one_left;

  // A rewind takes effect in the first cycle that starts with no read in flight.
  // Whether none is in flight is registered from the count's next value, so
  // the rewind decision is one gate behind flip-flops: the count falls by a
  // returned word and rises by an issued read, and a word returns only for
  // a read in flight.
  logic flight_zero;

  always_ff @(posedge clk_sram)
    flight_zero <= rst || (!issue_read && (in_flight == 4'd0 || (in_flight == 4'd1 && rd_valid)));

`ifndef SYNTHESIS
  always @(posedge clk_sram)
    if (checks_on && flight_zero !== (in_flight == 4'd0))
      $error("registered no-read-in-flight flag differs from the count");
`endif

`ifdef SRAM_FAULT_REWIND_IN_FLIGHT
  assign rewind_now = rewind_pending && !buffer_rst;
`else
  assign rewind_now = rewind_pending && !buffer_rst && flight_zero;
`endif
  assign rewind_request = ack_passes || timer_expired || buffer_rst;

  sram_tx_buffer tx_buffer (
    .clk_sram    (clk_sram),
    .sram_rst    (rst),
    .wr_side_rst (buffer_rst),
    .wr_en       (take_word),
    .wr_data     (rd_data),
    .commit      (take_last),
    .commit_seq  (send_seq),
    .commit_ptr  (record_end),
    .commit_len  (record_words),
    .discard     (rewind_now),
    .wr_free     (buffer_free),
    .slot_free   (buffer_slot),
    .clk_eth     (clk_eth),
    .eth_rst     (eth_rst),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_last    (evt_last),
    .evt_ready   (evt_ready)
  );

`ifndef SYNTHESIS
  always @(posedge clk_sram)
    if (checks_on && rd_length_two !== (rd_data[15:0] == 16'd2))
      $error("length flag of the read word differs from its length field");
`endif

  // The header's length test comes from the pin pipeline, a cycle ahead,
  // because rd_data lands far from one_left in the full design.
  always_ff @(posedge clk_sram) begin
    if (rst) begin
      in_flight      <= '0;
      rewind_pending <= 1'b0;
      collecting     <= 1'b0;
    end else begin
      in_flight <= in_flight + {3'b0, issue_read} - {3'b0, rd_valid};
      if (rewind_now) begin
        rewind_pending <= 1'b0;
        collecting     <= 1'b0;
      end else begin
        if (rewind_request) rewind_pending <= 1'b1;
        if (take_last) collecting <= 1'b0;
        else if (take_first) collecting <= 1'b1;
      end
    end
    if (take_first) begin
      one_left   <= rd_length_two;
      remaining  <= rd_data[15:0] - 16'd1;
      record_end <= (sent_ptr + {4'b0, rd_data[15:0]}) & ring_mask;
      record_words <= rd_data[8:0];
    end else if (take_word) begin
      one_left   <= remaining == 16'd2;
      remaining  <= remaining - 16'd1;
    end
  end

  // ---------------------------------------------------------------- retransmit timer

  logic [6:0]  us_prescale;
  logic [31:0] timer_us;
  logic        timer_running;

  logic        timer_due;

  // Whether the timer runs and whether it is due are registered, so it may
  // run a cycle over, which is far below its microsecond step.
  always_ff @(posedge clk_sram) begin
    timer_running <= (sent_ptr != acked_ptr) && !ack_accept && !rewind_now;
  end

  assign timer_expired = timer_running && timer_due && !rewind_pending && !rst && !ack_accept;

  // The clear reads flip-flops only. An acknowledgement stops the timer a
  // cycle later through timer_running, and a due timer is cleared whether or
  // not an acknowledgement holds off its expiry.
  logic timer_clear;

  assign timer_clear = rst || !timer_running || (timer_due && !rewind_pending);

  always_ff @(posedge clk_sram) begin
    if (timer_clear) begin
      us_prescale <= '0;
      timer_us    <= '0;
      timer_due   <= 1'b0;
    end else begin
      // timer_us >= max(timeout_us, 1), with no mux in front of the compare
      timer_due <= timer_us >= timeout_us && (timer_us != '0 || timeout_us != '0);
      if (us_prescale == 7'(CYCLES_PER_US - 1)) begin
        us_prescale <= '0;
        timer_us    <= (timer_us == '1) ? timer_us : timer_us + 1'b1;
      end else begin
        us_prescale <= us_prescale + 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // the timer against one cleared by the acknowledgement itself
  logic [6:0]  us_prescale_reference;
  logic [31:0] timer_us_reference;

  always @(posedge clk_sram) begin
    if (rst || !timer_running || ack_accept || timer_expired) begin
      us_prescale_reference <= '0;
      timer_us_reference    <= '0;
    end else if (us_prescale_reference == 7'(CYCLES_PER_US - 1)) begin
      us_prescale_reference <= '0;
      timer_us_reference    <= (timer_us_reference == '1) ? timer_us_reference : timer_us_reference + 1'b1;
    end else begin
      us_prescale_reference <= us_prescale_reference + 1'b1;
    end
    if (checks_on && timer_running && {us_prescale, timer_us} !== {us_prescale_reference, timer_us_reference})
      $error("retransmit timer differs from one cleared by the acknowledgement");
  end
`endif

  // ---------------------------------------------------------------- pointers

  // The ring clear is kept as a net of its own, so the pointers' reset
  // inputs do not share a LUT with their load enables, which synthesis
  // had formed from the record end.
  (* keep *) logic ring_clear;

  assign ring_clear = rst && resize;

  always_ff @(posedge clk_sram) begin
    if (rst) begin
      if (ring_clear) begin
        // A new ring size empties the ring. Records not yet acknowledged are
        // lost, and the next record takes the next number the host expects.
        ring_size   <= ring_size_cfg;
        write_ptr   <= '0;
        written_ptr <= '0;
        read_ptr    <= '0;
        sent_ptr    <= '0;
        high_ptr    <= '0;
        acked_ptr   <= '0;
        next_seq    <= acked_seq;
        written_seq <= acked_seq;
        send_seq    <= acked_seq;
        high_seq    <= acked_seq;
      end else begin
        write_ptr <= written_ptr;
        next_seq  <= written_seq;
        read_ptr  <= acked_ptr;
        sent_ptr  <= acked_ptr;
        send_seq  <= acked_seq;
      end
    end else begin
      if (wr_takes)     write_ptr <= write_ptr_plus;
      else if (restart) write_ptr <= record_ptr;
      if (wr_takes && wr_is_last) next_seq <= next_seq + 1'b1;

      if (commit_done) begin
        written_ptr <= commit_done_ptr;
        written_seq <= written_seq + 1'b1;
      end

      acked_ptr <= acked_next;
      acked_seq <= acked_seq_next;

      if (rewind_now) begin
        read_ptr <= acked_next;
        sent_ptr <= acked_next;
        send_seq <= acked_seq_next;
      end else begin
        if (issue_read) read_ptr <= (read_ptr + 1'b1) & ring_mask;
        if (take_last) begin
          sent_ptr <= record_end;
          send_seq <= send_seq_plus;
        end
      end

      // A word is taken only with no rewind pending, so take_last never
      // meets rewind_now, and high's enable leaves the rewind out.
      if (take_last && at_high) begin
        high_ptr <= record_end;
        high_seq <= send_seq_plus;
      end
    end
  end

  // write + 1: from written after a reset or one step on at each write,
  // 1 for a new ring size, and from the restart point after a cut
  logic [19:0] plus_base;

  assign plus_base = rst ? written_ptr : write_ptr_plus;

  always_ff @(posedge clk_sram) begin
    if (ring_clear)           write_ptr_plus <= 20'd1;
    else if (rst || wr_takes) write_ptr_plus <= (plus_base + 20'd1) & ring_mask;
    else if (restart)         write_ptr_plus <= record_ptr_plus;
  end

  // restart point of a cut record
  //
  // record_ptr is the end of the last trailer issued, where the record in
  // the head began. A cut rewinds write and write + 1 to it from the cycle
  // after the cut is first seen, when no write can be taken any more, so
  // the rewind never meets a write. record_ptr_plus follows record_ptr a
  // cycle late, and a cut holds the writer for three cycles or more, so
  // write + 1 is right by the end of it.
  logic record_moved;

  always_ff @(posedge clk_sram) begin
    if (ring_clear)      record_ptr <= '0;
    else if (rst)        record_ptr <= written_ptr;
    else if (commit_now) record_ptr <= commit_now_ptr;
    record_moved <= rst || commit_now;
    if (record_moved) record_ptr_plus <= write_ptr_plus;
    restart <= record_rst && !rst;
  end

`ifndef SYNTHESIS
  always @(posedge clk_sram) begin
    if (checks_on && restart && wr_takes) $error("write taken while a cut record is rewound");
    if (checks_on && !rst && !restart && wr_state == WR_IDLE && write_ptr !== record_ptr)
      $error("writer idle at %0h, away from the end of the last record %0h", write_ptr, record_ptr);
    if (checks_on && !rst && wr_takes && write_ptr_plus !== ((write_ptr + 20'd1) & ring_mask))
      $error("write + 1 is %0h at write %0h", write_ptr_plus, write_ptr);
  end
`endif

  // send_seq_plus follows send_seq a cycle late. It is used where a record
  // ends and, through apply_past_next, where a record ends in the cycle of
  // an acknowledgement's compare. send_seq moves only at those ends and at
  // a rewind, and the next record ends at least five cycles later.
  always_ff @(posedge clk_sram) begin
    send_seq_plus <= send_seq + 1'b1;
  end

  // The sender is at high when its next record is a new one. The comparison
  // is a cycle old, which is safe because records are at least five words
  // and a rewind blocks the sender for longer. high is never 2^SEQ_WINDOW
  // or more records ahead of send, so the low bits decide.
  always_ff @(posedge clk_sram) begin
    at_high <= (send_seq[SEQ_WINDOW-1:0] == high_seq[SEQ_WINDOW-1:0]);
  end

  // ---------------------------------------------------------------- SRAM commands

  always_ff @(posedge clk_sram) begin
    cmd_valid <= issue_write || issue_read;
    cmd_write <= issue_write;
    cmd_addr  <= 19'(issue_write ? write_ptr : read_ptr) & 19'(ring_mask >> 1);
    cmd_data    <= wr_word;
    cmd_trailer <= wr_is_last;
    last_read <= issue_read;
  end

  assign cmd_word = cmd_trailer ? {cmd_data[31:16], crc} : cmd_data;

  sram_phy phy (
    .clk             (clk_sram),
    .rst             (rst),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_data        (cmd_word),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_length_two   (rd_length_two),
    .rd_parity_error (rd_parity_error),
    .sram_clk        (sram_clk),
    .sram_addr       (sram_addr),
    .sram_dq         (sram_dq),
    .sram_ce_n       (sram_ce_n),
    .sram_we_n       (sram_we_n),
    .sram_adv_ld     (sram_adv_ld),
    .sram_bw_n       (sram_bw_n)
  );

  // ---------------------------------------------------------------- counters

  localparam int HEADER_ONLY = 0, DROPPED = 1, ACK_ERRORS = 2, REWINDS = 3, RECORDS_WRITTEN = 4,
                 RECORDS_SENT = 5, WORDS_WRITTEN = 6, WORDS_READ = 7, CYCLES_DATA = 8,
                 CYCLES_BUSY = 9, PARITY_ERRORS = 10, ACKS_STALE = 11;

  logic [11:0] count_event;
  logic [19:0] occupancy, occupancy_max;
  logic        busy, header_decided;

  // Busy: a write or a read waits for the bus, or the bus moves a word.
  assign busy = write_waiting || read_wanted;

  // The bus counters follow the issue register, a cycle after the decision.
  logic busy_last;

  assign header_decided = in_take && wr_state == WR_IDLE && in_first && !fits_full;

  assign count_event[HEADER_ONLY]     = header_decided && fits_header;
  assign count_event[DROPPED]         = header_decided && !fits_header;
  assign count_event[ACK_ERRORS]      = ack_error;
  assign count_event[REWINDS]         = rewind_now;
  assign count_event[RECORDS_WRITTEN] = commit_done;
  assign count_event[RECORDS_SENT]    = take_last;
  assign count_event[WORDS_WRITTEN]   = cmd_valid && cmd_write;
  assign count_event[WORDS_READ]      = cmd_valid && !cmd_write;
  assign count_event[CYCLES_DATA]     = cmd_valid;
  assign count_event[CYCLES_BUSY]     = busy_last;
  assign count_event[PARITY_ERRORS]   = rd_parity_error;
  assign count_event[ACKS_STALE]      = ack_stale;

  always_ff @(posedge clk_sram) begin
    busy_last <= busy && !rst;
    occupancy <= (write_ptr - acked_ptr) & ring_mask;
    if (rst) occupancy_max <= '0;
    else if (occupancy > occupancy_max) occupancy_max <= occupancy;
  end

  logic        count_stb, count_valid;
  logic [3:0]  count_index;
  logic [31:0] count_value;

  counter_bank #(.COUNT(12)) counters (
    .clk         (clk_sram),
    .rst         (rst),
    .count_event (count_event),
    .read_stb    (count_stb),
    .read_index  (count_index),
    .read_valid  (count_valid),
    .read_value  (count_value)
  );

  // ---------------------------------------------------------------- registers

  // Registers answer in two steps, as in the other register blocks. The
  // access is decoded where it arrives from the bridge into a one-hot
  // select, a counter read or a checked write, and answered a cycle later.
  // A counter read goes to the counter bank from the decode register, and
  // the bank answers four to six cycles after that.
  //
  // The access is registered where it arrives before it is decoded,
  // because the bridge sits by the register bus across the die, so the
  // controller answers a cycle later than the other blocks. The port stage
  // drops a strobe in reset, and the decode has no reset, so an access in
  // the first cycle after a reset is still answered.
  localparam int SELECTS = 12;

  logic        port_stb, port_we;
  logic [15:0] port_addr;
  logic [31:0] port_wdata;

  reg_port port (
    .clk(clk_sram), .rst(sram_rst), .stb(reg_stb), .we(reg_we), .addr(reg_addr), .wdata(reg_wdata),
    .stb_q(port_stb), .we_q(port_we), .addr_q(port_addr), .wdata_q(port_wdata));

  // The block's address range is compared in the port stage, so the decode
  // reads one flag and the low five bits.
  logic port_owned;

  always_ff @(posedge clk_sram) port_owned <= reg_addr[15:5] == 11'h030 && reg_addr[4:0] <= 5'h17;

  logic               access_hit, access_refused, access_count;
  logic [3:0]         access_index;
  logic [SELECTS-1:0] select;
  logic               write_timeout = 1'b0;   // before the first edge, no write
  logic               write_ring = 1'b0;
  logic [31:0]        write_value;
  logic [31:0]        selected;

  always_ff @(posedge clk_sram) begin
    access_hit     <= 1'b0;
    access_refused <= 1'b0;
    access_count   <= 1'b0;
    write_timeout  <= 1'b0;
    write_ring     <= 1'b0;
    select         <= '0;
    write_value    <= port_wdata;
    if (port_stb && port_owned) begin
      access_hit <= 1'b1;
      case (port_addr[4:0])
        5'h08: if (port_we) write_timeout <= 1'b1; else select[5] <= 1'b1;
        5'h09: if (port_we) write_ring <= port_wdata[31:5] == '0 && RING_SIZES[port_wdata[4:0]];
               else select[6] <= 1'b1;
        5'h05, 5'h06, 5'h07, 5'h0A, 5'h0B, 5'h0C, 5'h0D, 5'h0E, 5'h11, 5'h12, 5'h13, 5'h17:
          if (port_we) access_refused <= 1'b1; else access_count <= 1'b1;
        default: begin
          if (port_we) access_refused <= 1'b1;
          else
            case (port_addr[4:0])
              5'h00:   select[0]  <= 1'b1;
              5'h01:   select[1]  <= 1'b1;
              5'h02:   select[2]  <= 1'b1;
              5'h03:   select[3]  <= 1'b1;
              5'h04:   select[4]  <= 1'b1;
              5'h0F:   select[7]  <= 1'b1;
              5'h10:   select[8]  <= 1'b1;
              5'h14:   select[9]  <= 1'b1;
              5'h15:   select[10] <= 1'b1;
              default: select[11] <= 1'b1;
            endcase
        end
      endcase
    end
    case (port_addr[4:0])
      5'h05:   access_index <= 4'(HEADER_ONLY);
      5'h06:   access_index <= 4'(DROPPED);
      5'h07:   access_index <= 4'(ACK_ERRORS);
      5'h0A:   access_index <= 4'(REWINDS);
      5'h0B:   access_index <= 4'(RECORDS_WRITTEN);
      5'h0C:   access_index <= 4'(RECORDS_SENT);
      5'h0D:   access_index <= 4'(WORDS_WRITTEN);
      5'h0E:   access_index <= 4'(WORDS_READ);
      5'h11:   access_index <= 4'(CYCLES_DATA);
      5'h12:   access_index <= 4'(CYCLES_BUSY);
      5'h13:   access_index <= 4'(PARITY_ERRORS);
      default: access_index <= 4'(ACKS_STALE);
    endcase
  end

  assign count_stb   = access_count && !rst;
  assign count_index = access_index;

  assign selected = (select[0]  ? {12'b0, write_ptr}     : '0) |
                    (select[1]  ? {12'b0, written_ptr}   : '0) |
                    (select[2]  ? {12'b0, read_ptr}      : '0) |
                    (select[3]  ? {12'b0, sent_ptr}      : '0) |
                    (select[4]  ? {12'b0, acked_ptr}     : '0) |
                    (select[5]  ? timeout_us             : '0) |
                    (select[6]  ? {27'b0, ring_size_cfg} : '0) |
                    (select[7]  ? {12'b0, occupancy}     : '0) |
                    (select[8]  ? {12'b0, occupancy_max} : '0) |
                    (select[9]  ? {12'b0, high_ptr}      : '0) |
                    (select[10] ? written_seq            : '0) |
                    (select[11] ? acked_seq              : '0);

  always_ff @(posedge clk_sram) begin
    reg_ack    <= ((access_hit && !access_count) || count_valid) && !rst;
    reg_status <= access_refused ? 2'd3 : 2'd0;
    reg_rdata  <= count_valid ? count_value : selected;
    if (write_timeout && !rst) timeout_us    <= write_value;
    if (write_ring && !rst)    ring_size_cfg <= write_value[4:0];
  end

`ifndef SYNTHESIS
  // An access strobed in reset must never reach the decode.
  logic access_in_reset;

  always @(posedge clk_sram) begin
    access_in_reset <= reg_stb && sram_rst;
    if (checks_on && access_in_reset && port_stb) $error("register access strobed in reset reaches its answer");
    if (checks_on && port_owned !== (port_addr[15:5] == 11'h030 && port_addr[4:0] <= 5'h17))
      $error("register port's range flag differs from its address");
  end
`endif

endmodule
