// Out domain reset sequencer with the out clock phase check.
// The sequence holds the out domain, stops its edge clock, releases the
// divider while the edge clock is stopped and restarts it in the first match
// cycle of a crossing. The out domain is released only once the sram domain
// has found the out clock phase right for eight crossings. Otherwise the
// whole sequence is repeated, and a later loss of the phase starts it again.
module top_out_reset (
  input  logic        clk,
  input  logic        lock_rst,
  input  logic        xing,
  input  logic        phase_ok_sram,   // sram domain
  output logic        out_stop,
  output logic        out_div_rst,
  output logic        out_hold,
  output logic [15:0] restarts
);

  typedef enum logic [2:0] {HOLD, STOP, RELEASE, START, CHECK, RUN} state_t;

  state_t     state;
  logic [7:0] timer;
  logic       phase_ok;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_ok (.clk(clk), .d(phase_ok_sram), .q(phase_ok));

  always_ff @(posedge clk) begin
    if (lock_rst) begin
      state       <= HOLD;
      timer       <= '0;
      out_stop    <= 1'b0;
      out_div_rst <= 1'b1;
      out_hold    <= 1'b1;
      restarts    <= '0;
    end else begin
      timer <= timer + 8'd1;
      case (state)
        HOLD: begin
          out_hold    <= 1'b1;
          out_div_rst <= 1'b1;
          out_stop    <= 1'b0;
          if (timer == 8'd31) begin
            state <= STOP;
            timer <= '0;
          end
        end
        STOP: begin
          out_stop <= 1'b1;
          if (timer == 8'd7) begin
            state <= RELEASE;
            timer <= '0;
          end
        end
        RELEASE: begin
          out_div_rst <= 1'b0;
          if (timer >= 8'd7 && xing) begin
            state <= START;
            timer <= '0;
          end
        end
        START: begin
          out_stop <= 1'b0;
          state    <= CHECK;
          timer    <= '0;
        end
        // The check flag needs eight good crossings after the restart and
        // two match cycles to arrive, so it is read after 24 crossings.
        CHECK: begin
          if (timer >= 8'd48 && phase_ok) begin
            out_hold <= 1'b0;
            state    <= RUN;
          end else if (timer == 8'd127) begin
            restarts <= (restarts == 16'hFFFF) ? restarts : restarts + 16'd1;
            state    <= HOLD;
            timer    <= '0;
          end
        end
        default: begin
          if (!phase_ok) begin
            restarts <= (restarts == 16'hFFFF) ? restarts : restarts + 16'd1;
            state    <= HOLD;
            timer    <= '0;
          end
        end
      endcase
    end
  end

endmodule
