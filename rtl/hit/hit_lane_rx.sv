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

  function automatic logic [35:0] control(input logic [2:0] kind, input logic [11:0] value);
    return {1'b0, kind, 20'h0, value};
  endfunction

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
  logic [3:0]       comma, comma_seen_at;
  logic [3:0]       bit_count;
  logic             misses;

  assign window = {history, q[0], q[1], q[2], q[3]};

  // comma search, a cycle ahead of the boundary decision
  for (genvar j = 0; j < 4; j++) begin : g_candidate
    assign comma[j]     = (window[12-j -: 7] == 7'b0011111) || (window[12-j -: 7] == 7'b1100000);
    assign candidate[j] = window_seen[12-j -: 10];
  end

  always_ff @(posedge clk) begin
    window_seen   <= window;
    comma_seen_at <= comma;
  end

  logic [1:0] comma_at;
  logic       comma_seen;
  logic       boundary_due;
  logic [1:0] boundary_at;
  logic       comma_in_place;
  logic       realign;

  always_comb begin
    comma_seen = |comma_seen_at;
    comma_at   = comma_seen_at[0] ? 2'd0 : comma_seen_at[1] ? 2'd1 : comma_seen_at[2] ? 2'd2 : 2'd3;
  end

  assign boundary_due   = aligned && (bit_count >= 4'd6);
  assign boundary_at    = 2'(4'd9 - bit_count);
  assign comma_in_place = comma_seen && boundary_due && (comma_at == boundary_at);
  assign realign        = comma_seen && !comma_in_place && (!aligned || misses);

  logic [1:0] symbol_at;
  logic [9:0] next_symbol;
  logic       symbol_load;
  logic       symbol_rd;
  logic       symbol_valid;
  logic       symbol_first;

  // The decoder block reads the symbol as it is registered here, so the
  // block's address register stands in for the symbol register.
  assign symbol_at   = realign ? comma_at : boundary_at;
  assign next_symbol = candidate[symbol_at];
  assign symbol_load = !rst && !hunt && (realign || boundary_due);

  always_ff @(posedge clk) begin
    history      <= window[8:0];
    symbol_valid <= 1'b0;
    symbol_first <= 1'b0;
    if (rst || hunt) begin
      aligned   <= 1'b0;
      bit_count <= 4'd0;
      misses    <= 1'b0;
    end else if (realign) begin
      // A comma away from the boundary twice in a row, or any comma while
      // unaligned, moves the boundary behind it.
      aligned      <= 1'b1;
      misses       <= 1'b0;
      symbol_rd    <= next_symbol[9];
      symbol_valid <= 1'b1;
      symbol_first <= 1'b1;
      bit_count    <= 4'(2'd3 - comma_at);
    end else begin
      if (comma_in_place)  misses <= 1'b0;
      else if (comma_seen) misses <= 1'b1;
      if (boundary_due) begin
        symbol_rd    <= next_symbol[9];
        symbol_valid <= 1'b1;
        bit_count    <= bit_count - 4'd6;
      end else begin
        bit_count    <= bit_count + 4'd4;
      end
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
  logic [15:0] crc16;
  logic [7:0]  crc8;

  logic        word_valid;
  word_kind_t  word_kind;
  logic [31:0] word;
  logic        word_code_error;
  logic        word_crc_ok;

  assign sym_start = sym_start_code && !sym_error;

  always_ff @(posedge clk) begin
    word_valid <= 1'b0;
    if (rst || hunt) begin
      position <= 2'd0;
    end else if (sym_valid) begin
      if (sym_start) begin
        // a word cut short by a new start
        if (position != 2'd0) begin
          word_valid      <= 1'b1;
          word_kind       <= W_ERR;
          word_code_error <= code_acc;
        end
        position <= 2'd1;
        code_acc <= 1'b0;
        ctrl_acc <= 1'b0;
        byte0    <= sym_data;
        crc8     <= 8'h00;
        if (sym_idle)     kind_acc <= W_IDLE;
        else if (sym_sof) kind_acc <= W_SOF;
        else              kind_acc <= W_EOF;
        if (sym_sof) crc16 <= 16'hFFFF;
      end else begin
        position <= position + 2'd1;
        case (position)
          2'd0: begin
            kind_acc <= W_HIT;
            code_acc <= sym_error;
            ctrl_acc <= sym_k;
            byte0    <= sym_data;
            crc16    <= crc16_byte(crc16, sym_data);
          end
          2'd1: begin
            code_acc <= code_acc || sym_error;
            ctrl_acc <= ctrl_acc || sym_k;
            byte1    <= sym_data;
            if (kind_acc != W_IDLE) crc16 <= crc16_byte(crc16, sym_data);
            crc8 <= crc8_byte(crc8, sym_data);
          end
          2'd2: begin
            code_acc <= code_acc || sym_error;
            ctrl_acc <= ctrl_acc || sym_k;
            byte2    <= sym_data;
            if (kind_acc == W_HIT || kind_acc == W_SOF) crc16 <= crc16_byte(crc16, sym_data);
            crc8 <= crc8_byte(crc8, sym_data);
          end
          default: begin
            if (kind_acc == W_HIT || kind_acc == W_SOF) crc16 <= crc16_byte(crc16, sym_data);
            word_valid      <= 1'b1;
            if (code_acc || ctrl_acc || sym_error || sym_k) word_kind <= W_ERR;
            else                                            word_kind <= kind_acc;
            word_code_error <= code_acc || sym_error;
            word            <= {byte0, byte1, byte2, sym_data};
            case (kind_acc)
              W_IDLE:  word_crc_ok <= (crc8 == sym_data);
              W_EOF:   word_crc_ok <= (crc16 == {byte2, sym_data});
              default: word_crc_ok <= 1'b1;
            endcase
          end
        endcase
      end
    end
  end

  // frame parser
  logic [11:0] complete;
  logic [11:0] complete_inv;   // ~complete, registered to keep a gate off the step adders
  logic        in_frame;
  logic        frame_bad;
  logic [11:0] first;
  logic [15:0] offset_allowed; // hit offsets from first that lie in complete+1 .. complete+32
  logic [3:0]  prev_offset;
  logic        have_prev;
  logic [4:0]  hit_count;
  logic [2:0]  bad_streak;
  logic [4:0]  code_streak;
  logic [7:0]  silence;
  logic        loss_pending;

  // Word checks are registered one cycle ahead of the parser. They read state
  // that the parser writes, which is safe because two words are always at
  // least two cycles apart (a word is four symbols, and only a realignment
  // brings two symbols one cycle apart).
  logic        chk_valid;
  word_kind_t  chk_kind;
  logic [31:0] chk_word;
  logic        chk_code_error, chk_crc_ok;
  logic [11:0] chk_idle_value;
  logic        chk_idle_back, chk_idle_far, chk_idle_moves;
  logic [11:0] chk_sof_first, chk_sof_offset;
  logic        chk_sof_format_bad;
  logic        chk_hit_range, chk_hit_order;
  logic [3:0]  chk_hit_offset;
  logic        chk_last_ok;
  logic [11:0] chk_last;

  logic [11:0] idle_value, idle_step, sof_first;
  logic [7:0]  hit_offset, last_offset;

  assign idle_value    = {word[19:16], word[15:8]} - 12'd1;
  assign idle_step     = {word[19:16], word[15:8]} + complete_inv;
  assign sof_first     = {word[19:16], word[15:8]};
  assign hit_offset    = word[31:24] - first[7:0];
  assign last_offset   = word[23:16] - first[7:0];

  // The idle step is classed right behind its adder, and its longest check
  // limits the receiver's clock, so the classes are written as two ORs of
  // four bits and at most two gates after them.
  logic step_upper, step_lower;   // any of bits 10:7, any of bits 4:1

  assign step_upper = |idle_step[10:7];
  assign step_lower = |idle_step[4:1];

  // window mask from the start word's offset first - complete - 1
  // Offsets whose four low bits carry past 16, as a table, so that no
  // comparison becomes a carry chain.
  function automatic logic [255:0] wrap_table();
    logic [255:0] bits;
    bits = '0;
    for (int v = 0; v < 16; v++)
      for (int o = 0; o < 16; o++) bits[16 * v + o] = (v + o >= 16);
    return bits;
  endfunction

  localparam logic [255:0] WRAP = wrap_table();

  function automatic logic [15:0] window_mask(input logic [11:0] offset);
    logic [15:0] wrap;
    wrap = WRAP[16 * offset[3:0] +: 16];
    if (offset[11:4] == 8'h00)                         return 16'hFFFF;
    if (offset[11:5] == 7'h00)                         return ~wrap;
    if (offset[11:4] == 8'hFF && offset[3:0] != 4'h0) return wrap;
    return 16'h0000;
  endfunction

  always_ff @(posedge clk) begin
    chk_valid          <= word_valid && !rst;
    chk_kind           <= word_kind;
    chk_word           <= word;
    chk_code_error     <= word_code_error;
    chk_crc_ok         <= word_crc_ok;
    chk_idle_value     <= idle_value;
    chk_idle_back      <= idle_step[11];
    chk_idle_far       <= !idle_step[11] &&
                          (step_upper || idle_step[6] || (idle_step[5] && (step_lower || idle_step[0])));
    chk_idle_moves     <= step_upper || step_lower || idle_step[11] || idle_step[6] || idle_step[5] ||
                          idle_step[0];
    chk_sof_first      <= sof_first;
    chk_sof_offset     <= sof_first + complete_inv;
    chk_sof_format_bad <= (word[23:20] != 4'h0) || (word[7:0] != 8'h01);
    chk_hit_range      <= (hit_offset[7:4] == 4'h0) && offset_allowed[hit_offset[3:0]];
    chk_hit_order      <= (hit_count < 5'd16) && (!have_prev || hit_offset[3:0] >= prev_offset);
    chk_hit_offset     <= hit_offset[3:0];
    chk_last_ok        <= (last_offset[7:4] == 4'h0) && offset_allowed[last_offset[3:0]];
    chk_last           <= {first[11:8] + 4'(word[23:16] < first[7:0]), word[23:16]};
  end

  logic        n_up, n_in_frame, n_frame_bad, n_have_prev, n_loss_pending;
  logic [11:0] n_complete, n_first;
  logic [15:0] n_offset_allowed;
  logic [3:0]  n_prev_offset;
  logic [4:0]  n_hit_count, n_code_streak;
  logic [2:0]  n_bad_streak;
  logic [7:0]  n_silence;
  logic        put, put_hit, n_hunt, n_error, bad_end;

  // Bits 31:12 of an entry are zero but in a hit. They are taken from the
  // word apart, so that synthesis makes the zero a reset of their own.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] put_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  close_kind;

  assign close_kind = frame_bad ? E_BREAK : E_BAD;

  always_comb begin
    n_up           = up;
    n_complete     = complete;
    n_in_frame     = in_frame;
    n_frame_bad    = frame_bad;
    n_first        = first;
    n_offset_allowed = offset_allowed;
    n_prev_offset  = prev_offset;
    n_have_prev    = have_prev;
    n_hit_count    = hit_count;
    n_bad_streak   = bad_streak;
    n_code_streak  = code_streak;
    n_loss_pending = loss_pending;
    n_silence      = (silence == 8'(SILENCE_LIMIT)) ? silence : silence + 8'd1;
    put            = 1'b0;
    bad_end        = 1'b0;
    put_data       = '0;
    put_hit        = 1'b0;
    n_hunt         = 1'b0;
    n_error        = 1'b0;

    if (up) begin
      if (chk_valid) begin
        n_code_streak = chk_code_error ? ((code_streak == 5'd16) ? code_streak : code_streak + 5'd1) : 5'd0;
        case (chk_kind)
          W_ERR: begin
            n_error = 1'b1;
            if (in_frame) begin
              put         = 1'b1;
              put_data    = control(close_kind, 12'h0);
              n_frame_bad = 1'b1;
            end
          end

          W_IDLE: begin
            n_silence = 8'd0;
            if (in_frame) begin
              // an idle inside a frame aborts it and is not used for completion
              n_error      = 1'b1;
              put          = 1'b1;
              put_data     = control(close_kind, 12'h0);
              n_in_frame   = 1'b0;
              n_bad_streak = bad_streak + 3'd1;
              bad_end      = 1'b1;
            end else if (!chk_crc_ok || chk_idle_back) begin
              n_error = 1'b1;
            end else if (chk_idle_far) begin
              // Idle jump after a bad frame: the bank marks the crossings
              // past complete+32 corrupt when it sees the long step.
              n_error    = 1'b1;
              put        = 1'b1;
              put_data   = control(E_IDLE, chk_idle_value);
              n_complete = chk_idle_value;
            end else if (chk_idle_moves) begin
              put        = 1'b1;
              put_data   = control(E_IDLE, chk_idle_value);
              n_complete = chk_idle_value;
            end
          end

          W_SOF: begin
            n_silence = 8'd0;
            if (in_frame) begin
              n_error      = 1'b1;
              n_bad_streak = bad_streak + 3'd1;
              bad_end      = 1'b1;
            end
            if ((in_frame && !frame_bad) || chk_sof_format_bad) begin
              put      = 1'b1;
              put_data = control(E_BAD, 12'h0);
            end else if (in_frame) begin
              put      = 1'b1;
              put_data = control(E_BREAK, 12'h0);
            end
            if (chk_sof_format_bad) n_error = 1'b1;
            n_in_frame     = 1'b1;
            n_frame_bad    = chk_sof_format_bad;
            n_first        = chk_sof_first;
            n_offset_allowed = window_mask(chk_sof_offset);
            n_have_prev    = 1'b0;
            n_hit_count    = 5'd0;
          end

          W_HIT: begin
            if (!in_frame) begin
              n_error = 1'b1;
            end else begin
              if (hit_count != 5'd17) n_hit_count = hit_count + 5'd1;
              if (chk_hit_range && chk_hit_order) begin
                put           = 1'b1;
                put_data      = {4'b1000, chk_word};
                put_hit       = 1'b1;
                n_prev_offset = chk_hit_offset;
                n_have_prev   = 1'b1;
              end else begin
                n_error     = 1'b1;
                put         = 1'b1;
                put_data    = control(close_kind, 12'h0);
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
              if (!frame_bad && chk_crc_ok && chk_last_ok) begin
                put_data     = control(E_GOOD, chk_last);
                n_complete   = chk_last;
                n_bad_streak = 3'd0;
              end else begin
                if (!frame_bad) n_error = 1'b1;
                put_data     = control(close_kind, 12'h0);
                n_bad_streak = bad_streak + 3'd1;
                bad_end      = 1'b1;
              end
            end
          end
        endcase
      end

      // the limits are tested on the old counts, to keep the adders off this path
      if ((chk_valid && chk_code_error && code_streak == 5'd15) || (bad_end && bad_streak == 3'd3) ||
          silence == 8'(SILENCE_LIMIT)) begin
        put            = 1'b0;
        n_up           = 1'b0;
        n_in_frame     = 1'b0;
        n_loss_pending = 1'b1;
        n_hunt         = 1'b1;
        n_silence      = 8'd0;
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
          put_data       = control(E_LOSS, 12'h0);
          n_loss_pending = 1'b0;
        end
      end else if (aligned && chk_valid && chk_kind == W_IDLE && chk_crc_ok) begin
        put        = 1'b1;
        put_data   = control(E_IDLE, chk_idle_value);
        n_up       = 1'b1;
        n_complete = chk_idle_value;
        n_silence  = 8'd0;
      end
      if (n_up) begin
        n_bad_streak  = 3'd0;
        n_code_streak = 5'd0;
        n_in_frame    = 1'b0;
      end else if (silence == 8'(SILENCE_LIMIT)) begin
        n_hunt    = 1'b1;
        n_silence = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) code_error <= !rst && chk_valid && chk_code_error;
  always_ff @(posedge clk) word_seen  <= !rst && chk_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      up           <= 1'b0;
      complete     <= 12'h0;
      complete_inv <= 12'hFFF;
      in_frame     <= 1'b0;
      frame_bad    <= 1'b0;
      first        <= 12'h0;
      offset_allowed <= 16'h0000;
      prev_offset  <= 4'h0;
      have_prev    <= 1'b0;
      hit_count    <= 5'd0;
      bad_streak   <= 3'd0;
      code_streak  <= 5'd0;
      silence      <= 8'd0;
      loss_pending <= 1'b0;
      hunt         <= 1'b0;
      fifo_wr      <= 1'b0;
      fifo_data    <= '0;
      error_pulse  <= 1'b0;
    end else begin
      up           <= n_up;
      complete     <= n_complete;
      complete_inv <= ~n_complete;
      in_frame     <= n_in_frame;
      frame_bad    <= n_frame_bad;
      first        <= n_first;
      offset_allowed <= n_offset_allowed;
      prev_offset  <= n_prev_offset;
      have_prev    <= n_have_prev;
      hit_count    <= n_hit_count;
      bad_streak   <= n_bad_streak;
      code_streak  <= n_code_streak;
      silence      <= n_silence;
      loss_pending <= n_loss_pending;
      hunt         <= n_hunt;
      fifo_wr      <= put;
      fifo_data[35:32] <= put_data[35:32];
      fifo_data[31:12] <= put_hit ? chk_word[31:12] : 20'h0;
      fifo_data[11:0]  <= put_data[11:0];
      error_pulse  <= n_error;
    end
  end

endmodule
