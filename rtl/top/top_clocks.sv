// Board PLLs: crossing-clock PLL (lower left) and Ethernet PLL (upper left)
module top_clocks (
  input  logic bx_clk,
  input  logic eth_clk25,
  output logic clk_match,   // 80 MHz
  output logic clk_fast,    // 240 MHz, edge clock of the output link
  output logic clk_sram,    // 120 MHz
  output logic clk_ref,     // 40 MHz crossing reference, on a global clock
  output logic ll_lock,
  output logic clk_eth,     // 125 MHz
  output logic clk_aux,     // 25 MHz
  output logic ul_lock
);

  // VCO 480 MHz = 40 MHz * CLKFB_DIV 2 * CLKOP_DIV 6. CPHASE = DIV-1 puts every
  // output at zero phase, so all four rise together once per crossing.
  logic ref_pll;

  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (2),
    .CLKOP_DIV     (6),
    .CLKOS_DIV     (2),
    .CLKOS2_DIV    (4),
    .CLKOS3_DIV    (12),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOP_CPHASE  (5),
    .CLKOS_CPHASE  (1),
    .CLKOS2_CPHASE (3),
    .CLKOS3_CPHASE (11),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (0),
    .CLKOS2_FPHASE (0),
    .CLKOS3_FPHASE (0),
    .FEEDBK_PATH   ("CLKOP")
  ) pll_crossing (
    .CLKI         (bx_clk),
    .CLKFB        (clk_match),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b1),
    .ENCLKOS3     (1'b1),
    .CLKOP        (clk_match),
    .CLKOS        (clk_fast),
    .CLKOS2       (clk_sram),
    .CLKOS3       (ref_pll),
    .LOCK         (ll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // The reference clocks only a few flops, so nextpnr would leave it on
  // general routing. The buffer puts it on a global clock, whose skew to
  // the match clock is known, because the crossing strobe is a timed path
  // between the two.
  DCCA ref_buffer (
    .CLKI (ref_pll),
    .CE   (1'b1),
    .CLKO (clk_ref)
  );

  // VCO 625 MHz = 25 MHz * CLKFB_DIV 5 * CLKOP_DIV 5
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .CLKOP_DIV     (5),
    .CLKOS_DIV     (25),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOP_CPHASE  (4),
    .CLKOS_CPHASE  (24),
    .CLKOP_FPHASE  (0),
    .CLKOS_FPHASE  (0),
    .FEEDBK_PATH   ("CLKOP")
  ) pll_ethernet (
    .CLKI         (eth_clk25),
    .CLKFB        (clk_eth),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b1),
    .ENCLKOS      (1'b1),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_eth),
    .CLKOS        (clk_aux),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (ul_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
