// Timing line decoder, master crossing counter and accept checks.
// The timing line brings four bits per crossing through an IDDRX1F on the
// match clock. The nibble sent in crossing c is complete in the first cycle
// of crossing c+2, where a state machine assembles five-nibble messages and
// checks their CRC-4. Markers steer the master crossing counter, which only
// the PLL-level reset clears. Accepts are announced to the event builder as
// soon as their crossing is decoded and judged when their check nibble has
// arrived: check field, lag at the start nibble, duplicate, in that order.
module top_timing (
  input  logic        clk,
  input  logic        lock_rst,        // PLL-level reset, synchronous
  input  logic        rst,             // match domain reset
  input  logic        xing,
  input  logic        xing_last,
  input  logic        ttc_pin,
  output logic [11:0] master_bx,       // number of the current crossing
  output logic        master_synced,
  output logic        reload_toggle,   // flips when the copies must reload
  output logic [11:0] match_bx,
  output logic [11:0] builder_bx,      // copy of match_bx for the event builder
  output logic [11:0] queue_bx,        // copy of match_bx for the builder's accept queue
  output logic [11:0] arrival_bx,      // copy of match_bx for the queue's arrival wait
  output logic        match_bx_valid,
  output logic        accept_valid,
  output logic [11:0] accept_bx,
  output logic        acc_start,
  output logic [11:0] acc_bx,
  output logic [7:0]  acc_lag,
  output logic        acc_end,
  output logic        acc_ok,
  input  logic [7:0]  cfg_max_lag = 8'd240,
  input  logic        cfg_dup_check = 1'b1,
  output logic [15:0] marker_mismatches,
  output logic [15:0] copy_mismatches,
  output logic [15:0] message_errors,
  output logic [15:0] accepts_good,
  output logic [15:0] accepts_bad_check,
  output logic [15:0] accepts_late,
  output logic [15:0] accepts_duplicate
);

  // The strobe comes from beside the crossing clock's reference, far from
  // here, so we take a copy of our own from the same flag one cycle early.
  logic xing_here;

  reg_copy #(.W(1)) xing_copy (.clk, .d(xing_last), .q(xing_here));

`ifndef SYNTHESIS
  logic xing_checked;

  initial xing_checked = 1'b0;

  always @(posedge clk) begin
    xing_checked <= 1'b1;
    if (xing_checked && xing_here !== xing) $error("timing: local crossing strobe differs from the strobe");
  end
`endif

  localparam logic [3:0] START_MARKER = 4'hC;
  localparam logic [3:0] START_ACCEPT = 4'hA;

  function automatic logic [3:0] crc4_nibble(input logic [3:0] crc, input logic [3:0] nibble);
    logic [3:0] c;
    c = crc;
    for (int i = 3; i >= 0; i--) c = {c[2:0], 1'b0} ^ ((c[3] ^ nibble[i]) ? 4'b0011 : 4'b0000);
    return c;
  endfunction

  function automatic logic [15:0] bump(input logic [15:0] count);
    return (count == 16'hFFFF) ? count : count + 16'd1;
  endfunction

  // line input
  // The line changes at crossing starts, which are also match clock edges.
  // 125 taps (about 3.1 ns) move the bit centres onto the clock edges.
  logic ttc_delayed;
  logic rise_bit, fall_bit;

  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (125)
  ) ttc_delay (
    .A         (ttc_pin),
    .LOADN     (1'b1),
    .MOVE      (1'b0),
    .DIRECTION (1'b0),
    .Z         (ttc_delayed),
    .CFLAG     ()
  );

  IDDRX1F ttc_pair (
    .D    (ttc_delayed),
    .SCLK (clk),
    .RST  (1'b0),
    .Q0   (rise_bit),
    .Q1   (fall_bit)
  );

  // nibble stream: bit 3 of crossing c sits in history[4] at the first
  // cycle of crossing c+2, bit 0 in history[1]
  logic [4:0] history;
  logic [3:0] nibble;

  always_ff @(posedge clk) history <= {history[2:0], rise_bit, fall_bit};

  assign nibble = history[4:1];

  // message assembly
  typedef enum logic [2:0] {IDLE, NUMBER_HIGH, NUMBER_MID, NUMBER_LOW, CHECK} state_t;

  state_t      state;
  logic        is_marker;
  logic [11:0] start_bx;
  logic [11:0] number;
  logic [3:0]  crc;
  logic        message_done;
  logic        message_good;
  logic        accept_number;

  always_ff @(posedge clk) begin
    message_done  <= 1'b0;
    accept_number <= 1'b0;
    if (lock_rst) begin
      state          <= IDLE;
      message_errors <= '0;
    end else if (xing_here) begin
      case (state)
        IDLE: begin
          crc       <= crc4_nibble(4'h0, nibble);
          is_marker <= (nibble == START_MARKER);
          start_bx  <= master_bx - 12'd2;
          if (nibble == START_MARKER || nibble == START_ACCEPT) state <= NUMBER_HIGH;
          else if (nibble != 4'h0) message_errors <= bump(message_errors);
        end
        NUMBER_HIGH: begin
          number[11:8] <= nibble;
          crc          <= crc4_nibble(crc, nibble);
          state        <= NUMBER_MID;
        end
        NUMBER_MID: begin
          number[7:4] <= nibble;
          crc         <= crc4_nibble(crc, nibble);
          state       <= NUMBER_LOW;
        end
        NUMBER_LOW: begin
          number[3:0] <= nibble;
          accept_number <= !is_marker;
          crc         <= crc4_nibble(crc, nibble);
          state       <= CHECK;
        end
        default: begin
          message_done <= 1'b1;
          message_good <= (crc == nibble);
          if (crc != nibble) message_errors <= bump(message_errors);
          state <= IDLE;
        end
      endcase
    end
  end

  // master counter and marker check
  // The first good marker after a PLL reset sets the counter. Later, a
  // correction needs two markers in a row that agree with each other and
  // disagree with the count.
  logic [11:0] offset;
  logic [11:0] candidate;
  logic        candidate_valid;
  logic        correct_pending;
  logic [11:0] correction;
  logic [11:0] master_next;

  // The marker's offset and the accept's age are registered from the number
  // and its start crossing, which both hold from the number's last nibble
  // to the next start nibble, at least two cycles past message_done.
  logic [11:0] age;

  always_ff @(posedge clk) begin
    offset <= number - start_bx;
    age    <= start_bx - number;
  end

  assign master_next = master_bx + 12'd1 + (correct_pending ? correction : 12'd0);

  always_ff @(posedge clk) begin
    if (lock_rst) begin
      master_bx         <= '0;
      master_synced     <= 1'b0;
      reload_toggle     <= 1'b0;
      candidate_valid   <= 1'b0;
      correct_pending   <= 1'b0;
      marker_mismatches <= '0;
    end else begin
      if (message_done && message_good && is_marker) begin
        if (!master_synced) begin
          correct_pending <= 1'b1;
          correction      <= offset;
        end else if (offset == 12'd0) begin
          candidate_valid <= 1'b0;
        end else begin
          marker_mismatches <= bump(marker_mismatches);
          if (candidate_valid && candidate == offset) begin
            correct_pending <= 1'b1;
            correction      <= offset;
            candidate_valid <= 1'b0;
          end else begin
            candidate       <= offset;
            candidate_valid <= 1'b1;
          end
        end
      end

      if (xing_last) begin
        master_bx <= master_next;
        if (correct_pending) begin
          correct_pending <= 1'b0;
          master_synced   <= 1'b1;
          reload_toggle   <= ~reload_toggle;
        end
      end
    end
  end

  // match copy
  // The builder reads the count from kept copies of its own, one for its
  // accept queue, one for the queue's arrival wait and one for the rest,
  // loaded with the same next value, because the count's other readers pull
  // it away. The arrival wait's carry chain had been reached from the
  // queue's copy over a 2.6 ns net in the forty-second run (-0.057 ns).
  logic [11:0] match_bx_next;

  assign match_bx_next = rst       ? '0
                       : xing_last ? ((!match_bx_valid || correct_pending) ? master_next : match_bx + 12'd1)
                       : match_bx;

  // Both copies sit in one instance, because Verilator left two separate
  // copies of the same next value at zero.
  reg_copy #(.W(36)) builder_copy (.clk, .d({3{match_bx_next}}), .q({arrival_bx, queue_bx, builder_bx}));

`ifndef SYNTHESIS
  logic copy_checked;

  initial copy_checked = 1'b0;

  always @(posedge clk) begin
    if (rst) copy_checked <= 1'b1;
    if (copy_checked && rst === 1'b0 && (builder_bx !== match_bx || queue_bx !== match_bx || arrival_bx !== match_bx))
      $error("timing: a builder's copy of the count differs");
  end

  logic [11:0] number_before, start_before;

  always @(posedge clk) begin
    number_before <= number;
    start_before  <= start_bx;
    if (message_done && (number !== number_before || start_bx !== start_before))
      $error("timing: the message number or its start moved in the cycle before its judgement");
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      match_bx        <= '0;
      match_bx_valid  <= 1'b0;
      copy_mismatches <= '0;
    end else begin
      if (xing_here && match_bx_valid && match_bx != master_bx) copy_mismatches <= bump(copy_mismatches);
      if (xing_last) begin
        match_bx       <= (!match_bx_valid || correct_pending) ? master_next : match_bx + 12'd1;
        match_bx_valid <= 1'b1;
      end
    end
  end

  // accept checks
  // The seen bits of crossings that have left the window are cleared one per
  // crossing, 250 behind the count, so duplicates are found up to a lag of
  // 243 (an accept is judged six crossings after its start nibble).
  logic [7:0]   expire;
  logic         lag_ok, duplicate, accept_open;
  logic [11:0]  decoded, decoded_age;

  assign decoded     = {number[11:4], nibble};
  assign decoded_age = start_bx - decoded;
  assign expire    = 8'(master_bx + 12'd6);
  assign lag_ok    = master_synced && age <= {4'h0, cfg_max_lag};

  // The 256 seen bits are 16 words of a LUT RAM, changed a bit at a time by
  // read, modify and write. A word reads as zero until it is first written
  // after a reset. The clear takes the cycle of xing and the judgement the
  // cycle after (message_done is loaded at an xing edge, and xing comes every
  // second cycle), so the one write port serves both. A second copy, written
  // alike, is read at the accept's crossing alone, which keeps the clear's
  // address adder off the judgement.
  logic [15:0] seen_words [16];
  logic [15:0] seen_judged [16];
  logic [15:0] seen_stored, seen_word, seen_next, judged_word;
  logic [7:0]  seen_index;
  logic        seen_clear, seen_set;

  assign seen_index  = xing_here ? expire : number[7:0];
  assign seen_word   = seen_stored[seen_index[7:4]] ? seen_words[seen_index[7:4]] : '0;
  assign judged_word = seen_stored[number[7:4]] ? seen_judged[number[7:4]] : '0;
  assign duplicate   = cfg_dup_check && judged_word[number[3:0]];
  assign seen_clear = xing_here && !lock_rst && !rst;
  assign seen_set   = message_done && !is_marker && message_good && lag_ok && !duplicate && !lock_rst && !rst;

  always_comb begin
    seen_next = seen_word;
    seen_next[seen_index[3:0]] = seen_set;
  end

  always_ff @(posedge clk) begin
    if (seen_clear || seen_set) begin
      seen_words[seen_index[7:4]]  <= seen_next;
      seen_judged[seen_index[7:4]] <= seen_next;
    end
    if (lock_rst || rst) seen_stored <= '0;
    else if (seen_clear || seen_set) seen_stored[seen_index[7:4]] <= 1'b1;
  end

  // The crossing is announced in the cycle after its last nibble is taken.
  assign acc_start = accept_number && accept_open;

  always_ff @(posedge clk) begin
    if (lock_rst || rst) accept_open <= 1'b0;
    else if (xing_here && state == NUMBER_LOW && !is_marker) accept_open <= 1'b1;
    else if (acc_end) accept_open <= 1'b0;
    if (xing_here && state == NUMBER_LOW) begin
      acc_bx  <= decoded;
      acc_lag <= (decoded_age > 12'd255) ? 8'd255 : decoded_age[7:0];
    end
  end

  always_ff @(posedge clk) begin
    accept_valid <= 1'b0;
    acc_end      <= 1'b0;
    // The accept counters and the duplicate history are the match domain's,
    // so its reset clears them, while the decoder runs on for the markers.
    if (lock_rst || rst) begin
      accepts_good      <= '0;
      accepts_bad_check <= '0;
      accepts_late      <= '0;
      accepts_duplicate <= '0;
    end else begin
      if (message_done && !is_marker) begin
        acc_end <= accept_open;
        acc_ok  <= 1'b0;
        if (!message_good) begin
          accepts_bad_check <= bump(accepts_bad_check);
        end else if (!lag_ok) begin
          accepts_late <= bump(accepts_late);
        end else if (duplicate) begin
          accepts_duplicate <= bump(accepts_duplicate);
        end else begin
          accepts_good      <= bump(accepts_good);
          accept_valid      <= 1'b1;
          accept_bx         <= number;
          acc_ok            <= 1'b1;
        end
      end
    end
  end

endmodule
