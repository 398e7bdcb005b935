// Behavioural model of the ECP5 EHXPLLL for simulation
`timescale 1ps/1ps
// Behavioural code: blocking updates and string parameters are intended.
/* verilator lint_save */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off PROCASSINIT */
module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // The model follows the reference edges directly instead of modelling a
  // loop. A frame is CLKI_DIV reference cycles and holds CLKFB_DIV*CLKOP_DIV
  // VCO cycles. Every enabled output restarts its waveform at each frame
  // start, so all outputs rise together with CLKI there. That is the phase
  // relation of dividers set to CPHASE = DIV-1 and FPHASE = 0 (zero phase).
  // Other phase settings, dynamic phase steps and STDBY are not modelled.
  localparam integer LOCK_CYCLES = 256;
  localparam integer VCO_PER_FRAME = CLKFB_DIV * CLKOP_DIV;

  function automatic integer divider(input integer index);
    case (index)
      0: return CLKOP_DIV;
      1: return CLKOS_DIV;
      2: return CLKOS2_DIV;
      default: return CLKOS3_DIV;
    endcase
  endfunction

  function automatic bit zero_phase(input integer index);
    case (index)
      0: return CLKOP_CPHASE == CLKOP_DIV - 1 && CLKOP_FPHASE == 0;
      1: return CLKOS_CPHASE == CLKOS_DIV - 1 && CLKOS_FPHASE == 0;
      2: return CLKOS2_CPHASE == CLKOS2_DIV - 1 && CLKOS2_FPHASE == 0;
      default: return CLKOS3_CPHASE == CLKOS3_DIV - 1 && CLKOS3_FPHASE == 0;
    endcase
  endfunction

  function automatic bit output_enabled(input integer index);
    case (index)
      0: return CLKOP_ENABLE == "ENABLED";
      1: return CLKOS_ENABLE == "ENABLED";
      2: return CLKOS2_ENABLE == "ENABLED";
      default: return CLKOS3_ENABLE == "ENABLED";
    endcase
  endfunction

  // parameter checks
  initial begin
    if (FEEDBK_PATH != "CLKOP")
      $fatal(1, "%m: only FEEDBK_PATH \"CLKOP\" is modelled");
    for (int i = 0; i < 4; i++) begin
      if (output_enabled(i)) begin
        if (VCO_PER_FRAME % divider(i) != 0)
          $fatal(1, "%m: output %0d divider %0d does not divide %0d VCO cycles per frame",
                 i, divider(i), VCO_PER_FRAME);
        if (!zero_phase(i))
          $fatal(1, "%m: output %0d phase shift is not modelled (CPHASE must be DIV-1, FPHASE 0)", i);
      end
    end
  end

  // reference tracking
  realtime last_edge = 0.0;
  realtime ref_period = 0.0;
  realtime frame_start = 0.0;
  realtime frame_len = 0.0;
  integer  div_count = 0;
  integer  stable_count = 0;
  logic    locked;
  event    frame_event;

  wire reset_pll = (RST === 1'b1);

  // LOCK is unknown for the first picosecond and low after it, so that an
  // asynchronous reset derived from it sees an edge in a four-state
  // simulator whatever the order of the processes at time zero.
  initial begin
    locked = 1'bx;
    #1 if (locked === 1'bx) locked = 1'b0;
  end

  always @(posedge CLKI or posedge reset_pll) begin
    if (reset_pll) begin
      locked       = 1'b0;
      stable_count = 0;
      div_count    = 0;
      last_edge    = 0.0;
      ref_period   = 0.0;
    end else begin
      if (last_edge > 0.0) begin
        realtime period;
        period = $realtime - last_edge;
        if (ref_period > 0.0 && period > 0.995 * ref_period && period < 1.005 * ref_period)
          stable_count = stable_count + 1;
        else
          stable_count = 0;
        ref_period = period;
      end
      last_edge = $realtime;

      if (div_count == 0) begin
        frame_len   = $realtime - frame_start;
        frame_start = $realtime;
        if (locked !== 1'b1 && stable_count >= LOCK_CYCLES) begin
          locked = 1'b1;
          if (frame_len / VCO_PER_FRAME < 1250.0 || frame_len / VCO_PER_FRAME > 2500.0)
            $display("%m: warning, VCO at %0.1f MHz is outside 400 to 800 MHz",
                     1.0e6 * VCO_PER_FRAME / frame_len);
        end
        if (locked === 1'b1) -> frame_event;
      end
      div_count = (div_count + 1) % CLKI_DIV;
    end
  end

  // A lost reference drops the lock within about three reference periods.
  always begin
    #(ref_period > 0.0 ? ref_period : 10000.0);
    if (locked === 1'b1 && $realtime - last_edge > 2.5 * ref_period) begin
      locked       = 1'b0;
      stable_count = 0;
      div_count    = 0;
    end
  end

  // output waveforms
  logic [3:0] clock_out = 4'b0000;

  for (genvar i = 0; i < 4; i++) begin : g_output
    always begin
      realtime start, half;
      integer cycles;
      @(frame_event);
      start  = $realtime;
      cycles = VCO_PER_FRAME / divider(i);
      half   = frame_len / (2.0 * cycles);
      if (output_enabled(i)) begin
        // Each frame ends half a period before the next reference edge, so
        // the wait for the next frame never misses it.
        for (integer k = 0; k < cycles; k++) begin
          if (locked !== 1'b1 || reset_pll) break;
          if ($realtime < start + 2 * k * half) #(start + 2 * k * half - $realtime);
          clock_out[i] = 1'b1;
          #(start + (2 * k + 1) * half - $realtime);
          clock_out[i] = 1'b0;
        end
      end
    end
  end


  assign CLKOP    = clock_out[0];
  assign CLKOS    = clock_out[1];
  assign CLKOS2   = clock_out[2];
  assign CLKOS3   = clock_out[3];
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

endmodule
/* verilator lint_restore */
