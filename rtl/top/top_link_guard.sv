// Forwarded-clock monitor and realignment sequencer of one input link.
// The link domain counts its own clock and the match domain watches the
// count's top bit. When it stops for 14 crossings the link is held in reset,
// which with the synchronizer and the count's own period stays within 16.
// When it moves again, the divider and gearboxes are restarted with the edge
// clock stopped, and the link is released. No other domain is touched.
// A realignment request from the register bus drops a running link into the
// same sequence, as if its clock had come back.
module top_link_guard (
  input  logic        link_clk,
  input  logic        clk,
  input  logic        lock_rst,
  input  logic        xing,
  input  logic        realign,
  output logic        stop,
  output logic        div_rst,
  output logic        hold,       // match domain: hold the link domain in reset
  output logic        clock_ok,
  output logic [15:0] realigns,
  output logic        lost
);

  // link side, free running without reset
  /* verilator lint_off PROCASSINIT */
  logic [1:0] beat_count = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge link_clk) beat_count <= beat_count + 2'd1;

  // match side
  typedef enum logic [2:0] {WAIT, DIV_RESET, STOP, RELEASE, START, SETTLE, RUN} state_t;

  state_t     state;
  logic       beat;
  logic       beat_before;
  logic [4:0] quiet;
  logic [3:0] beats;
  logic [4:0] timer;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_beat (.clk(clk), .d(beat_count[1]), .q(beat));

  always_ff @(posedge clk) begin
    beat_before <= beat;
    lost        <= 1'b0;
    if (lock_rst) begin
      state    <= WAIT;
      quiet    <= '0;
      beats    <= '0;
      timer    <= '0;
      stop     <= 1'b0;
      div_rst  <= 1'b0;
      hold     <= 1'b1;
      clock_ok <= 1'b0;
    end else begin
      timer <= timer + 5'd1;
      if (beat != beat_before) quiet <= '0;
      else if (xing && quiet != 5'd31) quiet <= quiet + 5'd1;

      // a request in the middle of the sequence starts it again
      if (realign && state != WAIT) begin
        hold     <= 1'b1;
        clock_ok <= 1'b0;
        stop     <= 1'b0;
        div_rst  <= 1'b0;
        state    <= DIV_RESET;
        timer    <= '0;
      end else
      case (state)
        // the divider runs so that a returning clock shows up
        WAIT: begin
          hold     <= 1'b1;
          clock_ok <= 1'b0;
          stop     <= 1'b0;
          div_rst  <= 1'b0;
          if (quiet >= 5'd14) beats <= '0;
          else if (beat != beat_before) beats <= beats + 4'd1;
          if (beats == 4'd8) begin
            state <= DIV_RESET;
            timer <= '0;
          end
        end
        DIV_RESET: begin
          div_rst <= 1'b1;
          if (timer == 5'd7) begin
            state <= STOP;
            timer <= '0;
          end
        end
        STOP: begin
          stop <= 1'b1;
          if (timer == 5'd7) begin
            state <= RELEASE;
            timer <= '0;
          end
        end
        RELEASE: begin
          div_rst <= 1'b0;
          if (timer == 5'd7) begin
            state <= START;
            timer <= '0;
          end
        end
        START: begin
          stop <= 1'b0;
          if (timer == 5'd7) begin
            state <= SETTLE;
            timer <= '0;
            quiet <= '0;
          end
        end
        SETTLE: begin
          if (timer == 5'd31) begin
            hold     <= 1'b0;
            clock_ok <= 1'b1;
            state    <= RUN;
          end
        end
        default: begin
          if (quiet >= 5'd14) begin
            lost     <= 1'b1;
            hold     <= 1'b1;
            clock_ok <= 1'b0;
            beats    <= '0;
            state    <= WAIT;
          end
        end
      endcase
    end
  end

  // Completed realignments, counted a cycle after the link is released
  // from a registered pulse and a registered saturation flag (a sequence
  // takes over 60 cycles, so the flag is current at every pulse). The count
  // sits by the register block, and its enable had been formed from the
  // state, the timer and the request across the die.
  logic settled, realigns_full;

  always_ff @(posedge clk) begin
    settled       <= !lock_rst && !(realign && state != WAIT) && state == SETTLE && timer == 5'd31;
    realigns_full <= realigns == 16'hFFFF;
    if (lock_rst)                       realigns <= '0;
    else if (settled && !realigns_full) realigns <= realigns + 16'd1;
  end

endmodule
