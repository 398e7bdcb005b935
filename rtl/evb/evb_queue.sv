// Accept queue of the event builder. An accept takes a slot when its crossing
// is decoded and learns its fate two cycles later. A waiting accept becomes
// ready once every track of its window has passed its output crossing and
// every live lane is complete through the window, or at the latest when its
// oldest crossing nears reuse. Of the ready accepts, the one whose oldest
// crossing is closest to reuse is offered first, through a three-stage tree.
// An accept that is ready as it arrives skips the tree while nothing else is
// ready, because late accepts have the least margin. The offer to the reader
// is registered with the slot's window. The fields that only the offer and
// the assembly read are kept in distributed RAM.
module evb_queue #(
  parameter int TRACK_WAIT = 155,     // crossings from x+h until its last primitive is in the log
  parameter int FORCE_AGE  = 224      // age of x-h at which a window is read whatever its lanes say
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [11:0]        bx_now,
  input  logic               bx_valid,      // the match copy has loaded after a reset
  input  logic [2:0]         half_width,

  input  logic               acc_start,
  input  logic [11:0]        acc_bx,
  input  logic [7:0]         acc_lag,
  input  logic               acc_end,
  input  logic               acc_ok,
  input  logic [15:0]        lane_up,
  input  logic [15:0][11:0]  bank_complete,
  input  logic [15:0]        bank_complete_valid,

  output logic               offer_valid,
  output logic [3:0]         offer_slot,
  output logic [11:0]        offer_oldest,   // x-h
  output logic [11:0]        offer_newest,   // x+h
  output logic [2:0]         offer_h,
  input  logic               take,
  input  logic               release_slot,
  input  logic [3:0]         release_index,

  input  logic [3:0]         read_slot,
  output logic [11:0]        read_bx,
  output logic [2:0]         read_h,
  output logic [7:0]         read_lag,
  output logic [15:0]        read_masked,
  output logic [31:0]        read_event,
  output logic [15:0]        slot_checked,
  output logic [15:0]        slot_ok,

  output logic               abandoned,
  output logic               queue_full,
  output logic [4:0]         high_water
);

  logic [15:0]       waiting, busy;
  logic [15:0][11:0] slot_newest, slot_oldest;    // x+h and x-h
  logic [3:0]  free_index, last_index;
  logic        free_found, last_queued;
  logic [31:0] event_next;
  logic        write;
  logic [11:0] write_newest, write_oldest;

  // The free slot is found a cycle ahead. Accepts are at least ten cycles
  // apart, so the slot given to one is seen as taken before the next comes.
  always_ff @(posedge clk) begin
    free_found <= 1'b0;
    free_index <= '0;
    for (int s = 15; s >= 0; s--) begin
      if (!waiting[s] && !busy[s]) begin
        free_found <= 1'b1;
        free_index <= 4'(s);
      end
    end
  end

  assign write        = acc_start && free_found;
  assign write_newest = acc_bx + 12'(half_width);
  assign write_oldest = acc_bx - 12'(half_width);

  // slot fields, one copy for the assembly and one for the offer
  logic [38:0] record_fields [16];
  logic [31:0] event_numbers [16];
  logic [26:0] offer_fields [16];

  always_ff @(posedge clk) begin
    if (write) begin
      record_fields[free_index] <= {acc_bx, half_width, acc_lag, ~lane_up};
      offer_fields[free_index]  <= {write_newest, write_oldest, half_width};
    end
    if (acc_end && last_queued) event_numbers[last_index] <= event_next;
  end

  assign {read_bx, read_h, read_lag, read_masked} = record_fields[read_slot];
  assign read_event                               = event_numbers[read_slot];

  // an accept that is ready on arrival
  logic        direct, arrived_ready;
  logic [3:0]  arrived_slot;
  logic [11:0] arrival_newest, arrival_oldest;
  logic        arrival_ready;
  logic [11:0] threshold;
  logic [15:0] ready;
  logic        pick_valid;
  logic [3:0]  pick_slot;
  logic [11:0] arrived_newest, arrived_oldest;
  logic [2:0]  arrived_h;

  assign arrival_newest = bx_now - acc_bx - 12'(half_width);
  assign arrival_oldest = bx_now - acc_bx + 12'(half_width);
  assign arrival_ready  = (!arrival_newest[11] && arrival_newest >= threshold) ||
                          (!arrival_oldest[11] && arrival_oldest >= 12'(FORCE_AGE));

  always_ff @(posedge clk) begin
    arrived_ready <= !rst && acc_start && bx_valid && free_found && arrival_ready;
    arrived_slot  <= free_index;
    if (acc_start) begin
      arrived_newest <= write_newest;
      arrived_oldest <= write_oldest;
      arrived_h      <= half_width;
    end
  end

  assign direct = arrived_ready && !pick_valid && ready == '0;

  // slots
  always_ff @(posedge clk) begin
    abandoned  <= 1'b0;
    queue_full <= 1'b0;
    if (rst) begin
      waiting     <= '0;
      busy        <= '0;
      last_queued <= 1'b0;
      event_next  <= '0;
    end else begin
      if (release_slot) busy[release_index] <= 1'b0;
      if (take) begin
        waiting[offer_slot] <= 1'b0;
        busy[offer_slot]    <= 1'b1;
      end

      if (acc_start) begin
        last_queued <= free_found;
        last_index  <= free_index;
        if (free_found) begin
          waiting[free_index]      <= 1'b1;
          slot_newest[free_index]  <= write_newest;
          slot_oldest[free_index]  <= write_oldest;
          slot_checked[free_index] <= 1'b0;
          slot_ok[free_index]      <= 1'b0;
        end else begin
          queue_full <= 1'b1;
        end
      end

      if (acc_end) begin
        if (acc_ok) event_next <= event_next + 32'd1;
        if (last_queued) begin
          slot_checked[last_index] <= 1'b1;
          slot_ok[last_index]      <= acc_ok;
          if (!acc_ok) begin
            abandoned <= 1'b1;
            if (waiting[last_index] && !(take && offer_slot == last_index)) waiting[last_index] <= 1'b0;
          end
        end
      end
    end
  end

  // high-water mark of the slots in use
  logic [4:0] in_use;

  always_ff @(posedge clk) begin
    in_use <= 5'($countones(waiting | busy));
    if (rst)                      high_water <= '0;
    else if (in_use > high_water) high_water <= in_use;
  end

  // How far the slowest live lane is behind the count, through a pipelined
  // tree of pairs. A lane ahead of the count or without a completion point
  // does not hold anything. The figure is up to five cycles old, so three
  // crossings are added to it.
  logic [15:0][11:0] lane_behind;
  logic [7:0][11:0]  pair_behind;
  logic [3:0][11:0]  quad_behind;
  logic [1:0][11:0]  half_behind;
  logic [11:0]       behind;

  function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      logic [11:0] distance;
      distance = bx_now - bank_complete[b];
      lane_behind[b] <= (lane_up[b] && bank_complete_valid[b] && !distance[11]) ? distance : 12'd0;
    end
    for (int k = 0; k < 8; k++) pair_behind[k] <= larger(lane_behind[2 * k], lane_behind[2 * k + 1]);
    for (int k = 0; k < 4; k++) quad_behind[k] <= larger(pair_behind[2 * k], pair_behind[2 * k + 1]);
    for (int k = 0; k < 2; k++) half_behind[k] <= larger(quad_behind[2 * k], quad_behind[2 * k + 1]);
    behind    <= larger(half_behind[0], half_behind[1]) + 12'd3;
    threshold <= larger(behind, 12'(TRACK_WAIT));
  end

  // readiness and urgency of every slot
  logic [15:0][8:0] urgency;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 16; s++) begin
      logic [11:0] age_newest, age_oldest;
      age_newest = bx_now - slot_newest[s];
      age_oldest = bx_now - slot_oldest[s];
      ready[s]   <= !rst && bx_valid && waiting[s] &&
                    ((!age_newest[11] && age_newest >= threshold) ||
                     (!age_oldest[11] && age_oldest >= 12'(FORCE_AGE)));
      urgency[s] <= age_oldest[11] ? 9'd0 : (age_oldest > 12'd511) ? 9'd511 : age_oldest[8:0];
    end
  end

  // pick the most urgent ready slot, by pairs
  typedef struct packed {
    logic       valid;
    logic [3:0] slot;
    logic [8:0] urgency;
  } candidate_t;

  function automatic candidate_t better(input candidate_t a, input candidate_t b);
    if (!b.valid) return a;
    if (!a.valid) return b;
    return (b.urgency > a.urgency) ? b : a;
  endfunction

  candidate_t [3:0] group_best;

  always_ff @(posedge clk) begin
    // the winner's urgency is not needed after the last stage
    /* verilator lint_off UNUSEDSIGNAL */
    candidate_t best;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int g = 0; g < 4; g++) begin
      candidate_t c [4];
      for (int k = 0; k < 4; k++) c[k] = '{valid: ready[4 * g + k], slot: 4'(4 * g + k), urgency: urgency[4 * g + k]};
      group_best[g] <= better(better(c[0], c[1]), better(c[2], c[3]));
    end
    best = better(better(group_best[0], group_best[1]), better(group_best[2], group_best[3]));
    pick_valid <= !rst && best.valid;
    pick_slot  <= best.slot;
  end

  // offer register
  // The tree is three cycles behind, so its pick is checked against the slot
  // state of this cycle. A slot that is taken or fails its check in this
  // cycle is not offered again. A slot that fails while it is offered is
  // withdrawn in the next cycle, and if the reader takes it in this one, its
  // record is dropped at the end of assembly. That keeps the check out of the
  // reader's take.
  logic       offered, failing, next_valid, load;
  logic [3:0] next_slot;

  assign failing     = acc_end && !acc_ok && last_queued;
  assign offer_valid = offered;
  assign next_slot   = direct ? arrived_slot : pick_slot;
  assign next_valid  = (direct || pick_valid) && waiting[next_slot] &&
                       !(failing && last_index == next_slot) && !(take && next_slot == offer_slot);
  assign load        = !offered || take;

  // The arrival's fields are held from its acc_start, and the pick's are
  // read from the RAM at the registered pick.
  logic [26:0] pick_fields;

  assign pick_fields = offer_fields[pick_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      offered <= 1'b0;
    end else if (!load) begin
      if (failing && last_index == offer_slot) offered <= 1'b0;
    end else begin
      offered    <= next_valid;
      offer_slot <= next_slot;
      {offer_newest, offer_oldest, offer_h} <= direct ? {arrived_newest, arrived_oldest, arrived_h} : pick_fields;
    end
  end

endmodule
