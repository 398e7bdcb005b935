// Track lane receiver: 4-to-40 gearbox with sync-header word alignment.
// Each cycle's four bits are realigned to the current bit position on the way
// into a 40-bit shift register, so the CRC syndrome is taken straight from
// flip-flops. While hunting we check the candidate of every cycle, a sweep
// over the ten word phases of one bit position, and move one bit after a
// sweep without a good one. Eight good words in a row at the phase found lock
// the lane, and a run of bad ones drops lock.
module trk_lane #(
  parameter int LOCK_WORDS   = 8,
  parameter int UNLOCK_WORDS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  q,
  output logic        locked,
  output logic        word_valid,
  output logic        word_good,
  output logic [39:0] word,
  output logic [1:0]  offset
);

  function automatic logic [5:0] crc6(input logic [33:0] bits);
    logic [5:0] crc;
    crc = '0;
    for (int i = 33; i >= 0; i--)
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  // gearbox, newest bit (Q3) at position 0
  logic [3:0]  previous;
  logic [7:0]  stream;
  logic [39:0] history;
  logic        slip;
  logic        wrap;
  logic        held;

  assign stream = {previous, q[0], q[1], q[2], q[3]};

  // A slip takes five bits instead of four, so the register holds the line's
  // bits in order at the new position from the next cycle on and no candidate
  // after a slip has to be ignored. Where the offset wraps from 0 to 3 the
  // register holds for a cycle and then takes five bits from offset 4 (the
  // previous nibble), which keeps its input a choice of two.
  always_ff @(posedge clk) begin
    previous <= stream[3:0];
    if (held)       history <= {history[34:0], stream[7:3]};
    else if (slip)  history <= {history[34:0], stream[3'(offset - 2'd1) +: 5]};
    else if (!wrap) history <= {history[35:0], stream[3'(offset) +: 4]};
  end

  // candidate and CRC syndrome, every cycle
  logic [3:0]  count;
  logic        checked;
  logic        hunting;
  logic        hit;
  logic        sweep_end;
  logic        good;
  logic        lock_good;
  logic        good_q;
  logic        marker;
  logic [4:0]  run;
  logic [5:0]  syndrome;

  // An idle header counts towards lock only with the idle marker. Under a
  // track in every slot the window one bit early passes header and CRC
  // whenever the last CRC bits of two neighbouring words are 0, about a
  // quarter of the time, and it always reads as an idle header.
  assign good       = (word[39] != word[38]) && syndrome == 6'd0;
  assign lock_good  = good && (word[39] || marker);
  assign word_valid = (count == 4'd1) && locked;
  assign word_good  = good;

  always_ff @(posedge clk) begin
    word     <= history;
    syndrome <= crc6(history[39:6]) ^ history[5:0];
    marker   <= history[37:26] == 12'hB5C;
  end

  // A good candidate while hunting was taken two cycles ago, so the count
  // jumps to 3. A sweep lasts twelve cycles, because the two candidates still
  // in the pipe at a slip belong to the old position, and the slip is decided
  // a cycle ahead from the last candidate of the sweep. The count waits
  // through the cycle a wrap holds the register, and it leaves reset at 4, so
  // the first sweep is a whole one as well.
  assign hit       = hunting && good_q;
  assign sweep_end = hunting && !good_q && !lock_good && count == 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= 4'd4;
      offset  <= '0;
      checked <= 1'b0;
      good_q  <= 1'b0;
      slip    <= 1'b0;
      wrap    <= 1'b0;
      held    <= 1'b0;
    end else begin
      // A hit restarts the word phase, so the old phase's check is dropped.
      checked <= !hit && count == 4'd1;
      good_q  <= lock_good;
      slip    <= sweep_end && offset != 2'd0;
      wrap    <= sweep_end && offset == 2'd0;
      held    <= wrap;

      if (slip || wrap) offset <= offset - 2'd1;

      if (hit)                                    count <= 4'd3;
      else if (wrap)                              count <= count;
      else if (count == (hunting ? 4'd11 : 4'd9)) count <= 4'd0;
      else                                        count <= count + 4'd1;
    end
  end

  // lock
  always_ff @(posedge clk) begin
    if (rst) begin
      locked  <= 1'b0;
      hunting <= 1'b1;
      run     <= '0;
    end else if (hunting) begin
      if (good_q) begin
        hunting <= 1'b0;
        run     <= 5'd1;
      end
    end else if (checked) begin
      if (!locked) begin
        if (!good_q) begin
          hunting <= 1'b1;
          run     <= '0;
        end else if (run == 5'(LOCK_WORDS - 1)) begin
          locked <= 1'b1;
          run    <= '0;
        end else                                run <= run + 5'd1;
      end else begin
        if (good_q)                           run <= '0;
        else if (run == 5'(UNLOCK_WORDS - 1)) begin
          locked  <= 1'b0;
          hunting <= 1'b1;
          run     <= '0;
        end else                              run <= run + 5'd1;
      end
    end
  end

endmodule
