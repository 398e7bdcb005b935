// Accept queue of the event builder. An accept takes a slot in the cycle
// after its crossing is decoded and learns its fate a cycle or more later. A waiting accept becomes
// ready once every track of its window has passed its output crossing and
// every live lane is complete through the window, or at the latest when its
// oldest crossing nears reuse. Four checkers visit the slots, four a cycle,
// and leave each slot the number of crossings it still has to wait, which
// counts down with the crossing count between visits. Of the ready accepts,
// the one whose oldest crossing is closest to reuse is offered first,
// through a three-stage tree. An accept that is ready as it arrives skips the
// tree while nothing else is ready, because late accepts have the least
// margin. The fields that only the offer and the assembly read are kept in
// distributed RAM.
module evb_queue #(
  parameter int TRACK_WAIT = 155,     // crossings from x+h until its last primitive is in the log
  parameter int FORCE_AGE  = 224      // age of x-h at which a window is read whatever its lanes say
) (
  input  logic               clk,
  input  logic               rst,
  input  logic [11:0]        bx_now,
  input  logic [11:0]        arrival_bx,    // the same count, from a copy for the arrival's wait alone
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
  logic [15:0][11:0] slot_oldest;    // x-h
  logic [3:0]  free_index, last_index;
  logic        free_found, last_queued;
  logic [31:0] event_next;
  logic        write;

  // The window ends are formed as the crossing is decoded and the slot is
  // written in the next cycle from registers, which keeps the adders out of
  // the arrival's readiness. The check nibble ends the accept two cycles
  // after acc_start at the earliest, so acc_end always finds the slot written.
  logic        start;
  logic [11:0] write_newest, write_oldest, start_bx;
  logic [7:0]  start_lag;
  logic [15:0] start_lanes;
  logic [2:0]  start_h;

  always_ff @(posedge clk) begin
    start <= !rst && acc_start;
    if (acc_start) begin
      write_newest <= acc_bx + 12'(half_width);
      write_oldest <= acc_bx - 12'(half_width);
      start_bx     <= acc_bx;
      start_lag    <= acc_lag;
      start_lanes  <= lane_up;
      start_h      <= half_width;
    end
  end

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

  assign write = start && free_found;

  // slot fields, one copy for the assembly and one for the offer
  logic [38:0] record_fields [16];
  logic [31:0] event_numbers [16];
  logic [26:0] offer_fields [16];

  always_ff @(posedge clk) begin
    if (write) begin
      record_fields[free_index] <= {start_bx, start_h, start_lag, ~start_lanes};
      offer_fields[free_index]  <= {write_newest, write_oldest, start_h};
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

  // Crossings until a window is ready, from the ages of its newest and
  // oldest crossings: 0 when it is ready, 3 for three or more.
  function automatic logic [1:0] wait_of(input logic [11:0] age_newest, input logic [11:0] age_oldest,
                                         input logic [11:0] limit);
    return wait_from(age_newest[11], age_oldest, {1'b0, limit} - {1'b0, age_newest});
  endfunction

  // The same from the crossing count and the window ends, with the limit
  // less the newest age formed in one adder: limit + newest - count through
  // a carry-save step, and bit 12 turned where the age wraps. This keeps
  // the arrival's wait one carry chain deep after the count (two chains in
  // series had made the match clock's worst path on three seeds). A
  // simulation check compares it with wait_of.
  function automatic logic [1:0] arrival_wait_of(input logic [11:0] count, input logic [11:0] newest,
                                                 input logic [11:0] oldest, input logic [11:0] limit);
    logic [12:0] a, b, c, partial, carries;
    // only the sign and the wrap of the newest age are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] age_newest;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        wraps;
    {wraps, age_newest} = {1'b0, count} - {1'b0, newest};
    a       = {1'b0, limit};
    b       = {1'b0, newest};
    c       = ~{1'b0, count};
    partial = a ^ b ^ c;
    carries = {(a[11:0] & b[11:0]) | (a[11:0] & c[11:0]) | (b[11:0] & c[11:0]), 1'b1};
    return wait_from(age_newest[11], count - oldest, (partial + carries) ^ {wraps, 12'd0});
  endfunction

  // newest_ahead: the newest crossing has not come yet (its age is negative)
  function automatic logic [1:0] wait_from(input logic newest_ahead, input logic [11:0] age_oldest,
                                           input logic [12:0] newest_short);
    logic [1:0]  newest_wait, oldest_wait;
    if ((!newest_ahead && (newest_short[12] || newest_short == '0)) ||
        (!age_oldest[11] && age_oldest >= 12'(FORCE_AGE)))
      return 2'd0;
    newest_wait = (newest_ahead || newest_short[12:2] != '0 || &newest_short[1:0]) ? 2'd3 : newest_short[1:0];
    oldest_wait = age_oldest == 12'(FORCE_AGE - 1) ? 2'd1 :
                  age_oldest == 12'(FORCE_AGE - 2) ? 2'd2 : 2'd3;
    return (newest_wait < oldest_wait) ? newest_wait : oldest_wait;
  endfunction

  logic [1:0] arrival_wait;

  assign arrival_newest = arrival_bx - write_newest;
  assign arrival_oldest = arrival_bx - write_oldest;
  assign arrival_wait   = arrival_wait_of(arrival_bx, write_newest, write_oldest, threshold);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst === 1'b0 && start && arrival_wait !== wait_of(arrival_newest, arrival_oldest, threshold))
      $error("queue: arrival wait differs from the wait of the arrival's ages");
`endif
  assign arrival_ready  = arrival_wait == 2'd0;

  always_ff @(posedge clk) begin
    arrived_ready <= !rst && start && bx_valid && free_found && arrival_ready;
    arrived_slot  <= free_index;
    if (start) begin
      arrived_newest <= write_newest;
      arrived_oldest <= write_oldest;
      arrived_h      <= start_h;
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

      if (start) begin
        last_queued <= free_found;
        last_index  <= free_index;
        if (free_found) begin
          waiting[free_index]      <= 1'b1;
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

  // Slots and lanes are visited four at a time, in a round of four cycles:
  // slots and lanes 4p to 4p+3 in phase p.
  logic [1:0] phase;

  always_ff @(posedge clk) phase <= rst ? 2'd0 : phase + 2'd1;

  // How far the slowest live lane is behind the count. A lane ahead of the
  // count or without a completion point does not hold anything. The largest
  // distance of a round is published after its last phase. It is up to ten
  // cycles old when it reaches the threshold, and a slot's wait is judged up
  // to three cycles before it is used, so seven crossings are added to it.
  function automatic logic [11:0] larger(input logic [11:0] a, input logic [11:0] b);
    return (a > b) ? a : b;
  endfunction

  logic [3:0][11:0] lane_behind;
  logic [1:0]       lane_phase;
  logic [11:0]      group_behind, round_behind, behind;
  logic             group_last;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      logic [3:0]  b;
      logic [11:0] distance;
      b        = {phase, 2'(l)};
      distance = bx_now - bank_complete[b];
      lane_behind[l] <= (lane_up[b] && bank_complete_valid[b] && !distance[11]) ? distance : 12'd0;
    end
    lane_phase   <= phase;
    group_behind <= larger(larger(lane_behind[0], lane_behind[1]), larger(lane_behind[2], lane_behind[3]));
    group_last   <= lane_phase == 2'd3;
    if (group_last) begin
      round_behind <= '0;
      behind       <= larger(round_behind, group_behind) + 12'd7;
    end else begin
      round_behind <= larger(round_behind, group_behind);
    end
    threshold <= larger(behind, 12'(TRACK_WAIT));
  end

  // Each slot keeps its wait. A visit sets it from the slot's ages, and
  // between visits it counts down as the count moves on, by one crossing at
  // a time. A slot that arrives gets the wait of its arrival. Readiness is
  // registered from the wait that holds for this cycle's count, as if every
  // slot were judged every cycle. A visit takes two cycles, the ages in the
  // first and the wait in the second, which counts a move of the count
  // between them. A visit that read a slot as it was written is dropped.
  logic [3:0][1:0]  visit_wait;
  logic [3:0]       visit_good;
  logic [1:0]       visit_phase;
  logic [15:0][1:0] slot_wait, wait_now;
  logic [11:0]      last_bx;
  logic             bx_moved;

  assign bx_moved = bx_now != last_bx;

  always_ff @(posedge clk) visit_phase <= phase;

  for (genvar l = 0; l < 4; l++) begin : g_visit
    logic [23:0] fields [16];
    logic [3:0]  s;
    logic [11:0] newest, oldest, age_newest, age_oldest;
    logic [1:0]  was_waiting;

    always_ff @(posedge clk) begin
      if (write) fields[free_index] <= {write_newest, write_oldest};
    end

    assign s                = {phase, 2'(l)};
    assign {newest, oldest} = fields[s];

    always_ff @(posedge clk) begin
      age_newest    <= bx_now - newest;
      age_oldest    <= bx_now - oldest;
      visit_good[l] <= !(write && free_index == s);
    end

    assign was_waiting   = wait_of(age_newest, age_oldest, threshold);
    assign visit_wait[l] = (bx_moved && was_waiting != 2'd0) ? was_waiting - 2'd1 : was_waiting;
  end

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      if (2'(s >> 2) == visit_phase && visit_good[s % 4]) wait_now[s] = visit_wait[s % 4];
      else if (bx_moved && slot_wait[s] != 0)            wait_now[s] = slot_wait[s] - 2'd1;
      else                                                wait_now[s] = slot_wait[s];
    end
  end

  always_ff @(posedge clk) begin
    last_bx <= bx_now;
    for (int s = 0; s < 16; s++) begin
      slot_wait[s] <= (write && free_index == 4'(s)) ? arrival_wait : wait_now[s];
      ready[s]     <= !rst && bx_valid && waiting[s] && wait_now[s] == 2'd0;
    end
  end

  // Pick the most urgent ready slot, by pairs. Every age grows with the
  // count, so the slot whose oldest crossing lies further back is the more
  // urgent, and the oldest crossings are compared directly, modulo 4096.
  // A ready slot's age lies between 155 and 2047, so two of them are less
  // than 2048 crossings apart.
  typedef struct packed {
    logic        valid;
    logic [3:0]  slot;
    logic [11:0] oldest;
  } candidate_t;

  function automatic candidate_t better(input candidate_t a, input candidate_t b);
    // only the sign of the difference is used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] later;
    /* verilator lint_on UNUSEDSIGNAL */
    later = b.oldest - a.oldest;
    if (!b.valid) return a;
    if (!a.valid) return b;
    return later[11] ? b : a;
  endfunction

  candidate_t [3:0] group_best;

  always_ff @(posedge clk) begin
    // the winner's crossing is not needed after the last stage
    /* verilator lint_off UNUSEDSIGNAL */
    candidate_t best;
    /* verilator lint_on UNUSEDSIGNAL */
    for (int g = 0; g < 4; g++) begin
      candidate_t c [4];
      for (int k = 0; k < 4; k++) c[k] = '{valid: ready[4 * g + k], slot: 4'(4 * g + k), oldest: slot_oldest[4 * g + k]};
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

  // The arrival's fields are held from its slot write, and the pick's are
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
