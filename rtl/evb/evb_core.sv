// Event builder in the match domain. Accepts are queued as their crossing is
// decoded, their windows are read from the sixteen banks through the
// crossbar's builder port into one return FIFO per bank, and records are
// assembled from those FIFOs and the primitive log into the dual-clock record
// buffer that the SRAM controller drains.
module evb_core import trg_pkg::*; #(
  parameter int TRACK_WAIT = 155,     // crossings from x+h until the window's last primitive is logged
  parameter int FORCE_AGE  = 224      // age of x-h at which a window is read whatever its lanes say
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [11:0]          bx_now,
  input  logic [11:0]          queue_bx,   // the same count, from a copy of its own
  input  logic [11:0]          arrival_bx, // and another for the queue's arrival wait
  input  logic                 bx_valid,

  input  logic                 acc_start,
  input  logic [11:0]          acc_bx,
  input  logic [7:0]           acc_lag,
  input  logic                 acc_end,
  input  logic                 acc_ok,
  input  logic [3:0]           cfg_half_width,
  input  logic [15:0]          lane_up,
  input  logic [15:0][11:0]    bank_complete,
  input  logic [15:0]          bank_complete_valid,

  output logic [15:0]          bld_req_valid,
  input  logic [15:0]          bld_req_ready,
  output bank_req_t [15:0]     bld_req,
  input  logic [15:0]          bld_ret_valid,
  output logic [15:0]          bld_ret_ready,
  input  bank_ret_t [15:0]     bld_ret,

  input  logic                 out_clk,
  input  logic                 out_rst,
  input  logic                 sent_valid,
  input  logic [59:0]          sent_frame,

  input  logic                 sram_clk,
  input  logic                 sram_rst,
  output logic                 rec_valid,
  output logic [31:0]          rec_data,
  output logic                 rec_first,
  output logic                 rec_last,
  input  logic                 rec_ready,
  output logic                 rec_flush,

  input  logic                 reg_stb,
  input  logic                 reg_we,
  input  logic [15:0]          reg_addr,
  input  logic [31:0]          reg_wdata,
  output logic                 reg_ack,
  output logic [1:0]           reg_status,
  output logic [31:0]          reg_rdata
);

  // h is at most 7. ACCEPT_RULES sits across the die, so the width is
  // registered here and reaches an accept a cycle after it is written. The
  // host's write has no timing relation to the accept messages, and each
  // record takes its window and its h field from the same register, so the
  // lag cannot be seen in the records.
  logic [2:0] half_width;

  always_ff @(posedge clk) half_width <= cfg_half_width[3] ? 3'd7 : cfg_half_width[2:0];

  // queue
  logic              offer_valid, take;
  logic [3:0]        offer_slot;
  logic [11:0]       offer_oldest, offer_newest;
  logic [2:0]        offer_h;
  logic              release_slot;
  logic [3:0]        release_index;
  logic [3:0]        read_slot;
  logic [11:0]       read_bx;
  logic [2:0]        read_h;
  logic [7:0]        read_lag;
  logic [15:0]       read_masked;
  logic [31:0]       read_event;
  logic [15:0]       slot_checked, slot_ok;
  logic              abandoned, queue_full;
  logic [4:0]        high_water;

  evb_queue #(.TRACK_WAIT(TRACK_WAIT), .FORCE_AGE(FORCE_AGE)) queue (
    .clk, .rst, .bx_now(queue_bx), .arrival_bx, .bx_valid, .half_width,
    .acc_start, .acc_bx, .acc_lag, .acc_end, .acc_ok,
    .lane_up, .bank_complete, .bank_complete_valid,
    .offer_valid, .offer_slot, .offer_oldest, .offer_newest, .offer_h, .take,
    .release_slot, .release_index,
    .read_slot, .read_bx, .read_h, .read_lag, .read_masked, .read_event, .slot_checked, .slot_ok,
    .abandoned, .queue_full, .high_water);

  // order of the records, as their reads were issued
  logic [3:0] order [16];
  logic [3:0] order_write, order_read;
  logic [4:0] order_count;
  logic       order_pop;

  always_ff @(posedge clk) begin
    if (take) order[order_write] <= offer_slot;
    if (rst) begin
      order_write <= '0;
      order_read  <= '0;
      order_count <= '0;
    end else begin
      if (take)      order_write <= order_write + 4'd1;
      if (order_pop) order_read  <= order_read + 4'd1;
      order_count <= order_count + 5'(take) - 5'(order_pop);
    end
  end

  // bank reads and return FIFOs
  logic [15:0]       push, pop, head_valid, next_valid;
  logic [15:0][33:0] push_data, head_data, next_data;
  logic [15:0]       room;

  logic [11:0]       log_written, mark;
  logic              mark_read;
  logic [7:0]        mark_crossing;
  logic [3:0]        range_slot;
  logic [11:0]       range_first, range_end;
  logic              range_lost;

  evb_reader #(.TRACK_WAIT(TRACK_WAIT)) reader (
    .clk, .rst, .bx_now,
    .offer_valid, .offer_slot, .offer_oldest, .offer_newest, .offer_h, .take,
    .bld_req_valid, .bld_req_ready, .bld_req, .bld_ret_valid, .bld_ret_ready, .bld_ret,
    .push, .push_data, .room,
    .log_written, .mark_read, .mark_crossing, .mark, .range_slot, .range_first, .range_end, .range_lost);

  for (genvar b = 0; b < 16; b++) begin : g_fifo
    evb_bank_fifo #(.WIDTH(34)) fifo (
      .clk, .rst,
      .push(push[b]), .push_data(push_data[b]),
      .pop(pop[b]), .head_valid(head_valid[b]), .head_data(head_data[b]),
      .next_valid(next_valid[b]), .next_data(next_data[b]),
      .room(room[b]));
  end

  // primitive log
  logic [7:0]  log_addr;
  logic        log_read;
  logic [59:0] log_data;

  evb_prim_log prim_log (
    .out_clk, .out_rst, .sent_valid, .sent_frame,
    .clk, .rst, .bx_now, .written(log_written),
    .mark_read, .mark_crossing, .mark,
    .read(log_read), .read_addr(log_addr), .read_data(log_data));

  // assembly
  logic        buffer_write, buffer_commit;
  logic [9:0]  buffer_addr;
  logic [33:0] buffer_data;
  logic [10:0] buffer_end, buffer_base, buffer_space;
  logic        buffer_ready;
  logic        built, reused, truncated, too_long, dropped_full, log_overflow;

  evb_assemble assemble (
    .clk, .rst,
    .order_valid(order_count != 0), .order_slot(order[order_read]), .order_pop,
    .read_slot, .read_bx, .read_h, .read_lag, .read_masked, .read_event, .slot_checked, .slot_ok,
    .release_slot, .release_index,
    .head_valid, .head_data, .next_valid, .next_data, .pop,
    .range_slot, .range_first, .range_end, .range_lost, .log_written, .log_read, .log_addr, .log_data,
    .buffer_base, .buffer_space, .buffer_ready, .buffer_write, .buffer_addr, .buffer_data,
    .buffer_commit, .buffer_end,
    .built, .reused_pulse(reused), .truncated_pulse(truncated), .too_long_pulse(too_long),
    .dropped_full, .log_overflow_pulse(log_overflow));

  evb_record_buffer record_buffer (
    .clk, .rst,
    .write(buffer_write), .write_addr(buffer_addr), .write_data(buffer_data),
    .commit(buffer_commit), .commit_end(buffer_end), .base(buffer_base), .space(buffer_space),
    .ready(buffer_ready),
    .sram_clk, .sram_rst, .rec_valid, .rec_data, .rec_first, .rec_last, .rec_ready, .rec_flush);

  // registers
  evb_regs regs (
    .clk, .rst,
    .reg_stb, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_status, .reg_rdata,
    .built, .reused, .abandoned, .truncated, .too_long, .dropped_full,
    .high_water, .log_overflow, .queue_full);

endmodule
