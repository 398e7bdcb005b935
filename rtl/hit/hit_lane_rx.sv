// Hit lane receiver: one 480 Mb/s 8b/10b lane in its forwarded-clock domain.
// A 4-to-10 gearbox slides over the deserializer nibbles and locks to the
// K28.5 comma, the decoder checks code and disparity, and the word parser
// applies the frame, completion and loss rules of the hit lane. Accepted hits
// and the control events the bank needs leave in stream order as 36-bit
// entries for the lane FIFO.
//
// Lane FIFO entry
//   hit      {1'b1, 3'b000, hit word}               crossing range already checked
//   control  {1'b0, kind[2:0], 20'h0, value[11:0]}
//     IDLE   completion point moved to value by an idle word (a step past 32
//            is an idle jump), or set after a loss
//     GOOD   good frame, completion point moved to value (its last crossing)
//     BAD    frame turned bad, mark complete+1 .. complete+32 corrupt
//     BREAK  a word of a bad frame that ends the open cluster
//     LOSS   lane lost, or an entry was dropped on a full FIFO
module hit_lane_rx import trg_pkg::*, hit_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  q,          // Q0 earliest

  output logic        fifo_wr,
  output logic [35:0] fifo_data,
  input  logic        fifo_full,

  output logic        up,
  output logic        aligned,
  output logic        error_pulse,
  output logic        code_error,
  output logic        word_seen
);

  // 64 crossings of three link cycles
  localparam int SILENCE_LIMIT = 192;

  typedef enum logic [2:0] {W_HIT, W_IDLE, W_SOF, W_EOF, W_ERR} word_kind_t;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] b);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) c = {c[14:0], 1'b0} ^ ((c[15] ^ b[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] b);
    logic [7:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) c = crc8_bit(c, b[i]);
    return c;
  endfunction

  logic hunt;

  // gearbox
  logic [8:0]       history;
  logic [12:0]      window;
  logic [12:0]      window_seen;
  logic [9:0]       candidate [4];
  logic [3:0]       comma;
  logic [3:0]       bit_count;
  logic             misses;

  assign window = {history, q[0], q[1], q[2], q[3]};

  // comma search, a cycle ahead of the boundary decision
  for (genvar j = 0; j < 4; j++) begin : g_candidate
    assign comma[j]     = (window[12-j -: 7] == 7'b0011111) || (window[12-j -: 7] == 7'b1100000);
    assign candidate[j] = window_seen[12-j -: 10];
  end

  logic [1:0] comma_at;
  logic       comma_seen;

  // the earliest comma wins
  // The aligner's flags, the position of the comma and the first bit of
  // each streak below are written as logic, never as a set and a clear.
  // Synthesis would otherwise tie their data inputs to the constant net,
  // which spans the die, and the placer pulls such flip-flops away from
  // their lane towards its driver.
  always_ff @(posedge clk) begin
    window_seen <= window;
    comma_seen  <= |comma;
    comma_at    <= {!comma[0] && !comma[1], !comma[0] && (comma[1] || !comma[2])};
  end

  logic       boundary_due;
  logic [1:0] boundary_at;
  logic       comma_in_place;
  logic       realign;

  // The boundary flags are registered beside the bit count from its next
  // value, so the realign decision and the decoder address behind it start
  // at flip-flops.
  logic [3:0] bit_count_next;

  always_comb begin
    if (rst || hunt)       bit_count_next = 4'd0;
    else if (realign)      bit_count_next = 4'(2'd3 - comma_at);
    else if (boundary_due) bit_count_next = bit_count - 4'd6;
    else                   bit_count_next = bit_count + 4'd4;
  end

  always_ff @(posedge clk) begin
    boundary_due <= !rst && !hunt && (realign || aligned) && (bit_count_next >= 4'd6);
    boundary_at  <= 2'(4'd9 - bit_count_next);
  end

`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) reset_seen <= 1'b1;
    if (reset_seen && rst === 1'b0 && (boundary_due !== (aligned && (bit_count >= 4'd6)) || boundary_at !== 2'(4'd9 - bit_count)))
      $error("aligner: registered boundary flags differ from the bit count");
  end
`endif

  assign comma_in_place = comma_seen && boundary_due && (comma_at == boundary_at);
  assign realign        = comma_seen && !comma_in_place && (!aligned || misses);

  logic [9:0] next_symbol;
  logic       symbol_load;
  logic       symbol_rd;
  logic       symbol_valid;
  logic       symbol_first;

  // The decoder block reads the symbol as it is registered here, so the
  // block's address register stands in for the symbol register.
  assign next_symbol = realign ? candidate[comma_at] : candidate[boundary_at];
  assign symbol_load = !rst && !hunt && (realign || boundary_due);

  // A comma away from the boundary twice in a row, or any comma while
  // unaligned, moves the boundary behind it.
  always_ff @(posedge clk) begin
    aligned <= !rst && !hunt && (realign || aligned);
    misses  <= !rst && !hunt && !realign && !comma_in_place && (comma_seen || misses);
  end

  always_ff @(posedge clk) begin
    history      <= window[8:0];
    symbol_valid <= 1'b0;
    symbol_first <= 1'b0;
    bit_count    <= bit_count_next;
    if (symbol_load) begin
      symbol_rd    <= next_symbol[9];
      symbol_valid <= 1'b1;
      symbol_first <= realign;
    end
  end

  // decoder block, then the disparity check
  dec_word_t  looked;
  logic       looked_valid, looked_first, looked_rd;
  logic       disparity;
  logic       rd_before;

  localparam logic [1023:0][17:0] DECODER_WORDS = dec_words();

  // the top bit of each word is spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] decoder_word;
  /* verilator lint_on UNUSEDSIGNAL */

  hit_rom1024x18 #(.WORDS(DECODER_WORDS)) decoder (
    .clk   (clk),
    .re    (symbol_load),
    .addr  (next_symbol),
    .rdata (decoder_word)
  );

  assign looked = dec_word_t'(decoder_word[$bits(dec_word_t) - 1:0]);

  always_ff @(posedge clk) begin
    looked_valid <= symbol_valid && !rst;
    looked_first <= symbol_first;
    looked_rd    <= symbol_rd;
  end

  // After a realignment the running disparity is taken from the comma itself.
  assign rd_before = looked_first ? looked_rd : disparity;

  logic       sym_valid;
  logic [7:0] sym_data;
  logic       sym_k;
  logic       sym_error;
  logic       sym_start_code, sym_idle, sym_sof;

  always_ff @(posedge clk) begin
    sym_valid      <= looked_valid && !rst;
    sym_data       <= looked.data;
    sym_k          <= looked.k;
    sym_error      <= rd_before ? looked.error_pos : looked.error_neg;
    sym_start_code <= looked.start_code;
    sym_idle       <= looked.idle;
    sym_sof        <= looked.sof;
    if (rst)               disparity <= 1'b0;
    else if (looked_valid) disparity <= rd_before ? looked.rd_out_pos : looked.rd_out_neg;
  end

  // word assembly
  logic       sym_start;
  logic [1:0] position;
  word_kind_t kind_acc;
  logic       code_acc, ctrl_acc;
  logic [7:0] byte0, byte1, byte2;
  logic [15:0] crc16, crc16_next;
  logic [7:0]  crc8, crc8_next;

  logic        word_valid;
  word_kind_t  word_kind;
  logic [31:0] word;
  logic        word_code_error;
  logic        word_crc_ok;

  assign sym_start  = sym_start_code && !sym_error;
  assign crc16_next = crc16_byte(crc16, sym_data);
  assign crc8_next  = crc8_byte(crc8, sym_data);

  // Both check sums are tested as a zero remainder over the check bytes. The
  // CRC-16 runs over every byte after a start symbol, and idle bytes enter
  // it too, which is harmless because an idle inside a frame aborts it and
  // the next start word sets the CRC again.
  //
  // Only the position, the word strobe and the CRC-16 stop in reset and
  // while the lane hunts. The other word registers load on any symbol: a
  // hunt leaves the position at zero, so every one of them is written
  // afresh (or, for the CRC-8, by a start symbol before any word that reads
  // it) before the next word strobe, and their enables stay off the reset
  // and hunt nets. The same holds for the offset and step registers below.
  always_ff @(posedge clk) begin
    word_valid <= 1'b0;
    if (rst || hunt) begin
      position <= 2'd0;
    end else if (sym_valid) begin
      if (sym_start) begin
        // a word cut short by a new start
        if (position != 2'd0) word_valid <= 1'b1;
        position <= 2'd1;
        if (sym_sof) crc16 <= 16'hFFFF;
      end else begin
        position <= position + 2'd1;
        crc16    <= crc16_next;
        if (position == 2'd3) word_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sym_valid) begin
      if (sym_start) begin
        if (position != 2'd0) begin
          word_kind       <= W_ERR;
          word_code_error <= code_acc;
        end
        code_acc <= 1'b0;
        ctrl_acc <= 1'b0;
        byte0    <= sym_data;
        crc8     <= 8'h00;
        if (sym_idle)     kind_acc <= W_IDLE;
        else if (sym_sof) kind_acc <= W_SOF;
        else              kind_acc <= W_EOF;
      end else begin
        case (position)
          2'd0: begin
            kind_acc <= W_HIT;
            code_acc <= sym_error;
            ctrl_acc <= sym_k;
            byte0    <= sym_data;
          end
          2'd1: begin
            code_acc <= code_acc || sym_error;
            ctrl_acc <= ctrl_acc || sym_k;
            byte1    <= sym_data;
            crc8     <= crc8_next;
            // An end word's last crossing also goes where a hit keeps its
            // crossing, so that one subtraction serves both.
            if (kind_acc == W_EOF) byte0 <= sym_data;
          end
          2'd2: begin
            code_acc <= code_acc || sym_error;
            ctrl_acc <= ctrl_acc || sym_k;
            byte2    <= sym_data;
            crc8     <= crc8_next;
          end
          default: begin
            if (code_acc || ctrl_acc || sym_error || sym_k) word_kind <= W_ERR;
            else                                            word_kind <= kind_acc;
            word_code_error <= code_acc || sym_error;
            word            <= {byte0, byte1, byte2, sym_data};
            case (kind_acc)
              W_IDLE:  word_crc_ok <= (crc8_next == 8'h00);
              W_EOF:   word_crc_ok <= (crc16_next == 16'h0000);
              default: word_crc_ok <= 1'b1;
            endcase
          end
        endcase
      end
    end
  end

  // frame parser
  logic [11:0] complete;
  logic        in_frame;
  logic        frame_bad;
  logic [11:0] first;
  logic [3:0]  prev_offset;
  logic        have_prev;
  logic [4:0]  hit_count;      // hits of the frame, up to 16
  logic [1:0]  bad_streak;     // bad frames in a row, up to 3
  logic [3:0]  code_streak;    // code errors in a row, up to 15
  logic [7:0]  silence;
  logic        silent;
  logic        loss_pending;

  // Hit offsets from first that lie in complete+1 .. complete+32. The window
  // is all sixteen offsets, those up to the limit, those above it, or none.
  logic        window_all, window_below, window_above;
  logic [3:0]  window_limit;

  // Word checks are registered one cycle ahead of the parser. They read state
  // that the parser writes, which is safe because a word that needs them
  // comes at least two cycles after the word before it (a word is four
  // symbols, and only a realignment brings two symbols one cycle apart).
  // Starts on two consecutive symbols would cut short two words in a row,
  // but the second would be an error word without a code error, which reads
  // none of these checks. The parser takes the hit and the first crossing
  // from the word register itself, which only a fourth symbol writes, at
  // least three cycles after the word it holds.
  logic        chk_valid;
  word_kind_t  chk_kind;
  logic        chk_code_error, chk_crc_ok;
  logic        chk_code_loss;  // the sixteenth code error in a row
  logic [11:0] chk_value;      // idle completion point or last crossing
  logic        chk_idle_back, chk_idle_far, chk_idle_moves;
  logic [11:0] chk_sof_offset;
  logic        chk_sof_format_bad;
  logic        chk_hit_range, chk_hit_order;
  logic [3:0]  chk_hit_offset;
  logic        chk_closes;     // an idle, start or end word, which closes an open frame
  logic        chk_end_good;   // an end word with a good CRC and last crossing
  logic        chk_idle_loads; // an idle word with a good CRC that moves the completion point

  logic [11:0] idle_value, idle_step, last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        step_spare;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]  hit_offset;     // of a hit or an end word's last crossing, borrow on top

  assign idle_value  = word[19:8] - 12'd1;
  // The step past complete+1 is one subtraction, whose spare low bit brings
  // in the extra one as a borrow. It is taken with the word's fourth symbol
  // from the second and third bytes, so the classes below start at a
  // register. The completion point is loaded two cycles after a word's
  // fourth symbol, and the next word's fourth symbol comes at least four
  // symbols later.
  assign last        = {first[11:8] + 4'(hit_offset[8]), word[31:24]};

  // The idle step is classed right behind its adder, and its longest check
  // limits the receiver's clock, so the classes are written as two ORs of
  // four bits and at most two gates after them.
  logic step_upper, step_lower;   // any of bits 10:7, any of bits 4:1

  assign step_upper = |idle_step[10:7];
  assign step_lower = |idle_step[4:1];

  function automatic logic in_window(input logic [7:0] offset);
    if (offset[7:4] != 4'h0) return 1'b0;
    if (window_all)          return 1'b1;
    return (offset[3:0] <= window_limit) ? window_below : window_above;
  endfunction

  // An end word's last crossing needs only to lie past complete, in a frame
  // whose first crossing leaves room for a hit. After a bad frame the front
  // end is ahead of us, and its next good frame may end more than 32 past
  // complete or more than 15 past its first crossing.
  function automatic logic in_reach(input logic [7:0] offset);
    if (window_all || window_below) return 1'b1;
    return window_above && (offset[7:4] != 4'h0 || !(offset[3:0] <= window_limit));
  endfunction

  // The offset of the word's first byte from the frame's first crossing is
  // taken every cycle, and the word's fourth symbol keeps it with its window
  // check. The first byte is loaded at least a cycle before the fourth
  // symbol. The first crossing and the window are loaded in the parser two
  // cycles after the start word's fourth symbol, and the next word's fourth
  // symbol comes at least four symbols later, so both are read from the
  // frame the word belongs to.
  logic [8:0] byte_offset;
  logic       offset_in_window, offset_in_reach;

  always_ff @(posedge clk) begin
    byte_offset <= {1'b0, byte0} - {1'b0, first[7:0]};
    if (sym_valid && !sym_start && position == 2'd3) begin
      hit_offset              <= byte_offset;
      offset_in_window        <= in_window(byte_offset[7:0]);
      offset_in_reach         <= in_reach(byte_offset[7:0]);
      {idle_step, step_spare} <= {byte1[3:0], byte2, 1'b0} - {complete, 1'b1};
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (reset_seen && !rst && word_valid && word_kind inside {W_HIT, W_EOF} &&
        (hit_offset !== {1'b0, word[31:24]} - {1'b0, first[7:0]} || offset_in_window !== in_window(hit_offset[7:0]) ||
         offset_in_reach !== in_reach(hit_offset[7:0])))
      $error("lane word offset: the offset or window check taken early differs from the word's");
    if (reset_seen && !rst && word_valid && word_kind inside {W_IDLE, W_SOF} &&
        {idle_step, step_spare} !== {word[19:8], 1'b0} - {complete, 1'b1})
      $error("lane idle step: the step taken early differs from the word's");
  end
`endif

  always_ff @(posedge clk) begin
    chk_valid          <= word_valid && !rst;
    chk_kind           <= word_kind;
    chk_code_error     <= word_code_error;
    chk_code_loss      <= word_code_error && &code_streak;
    chk_crc_ok         <= word_crc_ok;
    chk_value          <= word_kind == W_IDLE ? idle_value : last;
    chk_idle_back      <= idle_step[11];
    // only read when the step is not backwards
    chk_idle_far       <= step_upper || idle_step[6] || (idle_step[5] && (step_lower || idle_step[0]));
    chk_idle_moves     <= step_upper || step_lower || idle_step[11] || idle_step[6] || idle_step[5] ||
                          idle_step[0];
    chk_sof_offset     <= idle_step;
    chk_sof_format_bad <= (word[23:20] != 4'h0) || (word[7:0] != 8'h01);
    chk_hit_range      <= offset_in_window;
    chk_hit_order      <= !hit_count[4] && (!have_prev || hit_offset[3:0] >= prev_offset);
    chk_hit_offset     <= hit_offset[3:0];
    chk_closes         <= word_kind inside {W_IDLE, W_SOF, W_EOF};
    chk_end_good       <= word_kind == W_EOF && word_crc_ok && offset_in_reach;
    chk_idle_loads     <= word_kind == W_IDLE && word_crc_ok && !idle_step[11] &&
                          (step_upper || step_lower || idle_step[6] || idle_step[5] || idle_step[0]);
  end

  // Entry kind flags for the data fields. They read the frame state a cycle
  // before the parser does, which is the same state whenever the lane stays
  // up, because only a word or a loss changes it and words come two cycles
  // apart. While the lane is down, the parser picks from its own flags. Each
  // is one flip-flop, so the zeroing of the entry fields starts beside them.
  logic chk_entry_hit, chk_entry_complete;
  logic data_hit, data_complete;

  assign data_hit      = word_kind == W_HIT && offset_in_window &&
                         !hit_count[4] && (!have_prev || hit_offset[3:0] >= prev_offset);
  assign data_complete = (word_kind == W_EOF && word_crc_ok && offset_in_reach && !frame_bad) ||
                         (word_kind == W_IDLE && !in_frame);

  always_ff @(posedge clk) begin
    chk_entry_hit      <= data_hit;
    chk_entry_complete <= data_complete;
  end

  logic        n_up, n_in_frame, n_frame_bad, n_have_prev, n_loss_pending;
  logic        hit_counted, code_counted, code_clear, bad_clear, silence_clear;
  logic        put, n_hunt, n_error, bad_end, lost, wake;
  logic        load_complete, load_frame, load_prev;
  logic [3:0]  put_kind;       // entry bits 35:32
  logic [2:0]  close_kind;

  assign close_kind = frame_bad ? E_BREAK : E_BAD;

  // Loss and recovery, and the silence restart that follows from them, are
  // written apart from the parser to keep them shallow. A frame is only open
  // while the lane is up, and the limits are tested on the old counts.
  assign bad_end       = chk_valid && in_frame && chk_closes && !(chk_end_good && !frame_bad);
  assign lost          = (chk_valid && chk_code_loss) || (bad_end && &bad_streak) || silent;
  assign wake          = !(fifo_wr && fifo_full) && !loss_pending && aligned && chk_valid && chk_kind == W_IDLE &&
                         chk_crc_ok;
  assign silence_clear = up ? (chk_valid && (chk_kind == W_IDLE || chk_kind == W_SOF)) || lost : wake || silent;

  always_comb begin
    n_up           = up;
    n_in_frame     = in_frame;
    n_frame_bad    = frame_bad;
    n_have_prev    = have_prev;
    n_loss_pending = loss_pending;
    hit_counted    = 1'b0;
    code_counted   = 1'b0;
    code_clear     = 1'b0;
    bad_clear      = 1'b0;
    put            = 1'b0;
    put_kind       = 4'h0;
    load_complete  = 1'b0;
    load_frame     = 1'b0;
    load_prev      = 1'b0;
    n_hunt         = 1'b0;
    n_error        = 1'b0;

    if (up) begin
      if (chk_valid) begin
        code_counted = chk_code_error;
        code_clear   = !chk_code_error;
        case (chk_kind)
          W_ERR: begin
            n_error = 1'b1;
            if (in_frame) begin
              put         = 1'b1;
              put_kind    = {1'b0, close_kind};
              n_frame_bad = 1'b1;
            end
          end

          W_IDLE: begin
            if (in_frame) begin
              // an idle inside a frame aborts it and is not used for completion
              n_error      = 1'b1;
              put          = 1'b1;
              put_kind     = {1'b0, close_kind};
              n_in_frame   = 1'b0;
            end else if (!chk_crc_ok || chk_idle_back) begin
              n_error = 1'b1;
            end else if (chk_idle_moves) begin
              // An idle jump counts as an error. The bank marks the
              // crossings past complete+32 corrupt when it sees the long step.
              n_error       = chk_idle_far;
              put           = 1'b1;
              put_kind      = {1'b0, E_IDLE};
              load_complete = 1'b1;
            end
          end

          W_SOF: begin
            if (in_frame) n_error = 1'b1;
            if ((in_frame && !frame_bad) || chk_sof_format_bad) begin
              put      = 1'b1;
              put_kind = {1'b0, E_BAD};
            end else if (in_frame) begin
              put      = 1'b1;
              put_kind = {1'b0, E_BREAK};
            end
            if (chk_sof_format_bad) n_error = 1'b1;
            n_in_frame  = 1'b1;
            n_frame_bad = chk_sof_format_bad;
            n_have_prev = 1'b0;
            load_frame  = 1'b1;
          end

          W_HIT: begin
            if (!in_frame) begin
              n_error = 1'b1;
            end else begin
              hit_counted = 1'b1;
              if (chk_hit_range && chk_hit_order) begin
                put         = 1'b1;
                put_kind    = 4'b1000;
                n_have_prev = 1'b1;
                load_prev   = 1'b1;
              end else begin
                n_error     = 1'b1;
                put         = 1'b1;
                put_kind    = {1'b0, close_kind};
                n_frame_bad = 1'b1;
              end
            end
          end

          default: begin  // W_EOF
            if (!in_frame) begin
              n_error = 1'b1;
            end else begin
              n_in_frame = 1'b0;
              put        = 1'b1;
              if (chk_end_good && !frame_bad) begin
                put_kind      = {1'b0, E_GOOD};
                load_complete = 1'b1;
                bad_clear     = 1'b1;
              end else begin
                if (!frame_bad) n_error = 1'b1;
                put_kind = {1'b0, close_kind};
              end
            end
          end
        endcase
      end

      if (lost) begin
        put            = 1'b0;
        n_up           = 1'b0;
        n_in_frame     = 1'b0;
        n_loss_pending = 1'b1;
        n_hunt         = 1'b1;
      end

      // An entry that found the FIFO full is gone, so the bank must see a
      // loss and the lane resynchronises on the next idle.
      if (fifo_wr && fifo_full) begin
        put            = 1'b0;
        n_up           = 1'b0;
        n_in_frame     = 1'b0;
        n_loss_pending = 1'b1;
        n_error        = 1'b1;
      end
    end else begin
      if (fifo_wr && fifo_full) begin
        n_loss_pending = 1'b1;
      end else if (loss_pending) begin
        if (!fifo_full) begin
          put            = 1'b1;
          put_kind       = {1'b0, E_LOSS};
          n_loss_pending = 1'b0;
        end
      end else if (wake) begin
        put           = 1'b1;
        put_kind      = {1'b0, E_IDLE};
        n_up          = 1'b1;
        load_complete = 1'b1;
      end
      if (n_up) begin
        bad_clear  = 1'b1;
        code_clear = 1'b1;
        n_in_frame = 1'b0;
      end else if (silent) begin
        n_hunt = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) code_error <= !rst && chk_valid && chk_code_error;
  always_ff @(posedge clk) word_seen  <= !rst && chk_valid;

  // The entry fields are chosen by the lane state and the check stage's
  // kind flags alone.
  always_ff @(posedge clk) begin
    if (rst) begin
      up           <= 1'b0;
      in_frame     <= 1'b0;
      frame_bad    <= 1'b0;
      have_prev    <= 1'b0;
      loss_pending <= 1'b0;
      hunt         <= 1'b0;
      fifo_wr      <= 1'b0;
      fifo_data    <= '0;
      error_pulse  <= 1'b0;
    end else begin
      up           <= n_up;
      in_frame     <= n_in_frame;
      frame_bad    <= n_frame_bad;
      have_prev    <= n_have_prev;
      loss_pending <= n_loss_pending;
      hunt         <= n_hunt;
      fifo_wr      <= put;
      fifo_data[35:32] <= put_kind;
      fifo_data[31:12] <= up && chk_entry_hit ? word[31:12] : 20'h0;
      fifo_data[11:0]  <= up && chk_entry_hit ? word[11:0] :
                          (up ? chk_entry_complete : !loss_pending) ? chk_value : 12'h0;
      error_pulse  <= n_error;
    end
  end

  // The completion point's load enable is written flat from the check
  // flags, beside the parser's case, because the case made it four LUTs deep
  // ahead of twelve enables.
  logic complete_load;

  assign complete_load = up ? chk_valid && ((chk_idle_loads && !in_frame) || (chk_end_good && in_frame && !frame_bad))
                            : wake;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (reset_seen && !rst && complete_load !== load_complete)
      $error("lane completion load differs from the parser's");

  logic [31:0] data_reference;

  always @(posedge clk) begin
    data_reference[31:12] <= put_kind[3] ? word[31:12] : 20'h0;
    data_reference[11:0]  <= put_kind[3] ? word[11:0] : load_complete ? chk_value : 12'h0;
    if (rst === 1'b0 && fifo_wr && fifo_data[31:0] !== data_reference)
      $error("lane entry data taken at the check stage differ from the entry kind's");
  end
`endif

  // Streak counts stop when full and stay full until cleared. They are
  // small counters rather than shift registers of ones, because the placer
  // left the middle of such a chain far from the receiver.
  always_ff @(posedge clk) begin
    if (rst || load_frame)                    hit_count <= '0;
    else if (hit_counted && !hit_count[4])    hit_count <= hit_count + 5'd1;

    if (rst || code_clear)                    code_streak <= '0;
    else if (code_counted && !(&code_streak)) code_streak <= code_streak + 4'd1;

    if (rst || bad_clear)                     bad_streak <= '0;
    else if (bad_end && !(&bad_streak))       bad_streak <= bad_streak + 2'd1;
  end

  // The silence count is a maximal 8-bit LFSR, and the limit is flagged a
  // step ahead, from the state one short of it.
  function automatic logic [7:0] silence_step(input logic [7:0] state);
    return {state[6:0], state[7] ^ state[5] ^ state[4] ^ state[3]};
  endfunction

  function automatic logic [7:0] silence_after(input int steps);
    logic [7:0] state;
    state = 8'h01;
    for (int i = 0; i < steps; i++) state = silence_step(state);
    return state;
  endfunction

  localparam logic [7:0] SILENCE_NEAR = silence_after(SILENCE_LIMIT - 1);
  localparam logic [7:0] SILENCE_PREV = silence_after(SILENCE_LIMIT - 2);

  // The count runs one cycle behind its clear, which is registered first,
  // because the clear is six LUTs deep and the count's resets lie a long
  // net away. The count then stands one state short of where it would be,
  // so the limit is taken from the state before the near one, and only the
  // silent flag itself sees the clear of this cycle.
  logic clear_late, near;

  always_ff @(posedge clk) begin
    clear_late <= rst || silence_clear;

    if (clear_late) silence <= 8'h01;
    else            silence <= silence_step(silence);

    silent <= !(rst || silence_clear) && near;
  end

  assign near = !clear_late && silence == SILENCE_PREV;

`ifndef SYNTHESIS
  logic [7:0] silence_reference;
  logic       silent_reference;
  logic       reference_ready;

  initial reference_ready = 1'b0;

  always @(posedge clk) begin
    if (rst || silence_clear) begin
      silence_reference <= 8'h01;
      silent_reference  <= 1'b0;
    end else begin
      silence_reference <= silence_step(silence_reference);
      silent_reference  <= silence_reference == SILENCE_NEAR;
    end
    if (rst) reference_ready <= 1'b1;
    if (reference_ready && !rst && silent !== silent_reference)
      $error("silence count: the late count differs from the direct count");
  end
`endif

  // state loaded by accepted words
  always_ff @(posedge clk) begin
    if (rst) begin
      complete     <= 12'h0;
      first        <= 12'h0;
      window_all   <= 1'b0;
      window_below <= 1'b0;
      window_above <= 1'b0;
      window_limit <= 4'h0;
      prev_offset  <= 4'h0;
    end else begin
      if (complete_load) complete <= chk_value;
      if (load_frame) begin
        first        <= word[19:8];
        window_all   <= chk_sof_offset[11:4] == 8'h00;
        window_below <= chk_sof_offset[11:4] == 8'h01;
        window_above <= chk_sof_offset[11:4] == 8'hFF;
        window_limit <= ~chk_sof_offset[3:0];
      end
      if (load_prev) prev_offset <= chk_hit_offset;
    end
  end

endmodule
