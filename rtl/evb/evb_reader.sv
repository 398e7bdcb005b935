// Bank reads of the event builder. The reader takes one accept at a time and
// asks every bank for each crossing of its window, oldest first, with the
// sixteen banks running independently. A request goes out only while the
// bank's return FIFO has room for every answer that can still be on its way,
// so returns are never held up and the banks stay free for the engines. Each
// header is checked on arrival against the reuse horizon of its crossing.
module evb_reader import trg_pkg::*; #(
  parameter int REUSE_AGE  = 260,    // a header arriving this many crossings after its crossing is late
  parameter int TRACK_WAIT = 155
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [11:0]          bx_now,

  input  logic                 offer_valid,
  input  logic [3:0]           offer_slot,
  input  logic [11:0]          offer_oldest,
  input  logic [11:0]          offer_newest,
  input  logic [2:0]           offer_h,
  output logic                 take,

  output logic [15:0]          bld_req_valid,
  input  logic [15:0]          bld_req_ready,
  output bank_req_t [15:0]     bld_req,
  input  logic [15:0]          bld_ret_valid,
  output logic [15:0]          bld_ret_ready,
  input  bank_ret_t [15:0]     bld_ret,

  output logic [15:0]          push,
  output logic [15:0][33:0]    push_data,   // last, empty header, late, header, packed beat
  input  logic [15:0]          room,

  input  logic [11:0]          log_written,
  output logic                 mark_read,
  output logic [7:0]           mark_crossing,
  input  logic [11:0]          mark,
  input  logic [3:0]           range_slot,
  output logic [11:0]          range_first,
  output logic [11:0]          range_end,
  output logic                 range_lost
);

  // At most five builder requests of a bank are past the reader at a time
  // (the crossbar's grant register and two-entry slice, the bank's held
  // request and the one it answers), 45 beats at most, and one beat may sit
  // in the push register. The room flag is a cycle old, which allows one
  // request more. Room is therefore a level of at most 448 (512 - 64),
  // which each return FIFO flags.
  logic              active;
  logic [3:0]        last_step;
  // A bank is busy from the take until its last request is issued. The flag
  // is kept in this sense so that its data input is the take itself: kept
  // as done, its data input was the take inverted, one LUT that synthesis
  // shared among the sixteen banks, and on the committed seed of the
  // forty-fourth run that LUT sat 6.55 ns from a far bank's flag (match
  // clock, -0.137 ns).
  logic [15:0]       busy;
  logic [15:0][3:0]  step;

  // send range of the window in the primitive log: from the first entry
  // logged in crossing x-h+32 to the last one logged before x+h+TRACK_WAIT,
  // or to the newest entry if that crossing has not come yet
  logic [1:0]  lookup;
  logic [3:0]  slot;
  logic [11:0] send_first, send_end;
  logic [3:0]  first_high;
  logic [11:0] end_age;

  // The reader is free to take while it is neither active nor looking up.
  // That is held in a register, so the take is one LUT of two registers and
  // drives the banks' busy, step and request registers over one net (the
  // take from the reader state had gone through the queue's logic into a
  // 6.1 ns net to the far banks' flags). A simulation check compares
  // the flag with the state.
  logic        free;
  logic        free_next;

  assign take          = offer_valid && free;
  assign free_next     = (!active || busy == '0) && (lookup == 2'd0 || lookup == 2'd3);
  assign first_high    = 4'((bx_now - send_first) >> 8);
  assign end_age       = bx_now - send_end;
  assign mark_read     = lookup != 2'd0;
  assign mark_crossing = (lookup == 2'd1) ? send_first[7:0] : send_end[7:0];

  // The job's fields and the banks' steps load on a take alone, without the
  // reset, because the match reset reaches the reader over a long net and
  // the steps sit at sixteen places on the die. Loads during a reset do no
  // harm, since the reader is idle and every bank done when it ends.
  always_ff @(posedge clk) begin
    if (take) begin
      slot       <= offer_slot;
      send_first <= offer_oldest + 12'(PRIM_LATENCY);
      send_end   <= offer_newest + 12'(TRACK_WAIT);
      last_step  <= {offer_h, 1'b0};
    end

    if (rst)       free <= 1'b1;
    else if (take) free <= 1'b0;
    else           free <= free_next;

    if (rst) begin
      active <= 1'b0;
      lookup <= 2'd0;
    end else if (take) begin
      active     <= 1'b1;
      lookup     <= 2'd1;
    end else begin
      if (busy == '0) active <= 1'b0;
      case (lookup)
        2'd1:    lookup <= 2'd2;
        2'd2:    lookup <= 2'd3;
        2'd3:    lookup <= 2'd0;
        default: ;
      endcase
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && free !== (!active && lookup == 2'd0))
      $error("reader: free flag differs from the reader state");
`endif

  // send ranges by slot, read by the assembly
  // The marks come straight from a block RAM output, so each end is judged
  // into a register and written to its slot a cycle later. The stop is
  // written in the cycle of the next take at the earliest, still to the
  // slot of the last one.
  logic [12:0] range_start [16];
  logic [11:0] range_stop [16];
  logic [12:0] found_start;
  logic [11:0] found_stop;
  logic        stop_due;

  always_ff @(posedge clk) begin
    if (lookup == 2'd2) found_start <= {first_high != 4'd0, mark};
    if (lookup == 2'd3) begin
      range_start[slot] <= found_start;
      found_stop        <= (end_age[11:8] == 4'd0 && end_age[7:0] != 8'd0) ? mark : log_written;
    end
    stop_due <= lookup == 2'd3;
    if (stop_due) range_stop[slot] <= found_stop;
  end

  assign {range_lost, range_first} = range_start[range_slot];
  assign range_end                 = range_stop[range_slot];

  // A header is late when it arrives REUSE_AGE to 2047 crossings after its
  // crossing. The count less REUSE_AGE is formed once, so each bank needs
  // one subtraction and a check of its result against 2047 - REUSE_AGE.
  localparam logic [10:0] LATE_SPAN = 11'(2047 - REUSE_AGE);

  logic [11:0] late_limit;

  assign late_limit = bx_now - 12'(REUSE_AGE);

  for (genvar b = 0; b < 16; b++) begin : g_bank
    logic        issue;
    logic        head;
    logic [11:0] late_age;
    logic [35:28] count_flags;
    logic [11:0] request_bx;

    // The crossing asked for steps with the request, so no adder drives the
    // long nets to the crossbar. A bank is only busy while the reader
    // is active, so the flag alone gates the request.
    assign bld_req_valid[b] = busy[b] && room[b];

`ifndef SYNTHESIS
    always @(posedge clk)
      if (rst === 1'b0 && busy[b] && !active) $error("reader: bank %0d requests while the reader is idle", b);
`endif
    assign bld_req[b].bx    = request_bx;
    assign bld_req[b].tag   = {4'h0, step[b]};
    assign issue            = bld_req_valid[b] && bld_req_ready[b];
    assign bld_ret_ready[b] = 1'b1;

    always_ff @(posedge clk) begin
      if (take) begin
        step[b]    <= '0;
        request_bx <= offer_oldest;
      end else if (issue) begin
        step[b]    <= step[b] + 4'd1;
        request_bx <= request_bx + 12'd1;
      end

      if (rst)                                busy[b] <= 1'b0;
      else if (take)                          busy[b] <= 1'b1;
      else if (issue && step[b] == last_step) busy[b] <= 1'b0;
    end

`ifndef SYNTHESIS
    // the flag against a done flag kept the direct way
    logic direct_done;

    always @(posedge clk) begin
      if (rst)                                direct_done <= 1'b1;
      else if (take)                          direct_done <= 1'b0;
      else if (issue && step[b] == last_step) direct_done <= 1'b1;
      if (rst === 1'b0 && direct_done === busy[b])
        $error("reader: bank %0d busy flag differs from the done flag", b);
    end
`endif

    assign head     = bld_ret[b].head;
    assign count_flags = bld_ret[b].data[35:28];
    assign late_age    = late_limit - bld_ret[b].data[11:0];

    // The beat is packed into 30 bits that hold a cluster word's fields in
    // place. A header keeps its flags, the low bit of its count and the
    // upper ten bits of its crossing in the same places, and the other five
    // bits of count and crossing where a cluster has fields that a header
    // lacks. The assembly forms the record word after its bank selection.
    always_ff @(posedge clk) begin
      push[b]      <= !rst && bld_ret_valid[b];
      push_data[b] <= {bld_ret[b].last, head && count_flags == 8'h00,
                       head && !late_age[11] && late_age[10:0] <= LATE_SPAN, head,
                       count_flags[32:28], head ? count_flags[35:33] : {bld_ret[b].data[27], bld_ret[b].data[25:24]},
                       head ? bld_ret[b].data[1:0] : bld_ret[b].data[23:22], bld_ret[b].data[21:2]};
    end
  end

endmodule
