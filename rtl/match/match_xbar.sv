// Crossbar between the eight engines, the event builder and the sixteen
// region banks. An engine posts its whole set of requests at once as a
// region mask; every bank keeps a pending table per engine and grants one
// request a cycle, round-robin over the engines, with the builder as a ninth
// requester whose share is capped. Returns are steered by the tag echoed on
// every beat and merged per engine by a round-robin arbiter.
module match_xbar import trg_pkg::*, match_pkg::*; #(
  parameter int REQ_STAGES  = 0
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [3:0]                           builder_gap,

  // engines
  input  logic [N_ENGINES-1:0]                 eng_load,
  input  logic [N_ENGINES-1:0]                 eng_clear,
  input  logic                                 eng_post_valid,
  input  logic [2:0]                           eng_post_engine,
  input  logic [N_REGIONS-1:0]                 eng_post_regions,
  input  logic [14:0]                          eng_post_entry,
  output logic [N_ENGINES-1:0]                 eng_beat_valid,
  output eng_beat_t [N_ENGINES-1:0]            eng_beat,

  // event builder
  input  logic [N_REGIONS-1:0]                 bld_req_valid,
  output logic [N_REGIONS-1:0]                 bld_req_ready,
  input  bank_req_t [N_REGIONS-1:0]            bld_req,
  output logic [N_REGIONS-1:0]                 bld_ret_valid,
  input  logic [N_REGIONS-1:0]                 bld_ret_ready,
  output bank_ret_t [N_REGIONS-1:0]            bld_ret,

  // banks
  output logic [N_REGIONS-1:0]                 bank_req_valid,
  input  logic [N_REGIONS-1:0]                 bank_req_ready,
  output bank_req_t [N_REGIONS-1:0]            bank_req,
  input  logic [N_REGIONS-1:0]                 bank_ret_valid,
  output logic [N_REGIONS-1:0]                 bank_ret_ready,
  input  bank_ret_t [N_REGIONS-1:0]            bank_ret
);

  localparam int NE = N_ENGINES;
  localparam int NB = N_REGIONS;

  // Each bank's request side, bank slice and engine-side buffer and each
  // engine's merge take their own copy of the reset, so that the reset
  // reaches them from a flip-flop nearby.
  logic post_rst;

  reset_sync #(.STAGES(1)) post_reset (.clk, .arst(rst), .rst(post_rst));

  // Requests come straight from the dispatcher's registers, so no stage is
  // needed here unless routing asks for one. The dispatcher starts at most
  // one job a cycle and posts it on one bus, with the engine's own load
  // beside it.
  logic [REQ_STAGES:0][NE-1:0] pipe_load, pipe_clear;
  logic [REQ_STAGES:0]         pipe_valid;
  logic [REQ_STAGES:0][2:0]    pipe_engine;
  logic [REQ_STAGES:0][NB-1:0] pipe_regions;
  logic [REQ_STAGES:0][14:0]   pipe_entry;

  assign pipe_load[0]    = eng_load;
  assign pipe_clear[0]   = eng_clear;
  assign pipe_valid[0]   = eng_post_valid;
  assign pipe_engine[0]  = eng_post_engine;
  assign pipe_regions[0] = eng_post_regions;
  assign pipe_entry[0]   = eng_post_entry;

  always_ff @(posedge clk) begin
    for (int s = 1; s <= REQ_STAGES; s++) begin
      pipe_load[s]    <= post_rst ? '0 : pipe_load[s-1];
      pipe_clear[s]   <= post_rst ? '0 : pipe_clear[s-1];
      pipe_valid[s]   <= !post_rst && pipe_valid[s-1];
      pipe_engine[s]  <= pipe_engine[s-1];
      pipe_regions[s] <= pipe_regions[s-1];
      pipe_entry[s]   <= pipe_entry[s-1];
    end
  end

  logic              post_valid;
  logic [2:0]        post_engine;
  logic [NB-1:0]     post_regions;
  logic [14:0]       post_entry;

  assign post_valid   = pipe_valid[REQ_STAGES];
  assign post_engine  = pipe_engine[REQ_STAGES];
  assign post_regions = pipe_regions[REQ_STAGES];
  assign post_entry   = pipe_entry[REQ_STAGES];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!post_rst) begin
      if (!$onehot0(pipe_load[REQ_STAGES])) $error("two engines posted requests in one cycle");
      if (post_valid != |pipe_load[REQ_STAGES] || (post_valid && !pipe_load[REQ_STAGES][post_engine]))
        $error("request post does not match the engines' loads");
    end
`endif

  // engines whose job may still receive returns
  logic [NE-1:0] live;

  always_ff @(posedge clk) begin
    for (int e = 0; e < NE; e++) begin
      if (post_rst || pipe_clear[REQ_STAGES][e]) live[e] <= 1'b0;
      else if (pipe_load[REQ_STAGES][e])         live[e] <= 1'b1;
    end
  end

  // per-bank request side
  for (genvar b = 0; b < NB; b++) begin : g_bank

    logic request_rst;

    reset_sync #(.STAGES(1)) request_reset (.clk, .arst(rst), .rst(request_rst));

    logic [NE-1:0][1:0]  pending, pending_next;
    logic [NE-1:0]       wants_next;
    logic                any_wants;
    logic [14:0]         entry [NE];
    logic [NE-1:0]       eng_wants;
    logic [NE-1:0]       eng_grant;
    logic                slice_ready;
    logic                advance;
    logic                pick_builder;
    logic                issue_engine;
    logic                engine_turn;
    logic [3:0]          builder_wait;
    logic [2:0]          grant_engine;
    logic                grant_d;

    // granted request, one cycle before the bank-side register
    logic                held_valid;
    logic                held_builder;
    logic [2:0]          held_engine;
    logic                held_d;
    logic [14:0]         held_entry;
    bank_req_t           held_bld;
    bank_req_t           chosen;

    // A job's two requests leave bit 0 first, so bit 1 alone says that the
    // engine still wants the bank.
    always_comb begin
      for (int e = 0; e < NE; e++) eng_wants[e] = pending[e][1];
    end

    assign advance      = !held_valid || slice_ready;
    // The OR of the wants is kept in a flip-flop of its own, so that the
    // builder's ready does not wait for the arbiter's carry chain.
    assign pick_builder = bld_req_valid[b] && (builder_wait == 0 || !any_wants);
    assign issue_engine = advance && !pick_builder && any_wants;
    assign bld_req_ready[b] = advance && pick_builder;

    // A grant exists exactly when an engine wants the bank, so the grant
    // itself is taken when the builder does not claim the cycle. Written
    // this way the arbiter's output reaches the table in one LUT level.
    assign engine_turn = advance && !(bld_req_valid[b] && builder_wait == 0);

    match_rr #(.N(NE)) engine_arb (
      .clk, .rst(request_rst), .req(eng_wants), .advance(engine_turn), .winner(eng_grant), .grant(eng_grant));

    // crossing and generation of each engine's job, in distributed RAM
    always_ff @(posedge clk) begin
      if (post_valid && post_regions[b]) entry[post_engine] <= post_entry;
    end

    always_comb begin
      grant_engine = '0;
      grant_d      = 1'b0;
      for (int e = 0; e < NE; e++) begin
        if (eng_grant[e]) begin
          grant_engine = grant_engine | 3'(e);
          grant_d      = grant_d | !pending[e][0];
        end
      end
    end

    // The entry is read at the grant, so a new job of the same engine
    // cannot change a request that waits for the bank.
    always_ff @(posedge clk) begin
      if (request_rst) begin
        held_valid <= 1'b0;
      end else if (advance) begin
        held_valid <= issue_engine || pick_builder;
      end
      if (advance) begin
        held_builder <= pick_builder;
        held_engine  <= grant_engine;
        held_d       <= grant_d;
        held_entry   <= entry[grant_engine];
        held_bld     <= bld_req[b];
      end
    end

    always_comb begin
      if (held_builder) begin
        chosen     = held_bld;
        chosen.tag = chosen.tag | 8'h80;
      end else begin
        chosen.bx  = held_entry[14:3] + 12'(held_d);
        chosen.tag = match_tag_t'{builder: 1'b0, engine: held_engine, gen: held_entry[2:0], d: held_d};
      end
    end

    // pending requests
    always_comb begin
      for (int e = 0; e < NE; e++) begin
        if (request_rst || pipe_clear[REQ_STAGES][e])
          pending_next[e] = '0;
        else if (pipe_load[REQ_STAGES][e])
          pending_next[e] = {2{post_regions[b]}};
        else if (engine_turn && eng_grant[e])
          pending_next[e] = {pending[e][0], 1'b0};
        else
          pending_next[e] = pending[e];
      end
    end

    always_comb begin
      wants_next = '0;
      for (int e = 0; e < NE; e++) wants_next[e] = pending_next[e][1];
    end

    always_ff @(posedge clk) begin
      pending   <= pending_next;
      any_wants <= |wants_next;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
      if (!request_rst && any_wants != |eng_wants) $error("bank %0d: registered OR of the wants is wrong", b);
`endif

    // builder share
    always_ff @(posedge clk) begin
      if (request_rst)
        builder_wait <= '0;
      else if (bld_req_valid[b] && bld_req_ready[b])
        builder_wait <= builder_gap;
      else if (builder_wait != 0)
        builder_wait <= builder_wait - 1'b1;
    end

    // bank-side request register
    match_skid #(.W($bits(bank_req_t))) req_slice (
      .clk, .rst(request_rst),
      .in_valid(held_valid), .in_ready(slice_ready), .in_data(chosen),
      .out_valid(bank_req_valid[b]), .out_ready(bank_req_ready[b]), .out_data(bank_req[b]));

  end

  // Return side: one slice at the bank and one buffer in distributed RAM at
  // the engines. The bank's ready counts credits for the buffer, so a beat
  // for an engine never waits in the slice and the buffer needs no ready.
  localparam int DEPTH = 4;

  logic [NB-1:0]          near_valid, near_ready;
  bank_ret_t [NB-1:0]     near_data;
  logic [NB-1:0]          far_push;
  eng_beat_t [NB-1:0]     far_in;
  eng_beat_t [NE-1:0][NB-1:0] head_copy;
  logic [NB-1:0]          far_pop;
  logic [NB-1:0][NE-1:0]  far_target;
  logic [NE-1:0][NB-1:0]  ret_grant, ret_grant_q;

  for (genvar b = 0; b < NB; b++) begin : g_return
    logic near_rst, far_rst;

    reset_sync #(.STAGES(1)) near_reset (.clk, .arst(rst), .rst(near_rst));
    reset_sync #(.STAGES(1)) far_reset (.clk, .arst(rst), .rst(far_rst));

    match_tag_t tag;
    logic       stale_in, stale;
    logic       slice_ready, room, taken_in, dropped;
    logic [2:0] credits, credits_next;
    /* verilator lint_off UNUSEDSIGNAL */
    match_tag_t tag_in;
    /* verilator lint_on UNUSEDSIGNAL */

    // Returns of an aborted job are dropped at the bank slice, at the bank's
    // own rate. Sent on to the engine they would share its merge with the
    // other banks of the job and hold the banks long after the abort. The
    // check is made as a beat enters the slice to keep it out of the buffer
    // loop; a beat whose job is aborted while it waits goes on, and the
    // engine drops it by its generation.
    //
    // Each bank reads the generation of the engine's last job from its own
    // copy in distributed RAM, written from the load bus. A load in the
    // cycle of an abort writes it too, but the engine is not live then, and
    // it becomes live again only with a later load.
    (* ram_style = "distributed" *) logic [2:0] job_gen [NE];

    always_ff @(posedge clk) begin
      if (post_valid) job_gen[post_engine] <= post_entry[2:0];
    end

    assign tag_in   = match_tag_t'(bank_ret[b].tag);
    assign stale_in = !live[tag_in.engine] || job_gen[tag_in.engine] != tag_in.gen;

    // A credit is taken as a beat enters the slice and given back as it
    // leaves the buffer, or the slice if it goes to the builder or is
    // dropped. With four credits a bank streams one beat a cycle through the
    // three cycles from its port to the pop. Every beat takes a credit, so
    // that the stale check stays out of the path to the bank's ready.
    assign bank_ret_ready[b] = slice_ready && room;
    assign taken_in          = bank_ret_valid[b] && bank_ret_ready[b];
    assign dropped           = near_valid[b] && near_ready[b] && (tag.builder || stale);
    assign credits_next      = credits + 3'(taken_in) - 3'(far_pop[b]) - 3'(dropped);

    always_ff @(posedge clk) begin
      credits <= near_rst ? 3'd0 : credits_next;
      room    <= !near_rst && credits_next != 3'(DEPTH);
    end

    // Only a builder beat can hold up the slice, so its spare entry is there
    // for the builder's ready alone.
    match_skid #(.W($bits(bank_ret_t) + 1)) bank_slice (
      .clk, .rst(near_rst),
      .in_valid(bank_ret_valid[b] && room), .in_ready(slice_ready), .in_data({stale_in, bank_ret[b]}),
      .out_valid(near_valid[b]), .out_ready(near_ready[b]), .out_data({stale, near_data[b]}));

    assign tag              = match_tag_t'(near_data[b].tag);
    assign bld_ret_valid[b] = near_valid[b] && tag.builder;
    assign bld_ret[b]       = near_data[b];
    assign far_push[b]      = near_valid[b] && !tag.builder && !stale;
    assign near_ready[b]    = !tag.builder || bld_ret_ready[b];

    assign far_in[b].gen  = tag.gen;
    assign far_in[b].d    = tag.d;
    assign far_in[b].head = near_data[b].head;
    assign far_in[b].last = near_data[b].last;
    assign far_in[b].data = near_data[b].data[35:4];

    // Buffer at the engines. The merge grants a beat one cycle before it is
    // taken, so the buffer pops on a registered signal and offers its second
    // entry while the head is leaving. The engine of the third entry is read
    // from its own small RAM.
    (* ram_style = "distributed" *) eng_beat_t  beats [DEPTH];
    (* ram_style = "distributed" *) logic [2:0] engines [DEPTH];

    logic [1:0]    write_ptr, read_ptr;
    logic [3:0]    filled, kept;
    logic          left_none, left_one, left_more;
    logic [NE-1:0] arriving, third, head_next, second_offer, second_next, target_next;

    always_ff @(posedge clk) begin
      if (far_push[b]) begin
        beats[write_ptr]   <= far_in[b];
        engines[write_ptr] <= tag.engine;
      end
    end

    // Each merge reads its own registered copy of the head, loaded with the
    // entry that is the head after this cycle's pop. A beat is granted at the
    // earliest in the cycle after it is written, so the copy never misses a
    // write. The copies let the eight merges sit apart on the die.
    for (genvar e = 0; e < NE; e++) begin : g_head
      reg_copy #(.W($bits(eng_beat_t))) head_register (
        .clk, .d(beats[read_ptr + 2'(far_pop[b])]), .q(head_copy[e][b]));
    end

    assign arriving    = far_push[b] ? NE'(1) << tag.engine : '0;
    assign third       = NE'(1) << engines[read_ptr + 2'd2];
    assign kept        = far_pop[b] ? filled >> 1 : filled;
    assign left_none   = !kept[0];
    assign left_one    = kept[0] && !kept[1];
    assign left_more   = kept[1];
    assign head_next   = far_target[b] | (left_none ? arriving : '0);
    assign second_next = (left_more ? (far_pop[b] ? third : second_offer) : '0)
                       | (left_one ? arriving : '0);

    // The offer to the merges is registered as it will be after this
    // cycle's pop, so the loop through a merge's arbiter starts at a
    // flip-flop. The choice between the head and the second entry is made
    // in the same LUT level as the OR of the grants. These LUTs are placed
    // as cells because synthesis would otherwise finish the OR first and
    // add a level to the loop.
    logic [1:0] taken;

    for (genvar h = 0; h < 2; h++) begin : g_taken
      LUT4 #(.INIT(16'hFFFE)) grant_or (
        .A(ret_grant[4*h][b]), .B(ret_grant[4*h+1][b]), .C(ret_grant[4*h+2][b]), .D(ret_grant[4*h+3][b]),
        .Z(taken[h]));
    end

    // Z = (A | B) ? C : D
    for (genvar e = 0; e < NE; e++) begin : g_offer
      LUT4 #(.INIT(16'hF1E0)) choose (
        .A(taken[0]), .B(taken[1]), .C(second_next[e]), .D(head_next[e]), .Z(target_next[e]));
    end

    always_ff @(posedge clk) begin
      if (far_rst) begin
        write_ptr     <= '0;
        read_ptr      <= '0;
        filled        <= '0;
        far_target[b] <= '0;
        second_offer  <= '0;
        far_pop[b]    <= 1'b0;
      end else begin
        write_ptr     <= write_ptr + 2'(far_push[b]);
        read_ptr      <= read_ptr + 2'(far_pop[b]);
        filled        <= far_push[b] ? {kept[2:0], 1'b1} : kept;
        far_target[b] <= target_next;
        second_offer  <= second_next;
        far_pop[b]    <= |taken;
      end
    end
  end

  // per-engine merge: grant in one cycle, move the beat in the next
  for (genvar e = 0; e < NE; e++) begin : g_merge
    logic          merge_rst;

    reset_sync #(.STAGES(1)) merge_reset (.clk, .arst(rst), .rst(merge_rst));

    logic [NB-1:0] wants;
    eng_beat_t     merged;

    always_comb begin
      for (int b = 0; b < NB; b++) wants[b] = far_target[b][e];
    end

    // The pointer follows the registered grant to keep the arbiter out of
    // the pointer update. A bank can therefore win twice in a row.
    match_rr #(.N(NB)) bank_arb (
      .clk, .rst(merge_rst), .req(wants), .advance(1'b1), .winner(ret_grant_q[e]), .grant(ret_grant[e]));

    match_merge #(.W($bits(eng_beat_t))) merge (
      .clk, .rst(merge_rst), .grant(ret_grant[e]), .data(head_copy[e]), .merged);

    always_ff @(posedge clk) begin
      ret_grant_q[e]    <= merge_rst ? '0 : ret_grant[e];
      eng_beat_valid[e] <= !merge_rst && |ret_grant_q[e];
      eng_beat[e]       <= merged;
    end
  end

endmodule
