// Hit path: sixteen lane receivers, their FIFOs into the match domain,
// clustering and the sixteen region banks. Left lanes feed regions 0 to 7 and
// right lanes regions 8 to 15.
module hit_path import trg_pkg::*; (
  input  logic                hitl_clk,
  input  logic                hitl_rst,
  input  logic [7:0][3:0]     hitl_q,
  input  logic                hitr_clk,
  input  logic                hitr_rst,
  input  logic [7:0][3:0]     hitr_q,
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_early,        // rst released one cycle sooner
  input  logic                xing,
  input  logic [1:0]          side_clock_ok,
  input  logic [1:0]          side_rst_match,
  output logic [15:0]         lane_up,
  output logic [15:0][15:0]   lane_errors,

  // register bus: lane mask, counter events, walk and offset tables
  input  logic [15:0]         lane_mask,
  output logic [15:0]         bank_overflow,
  output logic [15:0]         lane_code_error,    // link domains
  output logic [15:0]         lane_bad_frame,
  output logic [15:0]         lane_loss,
  output logic [15:0]         lane_words,
  output logic [15:0]         lane_frames,
  input  logic                walk_we,
  input  logic                offset_we,
  input  logic [15:0]         table_addr,
  input  logic [7:0]          table_wdata,
  output logic [7:0]          walk_rdata,
  output logic [3:0]          offset_rdata,

  output logic [15:0][11:0]   bank_complete,
  output logic [15:0]         bank_complete_valid,
  input  logic [15:0]         bank_req_valid,
  output logic [15:0]         bank_req_ready,
  input  bank_req_t [15:0]    bank_req,
  output logic [15:0]         bank_ret_valid,
  input  logic [15:0]         bank_ret_ready,
  output bank_ret_t [15:0]    bank_ret
);

  logic [1:0] side_dead;

  // table read back: walk from lane 0, which holds what every lane holds
  // Every lane registers its own offset read, so the multiplexer across the
  // die starts from registers. The value is ready three cycles after the
  // address, and the register block waits five.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][7:0] walk_each;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0][3:0] offset_each;
  logic [3:0]       table_lane;

  always_ff @(posedge clk) begin
    table_lane   <= table_addr[15:12];
    walk_rdata   <= walk_each[0];
    offset_rdata <= offset_each[table_lane];
  end

  assign side_dead = ~side_clock_ok | side_rst_match;

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    localparam int SIDE = lane / 8;

    logic        link_clk, link_rst;
    logic [3:0]  link_q;

    if (SIDE == 0) begin : g_left
      assign link_clk = hitl_clk;
      assign link_rst = hitl_rst;
      assign link_q   = hitl_q[lane % 8];
    end else begin : g_right
      assign link_clk = hitr_clk;
      assign link_rst = hitr_rst;
      assign link_q   = hitr_q[lane % 8];
    end

    // The receiver, clustering and the FIFO's read side take their own
    // copies of the resets, one flip-flop from the ports, so that no reset
    // net spans the die in front of their logic. Clustering and the FIFO's
    // read side leave reset together, one cycle after the port. The bank's
    // request port must be ready in the first cycle after the match reset,
    // so its copy is taken from the early reset and leaves reset exactly
    // with rst.
    // The FIFO takes its own copy of the early reset too, so that the match
    // reset's crossing into the link domain starts beside the FIFO and both
    // FIFO sides leave reset on the same edges as before. The side's link
    // reset stays as it comes, because the FIFO's write side must be ready
    // in the link domain's first cycle after that reset.
    logic lane_link_rst, cluster_rst, fifo_rd_rst, bank_rst, fifo_match_rst;

    reset_sync #(.STAGES(1)) link_reset (.clk(link_clk), .arst(link_rst), .rst(lane_link_rst));
    reset_sync #(.STAGES(1)) cluster_reset (.clk(clk), .arst(rst), .rst(cluster_rst));
    reset_sync #(.STAGES(1)) bank_reset (.clk(clk), .arst(rst_early), .rst(bank_rst));
    reset_sync #(.STAGES(1)) fifo_reset (.clk(clk), .arst(rst_early), .rst(fifo_match_rst));

    assign fifo_rd_rst = fifo_match_rst || side_rst_match[SIDE];

    // link domain
    // The receiver sees the FIFO full without the link reset, which holds
    // the receiver itself, so that the link reset does not enter its logic.
    // The port's own full flag is left for the top-level reset tests.
    logic        fifo_wr, fifo_stop;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        fifo_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [35:0] fifo_wr_data;
    logic        link_up, link_error, code_error, word_seen;
    logic        lane_dead, bank_dead;

    assign lane_dead = side_dead[SIDE] || lane_mask[lane];

    // The bank takes its own registered copy of the lane state, so that the
    // nets from the link guards and the mask, which cross the die, end in
    // one flip-flop beside the bank instead of in its command decoder.
    reg_copy #(.W(1)) dead_copy (.clk(clk), .d(lane_dead), .q(bank_dead));

    // The aligner flag and the FIFO fill counts are not needed here.
    /* verilator lint_off PINCONNECTEMPTY */
    hit_lane_rx receiver (
      .clk         (link_clk),
      .rst         (lane_link_rst),
      .q           (link_q),
      .fifo_wr     (fifo_wr),
      .fifo_data   (fifo_wr_data),
      .fifo_full   (fifo_stop),
      .up          (link_up),
      .aligned     (),
      .error_pulse (link_error),
      .code_error  (code_error),
      .word_seen   (word_seen)
    );

    // counter events of the lane, in the link domain
    logic good_frame, bad_frame, loss;

    always_ff @(posedge link_clk) begin
      good_frame <= fifo_wr && !fifo_full && fifo_wr_data[35:32] == {1'b0, hit_pkg::E_GOOD};
      bad_frame  <= fifo_wr && !fifo_full && fifo_wr_data[35:32] == {1'b0, hit_pkg::E_BAD};
      loss       <= fifo_wr && !fifo_full && fifo_wr_data[35:32] == {1'b0, hit_pkg::E_LOSS};
    end

    // Every event is registered once more on its way to the register
    // blocks, whose counters are placed far from the lane. The first
    // register stays beside the receiver and the long net starts at the
    // second, so it no longer pulls receiver logic toward the counters.
    reg_copy #(.W(5)) event_copy (
      .clk (link_clk),
      .d   ({code_error, word_seen, good_frame, bad_frame, loss}),
      .q   ({lane_code_error[lane], lane_words[lane], lane_frames[lane], lane_bad_frame[lane], lane_loss[lane]})
    );

    // lane FIFO, one block RAM
    logic        fifo_valid, fifo_pop;
    logic [35:0] fifo_rd_data;

    async_fifo #(.WIDTH(36), .DEPTH_LOG2(9)) fifo (
      .wr_clk   (link_clk),
      .wr_rst   (link_rst),
      .wr_en    (fifo_wr),
      .wr_data  (fifo_wr_data),
      .wr_full  (fifo_full),
      .wr_stop  (fifo_stop),
      .wr_count (),
      .rd_clk   (clk),
      .rd_rst   (fifo_rd_rst),
      .rd_en    (fifo_pop),
      .rd_data  (fifo_rd_data),
      .rd_valid (fifo_valid),
      .rd_count ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // status into the match domain
    logic up_match, error_match;

    cdc_sync #(.WIDTH(1), .STAGES(2)) sync_up (.clk(clk), .d(link_up), .q(up_match));

    cdc_pulse sync_error (
      .src_clk   (link_clk),
      .src_rst   (lane_link_rst),
      .src_pulse (link_error),
      .dst_clk   (clk),
      .dst_rst   (cluster_rst),
      .dst_pulse (error_match)
    );

    // clustering
    // The offset table's port is registered at each lane, because the
    // register block's address and data reach all sixteen blocks across the
    // die. A read-back is then ready four cycles after its address.
    logic                cmd_valid, cmd_ready;
    hit_pkg::bank_cmd_t  cmd;
    logic                lane_offset_we;
    logic [11:0]         lane_offset_addr;
    logic [3:0]          lane_offset_data;

    reg_copy #(.W(17)) table_copy (
      .clk (clk),
      .d   ({offset_we && table_addr[15:12] == 4'(lane), table_addr[11:0], table_wdata[3:0]}),
      .q   ({lane_offset_we, lane_offset_addr, lane_offset_data})
    );

    hit_cluster #(.REGION(lane)) cluster (
      .clk         (clk),
      .rst         (cluster_rst),
      .fifo_valid  (fifo_valid),
      .fifo_data   (fifo_rd_data),
      .fifo_pop    (fifo_pop),
      .walk_we      (walk_we),
      .walk_addr    (table_addr[3:0]),
      .walk_data    (table_wdata),
      .walk_rdata   (walk_each[lane]),
      .offset_we    (lane_offset_we),
      .offset_addr  (lane_offset_addr),
      .offset_data  (lane_offset_data),
      .offset_rdata (offset_each[lane]),
      .cmd_valid   (cmd_valid),
      .cmd         (cmd),
      .cmd_ready   (cmd_ready)
    );

    // The skid gives clustering a registered ready, so that the bank's
    // write hold does not reach clustering's pipeline enables in the same
    // cycle. A command still reaches the bank in the cycle it is offered.
    logic                bank_cmd_valid, bank_cmd_ready;
    hit_pkg::bank_cmd_t  bank_cmd;

    hit_skid #(.W($bits(hit_pkg::bank_cmd_t))) cmd_skid (
      .clk       (clk),
      .rst       (cluster_rst),
      .in_valid  (cmd_valid),
      .in_ready  (cmd_ready),
      .in_data   (cmd),
      .out_valid (bank_cmd_valid),
      .out_ready (bank_cmd_ready),
      .out_data  (bank_cmd)
    );

    // region bank
    logic overflow;

    assign bank_overflow[lane] = overflow;

    hit_bank bank (
      .clk            (clk),
      .rst            (bank_rst),
      .xing           (xing),
      .lane_dead      (bank_dead),
      .cmd_valid      (bank_cmd_valid),
      .cmd            (bank_cmd),
      .cmd_ready      (bank_cmd_ready),
      .overflow_pulse (overflow),
      .complete_bx    (bank_complete[lane]),
      .complete_valid (bank_complete_valid[lane]),
      .req_valid      (bank_req_valid[lane]),
      .req_ready      (bank_req_ready[lane]),
      .req            (bank_req[lane]),
      .ret_valid      (bank_ret_valid[lane]),
      .ret_ready      (bank_ret_ready[lane]),
      .ret            (bank_ret[lane])
    );

    // The mask follows the lane only at crossing boundaries.
    always_ff @(posedge clk) begin
      if (cluster_rst) lane_up[lane] <= 1'b0;
      else if (xing)   lane_up[lane] <= up_match && !lane_dead;
    end

    // link errors and dropped clusters, saturating
    // At most two events come in a cycle, so the sum carries out of the top
    // only from FFFE or FFFF. There the upper bits are all ones already and
    // hold, and bit 0 is set, so the carry itself is the only test needed.
    logic [1:0]  events;
    logic        errors_carry;
    logic [15:0] errors_sum;

    assign events                     = 2'(error_match) + 2'(overflow);
    assign {errors_carry, errors_sum} = {1'b0, lane_errors[lane]} + 17'(events);

    always_ff @(posedge clk) begin
      if (cluster_rst) begin
        lane_errors[lane] <= 16'h0;
      end else begin
        if (!errors_carry) lane_errors[lane][15:1] <= errors_sum[15:1];
        lane_errors[lane][0] <= errors_sum[0] || errors_carry;
      end
    end
  end

endmodule
