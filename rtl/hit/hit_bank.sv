// Region bank: 256 crossings of up to eight clusters, written by its lane and
// read by crossing. Four block RAMs of nine bits each hold the clusters (slot k
// of crossing c at {c[7:0], k}) and two more hold per crossing the fill
// count, the status bits and the upper crossing bits as a tag, so an entry
// left from an older crossing is cleared by its first write. The writer turns
// each lane command into single-crossing operations (cluster, sweep or corrupt
// mark), one a cycle, with the status read one cycle and written the next,
// and keeps the long marks of a realignment or an idle jump as ranges. The
// reader answers a request with a header and then exactly count clusters, one
// beat a cycle.
module hit_bank import trg_pkg::*, hit_pkg::*; (
  input  logic       clk,
  input  logic       rst,
  input  logic       xing,
  input  logic       lane_dead,      // forwarded clock lost or link side held in reset

  input  logic       cmd_valid,
  input  bank_cmd_t  cmd,
  output logic       cmd_ready,
  output logic       overflow_pulse,
  output logic [11:0] complete_bx,    // crossing through which the lane is complete
  output logic       complete_valid,

  input  logic       req_valid,
  output logic       req_ready,
  input  bank_req_t  req,
  output logic       ret_valid,
  input  logic       ret_ready,
  output bank_ret_t  ret
);

  typedef enum logic [1:0] {OP_CLUSTER, OP_SWEEP, OP_CORRUPT} op_kind_t;
  typedef enum logic [1:0] {MARK_NONE, MARK_GAP, MARK_JUMP} mark_t;

  typedef struct packed {
    logic [1:0] generation;
    logic [3:0] tag;
    logic [3:0] count;
    logic       corrupt;
    logic       overflow;
  } status_t;

  // A loss longer than this many crossings makes every read incomplete, so a
  // crossing number that wrapped past the old completion point is not trusted.
  localparam int LONG_LOSS = 1023;

  // The crossings of a loss are counted by an 11-bit LFSR (x^11 + x^9 + 1)
  // instead of a binary counter, to keep the count off the carry chain.
  localparam logic [10:0] LOSS_START = 11'h001;

  function automatic logic [10:0] loss_step(input logic [10:0] state);
    return {state[9:0], state[10] ^ state[8]};
  endfunction

  function automatic logic [10:0] loss_after(input int steps);
    logic [10:0] state = LOSS_START;
    for (int i = 0; i < steps; i++) state = loss_step(state);
    return state;
  endfunction

  localparam logic [10:0] LOSS_END = loss_after(LONG_LOSS);

  // reader state needed by the writer
  logic       req_held, active;
  logic [7:0] held_index, cur_index;

  // operation, status read
  logic        op_valid;
  op_kind_t    op_kind;
  logic [11:0] op_x;
  logic [35:0] op_data;
  logic        op_moves;       // the operation completes crossing op_x
  logic        op_resync;      // last operation of a realignment
  mark_t       op_mark;
  logic [7:0]  op_span;
  logic        op_take;

  // operation, status write
  logic        wr_valid;
  op_kind_t    wr_kind;
  logic [11:0] wr_x;
  logic [35:0] wr_data;
  logic        wr_moves, wr_resync;
  mark_t       wr_mark;
  logic [7:0]  wr_span;
  status_t     wr_current;
  logic        wr_hold, wr_go;

  // The writer never changes the entry of a request that is waiting or being
  // answered, so a header always matches the clusters returned.
  assign wr_hold = wr_valid && ((req_held && wr_x[7:0] == held_index) ||
                                (active && wr_x[7:0] == cur_index));
  assign wr_go   = wr_valid && !wr_hold;
  assign op_take = !wr_hold;

  // command decoder
  // A realignment or an idle jump can cover up to 256 crossings. Writing them
  // one by one would hold the writer for 128 crossings and leave it that far
  // behind its lane, so such a range is kept in a register instead (gap for the
  // incomplete marks of a realignment, jump for the corrupt marks of an idle
  // jump) and applied by the reader to every crossing in it that the bank
  // still holds. Only the new completion point itself is written.
  logic        lost, fresh;
  logic        long_lost;        // lost for more than LONG_LOSS crossings
  logic [10:0] loss_time;

  // After a reset, a long loss or a realignment across more than a bank
  // length, an entry the sweep has not reached may hold a crossing exactly
  // 4096 earlier, with the same tag. Each such realignment moves on the
  // generation, and the writer and the reader treat an entry of another
  // generation as foreign, so the sweep never keeps such an entry and no read
  // returns it. The generation is kept through a reset for the same reason,
  // and it starts from zero at configuration as the status blocks do. The
  // reader takes the new generation only when the realignment's tail is
  // written, together with the completion point and the range, so that a
  // read in between still finds the crossings before the old completion
  // point.
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  generation = 2'd0;
  logic [1:0]  read_generation = 2'd0;
  /* verilator lint_on PROCASSINIT */
  logic [11:0] gen_complete;
  logic        ctl_pending;
  logic [2:0]  ctl_kind;
  logic [11:0] ctl_value;
  // A run ends when the low bits of its crossing reach run_end, so it needs no
  // length counter. A run of 32 ends where bit 5 of its start point flips.
  logic        run_active;
  logic [11:0] run_x;             // crossing of the last operation issued
  logic [11:0] run_next;
  logic [5:0]  run_end;
  op_kind_t    run_kind;
  logic        run_moves;
  logic        tail_valid;
  logic [11:0] tail_x;
  mark_t       tail_mark;
  logic [7:0]  tail_span;
  logic        tail_resync;

  logic        decode;
  logic [2:0]  dec_kind;
  logic [11:0] dec_value;
  logic [11:0] dec_before;        // distance to the new completion point, less one
  logic        dec_none, dec_short, dec_ahead, dec_jump, dec_far;
  logic [11:0] cluster_x;

  // A control entry without a cluster is decoded as it is taken. One that
  // comes with a cluster waits a cycle behind the cluster's operation.
  assign decode       = !run_active && !tail_valid &&
                        (ctl_pending || (cmd_valid && cmd.has_control && !cmd.has_cluster));
  assign dec_kind     = ctl_pending ? ctl_kind : cmd.kind;
  assign dec_value    = ctl_pending ? ctl_value : cmd.value;
  assign dec_before   = dec_value + ~gen_complete;
  assign cluster_x    = {(gen_complete[7:0] >= cmd.bx) ? gen_complete[11:8] + 4'd1 : gen_complete[11:8],
                         cmd.bx};
  assign cmd_ready    = op_take && !run_active && !tail_valid && !ctl_pending;
  assign run_next     = run_x + 12'd1;

  // The distance is classed by its bits, one less than itself, so that the
  // spans need no subtraction of their own. Steps of 0, 1 to 256, 1 to 32
  // (1 to 64 for a good frame), 1 to 2047 and past 288.
  assign dec_none  = dec_before == 12'hFFF;
  assign dec_short = dec_before[11:8] == 4'h0;
  assign dec_ahead = dec_before[11:6] == 6'h00 && (!dec_before[5] || dec_kind == E_GOOD);
  assign dec_jump  = !dec_before[11] && dec_before[10:0] != 11'h7FF;
  assign dec_far   = dec_before[10:9] != 2'b00 || (dec_before[8] && dec_before[7:5] != 3'b000);

  // decisions on the control entry being decoded
  logic        dec_good, dec_realign, dec_sweep, dec_skip, dec_mark, dec_lose, dec_run;

  assign dec_good    = decode && !lane_dead && (dec_kind == E_IDLE || dec_kind == E_GOOD);
  assign dec_realign = dec_good && lost;
  assign dec_sweep   = dec_good && !lost && dec_ahead;
  assign dec_skip    = dec_good && !lost && !dec_ahead && dec_jump;
  assign dec_mark    = decode && !lane_dead && dec_kind == E_BAD && !lost;
  assign dec_lose    = decode && !lane_dead && dec_kind == E_LOSS;
  assign dec_run     = dec_sweep || dec_skip || dec_mark;

  if (MAX_AHEAD != 32) begin : g_ahead_check
    $error("hit_bank classes steps for MAX_AHEAD = 32");
  end

  // entry of the operation entering the op stage, for the status read
  logic [7:0] next_index;

  assign next_index = run_active ? run_next[7:0] : tail_valid ? tail_x[7:0] : cluster_x[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      lost         <= 1'b1;
      loss_time    <= LOSS_START;
      gen_complete <= 12'h0;
      ctl_pending  <= 1'b0;
      run_active   <= 1'b0;
      tail_valid   <= 1'b0;
      op_valid     <= 1'b0;
    end else begin
      if (lane_dead) lost <= 1'b1;
      if (lost && xing && loss_time != LOSS_END) loss_time <= loss_step(loss_time);

      if (op_take) begin
        op_valid  <= 1'b0;
        op_resync <= 1'b0;
        op_mark   <= MARK_NONE;

        // operations of a run, then its tail
        if (run_active) begin
          op_valid <= 1'b1;
          op_kind  <= run_kind;
          op_x     <= run_next;
          op_moves <= run_moves;
          run_x    <= run_next;
          if (run_next[5:0] == run_end) run_active <= 1'b0;
        end else if (tail_valid) begin
          tail_valid <= 1'b0;
          op_valid   <= 1'b1;
          op_kind    <= OP_SWEEP;
          op_x       <= tail_x;
          op_moves   <= 1'b1;
          op_resync  <= tail_resync;
          op_mark    <= tail_mark;
          op_span    <= tail_span;
        end else if (cmd_valid && !ctl_pending) begin
          if (cmd.has_cluster && !lost && !lane_dead) begin
            op_valid <= 1'b1;
            op_kind  <= OP_CLUSTER;
            op_x     <= cluster_x;
            op_data  <= cmd.cluster;
            op_moves <= 1'b0;
          end
          if (cmd.has_control && cmd.has_cluster) begin
            ctl_pending <= 1'b1;
            ctl_kind    <= cmd.kind;
            ctl_value   <= cmd.value;
          end
        end

        if (decode) ctl_pending <= 1'b0;
        if (dec_realign || dec_sweep || dec_skip) gen_complete <= dec_value;
        if (dec_lose) lost <= 1'b1;

        // Realignment: every crossing after the old completion point up to
        // the new one is incomplete, at most the whole bank, and the whole
        // bank after a reset or a long loss. Idle jump: the next 32 crossings
        // are swept and the rest up to the new completion point is corrupt.
        if (dec_realign) begin
          if (fresh || (!dec_short && !dec_none)) generation <= generation + 2'd1;
          lost      <= 1'b0;
          loss_time <= LOSS_START;
        end
        // The tail's fields are read only while tail_valid is set, and no
        // entry is decoded while it is, so they are loaded at every decode
        // and only the valid flag waits for the decision. Their enables are
        // then one gate from the decode instead of behind the step classes.
        if (dec_realign || dec_skip) tail_valid <= 1'b1;
        if (decode) begin
          tail_x      <= dec_value;
          tail_resync <= dec_realign;
          if (dec_realign) tail_span <= (!fresh && (dec_none || dec_short)) ? dec_before[7:0] : 8'd255;
          else             tail_span <= dec_far ? 8'd255 : {dec_before[7:5] - 3'd1, dec_before[4:0]};
        end

        // sweep or corrupt run from the old completion point on
        if (dec_run) begin
          run_x      <= gen_complete;
          run_end    <= dec_sweep ? dec_value[5:0] : {~gen_complete[5], gen_complete[4:0]};
          run_active <= 1'b1;
          run_kind   <= dec_mark ? OP_CORRUPT : OP_SWEEP;
          run_moves  <= !dec_mark;
        end
      end
    end
  end

  // These flags are written as logic, never as a set and a clear, so that
  // synthesis gives them a data input rather than the die-wide constant net,
  // whose driver would pull them away from the bank. A tail is a realignment
  // or an idle jump, never both.
  //
  // A loss longer than LONG_LOSS leaves the distance to the old completion
  // point meaningless modulo 4096, so the realignment after it is taken as
  // the first one after a reset: a new generation and a range over the whole
  // bank. The loss is tested with lost, because long_lost stays set until
  // the realignment's tail is written.
  always_ff @(posedge clk) begin
    fresh <= rst || ((fresh || (lost && long_lost)) && !(op_take && dec_realign));
    if (!rst && op_take && decode)
      tail_mark <= mark_t'({dec_skip, dec_realign && (fresh || !dec_none)});
  end

  // status update
  status_t     updated;
  logic        same_crossing;
  logic [11:0] complete;
  logic        read_force;
  logic        ebr_we;
  logic [10:0] ebr_waddr;
  logic [35:0] ebr_wdata;
  logic        slot_free;
  logic [2:0]  slot;

  // The status lives in two block RAMs with the same contents, one read by
  // the writer and one by the reader, each written with every update. A read
  // and a write of one entry in the same cycle give no defined value in the
  // block, so each read port also keeps the value written in its read cycle.
  // The writer reads an entry as the operation enters the op stage, a cycle
  // before it needs it, and the op stage then forwards the write of that
  // cycle as well.

  // only the low twelve bits of each block are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] writer_rdata, reader_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        near_hit;
  status_t     near_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      near_hit <= 1'b0;
    end else if (op_take) begin
      near_hit   <= wr_go && wr_x[7:0] == next_index;
      near_value <= updated;
      wr_valid   <= op_valid;
      wr_kind    <= op_kind;
      wr_x       <= op_x;
      wr_data    <= op_data;
      wr_moves   <= op_moves;
      wr_resync  <= op_resync;
      wr_mark    <= op_mark;
      wr_span    <= op_span;
      wr_current <= (wr_go && wr_x[7:0] == op_x[7:0]) ? updated :
                    near_hit ? near_value : status_t'(writer_rdata[11:0]);
    end
  end

  assign same_crossing = (wr_current.generation == generation) && (wr_current.tag == wr_x[11:8]);
  assign slot          = same_crossing ? wr_current.count[2:0] : 3'd0;
  assign slot_free     = !same_crossing || !wr_current.count[3];

  always_comb begin
    updated = wr_current;
    if (!same_crossing) begin
      updated            = '0;
      updated.generation = generation;
      updated.tag        = wr_x[11:8];
    end
    case (wr_kind)
      OP_CLUSTER:    if (updated.count[3]) updated.overflow = 1'b1;
                     else                  updated.count    = updated.count + 4'd1;
      OP_CORRUPT:    updated.corrupt    = 1'b1;
      default: ;
    endcase
  end

  hit_ebr512x36 writer_copy (
    .clk   (clk),
    .we    (wr_go),
    .waddr ({1'b0, wr_x[7:0]}),
    .wdata ({24'h0, updated}),
    .re    (op_take),
    .raddr ({1'b0, next_index}),
    .rdata (writer_rdata)
  );

  hit_ebr512x36 reader_copy (
    .clk   (clk),
    .we    (wr_go),
    .waddr ({1'b0, wr_x[7:0]}),
    .wdata ({24'h0, updated}),
    .re    (req_valid && req_ready),
    .raddr ({1'b0, req.bx[7:0]}),
    .rdata (reader_rdata)
  );

  // Marked ranges, two of each kind (0 the newer). A range that the
  // completion point has left by a whole bank is dropped, before its crossing
  // numbers come round again. A new range moves the newer one into the older
  // place, so two ranges within a bank length stay apart and the good
  // crossings between them read clean. Only when both places are still held
  // does a new range take in what is left of the newer one.
  logic [1:0]       gap_valid, jump_valid;
  logic [1:0][11:0] gap_last, jump_last;
  logic [1:0][7:0]  gap_span, jump_span;
  logic [1:0][3:0]  gap_age, jump_age;

  // The newer range's last crossing starts at zero, because its age is taken
  // every cycle, valid or not, and an unknown age before the first mark
  // leaves the valid flags unknown in a four-state run of the netlist. The
  // older place is loaded from the newer one and needs no start value.
  initial begin
    gap_last[0]  = '0;
    jump_last[0] = '0;
  end

  for (genvar r = 0; r < 2; r++) begin : g_age
    assign gap_age[r]  = 4'((complete - gap_last[r]) >> 8);
    assign jump_age[r] = 4'((complete - jump_last[r]) >> 8);
  end

  function automatic logic [7:0] joined(input logic valid, input logic [11:0] last,
                                        input logic [7:0] span, input logic [11:0] x,
                                        input logic [7:0] want);
    logic [11:0] since;
    logic [8:0]  reach;
    since = x - last;
    reach = 9'(since[7:0]) + 9'(span);
    if (!valid || since[11:8] != 4'h0) return want;
    if (reach[8])                      return 8'd255;
    return (want < reach[7:0]) ? reach[7:0] : want;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_valid  <= '0;
      jump_valid <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (gap_age[r] != 4'h0 && !gap_age[r][3])   gap_valid[r]  <= 1'b0;
        if (jump_age[r] != 4'h0 && !jump_age[r][3]) jump_valid[r] <= 1'b0;
      end
      if (wr_go && wr_mark == MARK_GAP) begin
        gap_valid[0] <= 1'b1;
        gap_last[0]  <= wr_x;
        if (&gap_valid) begin
          gap_span[0] <= joined(1'b1, gap_last[0], gap_span[0], wr_x, wr_span);
        end else begin
          gap_span[0]  <= wr_span;
          gap_valid[1] <= gap_valid[0];
          gap_last[1]  <= gap_last[0];
          gap_span[1]  <= gap_span[0];
        end
      end
      if (wr_go && wr_mark == MARK_JUMP) begin
        jump_valid[0] <= 1'b1;
        jump_last[0]  <= wr_x;
        if (&jump_valid) begin
          jump_span[0] <= joined(1'b1, jump_last[0], jump_span[0], wr_x, wr_span);
        end else begin
          jump_span[0]  <= wr_span;
          jump_valid[1] <= jump_valid[0];
          jump_last[1]  <= jump_last[0];
          jump_span[1]  <= jump_span[0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    ebr_we         <= 1'b0;
    overflow_pulse <= 1'b0;
    if (rst) begin
      complete   <= 12'h0;
      read_force <= 1'b1;
      long_lost  <= 1'b0;
    end else begin
      if (loss_time == LOSS_END) begin
        read_force <= 1'b1;
        long_lost  <= 1'b1;
      end
      if (wr_go) begin
        if (wr_moves) complete <= wr_x;
        if (wr_resync) begin
          read_force <= 1'b0;
          long_lost  <= 1'b0;
        end
        if (wr_kind == OP_CLUSTER) begin
          if (slot_free) ebr_we         <= 1'b1;
          else           overflow_pulse <= 1'b1;
        end
      end
    end
    ebr_waddr <= {wr_x[7:0], slot};
    ebr_wdata <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (!rst && wr_go && wr_resync) read_generation <= generation;
  end

  // cluster blocks
  logic [10:0] ebr_raddr;
  logic        ebr_read;
  logic [35:0] ebr_rdata;

  hit_ebr2048x36 clusters (
    .clk   (clk),
    .we    (ebr_we),
    .waddr (ebr_waddr),
    .wdata (ebr_wdata),
    .re    (ebr_read),
    .raddr (ebr_raddr),
    .rdata (ebr_rdata)
  );

  // reader
  bank_req_t   req_q;
  logic        taken_hit, taken_match;

  // a forwarded entry's generation is not compared
  /* verilator lint_off UNUSEDSIGNAL */
  status_t     taken_value, block_status;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [7:0]  cur_tag;
  logic [3:0]  cur_count;
  logic [3:0]  cur_k;
  logic        beat_valid, beat_head, beat_last;
  logic [7:0]  beat_tag;
  logic [35:0] beat_head_data;
  logic        can_issue, header_issue, slot_issue;

  // The beat register and the block outputs hold while the return is stalled.
  // A response is active while slots remain. The count comes straight from the
  // status block, so it goes only into registers, and the last flag of a
  // header beat is formed from the registered header.
  assign active       = (cur_k != cur_count);
  assign can_issue    = !beat_valid || ret_ready;
  assign header_issue = req_held && !active && can_issue;
  assign slot_issue   = active && can_issue;
  assign req_ready    = !rst && (!req_held || header_issue);
  assign held_index   = req_q.bx[7:0];
  assign ebr_raddr    = {cur_index, cur_k[2:0]};
  assign ebr_read     = slot_issue;

  // header
  // The place of the crossing against the completion point and the marked
  // ranges is taken with the entry as the request is accepted, so the header
  // cycle has only the tag compare on the block output, whose clock-to-output
  // delay starts the bank's longest path. An entry is used only while its
  // crossing is at most 255 behind the completion point or after it. Further
  // back the entry may hold a crossing that a marked range skipped, so the
  // read is stale. After a long loss no entry is used: every request is then
  // for a crossing over a thousand past the completion point, and an entry
  // whose tag matches holds one 4096 crossings older.
  logic [11:0] back;
  logic [1:0][11:0] from_gap, from_jump;
  logic [1:0]  in_gap, in_jump;
  logic        after, recent;
  logic        taken_after, taken_usable, taken_gap, taken_jump;
  logic        taken_seen, early_stale;
  logic        early_corrupt, early_overflow;
  logic [3:0]  early_count;
  bank_head_t  head;

  // Magnitude compares in this module are written as < or >= only. Yosys
  // builds <= and > with an equality tree beside the carry chain, which
  // costs six LUT4s per 8-bit compare.
  assign back      = complete - req.bx;
  for (genvar r = 0; r < 2; r++) begin : g_range
    assign from_gap[r]  = gap_last[r] - req.bx;
    assign from_jump[r] = jump_last[r] - req.bx;
    assign in_gap[r]    = gap_valid[r] && from_gap[r][11:8] == 4'h0 && !(gap_span[r] < from_gap[r][7:0]);
    assign in_jump[r]   = jump_valid[r] && from_jump[r][11:8] == 4'h0 && !(jump_span[r] < from_jump[r][7:0]);
  end
  assign after     = back[11] && back[10:0] != 11'h0;
  assign recent    = back[11:8] == 4'h0;

  // The block output arrives late, after its clock-to-output delay. The
  // forwarded entry and every other term are settled from registers, and the
  // tag and generation compares are kept as nets of their own, so that the
  // block output passes a compare and one gate on its way to the header. A
  // forwarded entry always holds the current generation.
  (* keep *) logic block_used, block_match, block_current;
  logic        block_seen;

  assign block_status   = status_t'(reader_rdata[11:0]);
  assign block_used     = taken_usable && !taken_hit;
  assign block_match    = block_status.tag == req_q.bx[11:8];
  assign block_current  = block_status.generation == read_generation;
  assign block_seen     = block_used && block_match && block_current;
  assign taken_seen     = taken_usable && taken_hit && taken_match;
  assign early_count    = taken_seen ? taken_value.count : 4'd0;
  assign early_corrupt  = (taken_seen && taken_value.corrupt) || taken_jump;
  assign early_overflow = taken_seen && taken_value.overflow;
  // After a long loss the completion point is too old to place the
  // crossing, so its read is incomplete and never stale.
  assign early_stale    = !taken_seen && !taken_after && !taken_gap && !taken_jump && !read_force;

  always_comb begin
    head            = '0;
    head.bx         = req_q.bx;
    head.count      = early_count | (block_seen ? block_status.count : 4'd0);
    head.incomplete = read_force || taken_after || taken_gap;
    head.corrupt    = early_corrupt || (block_seen && block_status.corrupt);
    head.overflow   = early_overflow || (block_seen && block_status.overflow);
    head.stale      = early_stale && !block_seen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_held   <= 1'b0;
      cur_k      <= 4'd0;
      cur_count  <= 4'd0;
      beat_valid <= 1'b0;
    end else begin
      // The entry is read as the request is taken, and held from then on.
      if (req_valid && req_ready) begin
        req_held   <= 1'b1;
        req_q      <= req;
        taken_hit    <= wr_go && wr_x[7:0] == req.bx[7:0];
        taken_value  <= updated;
        taken_match  <= updated.tag == req.bx[11:8];
        taken_after  <= after;
        taken_usable <= (recent || after) && !long_lost;
        taken_gap    <= recent && |in_gap;
        taken_jump   <= recent && |in_jump;
      end else if (header_issue) begin
        req_held <= 1'b0;
      end

      if (can_issue) beat_valid <= header_issue || slot_issue;
      if (header_issue) begin
        beat_tag       <= req_q.tag;
        beat_head_data <= head;
        cur_index      <= req_q.bx[7:0];
        cur_tag        <= req_q.tag;
        cur_count      <= head.count;
        cur_k          <= 4'd0;
      end else if (slot_issue) begin
        beat_last <= (cur_k == cur_count - 4'd1);
        beat_tag  <= cur_tag;
        cur_k     <= cur_k + 4'd1;
      end
    end
  end

  // The head flag selects every data bit of the return, so it must sit at
  // the bank. It is written as logic for the reason given at the tail mark.
  always_ff @(posedge clk) begin
    if (!rst) beat_head <= header_issue || (beat_head && !slot_issue);
  end

  assign complete_bx    = complete;
  assign complete_valid = !read_force;

  assign ret_valid = beat_valid;
  assign ret.tag   = beat_tag;
  assign ret.head  = beat_head;
  assign ret.last  = beat_head ? (beat_head_data[35:32] == 4'd0) : beat_last;
  assign ret.data  = beat_head ? beat_head_data : ebr_rdata;

endmodule
