// Matching path of the match clock domain: extrapolator, dispatcher, eight
// engines and the crossbar to the sixteen region banks. A job is taken only
// when an engine is sure to be free by the time it leaves the extrapolator,
// so the extrapolator never stalls. Every job either gives exactly one result
// within the engine budget of its acceptance or is aborted and counted.
module match_core import trg_pkg::*, match_pkg::*; (
  input  logic                clk,
  input  logic                rst,

  // register bus: settings, residual windows, extrapolator tables
  input  match_set_t          set,
  input  logic                radius_we,
  input  logic [1:0]          radius_class,
  input  logic [11:0]         radius_value,
  input  logic                tab_we,
  input  logic [1:0]          tab_sel,
  input  logic [5:0]          tab_addr,
  input  logic [12:0]         tab_wdata,
  output logic [12:0]         tab_rdata,
  output logic                job_started,

  input  logic                job_valid,
  output logic                job_ready,
  input  trk_job_t            job,
  output logic                res_valid,
  output result_t             res,
  output logic [15:0]         bank_req_valid,
  input  logic [15:0]         bank_req_ready,
  output bank_req_t [15:0]    bank_req,
  input  logic [15:0]         bank_ret_valid,
  output logic [15:0]         bank_ret_ready,
  input  bank_ret_t [15:0]    bank_ret,
  input  logic [15:0]         bld_req_valid = '0,
  output logic [15:0]         bld_req_ready,
  input  bank_req_t [15:0]    bld_req = '0,
  output logic [15:0]         bld_ret_valid,
  input  logic [15:0]         bld_ret_ready = '1,
  output bank_ret_t [15:0]    bld_ret,
  output logic [31:0]         jobs_aborted
);

  // Reset copies. The job port, the cycle count and the extrapolator stay on
  // the port reset, so that a job is taken in the first cycle after the reset
  // ends. The dispatcher, the engines and the crossbar, which a job reaches
  // at least six cycles later, take copies one flip-flop from the port, and
  // the crossbar makes its own.
  logic                 dispatch_rst;
  logic [N_ENGINES-1:0] engine_rst;

  reset_sync #(.STAGES(1)) dispatch_reset (.clk, .arst(rst), .rst(dispatch_rst));

  // residual windows of the default weights and cut
  function automatic logic [3:0][11:0] default_radii();
    logic [3:0][11:0] radii;
    for (int w = 0; w < 4; w++) radii[w] = cut_radius(wgt_default(2'(w)), 12'(RCUT));
    return radii;
  endfunction

  localparam logic [3:0][11:0] RADIUS_DEFAULT = default_radii();

  // The register block loads the window of each class by the same search
  // from the weight and cut it is given.
  logic [3:0][11:0] radius;

  match_radius #(.INIT(RADIUS_DEFAULT)) radii (
    .clk, .wr_en(radius_we), .wr_class(radius_class), .wr_radius(radius_value), .radius);

  eng_cfg_t engine_cfg;

  assign engine_cfg = '{
    radius:   radius,
    vote_min: set.vote_min,
    t0:       set.t0,
    slow_k1:  set.slow_k1,
    slow_k2:  set.slow_k2,
    budget:   set.budget
  };

  // The port reset clears the job port's registers asynchronously, so that
  // it reaches them on their reset pins and not through their logic. They
  // leave reset in the same cycle as a synchronous reset would.

  // cycle count for job ages
  logic [STAMP_W-1:0] now;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) now <= '0;
    else     now <= now + 1'b1;
  end

  // engine reservations
  logic [3:0]           credits;
  logic                 accept;
  logic [N_ENGINES-1:0] engine_abort;
  logic [N_ENGINES-1:0] res_take;
  logic [3:0]           freed;

  assign job_ready = !rst && credits != 0;
  assign accept    = job_valid && job_ready;

  always_comb begin
    freed = '0;
    for (int e = 0; e < N_ENGINES; e++) freed += 4'(engine_abort[e]) + 4'(res_take[e]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) credits <= 4'(N_ENGINES);
    else     credits <= credits - 4'(accept) + freed;
  end

  // extrapolator
  logic       ext_valid;
  match_job_t ext_job;

  match_extrap extrap (
    .clk, .rst,
    .in_valid(accept), .in_job(job), .in_stamp(now),
    .out_valid(ext_valid), .out_job(ext_job),
    .ku(set.ku), .hwv(set.hwv), .hwa(set.hwa), .t0(set.t0),
    .tab_wr_en(tab_we), .tab_wr_sel(tab_sel), .tab_wr_addr(tab_addr), .tab_wr_data(tab_wdata),
    .tab_rd_data(tab_rdata));

  // dispatcher
  logic [N_ENGINES-1:0] engine_idle;
  logic [N_ENGINES-1:0] engine_start;
  match_job_t           dispatched;

  logic                 post_valid;
  logic [2:0]           post_engine;
  logic [N_REGIONS-1:0] post_regions;
  logic [14:0]          post_entry;

  match_dispatch dispatch (
    .clk, .rst(dispatch_rst),
    .in_valid(ext_valid), .in_job(ext_job), .idle(engine_idle),
    .start(engine_start), .job(dispatched),
    .post_valid, .post_engine, .post_regions, .post_entry);

  // engines
  logic [N_ENGINES-1:0]                 req_load, req_clear;
  logic [N_ENGINES-1:0][N_REGIONS-1:0]  req_regions;
  logic [N_ENGINES-1:0][11:0]           req_bx;
  logic [N_ENGINES-1:0][2:0]            req_gen;
  logic [N_ENGINES-1:0]                 beat_valid;
  eng_beat_t [N_ENGINES-1:0]            beat;
  logic [N_ENGINES-1:0]                 res_want, res_offer;
  result_t [N_ENGINES-1:0]              res_data;

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    reset_sync #(.STAGES(1)) engine_reset (.clk, .arst(rst), .rst(engine_rst[e]));

    match_engine engine (
      .clk, .rst(engine_rst[e]), .cfg(engine_cfg), .now,
      .start(engine_start[e]), .job(dispatched), .idle(engine_idle[e]),
      .req_load(req_load[e]), .req_clear(req_clear[e]), .req_regions(req_regions[e]),
      .req_bx(req_bx[e]), .req_gen(req_gen[e]),
      .beat_valid(beat_valid[e]), .beat(beat[e]),
      .res_want(res_want[e]), .res_offer(res_offer[e]), .res_take(res_take[e]),
      .res_data(res_data[e]),
      .aborted(engine_abort[e]));
  end

  // crossbar, with the event builder's port
  match_xbar xbar (
    .clk, .rst, .builder_gap(set.builder_gap),
    .eng_load(req_load), .eng_clear(req_clear),
    .eng_post_valid(post_valid), .eng_post_engine(post_engine),
    .eng_post_regions(post_regions), .eng_post_entry(post_entry),
    .eng_beat_valid(beat_valid), .eng_beat(beat),
    .bld_req_valid, .bld_req_ready, .bld_req,
    .bld_ret_valid, .bld_ret_ready, .bld_ret,
    .bank_req_valid, .bank_req_ready, .bank_req,
    .bank_ret_valid, .bank_ret_ready, .bank_ret);

  // The dispatcher's post must carry the started engine's own request.
`ifndef SYNTHESIS
  always @(posedge clk)
    if (!dispatch_rst && post_valid && (post_regions != req_regions[post_engine]
        || post_entry != {req_bx[post_engine], req_gen[post_engine]}))
      $error("request post differs from engine %0d's request", post_engine);
`endif

  // results, one a cycle
  // The grant is registered, because the engines are spread over the die.
  // An engine asks one cycle before its result is ready and is taken in the
  // next cycle if it still offers then; the engine granted in this cycle is
  // left out of the next grant.
  logic [N_ENGINES-1:0] res_grant, res_granted;

  match_rr #(.N(N_ENGINES)) result_arb (
    .clk, .rst, .req(res_want & ~res_granted), .advance(1'b1), .winner(res_grant),
    .grant(res_grant));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) res_granted <= '0;
    else     res_granted <= res_grant;
  end

  assign res_take = res_granted & res_offer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) res_valid <= 1'b0;
    else     res_valid <= |res_take;
  end

  // The result is selected by the registered grant alone, so that the
  // engines' offers, which come from across the die, only reach res_valid.
  // res changes in cycles without a result too, where nothing reads it.
  always_ff @(posedge clk) begin
    for (int e = 0; e < N_ENGINES; e++)
      if (res_granted[e]) res <= res_data[e];
  end

  always_ff @(posedge clk) job_started <= !rst && |engine_start;

  // aborted jobs
  // The engines' flags are registered and counted a cycle later, and the
  // sum saturates on its carry, because the flags come from across the die.
  logic [N_ENGINES-1:0] abort_seen;
  logic [3:0]           aborts_now;
  logic [32:0]          aborted_sum;

  always_ff @(posedge clk) begin
    abort_seen <= rst ? '0 : engine_abort;
    aborts_now <= rst ? '0 : 4'($countones(abort_seen));
  end

  assign aborted_sum = {1'b0, jobs_aborted} + 33'(aborts_now);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                  jobs_aborted <= '0;
    else if (aborted_sum[32]) jobs_aborted <= '1;
    else                      jobs_aborted <= aborted_sum[31:0];
  end

endmodule
