// Region bank: 256 crossings of up to eight clusters, written by its lane and
// read by crossing. Four block RAMs hold the clusters (slot k of crossing c in
// block k mod 4 at {c[7:0], k[2]}) and a distributed RAM holds per crossing the
// fill count, the status bits and the upper crossing bits as a tag, so an
// entry left from an older crossing is cleared by its first write. The writer
// turns each lane command into single-crossing operations (cluster, sweep,
// corrupt or incomplete mark), one a cycle, with the status read one cycle
// and written the next. The reader answers a request with a header and then
// exactly count clusters, one beat a cycle.
module hit_bank import trg_pkg::*, hit_pkg::*; (
  input  logic       clk,
  input  logic       rst,
  input  logic       xing,
  input  logic       lane_dead,      // forwarded clock lost or link side held in reset

  input  logic       cmd_valid,
  input  bank_cmd_t  cmd,
  output logic       cmd_ready,
  output logic       overflow_pulse,

  input  logic       req_valid,
  output logic       req_ready,
  input  bank_req_t  req,
  output logic       ret_valid,
  input  logic       ret_ready,
  output bank_ret_t  ret
);

  typedef enum logic [1:0] {OP_CLUSTER, OP_SWEEP, OP_CORRUPT, OP_INCOMPLETE} op_kind_t;

  typedef struct packed {
    logic [3:0] tag;
    logic [3:0] count;
    logic       incomplete;
    logic       corrupt;
    logic       overflow;
  } status_t;

  // A loss longer than this many crossings makes every read incomplete, so a
  // crossing number that wrapped past the old completion point is not trusted.
  localparam int LONG_LOSS = 1023;

  (* ram_style = "distributed" *)
  status_t status_ram [256];

  initial begin
    for (int i = 0; i < 256; i++) status_ram[i] = '0;
  end

  // reader state needed by the writer
  logic       req_held, active;
  logic [7:0] held_index, cur_index;

  // operation, status read
  logic        op_valid;
  op_kind_t    op_kind;
  logic [11:0] op_x;
  logic [35:0] op_data;
  logic        op_moves;       // the operation completes crossing op_x
  logic        op_resync;      // first operation after a loss or reset
  logic        op_take;

  // operation, status write
  logic        wr_valid;
  op_kind_t    wr_kind;
  logic [11:0] wr_x;
  logic [35:0] wr_data;
  logic        wr_moves, wr_resync;
  status_t     wr_current;
  logic        wr_hold, wr_go;

  // The writer never changes the entry of a request that is waiting or being
  // answered, so a header always matches the clusters returned.
  assign wr_hold = wr_valid && ((req_held && wr_x[7:0] == held_index) ||
                                (active && wr_x[7:0] == cur_index));
  assign wr_go   = wr_valid && !wr_hold;
  assign op_take = !wr_hold;

  // command decoder
  logic        lost, fresh;
  logic [9:0]  loss_time;
  logic [11:0] gen_complete;
  logic        ctl_pending;
  logic [2:0]  ctl_kind;
  logic [11:0] ctl_value;
  logic [8:0]  run_left;
  logic [11:0] run_x;
  op_kind_t    run_kind;
  logic        run_moves;
  logic        run_resync;

  logic [11:0] ctl_distance;
  logic [11:0] cluster_x;

  assign ctl_distance = ctl_value - gen_complete;
  assign cluster_x    = gen_complete + 12'd1 + 12'(8'(cmd.bx - gen_complete[7:0] - 8'd1));
  assign cmd_ready    = op_take && (run_left == 9'd0) && !ctl_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost         <= 1'b1;
      fresh        <= 1'b1;
      loss_time    <= 10'd0;
      gen_complete <= 12'h0;
      ctl_pending  <= 1'b0;
      run_left     <= 9'd0;
      op_valid     <= 1'b0;
    end else begin
      if (lane_dead) lost <= 1'b1;
      if (lost && xing && loss_time != 10'(LONG_LOSS)) loss_time <= loss_time + 10'd1;

      if (op_take) begin
        op_valid  <= 1'b0;
        op_resync <= 1'b0;
        if (run_left != 9'd0) begin
          op_valid   <= 1'b1;
          op_kind    <= run_kind;
          op_x       <= run_x;
          op_moves   <= run_moves;
          op_resync  <= run_resync;
          run_x      <= run_x + 12'd1;
          run_left   <= run_left - 9'd1;
          run_resync <= 1'b0;
        end else if (ctl_pending) begin
          ctl_pending <= 1'b0;
          run_resync  <= 1'b0;
          if (!lane_dead) begin
            case (ctl_kind)
              E_IDLE, E_GOOD: begin
                if (lost) begin
                  // After a loss every crossing up to the new completion point
                  // is marked incomplete, at most the whole bank.
                  gen_complete <= ctl_value;
                  lost         <= 1'b0;
                  fresh        <= 1'b0;
                  loss_time    <= 10'd0;
                  run_moves    <= 1'b1;
                  run_resync   <= 1'b1;
                  if (!fresh && ctl_distance == 12'd0) begin
                    run_x    <= ctl_value;
                    run_left <= 9'd1;
                    run_kind <= OP_SWEEP;
                  end else if (!fresh && ctl_distance <= 12'd256) begin
                    run_x    <= gen_complete + 12'd1;
                    run_left <= 9'(ctl_distance);
                    run_kind <= OP_INCOMPLETE;
                  end else begin
                    run_x    <= ctl_value - 12'd255;
                    run_left <= 9'd256;
                    run_kind <= OP_INCOMPLETE;
                  end
                end else if (ctl_distance != 12'd0 && ctl_distance <= 12'd256) begin
                  gen_complete <= ctl_value;
                  run_x        <= gen_complete + 12'd1;
                  run_left     <= 9'(ctl_distance);
                  run_kind     <= OP_SWEEP;
                  run_moves    <= 1'b1;
                end
              end
              E_BAD: begin
                if (!lost) begin
                  run_x     <= gen_complete + 12'd1;
                  run_left  <= 9'(MAX_AHEAD);
                  run_kind  <= OP_CORRUPT;
                  run_moves <= 1'b0;
                end
              end
              E_LOSS: lost <= 1'b1;
              default: ;
            endcase
          end
        end else if (cmd_valid) begin
          if (cmd.has_cluster && !lost && !lane_dead) begin
            op_valid <= 1'b1;
            op_kind  <= OP_CLUSTER;
            op_x     <= cluster_x;
            op_data  <= cmd.cluster;
            op_moves <= 1'b0;
          end
          if (cmd.has_control) begin
            ctl_pending <= 1'b1;
            ctl_kind    <= cmd.kind;
            ctl_value   <= cmd.value;
          end
        end
      end
    end
  end

  // status update
  status_t     updated;
  logic        same_crossing;
  logic [11:0] complete;
  logic        read_force;
  logic [3:0]  ebr_we;
  logic [8:0]  ebr_waddr;
  logic [35:0] ebr_wdata;
  logic        slot_free;
  logic [2:0]  slot;

  // Back-to-back operations on one entry take the value being written.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (op_take) begin
      wr_valid   <= op_valid;
      wr_kind    <= op_kind;
      wr_x       <= op_x;
      wr_data    <= op_data;
      wr_moves   <= op_moves;
      wr_resync  <= op_resync;
      wr_current <= (wr_go && wr_x[7:0] == op_x[7:0]) ? updated : status_ram[op_x[7:0]];
    end
  end

  assign same_crossing = (wr_current.tag == wr_x[11:8]);
  assign slot          = same_crossing ? wr_current.count[2:0] : 3'd0;
  assign slot_free     = !same_crossing || !wr_current.count[3];

  always_comb begin
    updated = wr_current;
    if (!same_crossing) begin
      updated     = '0;
      updated.tag = wr_x[11:8];
    end
    case (wr_kind)
      OP_CLUSTER:    if (updated.count[3]) updated.overflow = 1'b1;
                     else                  updated.count    = updated.count + 4'd1;
      OP_CORRUPT:    updated.corrupt    = 1'b1;
      OP_INCOMPLETE: updated.incomplete = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (wr_go) status_ram[wr_x[7:0]] <= updated;
  end

  always_ff @(posedge clk) begin
    ebr_we         <= 4'h0;
    overflow_pulse <= 1'b0;
    if (rst) begin
      complete   <= 12'h0;
      read_force <= 1'b1;
    end else begin
      if (loss_time == 10'(LONG_LOSS)) read_force <= 1'b1;
      if (wr_go) begin
        if (wr_moves)  complete   <= wr_x;
        if (wr_resync) read_force <= 1'b0;
        if (wr_kind == OP_CLUSTER) begin
          if (slot_free) ebr_we[slot[1:0]] <= 1'b1;
          else           overflow_pulse    <= 1'b1;
        end
      end
    end
    ebr_waddr <= {wr_x[7:0], slot[2]};
    ebr_wdata <= wr_data;
  end

  // cluster blocks
  logic [8:0]       ebr_raddr;
  logic             ebr_read;
  logic [3:0][35:0] ebr_rdata;

  for (genvar b = 0; b < 4; b++) begin : g_block
    hit_ebr512x36 block (
      .clk   (clk),
      .we    (ebr_we[b]),
      .waddr (ebr_waddr),
      .wdata (ebr_wdata),
      .re    (ebr_read),
      .raddr (ebr_raddr),
      .rdata (ebr_rdata[b])
    );
  end

  // reader
  bank_req_t   req_q;
  status_t     req_status;
  logic [7:0]  cur_tag;
  logic [3:0]  cur_count;
  logic [2:0]  cur_k;
  logic        beat_valid, beat_head, beat_last;
  logic [7:0]  beat_tag;
  logic [35:0] beat_head_data;
  logic [1:0]  beat_sel;
  logic        can_issue, header_issue, slot_issue;

  // The beat register and the block outputs hold while the return is stalled.
  assign can_issue    = !beat_valid || ret_ready;
  assign header_issue = req_held && !active && can_issue;
  assign slot_issue   = active && can_issue;
  assign req_ready    = !rst && (!req_held || header_issue);
  assign held_index   = req_q.bx[7:0];
  assign ebr_raddr    = {cur_index, cur_k[2]};
  assign ebr_read     = slot_issue;

  // header
  logic        seen_match;
  logic [11:0] ahead;
  logic        after;
  bank_head_t  head;

  assign seen_match = (req_status.tag == req_q.bx[11:8]);
  assign ahead      = req_q.bx - complete;
  assign after      = (ahead != 12'h0) && !ahead[11];

  always_comb begin
    head            = '0;
    head.bx         = req_q.bx;
    head.count      = seen_match ? req_status.count : 4'd0;
    head.incomplete = read_force || after || (seen_match && req_status.incomplete);
    head.corrupt    = seen_match && req_status.corrupt;
    head.overflow   = seen_match && req_status.overflow;
    head.stale      = !seen_match && !after;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_held   <= 1'b0;
      active     <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      // The entry is read as the request is taken, and held from then on.
      if (req_valid && req_ready) begin
        req_held   <= 1'b1;
        req_q      <= req;
        req_status <= (wr_go && wr_x[7:0] == req.bx[7:0]) ? updated : status_ram[req.bx[7:0]];
      end else if (header_issue) begin
        req_held <= 1'b0;
      end

      if (can_issue) beat_valid <= header_issue || slot_issue;
      if (header_issue) begin
        beat_head      <= 1'b1;
        beat_last      <= (head.count == 4'd0);
        beat_tag       <= req_q.tag;
        beat_head_data <= head;
        active         <= (head.count != 4'd0);
        cur_index      <= req_q.bx[7:0];
        cur_tag        <= req_q.tag;
        cur_count      <= head.count;
        cur_k          <= 3'd0;
      end else if (slot_issue) begin
        beat_head <= 1'b0;
        beat_last <= ({1'b0, cur_k} == cur_count - 4'd1);
        beat_tag  <= cur_tag;
        beat_sel  <= cur_k[1:0];
        cur_k     <= cur_k + 3'd1;
        if ({1'b0, cur_k} == cur_count - 4'd1) active <= 1'b0;
      end
    end
  end

  assign ret_valid = beat_valid;
  assign ret.tag   = beat_tag;
  assign ret.head  = beat_head;
  assign ret.last  = beat_last;
  assign ret.data  = beat_head ? beat_head_data : ebr_rdata[beat_sel];

endmodule
