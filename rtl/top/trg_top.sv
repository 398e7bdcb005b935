// Top level of the slow-track trigger board
module trg_top (
  // timing system
  input  logic        bx_clk,
  input  logic        ttc_data,

  // left concentrator
  input  logic        hitl_clk,
  input  logic [7:0]  hitl_data,

  // right concentrator
  input  logic        hitr_clk,
  input  logic [7:0]  hitr_data,

  // track link
  input  logic        trk_clk,
  input  logic [2:0]  trk_data,

  // output link
  output logic [4:0]  out_data,

  // event buffer SRAM
  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,

  // Ethernet PHY
  input  logic        eth_clk25,
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,
  input  logic        eth_int_n
);

endmodule
