// Hands each extrapolated job to the lowest idle engine, one job a cycle at most
module match_dispatch import trg_pkg::*, match_pkg::*; (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  match_job_t           in_job,
  input  logic [N_ENGINES-1:0] idle,
  output logic [N_ENGINES-1:0] start,
  output match_job_t           job
);

  logic [N_ENGINES-1:0] free;
  logic [N_ENGINES-1:0] pick;

  // an engine started last cycle still shows idle for one cycle
  assign free = idle & ~start;
  assign pick = free & (~free + N_ENGINES'(1));

  always_ff @(posedge clk) begin
    start <= (rst || !in_valid) ? '0 : pick;
    job   <= in_job;
  end

endmodule
