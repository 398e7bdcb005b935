// Safe idle levels on the pins of the SRAM and the Ethernet PHY
module top_idle_io (
  input  logic        clk_sram,
  input  logic        clk_eth,
  output logic        sram_clk,
  output logic [18:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  output logic        eth_mdc
);

  // The SRAM selects and write strobes are driven as constants, not through
  // output registers, because an output register powers up low and would
  // select or write the SRAM until its clock starts. The address and
  // ADV/LD are constants too, because some of them sit on bank 8 pins and
  // ecppack has no I/O logic settings for those tiles.
  assign sram_ce_n   = 1'b1;
  assign sram_we_n   = 1'b1;
  assign sram_bw_n   = 4'hF;
  assign sram_addr   = '0;
  assign sram_adv_ld = 1'b0;
  assign eth_mdc     = 1'b0;

  // SRAM clock, running (deselect cycles)
  ODDRX1F sram_clock (.SCLK(clk_sram), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sram_clk));

  // RGMII transmit: clock running, control low (idle)
  ODDRX1F tx_clock   (.SCLK(clk_eth), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));
  ODDRX1F tx_control (.SCLK(clk_eth), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(eth_tx_ctl));

  for (genvar i = 0; i < 4; i++) begin : g_txd
    ODDRX1F tx_data (.SCLK(clk_eth), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(eth_txd[i]));
  end

endmodule
