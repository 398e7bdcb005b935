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
  import match_pkg::*;
  import reg_pkg::*;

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

  // The receive clock of the PHY clocks the eth_rx domain.
  logic        clk_eth_rx;
  logic        aux_rst, eth_rst, eth_rx_rst, lock_rst, match_rst, match_rst_early, sram_rst, bx_lost;
  logic [15:0] lock_losses;
  logic [8:0]  reset_request, requested;

  assign clk_eth_rx = eth_rxc;

  top_resets resets (
    .clk_aux     (clk_aux),
    .clk_eth     (clk_eth),
    .clk_eth_rx  (clk_eth_rx),
    .clk_match   (clk_match),
    .clk_sram    (clk_sram),
    .ll_lock     (ll_lock),
    .ul_lock     (ul_lock),
    .ref_slow      (ref_slow),
    .reset_request (reset_request),
    .requested     (requested),
    .aux_rst     (aux_rst),
    .eth_rst     (eth_rst),
    .eth_rx_rst  (eth_rx_rst),
    .lock_rst    (lock_rst),
    .match_rst   (match_rst),
    .match_rst_early (match_rst_early),
    .sram_rst    (sram_rst),
    .bx_lost     (bx_lost),
    .lock_losses (lock_losses),
    .phy_rst_n   (eth_rst_n)
  );

  // ---------------------------------------------------------------- timing block

  logic [11:0] master_bx, match_bx, builder_bx, queue_bx, arrival_bx, accept_bx;
  logic        master_synced, reload_toggle, match_bx_valid, accept_valid;
  logic [15:0] marker_mismatches, copy_mismatches, message_errors;
  logic [15:0] accepts_good, accepts_bad_check, accepts_late, accepts_duplicate;
  logic        acc_start, acc_end, acc_ok;
  logic [11:0] acc_bx;
  logic [7:0]  acc_lag;
  logic [7:0]  cfg_max_lag;
  logic [3:0]  cfg_half_width;
  logic        cfg_dup_check;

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
    .builder_bx        (builder_bx),
    .queue_bx          (queue_bx),
    .arrival_bx        (arrival_bx),
    .match_bx_valid    (match_bx_valid),
    .accept_valid      (accept_valid),
    .accept_bx         (accept_bx),
    .acc_start         (acc_start),
    .acc_bx            (acc_bx),
    .acc_lag           (acc_lag),
    .acc_end           (acc_end),
    .acc_ok            (acc_ok),
    .cfg_max_lag       (cfg_max_lag),
    .cfg_dup_check     (cfg_dup_check),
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
  logic [1:0]      out_phase, out_phase_bx, sram_phase;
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
    .clk_match    (clk_match),
    .xing         (xing),
    .xing_last    (xing_last),
    .clk_sram     (clk_sram),
    .sram_phase   (sram_phase),
    .out_clk      (out_clk),
    .out_phase    (out_phase),
    .out_phase_bx (out_phase_bx),
    .out_phase_ok (out_phase_ok)
  );

  logic        out_copy_rst, out_rst, out_bx_valid;
  logic [11:0] out_bx;
  logic [15:0] out_bx_mismatches;

  // The hold and the requested reset are joined in a match flip-flop of
  // their own before they cross, so the crossing is one net from a register:
  // through the gate they reached the synchronizer in 8.42 and 8.60 ns of
  // the crossing's 8.33 ns in the forty-first run. The join releases a
  // match cycle later, which only holds the out copy a cycle longer.
  logic out_request_rst;

  reset_sync #(.STAGES(1)) out_request (.clk(clk_match), .arst(out_hold || requested[D_OUT]), .rst(out_request_rst));
  reset_sync #(.STAGES(3)) sync_out (.clk(out_clk), .arst(out_request_rst), .rst(out_copy_rst));

  top_bx_copy out_copy (
    .clk           (out_clk),
    .rst           (out_copy_rst),
    .phase         (out_phase_bx),
    .master_bx     (master_bx),
    .reload_toggle (reload_toggle),
    .bx            (out_bx),
    .bx_valid      (out_bx_valid),
    .held          (out_rst),
    .mismatches    (out_bx_mismatches)
  );

  // The out path leaves reset once its crossing count is loaded, so its
  // first idle frame already carries the right crossing. The copy holds
  // the out reset in a flip-flop until then.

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
    .held          (),
    .mismatches    (sram_bx_mismatches)
  );

  // ---------------------------------------------------------------- input links

  logic            hitl_clk_div, hitl_stop, hitl_div_rst, hitl_hold, hitl_ok, hitl_rst;
  logic            hitr_clk_div, hitr_stop, hitr_div_rst, hitr_hold, hitr_ok, hitr_rst;
  logic            trk_clk_div, trk_stop, trk_div_rst, trk_hold, trk_ok, trk_rst;
  logic [7:0][3:0] hitl_q, hitr_q;
  logic [2:0][3:0] trk_q;
  logic [15:0]     hitl_realigns, hitr_realigns, trk_realigns;
  logic [2:0]      realign, clock_lost;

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
    .realign  (realign[0]),
    .lost     (clock_lost[0]),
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
    .realign  (realign[1]),
    .lost     (clock_lost[1]),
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
    .realign  (realign[2]),
    .lost     (clock_lost[2]),
    .stop     (trk_stop),
    .div_rst  (trk_div_rst),
    .hold     (trk_hold),
    .clock_ok (trk_ok),
    .realigns (trk_realigns)
  );

  reset_sync #(.STAGES(3)) sync_hitl (.clk(hitl_clk_div), .arst(hitl_hold || requested[D_HITL]), .rst(hitl_rst));
  reset_sync #(.STAGES(3)) sync_hitr (.clk(hitr_clk_div), .arst(hitr_hold || requested[D_HITR]), .rst(hitr_rst));
  reset_sync #(.STAGES(3)) sync_trk  (.clk(trk_clk_div),  .arst(trk_hold || requested[D_TRK]),   .rst(trk_rst));

  // A requested link reset also marks the side's lanes dead in the match
  // domain, as a hold from the guard does.
  logic hitl_req_match, hitr_req_match, hitl_down, hitr_down;

  reset_sync #(.STAGES(2)) sync_hitl_req (.clk(clk_match), .arst(requested[D_HITL]), .rst(hitl_req_match));
  reset_sync #(.STAGES(2)) sync_hitr_req (.clk(clk_match), .arst(requested[D_HITR]), .rst(hitr_req_match));

  assign hitl_down = hitl_hold || hitl_req_match;
  assign hitr_down = hitr_hold || hitr_req_match;

  // ---------------------------------------------------------------- main path

  logic [15:0]       bank_req_valid, bank_req_ready, bank_ret_valid, bank_ret_ready;
  bank_req_t [15:0]  bank_req;
  bank_ret_t [15:0]  bank_ret;
  logic [15:0]       lane_up;
  logic [15:0][15:0] lane_errors;
  logic [15:0][11:0] bank_complete;
  logic [15:0]       bank_complete_valid;
  logic [15:0]       bld_req_valid, bld_req_ready, bld_ret_valid, bld_ret_ready;
  bank_req_t [15:0]  bld_req;
  bank_ret_t [15:0]  bld_ret;
  logic              sent_valid;
  logic [59:0]       sent_frame;
  logic [16:0]       link_mask;
  logic [15:0]       bank_overflow, lane_code_error, lane_bad_frame, lane_loss;
  logic [15:0]       lane_words, lane_frames;
  logic              walk_we, offset_we, extrap_we;
  logic [1:0]        extrap_sel;
  logic [15:0]       table_addr;
  logic [12:0]       table_wdata, extrap_rdata;
  logic [7:0]        walk_rdata;
  logic [3:0]        offset_rdata;

  hit_path hits (
    .hitl_clk       (hitl_clk_div),
    .hitl_rst       (hitl_rst),
    .hitl_q         (hitl_q),
    .hitr_clk       (hitr_clk_div),
    .hitr_rst       (hitr_rst),
    .hitr_q         (hitr_q),
    .clk            (clk_match),
    .rst            (match_rst),
    .rst_early      (match_rst_early),
    .xing           (xing),
    .side_clock_ok  ({hitr_ok, hitl_ok}),
    .side_rst_match ({hitr_down, hitl_down}),
    .lane_up        (lane_up),
    .lane_errors    (lane_errors),
    .lane_mask      (link_mask[15:0]),
    .bank_overflow  (bank_overflow),
    .lane_code_error(lane_code_error),
    .lane_bad_frame (lane_bad_frame),
    .lane_loss      (lane_loss),
    .lane_words     (lane_words),
    .lane_frames    (lane_frames),
    .walk_we        (walk_we),
    .offset_we      (offset_we),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata[7:0]),
    .walk_rdata     (walk_rdata),
    .offset_rdata   (offset_rdata),
    .bank_complete       (bank_complete),
    .bank_complete_valid (bank_complete_valid),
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
  match_set_t  match_set;
  logic        radius_we, job_started;
  logic [1:0]  radius_class;
  logic [11:0] radius_value;

  match_core matching (
    .clk            (clk_match),
    .rst            (match_rst),
    .set            (match_set),
    .radius_we      (radius_we),
    .radius_class   (radius_class),
    .radius_value   (radius_value),
    .tab_we         (extrap_we),
    .tab_sel        (extrap_sel),
    .tab_addr       (table_addr[5:0]),
    .tab_wdata      (table_wdata),
    .tab_rdata      (extrap_rdata),
    .job_started    (job_started),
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
    .bld_req_valid  (bld_req_valid),
    .bld_req_ready  (bld_req_ready),
    .bld_req        (bld_req),
    .bld_ret_valid  (bld_ret_valid),
    .bld_ret_ready  (bld_ret_ready),
    .bld_ret        (bld_ret),
    .jobs_aborted   (jobs_aborted)
  );

  logic        trk_aligned;
  logic [15:0] trk_dropped, late_results, phase_changes;
  logic [2:0]  trk_lanes_locked;
  logic        trk_deskewed, track_stamped, sent_result, sent_timed_out;
  logic [4:0]  trk_level;
  logic [3:0]  trk_read_phase;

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
    .phase_changes (phase_changes),
    .trk_lanes_locked (trk_lanes_locked),
    .trk_deskewed     (trk_deskewed),
    .trk_level        (trk_level),
    .trk_read_phase   (trk_read_phase),
    .track_stamped    (track_stamped),
    .sent_result      (sent_result),
    .sent_timed_out   (sent_timed_out),
    .sent_valid       (sent_valid),
    .sent_frame       (sent_frame)
  );

  // ---------------------------------------------------------------- register bus

  // register requests and replies of the MAC
  logic        rq_valid, rq_busy, rp_valid, rp_done;
  logic [15:0] rq_seq;
  logic [7:0]  rq_op, rp_byte;
  logic [31:0] rq_addr, rq_data;
  logic [9:0]  rp_len, rp_addr;
  logic        eth_ack;
  logic [1:0]  eth_status;
  logic [31:0] eth_rdata;

  // one bus per domain, indexed by domain code
  logic [N_DOMAINS-1:0]       dom_clk, dom_rst, dom_stb, dom_we, dom_ack;
  logic [N_DOMAINS-1:0][15:0] dom_addr;
  logic [N_DOMAINS-1:0][31:0] dom_wdata, dom_rdata;
  logic [N_DOMAINS-1:0][1:0]  dom_status;
  logic                       eth_stb, eth_we;
  logic [15:0]                eth_addr;
  logic [31:0]                eth_wdata;
  logic                       stat_tick;

  assign dom_clk = {clk_aux, clk_eth_rx, clk_eth, trk_clk_div, hitr_clk_div, hitl_clk_div, clk_sram, out_clk,
                    clk_match};
  assign dom_rst = {aux_rst, eth_rx_rst, eth_rst, trk_rst, hitr_rst, hitl_rst, sram_rst, out_rst, match_rst};

  reg_master register_bus (
    .clk        (clk_eth),
    .rst        (eth_rst),
    .rq_valid   (rq_valid),
    .rq_seq     (rq_seq),
    .rq_op      (rq_op),
    .rq_addr    (rq_addr),
    .rq_data    (rq_data),
    .rq_busy    (rq_busy),
    .rp_valid   (rp_valid),
    .rp_len     (rp_len),
    .rp_addr    (rp_addr),
    .rp_byte    (rp_byte),
    .rp_done    (rp_done),
    .match_clk  (clk_match),
    .match_rst  (match_rst),
    .stat_tick  (stat_tick),
    .eth_stb    (eth_stb),
    .eth_we     (eth_we),
    .eth_addr   (eth_addr),
    .eth_wdata  (eth_wdata),
    .eth_ack    (eth_ack),
    .eth_status (eth_status),
    .eth_rdata  (eth_rdata),
    .dom_clk    (dom_clk),
    .dom_rst    (dom_rst),
    .dom_stb    (dom_stb),
    .dom_we     (dom_we),
    .dom_addr   (dom_addr),
    .dom_wdata  (dom_wdata),
    .dom_ack    (dom_ack),
    .dom_status (dom_status),
    .dom_rdata  (dom_rdata)
  );

  // Slaves of each domain. The match domain has two, the register block and
  // the event builder, and only the one that answers drives the data.
  logic        match_ack, out_ack, hitl_ack, hitr_ack, trk_ack, aux_ack, evb_ack, sram_ack, rx_ack;
  logic [1:0]  match_status, out_status, hitl_status, hitr_status, trk_status, aux_status;
  logic [1:0]  evb_status, sram_status, rx_status;
  logic [31:0] match_rdata, out_rdata, hitl_rdata, hitr_rdata, trk_rdata, aux_rdata;
  logic [31:0] evb_rdata, sram_rdata, rx_rdata;
  logic        both_ack;
  logic [1:0]  both_status;
  logic [31:0] both_rdata;

  assign both_ack    = match_ack || evb_ack;
  assign both_status = evb_ack ? evb_status : match_status;
  assign both_rdata  = evb_ack ? evb_rdata : match_rdata;

  assign dom_ack    = {aux_ack, rx_ack, 1'b0, trk_ack, hitr_ack, hitl_ack, sram_ack, out_ack, both_ack};
  assign dom_status = {aux_status, rx_status, 2'd0, trk_status, hitr_status, hitl_status, sram_status,
                       out_status, both_status};
  assign dom_rdata  = {aux_rdata, rx_rdata, 32'h0, trk_rdata, hitr_rdata, hitl_rdata, sram_rdata,
                       out_rdata, both_rdata};

  // match domain
  logic [7:0]  out_copy_mismatches, sram_copy_mismatches;
  logic        out_copy_valid, sram_copy_valid;
  logic [14:0] board_status;

  reg_gray_sync #(.WIDTH(8)) sync_out_copy (
    .src_clk   (out_clk),
    .src_count (|out_bx_mismatches[15:8] ? 8'hFF : out_bx_mismatches[7:0]),
    .dst_clk   (clk_match),
    .dst_count (out_copy_mismatches)
  );

  reg_gray_sync #(.WIDTH(8)) sync_sram_copy (
    .src_clk   (clk_sram),
    .src_count (|sram_bx_mismatches[15:8] ? 8'hFF : sram_bx_mismatches[7:0]),
    .dst_clk   (clk_match),
    .dst_count (sram_copy_mismatches)
  );

  assign out_copy_valid  = out_bx_valid;
  assign sram_copy_valid = sram_bx_valid;
  assign board_status    = {eth_rx_rst, eth_rst, trk_rst, hitr_rst, hitl_rst, sram_rst, out_rst, 1'b0,
                            sram_copy_valid, out_copy_valid, out_phase_ok, master_synced, !bx_lost, ul_lock,
                            ll_lock};

  reg_match_block match_registers (
    .clk                  (clk_match),
    .rst                  (match_rst),
    .lock_rst             (lock_rst),
    .bus_stb              (dom_stb[D_MATCH]),
    .bus_we               (dom_we[D_MATCH]),
    .bus_addr             (dom_addr[D_MATCH]),
    .bus_wdata            (dom_wdata[D_MATCH]),
    .reg_ack              (match_ack),
    .reg_status           (match_status),
    .reg_rdata            (match_rdata),
    .status_async         (board_status),
    .master_bx            (master_bx),
    .master_synced        (master_synced),
    .xing_last            (xing_last),
    .reload_toggle        (reload_toggle),
    .marker_mismatches    (marker_mismatches),
    .message_errors       (message_errors),
    .copy_mismatches      (copy_mismatches),
    .out_copy_mismatches  (out_copy_mismatches),
    .sram_copy_mismatches (sram_copy_mismatches),
    .accepts_good         (accepts_good),
    .accepts_bad_check    (accepts_bad_check),
    .accepts_late         (accepts_late),
    .accepts_duplicate    (accepts_duplicate),
    .cfg_max_lag          (cfg_max_lag),
    .cfg_half_width       (cfg_half_width),
    .cfg_dup_check        (cfg_dup_check),
    .stat_tick            (stat_tick),
    .lane_up              (lane_up),
    .clock_ok             ({trk_ok, hitr_ok, hitl_ok}),
    .clock_lost           (clock_lost),
    .trk_aligned_async    (trk_aligned),
    .bank_overflow        (bank_overflow),
    .lane_errors          (lane_errors),
    .realigns             ({trk_realigns, hitr_realigns, hitl_realigns}),
    .link_mask            (link_mask),
    .realign              (realign),
    .job_started          (job_started),
    .jobs_aborted         (jobs_aborted),
    .set                  (match_set),
    .radius_we            (radius_we),
    .radius_class         (radius_class),
    .radius_value         (radius_value),
    .walk_we              (walk_we),
    .offset_we            (offset_we),
    .extrap_we            (extrap_we),
    .extrap_sel           (extrap_sel),
    .table_addr           (table_addr),
    .table_wdata          (table_wdata),
    .walk_rdata           (walk_rdata),
    .offset_rdata         (offset_rdata),
    .extrap_rdata         (extrap_rdata)
  );

  // out domain
  logic [15:0] out_restarts_out;

  reg_gray_sync #(.WIDTH(16)) sync_restarts (
    .src_clk   (clk_match),
    .src_count (out_restarts),
    .dst_clk   (out_clk),
    .dst_count (out_restarts_out)
  );

  reg_out_block out_registers (
    .clk            (out_clk),
    .rst            (out_rst),
    .reg_stb        (dom_stb[D_OUT]),
    .reg_we         (dom_we[D_OUT]),
    .reg_addr       (dom_addr[D_OUT]),
    .reg_ack        (out_ack),
    .reg_status     (out_status),
    .reg_rdata      (out_rdata),
    .phase_changes  (phase_changes),
    .slots_dropped  (trk_dropped),
    .results_late   (late_results),
    .track_stamped  (track_stamped),
    .sent_result    (sent_result),
    .sent_timed_out (sent_timed_out),
    .out_bx         (out_bx),
    .phase_ok_async (out_phase_ok),
    .restarts       (out_restarts_out)
  );

  // link domains
  reg_link_block #(.SIDE(0)) hitl_registers (
    .clk        (hitl_clk_div),
    .rst        (hitl_rst),
    .reg_stb    (dom_stb[D_HITL]),
    .reg_we     (dom_we[D_HITL]),
    .reg_addr   (dom_addr[D_HITL]),
    .reg_ack    (hitl_ack),
    .reg_status (hitl_status),
    .reg_rdata  (hitl_rdata),
    .code_error (lane_code_error[7:0]),
    .bad_frame  (lane_bad_frame[7:0]),
    .loss       (lane_loss[7:0]),
    .words      (lane_words[7:0]),
    .frames     (lane_frames[7:0])
  );

  reg_link_block #(.SIDE(1)) hitr_registers (
    .clk        (hitr_clk_div),
    .rst        (hitr_rst),
    .reg_stb    (dom_stb[D_HITR]),
    .reg_we     (dom_we[D_HITR]),
    .reg_addr   (dom_addr[D_HITR]),
    .reg_ack    (hitr_ack),
    .reg_status (hitr_status),
    .reg_rdata  (hitr_rdata),
    .code_error (lane_code_error[15:8]),
    .bad_frame  (lane_bad_frame[15:8]),
    .loss       (lane_loss[15:8]),
    .words      (lane_words[15:8]),
    .frames     (lane_frames[15:8])
  );

  reg_trk_block trk_registers (
    .clk             (trk_clk_div),
    .reg_stb         (dom_stb[D_TRK]),
    .reg_we          (dom_we[D_TRK]),
    .reg_addr        (dom_addr[D_TRK]),
    .reg_ack         (trk_ack),
    .reg_status      (trk_status),
    .reg_rdata       (trk_rdata),
    .lanes_locked    (trk_lanes_locked),
    .deskewed        (trk_deskewed),
    .level           (trk_level),
    .read_phase_out  (trk_read_phase)
  );

  // aux domain
  reg_aux_block aux_registers (
    .clk           (clk_aux),
    .rst           (aux_rst),
    .reg_stb       (dom_stb[D_AUX]),
    .reg_we        (dom_we[D_AUX]),
    .reg_addr      (dom_addr[D_AUX]),
    .reg_wdata     (dom_wdata[D_AUX]),
    .reg_ack       (aux_ack),
    .reg_status    (aux_status),
    .reg_rdata     (aux_rdata),
    .reset_request (reset_request),
    .lock_losses   (lock_losses),
    .domain_rst    ({eth_rx_rst, eth_rst, trk_rst, hitr_rst, hitl_rst, sram_rst, out_rst, match_rst})
  );

  // ---------------------------------------------------------------- readout

  logic        rec_valid, rec_first, rec_last, rec_ready, rec_rst, rec_flush;
  logic [31:0] rec_data;

  evb_core builder (
    .clk                 (clk_match),
    .rst                 (match_rst),
    .bx_now              (builder_bx),
    .queue_bx            (queue_bx),
    .arrival_bx          (arrival_bx),
    .bx_valid            (match_bx_valid),
    .acc_start           (acc_start),
    .acc_bx              (acc_bx),
    .acc_lag             (acc_lag),
    .acc_end             (acc_end),
    .acc_ok              (acc_ok),
    .cfg_half_width      (cfg_half_width),
    .lane_up             (lane_up),
    .bank_complete       (bank_complete),
    .bank_complete_valid (bank_complete_valid),
    .bld_req_valid       (bld_req_valid),
    .bld_req_ready       (bld_req_ready),
    .bld_req             (bld_req),
    .bld_ret_valid       (bld_ret_valid),
    .bld_ret_ready       (bld_ret_ready),
    .bld_ret             (bld_ret),
    .out_clk             (out_clk),
    .out_rst             (out_rst),
    .sent_valid          (sent_valid),
    .sent_frame          (sent_frame),
    .sram_clk            (clk_sram),
    .sram_rst            (rec_rst),
    .rec_valid           (rec_valid),
    .rec_data            (rec_data),
    .rec_first           (rec_first),
    .rec_last            (rec_last),
    .rec_ready           (rec_ready),
    .rec_flush           (rec_flush),
    .reg_stb             (dom_stb[D_MATCH]),
    .reg_we              (dom_we[D_MATCH]),
    .reg_addr            (dom_addr[D_MATCH]),
    .reg_wdata           (dom_wdata[D_MATCH]),
    .reg_ack             (evb_ack),
    .reg_status          (evb_status),
    .reg_rdata           (evb_rdata)
  );

  logic        evt_valid, evt_last, evt_ready, ack_valid;
  logic [31:0] evt_data, ack_seq;
  logic [19:0] ack_ptr;

  sram_ctrl event_buffer (
    .clk_sram    (clk_sram),
    .sram_rst    (sram_rst),
    .clk_eth     (clk_eth),
    .eth_rst     (eth_rst),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .rec_first   (rec_first),
    .rec_last    (rec_last),
    .rec_ready   (rec_ready),
    .rec_rst     (rec_rst),
    .rec_flush   (rec_flush),
    .evt_valid   (evt_valid),
    .evt_data    (evt_data),
    .evt_last    (evt_last),
    .evt_ready   (evt_ready),
    .ack_valid   (ack_valid),
    .ack_seq     (ack_seq),
    .ack_ptr     (ack_ptr),
    .reg_stb     (dom_stb[D_SRAM]),
    .reg_we      (dom_we[D_SRAM]),
    .reg_addr    (dom_addr[D_SRAM]),
    .reg_wdata   (dom_wdata[D_SRAM]),
    .reg_ack     (sram_ack),
    .reg_status  (sram_status),
    .reg_rdata   (sram_rdata),
    .sram_clk    (sram_clk),
    .sram_addr   (sram_addr),
    .sram_dq     (sram_dq),
    .sram_ce_n   (sram_ce_n),
    .sram_we_n   (sram_we_n),
    .sram_adv_ld (sram_adv_ld),
    .sram_bw_n   (sram_bw_n)
  );

  logic mdio_out, mdio_oe, mdio_in;

  eth_core mac (
    .clk_eth       (clk_eth),
    .eth_rst       (eth_rst),
    .eth_rx_clk    (clk_eth_rx),
    .eth_rx_rst    (eth_rx_rst),
    .eth_txc       (eth_txc),
    .eth_txd       (eth_txd),
    .eth_tx_ctl    (eth_tx_ctl),
    .eth_rxd       (eth_rxd),
    .eth_rx_ctl    (eth_rx_ctl),
    .eth_mdc       (eth_mdc),
    .eth_mdio_out  (mdio_out),
    .eth_mdio_oe   (mdio_oe),
    .eth_mdio_in   (mdio_in),
    .reg_stb       (eth_stb),
    .reg_we        (eth_we),
    .reg_addr      (eth_addr),
    .reg_wdata     (eth_wdata),
    .reg_ack       (eth_ack),
    .reg_status    (eth_status),
    .reg_rdata     (eth_rdata),
    .rx_reg_stb    (dom_stb[D_ETH_RX]),
    .rx_reg_we     (dom_we[D_ETH_RX]),
    .rx_reg_addr   (dom_addr[D_ETH_RX]),
    .rx_reg_wdata  (dom_wdata[D_ETH_RX]),
    .rx_reg_ack    (rx_ack),
    .rx_reg_status (rx_status),
    .rx_reg_rdata  (rx_rdata),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_last      (evt_last),
    .evt_ready     (evt_ready),
    .ack_valid     (ack_valid),
    .ack_seq       (ack_seq),
    .ack_ptr       (ack_ptr),
    .rq_valid      (rq_valid),
    .rq_seq        (rq_seq),
    .rq_op         (rq_op),
    .rq_addr       (rq_addr),
    .rq_data       (rq_data),
    .rq_busy       (rq_busy),
    .rp_valid      (rp_valid),
    .rp_len        (rp_len),
    .rp_addr       (rp_addr),
    .rp_byte       (rp_byte),
    .rp_done       (rp_done)
  );

  BB mdio_buffer (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(eth_mdio));

endmodule
