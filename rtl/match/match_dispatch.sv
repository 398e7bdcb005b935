// Hands each extrapolated job to the lowest idle engine, one job a cycle at
// most. The crossbar's request post (engine, regions, crossing and
// generation of the job just started) leaves from registers here, because
// the engines sit far from the banks on the die. We keep each engine's job
// generation as the engine does: it steps at every start. What is kept is
// the generation the next start will have, so no adder follows the pick
// (the engines' idle flags through the pick and an adder into the post had
// missed the match clock on two seeds of the forty-first run).
module match_dispatch import trg_pkg::*, match_pkg::*; (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  match_job_t           in_job,
  input  logic [N_ENGINES-1:0] idle,
  output logic [N_ENGINES-1:0] start,
  output match_job_t           job,

  // request post
  output logic                 post_valid,
  output logic [2:0]           post_engine,
  output logic [N_REGIONS-1:0] post_regions,
  output logic [14:0]          post_entry
);

  logic [N_ENGINES-1:0]      free;
  logic [N_ENGINES-1:0]      pick;
  logic [N_ENGINES-1:0][2:0] gen_next;
  logic [2:0]                pick_engine;
  logic [2:0]                pick_gen;

  // an engine started last cycle still shows idle for one cycle
  assign free = idle & ~start;
  assign pick = free & (~free + N_ENGINES'(1));

  always_comb begin
    pick_engine = '0;
    pick_gen    = '0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (pick[e]) begin
        pick_engine = pick_engine | 3'(e);
        pick_gen    = pick_gen | gen_next[e];
      end
    end
  end

  // The engines' copy of the job's regions and the crossbar's post are two
  // kept registers, each placed towards its own loads; as one register its
  // flip-flops sat by the crossbar and reached the engines across the die.
  match_job_t                job_rest;
  logic [N_REGIONS-1:0]      job_regions;

  reg_copy #(.W(N_REGIONS)) engine_regions (.clk(clk), .d(in_job.regions), .q(job_regions));
  reg_copy #(.W(N_REGIONS)) post_regions_copy (.clk(clk), .d(in_job.regions), .q(post_regions));

  always_comb begin
    job         = job_rest;
    job.regions = job_regions;
  end

  always_ff @(posedge clk) begin
    start    <= (rst || !in_valid) ? '0 : pick;
    job_rest <= in_job;

    post_valid   <= !rst && in_valid && |pick;
    post_engine  <= pick_engine;
    post_entry   <= {in_job.bx, pick_gen};

    for (int e = 0; e < N_ENGINES; e++) begin
      if (rst)           gen_next[e] <= 3'd1;
      else if (start[e]) gen_next[e] <= gen_next[e] + 3'd1;
    end
  end

endmodule
