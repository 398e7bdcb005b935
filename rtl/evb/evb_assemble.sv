// Record assembly of the event builder. Records are built one at a time in
// the order their reads were issued. The bank FIFOs are drained crossing by
// crossing and region by region, a word a cycle, and a block is kept with its
// clusters while it fits in the record. The window's send range in the
// primitive log, found when its reads were issued, is then read through. The
// trailer and the four header words close the record, which is committed to
// the record buffer once its accept has passed validation, and dropped
// otherwise.
module evb_assemble import trg_pkg::*; #(
  parameter int MAX_WORDS = 360
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 order_valid,
  input  logic [3:0]           order_slot,
  output logic                 order_pop,
  output logic [3:0]           read_slot,     // the accept's fields, read from the queue
  input  logic [11:0]          read_bx,
  input  logic [2:0]           read_h,
  input  logic [7:0]           read_lag,
  input  logic [15:0]          read_masked,
  input  logic [31:0]          read_event,
  input  logic [15:0]          slot_checked,
  input  logic [15:0]          slot_ok,
  output logic                 release_slot,
  output logic [3:0]           release_index,

  input  logic [15:0]          head_valid,
  input  logic [15:0][33:0]    head_data,     // last, empty header, late, header, packed beat
  input  logic [15:0]          next_valid,
  input  logic [15:0][33:0]    next_data,
  output logic [15:0]          pop,

  output logic [3:0]           range_slot,    // the window's send range, read from the reader
  input  logic [11:0]          range_first,
  input  logic [11:0]          range_end,
  input  logic                 range_lost,
  input  logic [11:0]          log_written,
  output logic                 log_read,
  output logic [7:0]           log_addr,
  input  logic [59:0]          log_data,

  input  logic [10:0]          buffer_base,
  input  logic [10:0]          buffer_space,
  input  logic                 buffer_ready,
  output logic                 buffer_write,
  output logic [9:0]           buffer_addr,
  output logic [33:0]          buffer_data,   // first, last, word
  output logic                 buffer_commit,
  output logic [10:0]          buffer_end,

  output logic                 built,
  output logic                 reused_pulse,
  output logic                 truncated_pulse,
  output logic                 too_long_pulse,
  output logic                 dropped_full,
  output logic                 log_overflow_pulse
);

  typedef enum logic [3:0] {
    IDLE, HITS, HITS_DRAIN, LOG_CHECK, PRIMS, TRAILER, VERDICT, HEAD_0, HEAD_1, HEAD_2, HEAD_3
  } state_t;

  state_t      state;
  logic [3:0]  slot;
  logic [11:0] bx;
  logic [2:0]  h;
  logic [7:0]  lag;
  logic [15:0] masked;
  logic [11:0] oldest;
  logic [3:0]  last_step;
  logic [3:0]  step;
  logic [3:0]  bank;
  logic        in_header;
  logic        discard;
  logic [10:0] base;
  logic [10:0] words;
  logic [10:0] room;        // MAX_WORDS - words
  logic [10:0] write_at;    // base + words

  // The values after the next word are formed apart from the write
  // decision, which then only selects them. Kept, because synthesis would
  // otherwise fold the decision into the adders' carry input.
  (* keep *) logic [10:0] words_after, room_after, write_at_after;

  assign words_after    = words + 11'd1;
  assign room_after     = room - 11'd1;
  assign write_at_after = write_at + 11'd1;
  logic        advance;
  logic [11:0] log_first, log_last;
  logic        log_gone;
  logic        cut;
  logic        too_long, reused, incomplete, overflow, log_lost;
  logic [15:0] flagged;

  // hits, first stage: take the next word of the current bank
  // Banks further on whose head is an empty header of this crossing are
  // popped in the same cycle, because they add nothing to the record but
  // their late flag. `passed` marks the banks done in this crossing.
  localparam int LAST = 33, EMPTY = 32, LATE = 31, HEADER = 30;

  logic [15:0] popped, ready;
  logic [15:0][33:30] front;

  // A FIFO applies a pop a cycle late, so in the cycle after a pop its
  // second entry is the one to use.
  always_ff @(posedge clk) popped <= rst ? '0 : pop;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      ready[b] = popped[b] ? next_valid[b] : head_valid[b];
      front[b] = popped[b] ? next_data[b][33:30] : head_data[b][33:30];
    end
  end

  logic        take_word;
  logic        bank_done;
  logic        last_word;
  logic [15:0] passed, empty, skip, left;
  logic [15:0] bank_hot, upto;       // the current bank one-hot, and it and the banks before it
  logic [15:0] next_hot, next_upto;
  logic [3:0]  next_bank;
  logic        skip_late;

  // The current bank is kept one-hot beside its number, so its selections
  // are AND-OR trees without a decoder in front.
  always_comb begin
    take_word = 1'b0;
    bank_done = 1'b0;
    for (int b = 0; b < 16; b++) begin
      take_word = take_word | (bank_hot[b] && ready[b]);
      bank_done = bank_done | (bank_hot[b] && front[b][LAST]);
    end
    take_word = take_word && (state == HITS);
  end

  // The empty headers to skip are taken from the FIFOs' state of the cycle
  // before, which keeps the FIFOs out of the path to the bank step. A bank
  // popped in that cycle has a new first entry, so it is not skipped now. A
  // bank that is not skipped in time is taken as usual, and its empty
  // header adds only its late flag, as a skip would.
  logic [15:0] empty_late;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      empty[b]      <= ready[b] && front[b][EMPTY];
      empty_late[b] <= front[b][LATE];
    end
  end

  always_comb begin
    skip      = (state == HITS) ? empty & ~popped & ~passed & ~upto : '0;
    skip_late = 1'b0;
    for (int b = 0; b < 16; b++) skip_late = skip_late | (skip[b] && empty_late[b]);
    left = ~passed & ~skip & ~bank_hot;
  end

  // The next bank is the lowest one left. Subtracting one from the set
  // clears that bit and sets the ones below it, which the carry chain does
  // faster than a priority chain.
  logic [15:0] left_less;

  assign left_less = left - 16'd1;
  assign next_hot  = left & ~left_less;
  assign next_upto = left ^ left_less;

  always_comb begin
    next_bank = '0;
    for (int b = 0; b < 16; b++) next_bank = next_bank | (next_hot[b] ? 4'(b) : 4'd0);
  end

  assign last_word = (step == last_step) && bank_done && left == '0;

  assign pop = skip | (take_word ? bank_hot : '0);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && take_word && |(bank_hot & front_header()) != in_header) $error("bank %0d FIFO out of step", bank);

  function automatic logic [15:0] front_header();
    for (int b = 0; b < 16; b++) front_header[b] = front[b][HEADER];
  endfunction
`endif

  // hits, between the stages: select the beat taken
  // In the cycle after a pop the FIFO's first entry is the beat that was
  // taken, whether it came from the first or the second place, so only the
  // first entries are selected, a cycle after the take.
  logic        taken_valid;
  logic [15:0] taken_hot;
  logic [3:0]  taken_bank;
  logic [31:0] taken;         // late, header, packed beat

  always_ff @(posedge clk) begin
    taken_valid <= !rst && take_word;
    taken_hot   <= bank_hot;
    taken_bank  <= bank;
  end

  always_comb begin
    taken = '0;
    for (int b = 0; b < 16; b++) taken = taken | ({32{taken_hot[b]}} & head_data[b][31:0]);
  end

  // hits, second stage: keep or drop the word
  // The record word is formed from the packed beat here, once for all banks.
  logic        word_valid, word_header, word_late;
  logic [3:0]  word_bank;
  logic [29:0] beat;
  logic [31:0] word;
  logic        keep;
  logic        hit_write;
  logic [3:0]  word_count;
  logic [3:0]  word_flags;
  logic        word_fits;

  always_ff @(posedge clk) begin
    word_valid  <= !rst && taken_valid;
    word_header <= taken[HEADER];
    word_late   <= taken[LATE];
    beat        <= taken[29:0];
    word_bank   <= taken_bank;
  end

  assign word_count = {beat[24:22], beat[29]};
  assign word_flags = beat[28:25];
  assign word       = word_header ? {4'hB, word_bank, word_count, word_flags, 4'h0, beat[9:0], beat[21:20]}
                                  : {2'b00, beat};
  // Past 15 free words every block fits, so only the low bits are compared.
  assign word_fits  = !cut && (|room[10:4] || 5'(room[3:0]) >= 5'(word_count) + 5'd2);
  assign hit_write  = word_valid && (word_header ? (word_count != 0 || word_flags != 0) && word_fits : keep);

  // primitives of the window's send range
  // The log is read an entry a cycle into a two-stage pipeline, and the
  // entries of the window go into a four-entry queue from which their two
  // words are written. Reads stop while the queue could overflow.
  logic [11:0]      pointer, log_end;
  logic [1:0]       in_flight;
  logic [2:0]       found_count;
  logic [1:0]       found_write, found_read;
  logic [55:0]      found_entries [4];
  logic [55:0]      found;
  logic             second;
  logic [11:0]      prim_offset;
  logic             entry_in_window, scan_read, found_pop, scan_done;

  assign prim_offset     = log_data[55:44] - oldest;
  assign entry_in_window = log_data[59:56] == FRAME_PRIM && prim_offset <= 12'(last_step);
  assign scan_read       = (state == PRIMS) && pointer != log_end &&
                           3'(found_count) + 3'(in_flight[0]) + 3'(in_flight[1]) < 3'd4;
  assign found_pop       = (state == PRIMS) && found_count != 0 && second;
  assign scan_done       = (state == PRIMS) && pointer == log_end && in_flight == 2'b00 && found_count == 0;

  // record words from the states
  logic        state_write;
  logic [10:0] state_offset;
  logic [33:0] state_data;
  logic [7:0]  flags;
  logic        fits_primitive;

  assign flags          = {2'b00, reused, too_long, 1'b0, overflow, incomplete, too_long || reused};
  assign fits_primitive = !cut && (room >= 11'd3);

  always_comb begin
    state_write  = 1'b0;
    state_offset = words;
    state_data   = '0;
    case (state)
      PRIMS: begin
        state_write = found_count != 0 && (second || fits_primitive);
        state_data  = second ? {2'b00, found[31:0]} : {2'b00, 4'hD, FRAME_PRIM, found[55:32]};
      end
      TRAILER: begin
        state_write = 1'b1;
        state_data  = {2'b01, 16'hEF00, 16'h0000};
      end
      HEAD_0: begin
        state_write  = 1'b1;
        state_offset = 11'd0;
        state_data   = {2'b10, 8'hE1, flags, 5'd0, words};
      end
      HEAD_1: begin
        state_write  = 1'b1;
        state_offset = 11'd1;
        state_data   = {2'b00, read_event};
      end
      HEAD_2: begin
        state_write  = 1'b1;
        state_offset = 11'd2;
        state_data   = {2'b00, 4'h0, bx, 1'b0, h, 4'h0, lag};
      end
      HEAD_3: begin
        state_write  = 1'b1;
        state_offset = 11'd3;
        state_data   = {2'b00, masked, flagged};
      end
      default: ;
    endcase
  end

  // Words of the body go to write_at, which moves with words, and the
  // header words to the base.
  assign advance = hit_write || (state_write && (state == PRIMS || state == TRAILER));

  always_ff @(posedge clk) begin
    buffer_write <= !rst && !discard && (hit_write || state_write);
    buffer_addr  <= advance ? write_at[9:0] : 10'(base + state_offset);
    buffer_data  <= hit_write ? {2'b00, word} : state_data;
  end


  // control
  // The buffer's base moves a cycle after the commit.
  assign order_pop  = (state == IDLE) && order_valid && !buffer_commit;
  assign read_slot  = (state == IDLE) ? order_slot : slot;
  assign range_slot = slot;
  assign log_read   = scan_read;
  assign log_addr   = pointer[7:0];

  // Matching entries queue up for their two words in distributed RAM. The
  // frame type is known, so it is not kept.
  assign found = found_entries[found_read];

  always_ff @(posedge clk) begin
    if (in_flight[1] && entry_in_window) found_entries[found_write] <= log_data[55:0];
  end

  always_ff @(posedge clk) begin
    if (rst || state != PRIMS) begin
      in_flight   <= 2'b00;
      found_count <= '0;
      found_write <= '0;
      found_read  <= '0;
      second      <= 1'b0;
    end else begin
      in_flight <= {in_flight[0], scan_read};
      if (found_count != 0) second <= !second && fits_primitive;
      if (found_pop) found_read <= found_read + 2'd1;
      if (in_flight[1] && entry_in_window) found_write <= found_write + 2'd1;
      found_count <= found_count + 3'(in_flight[1] && entry_in_window) - 3'(found_pop);
    end
  end

  always_ff @(posedge clk) begin
    release_slot       <= 1'b0;
    buffer_commit      <= 1'b0;
    built              <= 1'b0;
    reused_pulse       <= 1'b0;
    truncated_pulse    <= 1'b0;
    too_long_pulse     <= 1'b0;
    dropped_full       <= 1'b0;
    log_overflow_pulse <= 1'b0;

    if (rst) begin
      state   <= IDLE;
      discard <= 1'b0;
    end else begin
      // A record that sees the buffer reset under it is dropped, because its
      // base is gone.
      if (!buffer_ready) discard <= 1'b1;

      // second stage bookkeeping
      if (word_valid) begin
        if (word_header) begin
          keep <= hit_write;
          if (word_flags != 0) flagged[word_bank] <= 1'b1;
          if (word_flags[3] || word_flags[2]) incomplete <= 1'b1;
          if (word_flags[1]) overflow <= 1'b1;
          if (word_flags[0] || word_late) reused <= 1'b1;
          if ((word_count != 0 || word_flags != 0) && !word_fits) begin
            cut      <= 1'b1;
            too_long <= 1'b1;
          end
        end
      end
      if (advance) begin
        words    <= words_after;
        room     <= room_after;
        write_at <= write_at_after;
      end

      case (state)
        IDLE: begin
          if (order_pop) begin
            slot       <= order_slot;
            bx         <= read_bx;
            h          <= read_h;
            lag        <= read_lag;
            masked     <= read_masked;
            oldest     <= read_bx - 12'(read_h);
            last_step  <= {read_h, 1'b0};
            base       <= buffer_base;
            discard    <= buffer_space < 11'(MAX_WORDS);
            words      <= 11'd4;
            room       <= 11'(MAX_WORDS - 4);
            write_at   <= buffer_base + 11'd4;
            cut        <= 1'b0;
            keep       <= 1'b0;
            too_long   <= 1'b0;
            reused     <= 1'b0;
            incomplete <= 1'b0;
            overflow   <= 1'b0;
            log_lost   <= 1'b0;
            flagged    <= '0;
            step       <= '0;
            bank       <= '0;
            bank_hot   <= 16'h0001;
            upto       <= 16'h0001;
            passed     <= '0;
            in_header  <= 1'b1;
            state      <= HITS;
          end
        end

        HITS: begin
          passed <= passed | skip;
          if (skip_late) reused <= 1'b1;
          if (take_word) begin
            in_header <= bank_done;
            if (bank_done) begin
              if (left == '0) begin
                bank     <= '0;
                bank_hot <= 16'h0001;
                upto     <= 16'h0001;
                passed   <= '0;
                step     <= step + 4'd1;
              end else begin
                bank     <= next_bank;
                bank_hot <= next_hot;
                upto     <= next_upto;
                passed   <= passed | skip | bank_hot;
              end
            end
            if (last_word) state <= HITS_DRAIN;
          end
        end

        // The last hit word is selected here and passes the second stage
        // during the log check. The send range, which the reader has looked
        // up by now, is read only while the log still holds all of it.
        HITS_DRAIN: begin
          log_first <= range_first;
          log_last  <= range_end;
          log_gone  <= range_lost;
          state     <= LOG_CHECK;
        end

        LOG_CHECK: begin
          pointer <= log_first;
          log_end <= log_last;
          if (log_gone || log_last - log_first > 12'd256 || log_written - log_first > 12'd256) begin
            log_lost <= 1'b1;
            state    <= TRAILER;
          end else begin
            state <= discard ? TRAILER : PRIMS;
          end
        end

        // A primitive that does not fit cuts the record.
        PRIMS: begin
          if (scan_read) pointer <= pointer + 12'd1;
          if (found_count != 0 && !second && !fits_primitive) begin
            cut      <= 1'b1;
            too_long <= 1'b1;
            state    <= TRAILER;
          end else if (scan_done) begin
            state <= TRAILER;
          end
        end

        TRAILER: begin
          if (log_lost) reused <= 1'b1;
          state <= VERDICT;
        end

        // wait for the accept's check
        VERDICT: begin
          if (slot_checked[slot]) begin
            if (slot_ok[slot]) begin
              state <= HEAD_0;
            end else begin
              release_slot  <= 1'b1;
              release_index <= slot;
              state         <= IDLE;
            end
          end
        end

        HEAD_0: state <= HEAD_1;
        HEAD_1: state <= HEAD_2;
        HEAD_2: state <= HEAD_3;

        HEAD_3: begin
          release_slot       <= 1'b1;
          release_index      <= slot;
          buffer_commit      <= !discard;
          buffer_end         <= write_at;
          built              <= !discard;
          dropped_full       <= discard;
          reused_pulse       <= !discard && reused;
          truncated_pulse    <= !discard && (reused || too_long);
          too_long_pulse     <= !discard && too_long;
          log_overflow_pulse <= log_lost;
          state              <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
