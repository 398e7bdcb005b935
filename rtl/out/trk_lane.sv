// Track lane receiver: 4-to-40 gearbox with sync-header word alignment.
// Each cycle's four bits are realigned to the current bit position on the way
// into a 40-bit shift register, so one candidate word can be taken every ten
// cycles without a wide multiplexer. A candidate with a 10 or 01 header and a
// good CRC-6 counts towards lock; a bad one while hunting moves the position
// one bit later, and a run of bad ones while locked drops lock.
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

  assign stream = {previous, q[0], q[1], q[2], q[3]};

  always_ff @(posedge clk) begin
    previous <= stream[3:0];
    history  <= {history[35:0], stream[3'(offset) +: 4]};
  end

  // word timing, with the CRC syndrome taken along with the candidate
  logic [3:0]  count;
  logic        checked;
  logic        good;
  logic [4:0]  run;
  logic        slip;
  logic        blank;
  logic        good_q;
  logic [5:0]  syndrome;

  assign good       = (word[39] != word[38]) && syndrome == 6'd0;
  assign word_valid = (count == 4'd1) && locked;
  assign word_good  = good;

  always_ff @(posedge clk) begin
    if (count == 4'd0) begin
      word     <= history;
      syndrome <= crc6(history[39:6]) ^ history[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count   <= '0;
      offset  <= '0;
      checked <= 1'b0;
    end else begin
      checked <= (count == 4'd1);

      // A slip past Q3 takes the next cycle's Q0, so the word counter waits a cycle.
      if (slip && offset == 2'd0) begin
        offset <= 2'd3;
      end else begin
        if (slip) offset <= offset - 2'd1;
        count <= (count == 4'd9) ? 4'd0 : count + 4'd1;
      end
    end
  end

  // lock; the first word after a slip is still partly at the old position and is ignored
  assign slip = checked && !blank && !locked && !good_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked     <= 1'b0;
      blank      <= 1'b0;
      run        <= '0;
      good_q     <= 1'b0;
    end else begin
      if (count == 4'd1) good_q <= good;
      if (slip)          blank <= 1'b1;
      else if (checked)  blank <= 1'b0;

      if (checked && !blank) begin
        if (!locked) begin
          if (!good_q)                        run <= '0;
          else if (run == 5'(LOCK_WORDS - 1)) begin
            locked <= 1'b1;
            run    <= '0;
          end else                            run <= run + 5'd1;
        end else begin
          if (good_q)                           run <= '0;
          else if (run == 5'(UNLOCK_WORDS - 1)) begin
            locked <= 1'b0;
            run    <= '0;
          end else                              run <= run + 5'd1;
        end
      end
    end
  end

endmodule
