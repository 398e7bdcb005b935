// Reset sources: PLL locks, crossing-clock monitor, PHY reset delay and the
// reset requests of the register bus
module top_resets (
  input  logic clk_aux,
  input  logic clk_eth,
  input  logic clk_eth_rx,
  input  logic clk_match,
  input  logic clk_sram,
  input  logic ll_lock,
  input  logic ul_lock,
  input  logic ref_slow,      // crossing reference divided by 16
  input  logic [8:0] reset_request,  // aux domain, one cycle, bit per domain code
  output logic [8:0] requested,      // aux domain, held for the requested reset
  output logic aux_rst,
  output logic eth_rst,
  output logic eth_rx_rst,
  output logic lock_rst,      // match clock: PLL-level reset
  output logic match_rst,
  output logic match_rst_early,  // match_rst one cycle ahead, for the banks' own copies
  output logic sram_rst,
  output logic bx_lost,       // aux domain
  output logic [15:0] lock_losses,  // aux domain: crossing PLL lock lost
  output logic phy_rst_n
);

  // Requested resets. Each starts 1,024 aux cycles after its request, so that
  // the reply to the write has left, and ends 2,047 cycles after the latest
  // request. The timers sit on the PLL-level reset, so the aux domain can be
  // reset from them too.
  logic              aux_pll_rst;
  logic [8:0][10:0]  request_timer;

  reset_sync #(.STAGES(3)) sync_aux_pll (.clk(clk_aux), .arst(!ul_lock), .rst(aux_pll_rst));

  always_ff @(posedge clk_aux) begin
    if (aux_pll_rst) begin
      request_timer <= '0;
      requested     <= '0;
    end else begin
      for (int d = 0; d < 9; d++) begin
        if (reset_request[d])              request_timer[d] <= 11'd1;
        else if (request_timer[d] != 11'd0) request_timer[d] <= request_timer[d] + 11'd1;
        if (request_timer[d] == 11'd1024)  requested[d] <= 1'b1;
        else if (request_timer[d] == 11'd2047 && !reset_request[d]) requested[d] <= 1'b0;
      end
    end
  end

  // Ethernet PLL domains
  reset_sync #(.STAGES(3)) sync_aux    (.clk(clk_aux),    .arst(!ul_lock || requested[8]), .rst(aux_rst));
  reset_sync #(.STAGES(3)) sync_eth    (.clk(clk_eth),    .arst(!ul_lock || requested[6]), .rst(eth_rst));
  reset_sync #(.STAGES(3)) sync_eth_rx (.clk(clk_eth_rx), .arst(!ul_lock || requested[7]), .rst(eth_rx_rst));

  // crossing-clock monitor: the divided reference changes every 200 ns,
  // five aux cycles, so 32 quiet aux cycles (51 crossings) mean it stopped
  logic       ref_seen;
  logic       ref_before;
  logic [5:0] quiet;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_ref (.clk(clk_aux), .d(ref_slow), .q(ref_seen));

  always_ff @(posedge clk_aux or posedge aux_rst) begin
    if (aux_rst) begin
      ref_before <= 1'b0;
      quiet      <= '0;
      bx_lost    <= 1'b0;
    end else begin
      ref_before <= ref_seen;
      if (ref_seen != ref_before) quiet <= '0;
      else if (quiet != 6'd63)    quiet <= quiet + 6'd1;
      bx_lost <= (quiet >= 6'd32);
    end
  end

  // crossing PLL lock, counted on each loss
  logic lock_seen;
  logic lock_before;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_lock_aux (.clk(clk_aux), .d(ll_lock), .q(lock_seen));

  always_ff @(posedge clk_aux or posedge aux_rst) begin
    if (aux_rst) begin
      lock_before <= 1'b0;
      lock_losses <= '0;
    end else begin
      lock_before <= lock_seen;
      if (lock_before && !lock_seen && lock_losses != 16'hFFFF) lock_losses <= lock_losses + 16'd1;
    end
  end

  // PHY reset: released 2^18 aux cycles (10.5 ms) after the Ethernet PLL locks
  logic [18:0] phy_timer;

  always_ff @(posedge clk_aux or posedge aux_rst) begin
    if (aux_rst)              phy_timer <= '0;
    else if (!phy_timer[18])  phy_timer <= phy_timer + 19'd1;
  end

  assign phy_rst_n = phy_timer[18];

  // Crossing PLL domains: asserted at once when the PLL or the crossing
  // clock goes, released 256 match cycles after both are back.
  logic       lock_rst_sync;
  logic [8:0] settle;

  reset_sync #(.STAGES(3)) sync_lock (.clk(clk_match), .arst(!ll_lock || bx_lost), .rst(lock_rst_sync));

  always_ff @(posedge clk_match or posedge lock_rst_sync) begin
    if (lock_rst_sync)   settle <= '0;
    else if (!settle[8]) settle <= settle + 9'd1;
  end

  // The match domain also takes its requested reset, which leaves the
  // master counter and the sequencers running.
  // The match reset is a registered copy of an early reset that is released
  // one cycle before it. A unit that must leave reset in the same cycle as
  // match_rst, but sits far from here, takes its own copy of the early reset,
  // so that the long net ends in one flip-flop beside it.
  logic lock_early, match_requested_early;

  assign lock_rst = !settle[8];

  always_ff @(posedge clk_match or posedge lock_rst_sync) begin
    if (lock_rst_sync) lock_early <= 1'b1;
    else               lock_early <= !settle[8] && settle[7:1] != 7'h7F;
  end

  reset_sync #(.STAGES(2)) sync_match (.clk(clk_match), .arst(requested[0]), .rst(match_requested_early));

  assign match_rst_early = lock_early || match_requested_early;

  reset_sync #(.STAGES(1)) match_copy (.clk(clk_match), .arst(match_rst_early), .rst(match_rst));

  reset_sync #(.STAGES(3)) sync_sram (.clk(clk_sram), .arst(lock_rst || requested[2]), .rst(sram_rst));

endmodule
