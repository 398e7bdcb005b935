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


  import trg_pkg::*;

  // Engine budget in match cycles. A slot ending late in its arrival crossing
  // leaves 31 crossings (62 cycles) to the start of its output crossing. The
  // out path takes up to 10.9 cycles from the pins to job_valid and needs
  // res_valid 5.33 cycles before the output crossing, which leaves 45.8
  // cycles. A budget of 44 keeps 1.8 cycles (22 ns) for acceptance and routing.
  localparam int JOB_BUDGET = 44;

  // ---------------------------------------------------------------- clocks

  logic clk_match, clk_fast, clk_sram, clk_ref, ll_lock;
  logic clk_eth, clk_aux, ul_lock;

  top_clocks clocks (
    .bx_clk    (bx_clk),
    .eth_clk25 (eth_clk25),
    .clk_match (clk_match),
    .clk_fast  (clk_fast),
    .clk_sram  (clk_sram),
    .clk_ref   (clk_ref),
    .ll_lock   (ll_lock),
    .clk_eth   (clk_eth),
    .clk_aux   (clk_aux),
    .ul_lock   (ul_lock)
  );

  logic xing, xing_last, ref_slow;

  top_xing crossing (
    .clk_ref   (clk_ref),
    .clk       (clk_match),
    .xing      (xing),
    .xing_last (xing_last),
    .ref_slow  (ref_slow)
  );

  // ---------------------------------------------------------------- resets

  logic        aux_rst, eth_rst, lock_rst, match_rst, sram_rst, bx_lost;
  logic [15:0] lock_losses;

  top_resets resets (
    .clk_aux     (clk_aux),
    .clk_eth     (clk_eth),
    .clk_match   (clk_match),
    .clk_sram    (clk_sram),
    .ll_lock     (ll_lock),
    .ul_lock     (ul_lock),
    .ref_slow    (ref_slow),
    .aux_rst     (aux_rst),
    .eth_rst     (eth_rst),
    .lock_rst    (lock_rst),
    .match_rst   (match_rst),
    .sram_rst    (sram_rst),
    .bx_lost     (bx_lost),
    .lock_losses (lock_losses),
    .phy_rst_n   (eth_rst_n)
  );

  // ---------------------------------------------------------------- timing block

  logic [11:0] master_bx, match_bx, accept_bx;
  logic        master_synced, reload_toggle, match_bx_valid, accept_valid;
  logic [15:0] marker_mismatches, copy_mismatches, message_errors;
  logic [15:0] accepts_good, accepts_bad_check, accepts_late, accepts_duplicate;

  top_timing timing (
    .clk               (clk_match),
    .lock_rst          (lock_rst),
    .rst               (match_rst),
    .xing              (xing),
    .xing_last         (xing_last),
    .ttc_pin           (ttc_data),
    .master_bx         (master_bx),
    .master_synced     (master_synced),
    .reload_toggle     (reload_toggle),
    .match_bx          (match_bx),
    .match_bx_valid    (match_bx_valid),
    .accept_valid      (accept_valid),
    .accept_bx         (accept_bx),
    .marker_mismatches (marker_mismatches),
    .copy_mismatches   (copy_mismatches),
    .message_errors    (message_errors),
    .accepts_good      (accepts_good),
    .accepts_bad_check (accepts_bad_check),
    .accepts_late      (accepts_late),
    .accepts_duplicate (accepts_duplicate)
  );

  // ---------------------------------------------------------------- out and sram domains

  logic            out_clk, out_stop, out_div_rst, out_hold, out_phase_ok;
  logic [1:0]      out_phase, sram_phase;
  logic [4:0][3:0] out_d;
  logic [15:0]     out_restarts;

  top_out_reset out_reset (
    .clk           (clk_match),
    .lock_rst      (lock_rst),
    .xing          (xing),
    .phase_ok_sram (out_phase_ok),
    .out_stop      (out_stop),
    .out_div_rst   (out_div_rst),
    .out_hold      (out_hold),
    .restarts      (out_restarts)
  );

  top_out_tx out_link (
    .clk_fast (clk_fast),
    .stop     (out_stop),
    .div_rst  (out_div_rst),
    .sclk     (out_clk),
    .d        (out_d),
    .pin      (out_data)
  );

  top_out_phase phases (
    .xing         (xing),
    .clk_sram     (clk_sram),
    .sram_phase   (sram_phase),
    .out_clk      (out_clk),
    .out_phase    (out_phase),
    .out_phase_ok (out_phase_ok)
  );

  logic        out_copy_rst, out_rst, out_bx_valid;
  logic [11:0] out_bx;
  logic [15:0] out_bx_mismatches;

  reset_sync #(.STAGES(3)) sync_out (.clk(out_clk), .arst(out_hold), .rst(out_copy_rst));

  top_bx_copy out_copy (
    .clk           (out_clk),
    .rst           (out_copy_rst),
    .phase         (out_phase),
    .master_bx     (master_bx),
    .reload_toggle (reload_toggle),
    .bx            (out_bx),
    .bx_valid      (out_bx_valid),
    .mismatches    (out_bx_mismatches)
  );

  // The out path leaves reset once its crossing count is loaded, so its
  // first idle frame already carries the right crossing.
  assign out_rst = out_copy_rst || !out_bx_valid;

  logic [11:0] sram_bx;
  logic        sram_bx_valid;
  logic [15:0] sram_bx_mismatches;

  top_bx_copy sram_copy (
    .clk           (clk_sram),
    .rst           (sram_rst),
    .phase         (sram_phase),
    .master_bx     (master_bx),
    .reload_toggle (reload_toggle),
    .bx            (sram_bx),
    .bx_valid      (sram_bx_valid),
    .mismatches    (sram_bx_mismatches)
  );

  // ---------------------------------------------------------------- input links

  logic            hitl_clk_div, hitl_stop, hitl_div_rst, hitl_hold, hitl_ok, hitl_rst;
  logic            hitr_clk_div, hitr_stop, hitr_div_rst, hitr_hold, hitr_ok, hitr_rst;
  logic            trk_clk_div, trk_stop, trk_div_rst, trk_hold, trk_ok, trk_rst;
  logic [7:0][3:0] hitl_q, hitr_q;
  logic [2:0][3:0] trk_q;
  logic [15:0]     hitl_realigns, hitr_realigns, trk_realigns;

  top_link_rx #(.LANES(8)) hitl_link (
    .pin_clk  (hitl_clk),
    .pin_data (hitl_data),
    .stop     (hitl_stop),
    .div_rst  (hitl_div_rst),
    .sclk     (hitl_clk_div),
    .q        (hitl_q)
  );

  top_link_rx #(.LANES(8)) hitr_link (
    .pin_clk  (hitr_clk),
    .pin_data (hitr_data),
    .stop     (hitr_stop),
    .div_rst  (hitr_div_rst),
    .sclk     (hitr_clk_div),
    .q        (hitr_q)
  );

  top_link_rx #(.LANES(3)) trk_link (
    .pin_clk  (trk_clk),
    .pin_data (trk_data),
    .stop     (trk_stop),
    .div_rst  (trk_div_rst),
    .sclk     (trk_clk_div),
    .q        (trk_q)
  );

  top_link_guard hitl_guard (
    .link_clk (hitl_clk_div),
    .clk      (clk_match),
    .lock_rst (lock_rst),
    .xing     (xing),
    .stop     (hitl_stop),
    .div_rst  (hitl_div_rst),
    .hold     (hitl_hold),
    .clock_ok (hitl_ok),
    .realigns (hitl_realigns)
  );

  top_link_guard hitr_guard (
    .link_clk (hitr_clk_div),
    .clk      (clk_match),
    .lock_rst (lock_rst),
    .xing     (xing),
    .stop     (hitr_stop),
    .div_rst  (hitr_div_rst),
    .hold     (hitr_hold),
    .clock_ok (hitr_ok),
    .realigns (hitr_realigns)
  );

  top_link_guard trk_guard (
    .link_clk (trk_clk_div),
    .clk      (clk_match),
    .lock_rst (lock_rst),
    .xing     (xing),
    .stop     (trk_stop),
    .div_rst  (trk_div_rst),
    .hold     (trk_hold),
    .clock_ok (trk_ok),
    .realigns (trk_realigns)
  );

  reset_sync #(.STAGES(3)) sync_hitl (.clk(hitl_clk_div), .arst(hitl_hold), .rst(hitl_rst));
  reset_sync #(.STAGES(3)) sync_hitr (.clk(hitr_clk_div), .arst(hitr_hold), .rst(hitr_rst));
  reset_sync #(.STAGES(3)) sync_trk  (.clk(trk_clk_div),  .arst(trk_hold),  .rst(trk_rst));

  // ---------------------------------------------------------------- main path

  logic [15:0]       bank_req_valid, bank_req_ready, bank_ret_valid, bank_ret_ready;
  bank_req_t [15:0]  bank_req;
  bank_ret_t [15:0]  bank_ret;
  logic [15:0]       lane_up;
  logic [15:0][15:0] lane_errors;

  hit_path hits (
    .hitl_clk       (hitl_clk_div),
    .hitl_rst       (hitl_rst),
    .hitl_q         (hitl_q),
    .hitr_clk       (hitr_clk_div),
    .hitr_rst       (hitr_rst),
    .hitr_q         (hitr_q),
    .clk            (clk_match),
    .rst            (match_rst),
    .xing           (xing),
    .side_clock_ok  ({hitr_ok, hitl_ok}),
    .side_rst_match ({hitr_hold, hitl_hold}),
    .lane_up        (lane_up),
    .lane_errors    (lane_errors),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req       (bank_req),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_ready (bank_ret_ready),
    .bank_ret       (bank_ret)
  );

  logic      job_valid, job_ready, res_valid;
  trk_job_t  job;
  result_t   res;
  logic [31:0] jobs_aborted;

  match_core #(.JOB_BUDGET(JOB_BUDGET)) matching (
    .clk            (clk_match),
    .rst            (match_rst),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job            (job),
    .res_valid      (res_valid),
    .res            (res),
    .bank_req_valid (bank_req_valid),
    .bank_req_ready (bank_req_ready),
    .bank_req       (bank_req),
    .bank_ret_valid (bank_ret_valid),
    .bank_ret_ready (bank_ret_ready),
    .bank_ret       (bank_ret),
    .jobs_aborted   (jobs_aborted)
  );

  logic        trk_aligned;
  logic [15:0] trk_dropped, late_results, phase_changes;

  out_path output_path (
    .trk_clk       (trk_clk_div),
    .trk_rst       (trk_rst),
    .trk_q         (trk_q),
    .out_clk       (out_clk),
    .out_rst       (out_rst),
    .out_phase     (out_phase),
    .out_bx        (out_bx),
    .out_d         (out_d),
    .clk           (clk_match),
    .rst           (match_rst),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job           (job),
    .res_valid     (res_valid),
    .res           (res),
    .trk_aligned   (trk_aligned),
    .trk_dropped   (trk_dropped),
    .late_results  (late_results),
    .phase_changes (phase_changes)
  );

  // ---------------------------------------------------------------- SRAM and PHY pins

  // The SRAM data lines and MDIO stay undriven until their controllers exist.
  top_idle_io idle_io (
    .clk_sram    (clk_sram),
    .clk_eth     (clk_eth),
    .sram_clk    (sram_clk),
    .sram_addr   (sram_addr),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_bw_n   (sram_bw_n),
    .eth_txc     (eth_txc),
    .eth_txd     (eth_txd),
    .eth_tx_ctl  (eth_tx_ctl),
    .eth_mdc     (eth_mdc)
  );

endmodule
