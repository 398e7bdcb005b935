// Unit testbench of the register bus, the register blocks and the tables
module tb_regs;
  import reg_pkg::*;
  import match_pkg::*;
  import trg_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ---------------------------------------------------------------- clocks

  logic [N_DOMAINS-1:0] clk = '0;
  logic [N_DOMAINS-1:0] clock_stopped = '0;

  always #4000 clk[D_ETH] = ~clk[D_ETH];                                       // 125 MHz
  always #6250 if (!clock_stopped[D_MATCH]) clk[D_MATCH] = ~clk[D_MATCH];      // 80 MHz
  always #4167 if (!clock_stopped[D_OUT]) clk[D_OUT] = ~clk[D_OUT];            // 120 MHz
  always #4166 if (!clock_stopped[D_SRAM]) clk[D_SRAM] = ~clk[D_SRAM];
  always #4168 if (!clock_stopped[D_HITL]) clk[D_HITL] = ~clk[D_HITL];         // forwarded clocks, a little off
  always #4165 if (!clock_stopped[D_HITR]) clk[D_HITR] = ~clk[D_HITR];
  always #4169 if (!clock_stopped[D_TRK]) clk[D_TRK] = ~clk[D_TRK];
  always #4001 if (!clock_stopped[D_ETH_RX]) clk[D_ETH_RX] = ~clk[D_ETH_RX];   // PHY receive clock
  always #20000 if (!clock_stopped[D_AUX]) clk[D_AUX] = ~clk[D_AUX];           // 25 MHz

  // Each domain reset is a flop of its own clock, as at the top level.
  logic [N_DOMAINS-1:0] rst;
  logic [N_DOMAINS-1:0] rst_want = '1;

  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_rst
    initial rst[d] = 1'b1;
    always @(posedge clk[d]) rst[d] <= rst_want[d];
  end

  // ---------------------------------------------------------------- design

  logic        rq_valid = 0;
  logic [15:0] rq_seq = '0;
  logic [7:0]  rq_op = '0;
  logic [31:0] rq_addr = '0;
  logic [31:0] rq_data = '0;
  logic        rq_busy;
  logic        rp_valid;
  logic [9:0]  rp_len;
  logic [9:0]  rp_addr = '0;
  logic [7:0]  rp_byte;
  logic        rp_done = 0;
  logic        stat_tick = 0;

  logic [N_DOMAINS-1:0]       dom_stb, dom_we, dom_ack;
  logic [N_DOMAINS-1:0][15:0] dom_addr;
  logic [N_DOMAINS-1:0][31:0] dom_wdata, dom_rdata;
  logic [N_DOMAINS-1:0][1:0]  dom_status;
  logic                       eth_stb, eth_we;
  logic [15:0]                eth_addr;
  logic [31:0]                eth_wdata;

  reg_master dut (
    .clk(clk[D_ETH]), .rst(rst[D_ETH]),
    .rq_valid, .rq_seq, .rq_op, .rq_addr, .rq_data, .rq_busy,
    .rp_valid, .rp_len, .rp_addr, .rp_byte, .rp_done,
    .match_clk(clk[D_MATCH]), .match_rst(rst[D_MATCH]), .stat_tick,
    .eth_stb, .eth_we, .eth_addr, .eth_wdata, .eth_ack(1'b0), .eth_status(2'd0), .eth_rdata(32'h0),
    .dom_clk(clk), .dom_rst(rst), .dom_stb, .dom_we, .dom_addr, .dom_wdata,
    .dom_ack, .dom_status, .dom_rdata);

  // counter events and status, driven by the tests
  logic [11:0] master_bx = '0;
  logic        master_synced = 0, xing_last = 0, reload_toggle = 0;
  logic [15:0] marker_mismatches = '0, message_errors = '0, copy_mismatches = '0;
  logic [15:0] accepts_good = '0, accepts_bad_check = '0, accepts_late = '0, accepts_duplicate = '0;
  logic [15:0] lane_up = '0;
  logic [2:0]  clock_ok = '0;
  logic [31:0] jobs_aborted = '0;
  logic [15:0] phase_changes = '0, slots_dropped = '0, results_late = '0;
  logic [15:0][15:0] lane_errors = '0;
  logic [2:0][15:0]  realigns = '0;
  logic [15:0]       lock_losses = '0;

  // one-cycle counter events, one bit each
  localparam int E_TRACK = 0, E_RESULT = 1, E_TIMED_OUT = 2, E_JOB = 3, E_CODE = 4, E_FRAME = 20,
                 E_LOSS = 36, E_OVERFLOW = 52, E_CLOCK = 68, E_WORD = 71, E_GOOD = 87;

  logic [102:0] events = '0;
  logic        job_started, track_stamped, sent_result, sent_timed_out;
  logic [15:0] code_error, bad_frame, loss, bank_overflow, words, frames;
  logic [2:0]  clock_lost;

  assign track_stamped  = events[E_TRACK];
  assign sent_result    = events[E_RESULT];
  assign sent_timed_out = events[E_TIMED_OUT];
  assign job_started    = events[E_JOB];
  assign code_error     = events[E_CODE +: 16];
  assign bad_frame      = events[E_FRAME +: 16];
  assign loss           = events[E_LOSS +: 16];
  assign bank_overflow  = events[E_OVERFLOW +: 16];
  assign clock_lost     = events[E_CLOCK +: 3];
  assign words          = events[E_WORD +: 16];
  assign frames         = events[E_GOOD +: 16];

  logic [7:0]  cfg_max_lag;
  logic [3:0]  cfg_half_width;
  logic        cfg_dup_check;
  logic        block_tick;
  logic [16:0] link_mask;
  logic [2:0]  realign;
  match_set_t  set;
  logic        radius_we;
  logic [1:0]  radius_class;
  logic [11:0] radius_value;
  logic        walk_we, offset_we, extrap_we;
  logic [1:0]  extrap_sel;
  logic [15:0] table_addr;
  logic [12:0] table_wdata;
  logic [7:0]  walk_rdata;
  logic [3:0]  offset_rdata;
  logic [12:0] extrap_rdata;
  logic [8:0]  reset_request;

  // The match block's port can also be driven straight from the testbench,
  // to load the 65,536 offset entries in reasonable time.
  logic        direct = 0;
  logic        direct_stb = 0, direct_we = 0;
  logic [15:0] direct_addr = '0;
  logic [31:0] direct_wdata = '0;
  logic        match_stb, match_we;
  logic [15:0] match_addr;
  logic [31:0] match_wdata;

  assign match_stb   = direct ? direct_stb : dom_stb[D_MATCH];
  assign match_we    = direct ? direct_we : dom_we[D_MATCH];
  assign match_addr  = direct ? direct_addr : dom_addr[D_MATCH];
  assign match_wdata = direct ? direct_wdata : dom_wdata[D_MATCH];

  reg_match_block match_block (
    .clk(clk[D_MATCH]), .rst(rst[D_MATCH]), .lock_rst(1'b0),
    .bus_stb(match_stb), .bus_we(match_we), .bus_addr(match_addr),
    .bus_wdata(match_wdata), .reg_ack(dom_ack[D_MATCH]), .reg_status(dom_status[D_MATCH]),
    .reg_rdata(dom_rdata[D_MATCH]),
    .status_async(15'h2A55), .master_bx, .master_synced, .xing_last, .reload_toggle,
    .marker_mismatches, .message_errors, .copy_mismatches,
    .out_copy_mismatches(8'd7), .sram_copy_mismatches(8'd9),
    .accepts_good, .accepts_bad_check, .accepts_late, .accepts_duplicate,
    .cfg_max_lag, .cfg_half_width, .cfg_dup_check, .stat_tick(block_tick),
    .lane_up, .clock_ok, .clock_lost, .trk_aligned_async(1'b1), .bank_overflow, .lane_errors, .realigns,
    .link_mask, .realign, .job_started, .jobs_aborted, .set,
    .radius_we, .radius_class, .radius_value,
    .walk_we, .offset_we, .extrap_we, .extrap_sel, .table_addr, .table_wdata,
    .walk_rdata, .offset_rdata, .extrap_rdata);

  reg_out_block out_block (
    .clk(clk[D_OUT]), .rst(rst[D_OUT]),
    .reg_stb(dom_stb[D_OUT]), .reg_we(dom_we[D_OUT]), .reg_addr(dom_addr[D_OUT]),
    .reg_ack(dom_ack[D_OUT]), .reg_status(dom_status[D_OUT]), .reg_rdata(dom_rdata[D_OUT]),
    .phase_changes, .slots_dropped, .results_late, .track_stamped, .sent_result, .sent_timed_out,
    .out_bx(12'h5A5), .phase_ok_async(1'b1), .restarts(16'd3));

  reg_link_block #(.SIDE(0)) hitl_block (
    .clk(clk[D_HITL]), .rst(rst[D_HITL]),
    .reg_stb(dom_stb[D_HITL]), .reg_we(dom_we[D_HITL]), .reg_addr(dom_addr[D_HITL]),
    .reg_ack(dom_ack[D_HITL]), .reg_status(dom_status[D_HITL]), .reg_rdata(dom_rdata[D_HITL]),
    .code_error(code_error[7:0]), .bad_frame(bad_frame[7:0]), .loss(loss[7:0]),
    .words(words[7:0]), .frames(frames[7:0]));

  reg_link_block #(.SIDE(1)) hitr_block (
    .clk(clk[D_HITR]), .rst(rst[D_HITR]),
    .reg_stb(dom_stb[D_HITR]), .reg_we(dom_we[D_HITR]), .reg_addr(dom_addr[D_HITR]),
    .reg_ack(dom_ack[D_HITR]), .reg_status(dom_status[D_HITR]), .reg_rdata(dom_rdata[D_HITR]),
    .code_error(code_error[15:8]), .bad_frame(bad_frame[15:8]), .loss(loss[15:8]),
    .words(words[15:8]), .frames(frames[15:8]));

  reg_trk_block trk_block (
    .clk(clk[D_TRK]),
    .reg_stb(dom_stb[D_TRK]), .reg_we(dom_we[D_TRK]), .reg_addr(dom_addr[D_TRK]),
    .reg_ack(dom_ack[D_TRK]), .reg_status(dom_status[D_TRK]), .reg_rdata(dom_rdata[D_TRK]),
    .lanes_locked(3'b101), .deskewed(1'b1), .level(5'd3), .read_phase_out(4'd7));

  reg_aux_block aux_block (
    .clk(clk[D_AUX]), .rst(rst[D_AUX]),
    .reg_stb(dom_stb[D_AUX]), .reg_we(dom_we[D_AUX]), .reg_addr(dom_addr[D_AUX]),
    .reg_wdata(dom_wdata[D_AUX]), .reg_ack(dom_ack[D_AUX]), .reg_status(dom_status[D_AUX]),
    .reg_rdata(dom_rdata[D_AUX]), .reset_request, .lock_losses,
    .domain_rst({rst[D_ETH_RX], rst[D_ETH], rst[D_TRK], rst[D_HITR], rst[D_HITL], rst[D_SRAM], rst[D_OUT],
                 rst[D_MATCH]}));

  // no slaves yet in the sram, eth_rx and eth domains
  assign dom_ack[D_SRAM]      = 1'b0;
  assign dom_status[D_SRAM]   = '0;
  assign dom_rdata[D_SRAM]    = '0;
  assign dom_ack[D_ETH_RX]    = 1'b0;
  assign dom_status[D_ETH_RX] = '0;
  assign dom_rdata[D_ETH_RX]  = '0;
  assign dom_ack[D_ETH]       = 1'b0;
  assign dom_status[D_ETH]    = '0;
  assign dom_rdata[D_ETH]     = '0;

  // Tables: sixteen clustering lanes with their walk and offset tables,
  // read back as the hit path does, and the extrapolator with its own.
  logic [15:0][7:0] walk_each;
  logic [15:0][3:0] offset_each;
  logic [3:0]       table_lane;

  for (genvar lane = 0; lane < 16; lane++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    hit_cluster #(.REGION(lane)) cluster (
      .clk(clk[D_MATCH]), .rst(rst[D_MATCH]),
      .fifo_valid(1'b0), .fifo_data(36'h0), .fifo_pop(),
      .walk_we, .walk_addr(table_addr[3:0]), .walk_data(table_wdata[7:0]), .walk_rdata(walk_each[lane]),
      .offset_we(offset_we && table_addr[15:12] == 4'(lane)), .offset_addr(table_addr[11:0]),
      .offset_data(table_wdata[3:0]), .offset_rdata(offset_each[lane]),
      .cmd_valid(), .cmd(), .cmd_ready(1'b1));
    /* verilator lint_on PINCONNECTEMPTY */
  end

  always_ff @(posedge clk[D_MATCH]) begin
    table_lane   <= table_addr[15:12];
    walk_rdata   <= walk_each[0];
    offset_rdata <= offset_each[table_lane];
  end

  trk_job_t   extrap_in = '0;
  match_job_t extrap_out;
  logic       extrap_valid;

  match_extrap extrap (
    .clk(clk[D_MATCH]), .rst(rst[D_MATCH]),
    .in_valid(1'b0), .in_job(extrap_in), .in_stamp(8'd0),
    .out_valid(extrap_valid), .out_job(extrap_out),
    .ku(set.ku), .hwv(set.hwv), .hwa(set.hwa), .t0(set.t0),
    .tab_wr_en(extrap_we), .tab_wr_sel(extrap_sel), .tab_wr_addr(table_addr[5:0]), .tab_wr_data(table_wdata),
    .tab_rd_data(extrap_rdata));

  logic [3:0][11:0] radius;

  match_radius #(.INIT('0)) radii (
    .clk(clk[D_MATCH]), .wr_en(radius_we), .wr_class(radius_class), .wr_radius(radius_value), .radius);

  // ---------------------------------------------------------------- checks

  int errors = 0;
  int section_errors = 0;

  function automatic void fail(input string what);
    errors++;
    section_errors++;
    if (errors <= 40) $display("ERROR %0t: %s", $time, what);
  endfunction

  function automatic void section_result(input string name);
    $display("%s %s (%0d errors)", section_errors == 0 ? "PASS" : "FAIL", name, section_errors);
    section_errors = 0;
  endfunction

  // No slave ever sees a strobe while its domain is in reset.
  int stb_in_reset = 0;

  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_watch
    always @(posedge clk[d])
      if (dom_stb[d] && rst[d]) begin
        stb_in_reset++;
        fail($sformatf("strobe in domain %0d while in reset", d));
      end
  end

  // ---------------------------------------------------------------- host

  task automatic edge_of(input logic [3:0] d);
    case (d)
      D_MATCH:  @(posedge clk[D_MATCH]);
      D_OUT:    @(posedge clk[D_OUT]);
      D_SRAM:   @(posedge clk[D_SRAM]);
      D_HITL:   @(posedge clk[D_HITL]);
      D_HITR:   @(posedge clk[D_HITR]);
      D_TRK:    @(posedge clk[D_TRK]);
      D_ETH:    @(posedge clk[D_ETH]);
      D_ETH_RX: @(posedge clk[D_ETH_RX]);
      default:  @(posedge clk[D_AUX]);
    endcase
  endtask

  task automatic eth_cycles(input int n);
    repeat (n) @(posedge clk[D_ETH]);
  endtask

  typedef struct {
    bit          replied;
    logic [15:0] seq;
    logic [1:0]  status;
    logic [31:0] addr;
    logic [31:0] data;
    int          length;
    logic [7:0]  bytes [$];
  } reply_t;

  // Sends one request and collects its reply, if one comes within the wait.
  task automatic send_request(input logic [15:0] seq, input logic [7:0] op, input logic [31:0] addr,
                         input logic [31:0] data, output reply_t reply, input int wait_cycles = 400);
    int waited;
    reply.replied = 0;
    reply.bytes   = {};
    // start from an eth edge, never from a time another clock woke us in
    @(posedge clk[D_ETH]);
    // A reply that came after its wait would keep the handler busy, so it
    // is taken here and counted as an error.
    if (rp_valid) begin
      fail($sformatf("a reply came after its wait, before request %0d", seq));
      rp_done <= 1;
      @(posedge clk[D_ETH]);
      rp_done <= 0;
      @(posedge clk[D_ETH]);
    end
    while (rq_busy) @(posedge clk[D_ETH]);
    rq_valid <= 1;
    rq_seq   <= seq;
    rq_op    <= op;
    rq_addr  <= addr;
    rq_data  <= data;
    @(posedge clk[D_ETH]);
    rq_valid <= 0;
    waited = 0;
    while (!rp_valid && waited < wait_cycles) begin
      @(posedge clk[D_ETH]);
      waited++;
    end
    if (!rp_valid) return;
    reply.replied = 1;
    reply.length  = int'(rp_len);
    // The testbench resumes after the edge's updates, so rp_byte already
    // holds the byte of the address set before the edge.
    for (int i = 0; i < int'(rp_len); i++) begin
      rp_addr <= 10'(i);
      @(posedge clk[D_ETH]);
      reply.bytes.push_back(rp_byte);
    end
    rp_done <= 1;
    @(posedge clk[D_ETH]);
    rp_done <= 0;
    @(posedge clk[D_ETH]);
    if (rp_valid) fail("rp_valid still up after rp_done");
    if ({reply.bytes[0], reply.bytes[1]} != 16'h0004) fail("reply type is not 0x0004");
    reply.seq    = {reply.bytes[2], reply.bytes[3]};
    reply.status = reply.bytes[4][1:0];
    reply.addr   = {reply.bytes[6], reply.bytes[7], reply.bytes[8], reply.bytes[9]};
    reply.data   = {reply.bytes[10], reply.bytes[11], reply.bytes[12], reply.bytes[13]};
    if (reply.seq != seq) fail($sformatf("reply sequence %0d for request %0d", reply.seq, seq));
    if (reply.addr != addr) fail($sformatf("reply address %h for request %h", reply.addr, addr));
  endtask

  // One process sends every request, so the simulator builds the request
  // code once instead of at every call.
  logic [15:0] call_seq;
  logic [7:0]  call_op;
  logic [31:0] call_addr, call_data;
  int          call_wait;
  bit          call_go = 0;
  reply_t      call_reply;

  initial forever begin
    wait (call_go);
    send_request(call_seq, call_op, call_addr, call_data, call_reply, call_wait);
    call_go = 0;
  end

  task automatic request(input logic [15:0] seq, input logic [7:0] op, input logic [31:0] addr,
                         input logic [31:0] data, output reply_t reply, input int wait_cycles = 400);
    call_seq  = seq;
    call_op   = op;
    call_addr = addr;
    call_data = data;
    call_wait = wait_cycles;
    call_go   = 1;
    wait (!call_go);
    reply = call_reply;
  endtask

  logic [15:0] next_seq = 16'd1;

  task automatic access(input logic we, input logic [31:0] addr, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    reply_t reply;
    request(next_seq, {7'd0, we}, addr, data, reply);
    next_seq++;
    if (!reply.replied) begin
      fail($sformatf("no reply to the access of %h", addr));
      $display("tb: at the time-out: seq %0d last %0d handler %0d bus busy %b owner %b m_req %b bridge0 %0d dom0 %0d req %b ack %b",
               next_seq, dut.handler.last_seq, dut.handler.state, dut.bus.busy, dut.bus.owner, dut.bus.m_req,
               dut.bus.g_domain[0].g_bridge.bridge.state, dut.bus.g_domain[0].g_bridge.bridge.dom_state,
               dut.bus.g_domain[0].g_bridge.bridge.req, dut.bus.g_domain[0].g_bridge.bridge.ack);
      status = 2'bxx;
      value  = 'x;
      return;
    end
    status = reply.status;
    value  = reply.data;
  endtask

  task automatic expect_read(input logic [31:0] addr, input logic [31:0] value, input logic [1:0] status = 0);
    logic [1:0]  got_status;
    logic [31:0] got;
    access(0, addr, 0, got_status, got);
    if (got_status !== status) fail($sformatf("read of %h: status %0d, expected %0d", addr, got_status, status));
    else if (status == 0 && got !== value) fail($sformatf("read of %h: %h, expected %h", addr, got, value));
  endtask

  task automatic expect_write(input logic [31:0] addr, input logic [31:0] value, input logic [1:0] status = 0);
    logic [1:0]  got_status;
    logic [31:0] got;
    access(1, addr, value, got_status, got);
    if (got_status !== status) fail($sformatf("write of %h: status %0d, expected %0d", addr, got_status, status));
    else if (got !== (status == 0 ? value : 32'h0))
      fail($sformatf("write of %h to %h: reply data %h with status %0d", value, addr, got, status));
  endtask

  // ---------------------------------------------------------------- sections

  task automatic start();
    rst_want = '1;
    repeat (4) @(posedge clk[D_AUX]);
    rst_want = '0;
    repeat (4) @(posedge clk[D_AUX]);
  endtask

  // sequence rules of register requests
  task automatic sequence_rules();
    reply_t reply;
    // the first request after an eth reset runs whatever its number
    request(16'd700, 1, 32'h0100, 32'h0000_0011, reply);
    if (!reply.replied || reply.status != 0) fail("first request not executed");
    if (link_mask != 17'h11) fail("first request's write missing");
    // the same number again: stored reply, nothing executed
    request(16'd700, 1, 32'h0100, 32'h0000_0022, reply);
    if (!reply.replied || reply.seq != 700 || reply.status != 0) fail("repeat got no stored reply");
    if (link_mask != 17'h11) fail("repeated request executed again");
    // late copy of an older request: dropped silently
    request(16'd699, 1, 32'h0100, 32'h0000_0033, reply, 100);
    if (reply.replied) fail("late copy answered");
    if (link_mask != 17'h11) fail("late copy executed");
    // a request from the future: dropped and counted
    request(16'd705, 1, 32'h0100, 32'h0000_0044, reply, 100);
    if (reply.replied) fail("request from the future answered");
    if (link_mask != 17'h11) fail("request from the future executed");
    // the next number runs
    request(16'd701, 0, 32'h0100, 32'h0, reply);
    if (!reply.replied || reply.data != 32'h11) fail("next request not executed");
    request(16'd702, 0, 32'h0712, 32'h0, reply);
    if (!reply.replied || reply.data != 32'd1) fail($sformatf("REQUEST_ERRORS %0d, expected 1", reply.data));
    // the stored reply of 702 survives a late copy of 701
    request(16'd701, 0, 32'h0100, 32'h0, reply, 100);
    if (reply.replied) fail("late copy of 701 answered");
    request(16'd702, 0, 32'h0712, 32'h0, reply);
    if (!reply.replied || reply.data != 32'd1) fail("stored reply of 702 lost");
    // wrap of the sequence number
    request(16'hFFFF, 0, 32'h0000, 32'h0, reply, 100);
    if (reply.replied) fail("old number across the wrap answered");
    // an eth reset forgets the last number
    reset_domain(D_ETH, 20);
    request(16'd5, 0, 32'h0000, 32'h0, reply);
    if (!reply.replied || reply.data != MAP_VERSION) fail("first request after an eth reset not executed");
    next_seq = 16'd6;
    expect_write(32'h0100, 32'h0);
  endtask

  task automatic expect_count(input logic [15:0] addr, input logic [31:0] value);
    reply_t reply;
    request(next_seq, 0, 32'(addr), 0, reply);
    next_seq++;
    if (!reply.replied || reply.status != 0 || reply.data != value)
      fail($sformatf("counter %h reads %0d, expected %0d", addr, reply.data, value));
  endtask

  task automatic reset_domain(input logic [3:0] d, input int cycles);
    edge_of(d);
    rst_want[d] = 1;
    repeat (cycles) edge_of(d);
    rst_want[d] = 0;
    repeat (2) edge_of(d);
  endtask

  // every register of the map
  typedef struct {
    logic [15:0] addr;
    logic [31:0] reset;
    logic [31:0] mask;     // writable bits, zero for read-only
  } setting_t;

  setting_t settings [] = '{
    '{16'h0018, 32'h0000_12F0, 32'h0000_1FFF},
    '{16'h0100, 32'h0,         32'h0001_FFFF},
    '{16'h0300, 32'd24,        32'h0000_03FF},
    '{16'h0301, 32'd6,         32'h0000_001F},
    '{16'h0302, 32'd1,         32'h0000_0003},
    '{16'h0303, 32'd96,        32'h0000_0FFF},
    '{16'h0304, 32'd180,       32'h0000_0FFF},
    '{16'h0305, 32'd1,         32'h0000_000F},
    '{16'h0306, 32'd1024,      32'h0000_FFFF},
    '{16'h0307, 32'd1463,      32'h0000_FFFF},
    '{16'h0308, 32'd44,        32'h0000_007F},
    '{16'h0309, 32'd3,         32'h0000_000F},
    '{16'h0310, 32'd0,         32'h0000_0007},
    '{16'h0311, 32'd0,         32'h0000_FFFF}
  };

  task automatic register_map();
    // read-only registers of every domain refuse a write
    logic [15:0] read_only [] = '{16'h0000, 16'h0001, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014,
                                  16'h0019, 16'h001A, 16'h001B, 16'h001C, 16'h0101, 16'h0103, 16'h0110,
                                  16'h011F, 16'h0127, 16'h0128, 16'h0130, 16'h013F, 16'h0140, 16'h014F,
                                  16'h0200, 16'h0202, 16'h0203, 16'h0204, 16'h030A, 16'h030B, 16'h0400,
                                  16'h0401, 16'h0402, 16'h0403, 16'h0404, 16'h0003, 16'h0004, 16'h0710,
                                  16'h0711, 16'h0712, 16'h0005, 16'h0104, 16'h0105, 16'h0106, 16'h0150,
                                  16'h015F, 16'h0160, 16'h017F};
    logic [31:0] missing [] = '{32'h0006, 32'h000F, 32'h0015, 32'h0107, 32'h0180, 32'h0201, 32'h0205,
                                32'h030C, 32'h0313, 32'h0405, 32'h04FF, 32'h0600, 32'h0700, 32'h0713,
                                32'h0780, 32'h0800, 32'hFFFF, 32'h0001_0000, 32'h8000_0018, 32'hFFFF_FFFF};
    reply_t reply;

    // fixed values
    expect_read(32'h0000, MAP_VERSION);
    expect_read(32'h0001, 32'h2A55);
    expect_read(32'h0013, 32'h0009_0700);
    expect_read(32'h0200, {11'd0, 5'd3, 4'd0, 4'd7, 3'd0, 1'b1, 1'b0, 3'b101});
    expect_read(32'h0400, {16'd3, 15'd0, 1'b1});
    expect_read(32'h0401, 32'h5A5);
    expect_read(32'h0101, {12'd0, 1'b1, 3'b000, 16'h0000});

    // settings: reset value, then ones and a pattern, each read back
    foreach (settings[i]) begin
      expect_read(32'(settings[i].addr), settings[i].reset);
      expect_write(32'(settings[i].addr), 32'hFFFF_FFFF);
      expect_read(32'(settings[i].addr), settings[i].mask);
      expect_write(32'(settings[i].addr), 32'h5A5A_A5A5 ^ 32'(i));
      expect_read(32'(settings[i].addr), (32'h5A5A_A5A5 ^ 32'(i)) & settings[i].mask);
    end
    check_outputs();

    // a domain reset keeps every setting
    reset_domain(D_MATCH, 30);
    foreach (settings[i]) expect_read(32'(settings[i].addr), (32'h5A5A_A5A5 ^ 32'(i)) & settings[i].mask);
    foreach (settings[i]) expect_write(32'(settings[i].addr), settings[i].reset);
    check_defaults();

    foreach (read_only[i]) expect_write(32'(read_only[i]), 32'h1234_5678, ST_READ_ONLY);
    foreach (missing[i]) begin
      expect_read(missing[i], 0, ST_NONE);
      expect_write(missing[i], 32'h1, ST_NONE);
    end

    // write-only registers read zero
    expect_read(32'h0102, 0);
    expect_read(32'h0002, 0);

    // unknown operation
    request(next_seq, 8'd7, 32'h0000, 0, reply);
    next_seq++;
    if (!reply.replied || reply.status != ST_NONE) fail("unknown operation not answered with status 1");
  endtask

  function automatic logic [31:0] pattern(input int i);
    return (32'h5A5A_A5A5 ^ 32'(i)) & settings[i].mask;
  endfunction

  task automatic check_outputs();
    if ({cfg_dup_check, cfg_half_width, cfg_max_lag} != 13'(pattern(0)))
      fail($sformatf("accept rules out %h %h %b", cfg_max_lag, cfg_half_width, cfg_dup_check));
    if (link_mask != 17'(pattern(1))) fail($sformatf("link mask out %h", link_mask));
    if (set.ku != 10'(pattern(2)) || set.hwv != 5'(pattern(3)) || set.hwa != 2'(pattern(4)) ||
        set.t0 != 12'(pattern(5)) || set.vote_min != 4'(pattern(7)) || set.slow_k1 != 16'(pattern(8)) ||
        set.slow_k2 != 16'(pattern(9)) || set.budget != 7'(pattern(10)) || set.builder_gap != 4'(pattern(11)))
      fail("matching settings out differ from the registers");
  endtask

  task automatic check_defaults();
    if (cfg_max_lag != 8'd240 || cfg_half_width != 4'd2 || cfg_dup_check != 1'b1) fail("accept rules not back");
    if (set.ku != 10'd24 || set.budget != 7'd44 || set.builder_gap != 4'd3) fail("settings not back");
  endtask

  // Every table entry gets a value other than its default and is read back.
  function automatic logic [12:0] table_value(input int select, input int entry);
    case (select)
      0: return 13'(8'(walk_default(4'(entry)) + 8'd1 + 8'(entry * 3)));
      1: return 13'(4'(offset_default(6'(entry >> 6), 6'(entry)) + 4'd1 + 4'((entry >> 4) % 15)));
      2: return 13'(5'(hwu_default(4'(entry)) + 5'd1 + 5'(entry)));
      3: return 13'(2'(span_default(4'(entry)) + 2'd1));
      4: return 13'(11'(path_default(3'(entry >> 3), 3'(entry)) + 11'd1 + 11'(entry * 5)));
      5: return 13'(13'(invb_default(4'(entry)) + 13'd1 + 13'(entry * 77)));
      default: return 13'(3'(wgt_default(2'(entry)) + 3'd1));
    endcase
  endfunction

  function automatic logic [12:0] table_default(input int select, input int entry);
    case (select)
      0: return 13'(walk_default(4'(entry)));
      1: return 13'(offset_default(6'(entry >> 6), 6'(entry)));
      2: return 13'(hwu_default(4'(entry)));
      3: return 13'(span_default(4'(entry)));
      4: return 13'(path_default(3'(entry >> 3), 3'(entry)));
      5: return 13'(invb_default(4'(entry)));
      default: return 13'(wgt_default(2'(entry)));
    endcase
  endfunction

  int table_size [7] = '{16, 65536, 16, 16, 64, 16, 4};

  // Offset entries loaded through the bus differ from those of the match
  // port and from the default.
  function automatic logic [12:0] bus_value(input int select, input int entry);
    logic [3:0] value;
    if (select != 1) return table_value(select, entry);
    value = 4'(table_value(1, entry)) + 4'd1;
    if (13'(value) == table_default(1, entry)) value = value + 4'd1;
    return 13'(value);
  endfunction

  // one access on the match block's own port, up to 8 cycles to its ack
  task automatic direct_access(input logic we, input logic [15:0] addr, input logic [31:0] data,
                               output logic [31:0] value);
    @(posedge clk[D_MATCH]);
    direct_stb   <= 1;
    direct_we    <= we;
    direct_addr  <= addr;
    direct_wdata <= data;
    @(posedge clk[D_MATCH]);
    direct_stb <= 0;
    for (int i = 0; i < 8 && !dom_ack[D_MATCH]; i++) @(posedge clk[D_MATCH]);
    if (!dom_ack[D_MATCH]) fail($sformatf("no ack on the match port for %h", addr));
    if (dom_status[D_MATCH] != ST_DONE) fail($sformatf("status %0d on the match port for %h",
                                                       dom_status[D_MATCH], addr));
    value = dom_rdata[D_MATCH];
  endtask

  // Every offset entry through the match port, and one region through the
  // whole bus.
  task automatic offset_table();
    logic [31:0] value;
    int bad = 0;
    direct = 1;
    direct_access(1, 16'h0310, 1, value);
    direct_access(1, 16'h0311, 0, value);
    for (int e = 0; e < 65536; e++) direct_access(1, 16'h0312, 32'(table_value(1, e)), value);
    direct_access(1, 16'h0311, 0, value);
    for (int e = 0; e < 65536; e++) begin
      direct_access(0, 16'h0312, 0, value);
      if (value != 32'(table_value(1, e))) begin
        bad++;
        if (bad <= 3) fail($sformatf("offset entry %h reads %h, expected %h", e, value, table_value(1, e)));
      end
    end
    direct_access(0, 16'h0311, 0, value);
    if (value != 0) fail($sformatf("TABLE_ADDRESS %h after the last entry", value));
    direct = 0;
    if (bad != 0) fail($sformatf("%0d offset entries wrong", bad));
    $display("tb: 65536 offset entries written and read back on the match port");
  endtask

  task automatic tables();
    logic [1:0]  status;
    logic [31:0] value;
    offset_table();
    for (int select = 0; select < 7; select++) begin
      int bad = 0;
      int entries = table_size[select];
      int first = 0;
      // the offset table through the bus, region 13 only
      if (select == 1) begin
        first   = 13 * 4096;
        entries = 4096;
      end
      expect_write(32'h0310, 32'(select));
      // defaults first, for the small tables
      if (entries <= 64) begin
        expect_write(32'h0311, 0);
        for (int e = 0; e < entries; e++) begin
          access(0, 32'h0312, 0, status, value);
          if (status != 0 || value != 32'(table_default(select, e))) bad++;
        end
        if (bad != 0) fail($sformatf("table %0d: %0d entries not at their default", select, bad));
      end
      expect_write(32'h0311, 32'(first));
      for (int e = first; e < first + entries; e++) begin
        access(1, 32'h0312, 32'(bus_value(select, e)), status, value);
        if (status != 0) bad++;
      end
      expect_read(32'h0311, 32'(first + entries) & 32'hFFFF);
      expect_write(32'h0311, 32'(first));
      bad = 0;
      for (int e = first; e < first + entries; e++) begin
        access(0, 32'h0312, 0, status, value);
        if (status != 0 || value != 32'(bus_value(select, e))) begin
          bad++;
          if (bad <= 3) fail($sformatf("table %0d entry %0d reads %h, expected %h", select, e, value,
                                      bus_value(select, e)));
        end
      end
      if (bad != 0) fail($sformatf("table %0d: %0d entries wrong", select, bad));
      // beyond the end: ignored and read as zero
      if (select != 1) begin
        expect_write(32'h0311, 32'(entries));
        expect_write(32'h0312, 32'h1F);
        expect_write(32'h0311, 32'(entries));
        expect_read(32'h0312, 0);
      end
    end
    // the windows follow the weights and the cut
    check_radii(180);
    expect_write(32'h0304, 32'd97);
    check_radii(97);
    expect_write(32'h0304, 32'd180);
    check_radii(180);
    // a reset keeps the tables
    reset_domain(D_MATCH, 30);
    expect_write(32'h0310, 32'd5);
    expect_write(32'h0311, 32'd9);
    expect_read(32'h0312, 32'(table_value(5, 9)));
    expect_write(32'h0310, 32'd1);
    expect_write(32'h0311, 32'hBEEF);
    expect_read(32'h0312, 32'(table_value(1, 16'hBEEF)));
    expect_write(32'h0311, 32'hD123);
    expect_read(32'h0312, 32'(bus_value(1, 16'hD123)));
  endtask

  task automatic check_radii(input int cut);
    repeat (150) @(posedge clk[D_MATCH]);
    for (int c = 0; c < 4; c++)
      if (radius[c] != cut_radius(3'(table_value(6, c)), 12'(cut)))
        fail($sformatf("radius of class %0d is %0d for cut %0d, expected %0d", c, radius[c], cut,
                       cut_radius(3'(table_value(6, c)), 12'(cut))));
  endtask

  // counters: count, saturate, clear on their own domain's reset
  task automatic pulse(input int index, input logic [3:0] d, input int n);
    repeat (n) begin
      edge_of(d);
      events[index] <= 1;
      edge_of(d);
      events[index] <= 0;
    end
  endtask

  function automatic logic [3:0] lane_domain(input int lane);
    return lane < 8 ? D_HITL : D_HITR;
  endfunction

  task automatic counters();
    pulse(E_TRACK, D_OUT, 3);
    pulse(E_RESULT, D_OUT, 4);
    pulse(E_TIMED_OUT, D_OUT, 5);
    pulse(E_JOB, D_MATCH, 6);
    pulse(E_CODE + 3, D_HITL, 7);
    pulse(E_FRAME + 9, D_HITR, 8);
    pulse(E_LOSS + 15, D_HITR, 9);
    pulse(E_WORD + 2, D_HITL, 20);
    pulse(E_WORD + 13, D_HITR, 21);
    pulse(E_GOOD + 6, D_HITL, 22);
    pulse(E_GOOD + 8, D_HITR, 23);
    pulse(E_OVERFLOW + 12, D_MATCH, 10);
    pulse(E_CLOCK + 1, D_MATCH, 11);
    phase_changes = 16'd12;
    slots_dropped = 16'd13;
    results_late  = 16'd14;
    jobs_aborted  = 32'd15;
    lane_errors[5]  = 16'd77;
    lane_errors[15] = 16'hFFFF;
    realigns      = {16'd18, 16'd17, 16'd16};
    lock_losses   = 16'd19;
    master_synced = 1;
    repeat (3) begin
      repeat (2) @(posedge clk[D_MATCH]);
      reload_toggle <= !reload_toggle;
    end
    repeat (2) @(posedge clk[D_MATCH]);
    master_synced = 0;
    // a counter in a RAM may lag its events by 64 cycles of its domain
    repeat (64) @(posedge clk[D_MATCH]);
    expect_count(16'h0012, 3);
    expect_count(16'h0162, 20);
    expect_count(16'h016D, 21);
    expect_count(16'h0176, 22);
    expect_count(16'h0178, 23);
    expect_count(16'h0166, 0);
    expect_count(16'h0155, 77);
    expect_count(16'h015F, 16'hFFFF);
    expect_count(16'h0150, 0);
    expect_count(16'h0104, 16);
    expect_count(16'h0105, 17);
    expect_count(16'h0106, 18);
    expect_count(16'h0005, 19);
    expect_count(16'h0204, 3);
    expect_count(16'h0402, 4);
    expect_count(16'h0403, 5);
    expect_count(16'h030A, 6);
    expect_count(16'h0113, 7);
    expect_count(16'h0129, 8);
    expect_count(16'h013F, 9);
    expect_count(16'h014C, 10);
    expect_count(16'h0103, 11 << 8);
    expect_count(16'h0202, 12);
    expect_count(16'h0203, 13);
    expect_count(16'h0404, 14);
    expect_count(16'h030B, 15);
    // saturation at the width
    pulse(E_CLOCK, D_MATCH, 300);
    expect_count(16'h0103, (11 << 8) | 255);
    @(posedge clk[D_HITL]);
    events[E_CODE] <= 1;
    repeat (65540) @(posedge clk[D_HITL]);
    events[E_CODE] <= 0;
    repeat (64) @(posedge clk[D_HITL]);
    expect_count(16'h0110, 16'hFFFF);
    // each reset clears its own domain's counters only
    reset_domain(D_HITL, 20);
    expect_count(16'h0110, 0);
    expect_count(16'h0113, 0);
    expect_count(16'h0129, 8);
    reset_domain(D_OUT, 20);
    expect_count(16'h0204, 0);
    expect_count(16'h0402, 0);
    expect_count(16'h030A, 6);
    reset_domain(D_MATCH, 20);
    expect_count(16'h030A, 0);
    expect_count(16'h0012, 0);
    expect_count(16'h014C, 0);
    expect_count(16'h0103, 0);
    expect_count(16'h013F, 9);
  endtask

  // status 2: a domain in reset, and a reset during the access
  logic [3:0] bridged [8] = '{D_MATCH, D_OUT, D_SRAM, D_HITL, D_HITR, D_TRK, D_ETH_RX, D_AUX};
  logic [15:0] probe [8] = '{16'h0311, 16'h0401, 16'h0600, 16'h0111, 16'h0119, 16'h0200, 16'h0780, 16'h0003};
  logic [15:0] silent [8] = '{16'h0006, 16'h04FF, 16'h0600, 16'h0000, 16'h0000, 16'h0000, 16'h0780, 16'h0000};

  task automatic status_in_reset();
    reply_t reply;
    for (int i = 0; i < 8; i++) begin
      logic [3:0] d = bridged[i];
      edge_of(d);
      rst_want[d] = 1;
      repeat (6) edge_of(d);
      request(next_seq, 0, 32'(probe[i]), 0, reply);
      next_seq++;
      if (!reply.replied || reply.status != ST_IN_RESET)
        fail($sformatf("read in domain %0d in reset: status %0d", d, reply.status));
      request(next_seq, 1, 32'(probe[i]), 32'h3, reply);
      next_seq++;
      if (!reply.replied || reply.status != ST_IN_RESET)
        fail($sformatf("write in domain %0d in reset: status %0d", d, reply.status));
      rst_want[d] = 0;
      repeat (4) edge_of(d);
    end
    // a write refused in reset changed nothing
    expect_read(32'h0311, 32'h0);
  endtask

  // the reset of each domain as its bridge sees it in the eth domain
  logic [N_DOMAINS-1:0] bridge_sees_reset;
  logic                 scanning;

  assign bridge_sees_reset[D_MATCH]  = dut.bus.g_domain[0].g_bridge.bridge.dom_in_reset;
  assign bridge_sees_reset[D_OUT]    = dut.bus.g_domain[1].g_bridge.bridge.dom_in_reset;
  assign bridge_sees_reset[D_SRAM]   = dut.bus.g_domain[2].g_bridge.bridge.dom_in_reset;
  assign bridge_sees_reset[D_HITL]   = dut.bus.g_domain[3].g_bridge.bridge.dom_in_reset;
  assign bridge_sees_reset[D_HITR]   = dut.bus.g_domain[4].g_bridge.bridge.dom_in_reset;
  assign bridge_sees_reset[D_TRK]    = dut.bus.g_domain[5].g_bridge.bridge.dom_in_reset;
  assign bridge_sees_reset[D_ETH]    = 1'b0;
  assign bridge_sees_reset[D_ETH_RX] = dut.bus.g_domain[7].g_bridge.bridge.dom_in_reset;
  assign bridge_sees_reset[D_AUX]    = dut.bus.g_domain[8].g_bridge.bridge.dom_in_reset;
  assign scanning = dut.statistics.state != 0;

  // the domain side of each bridge about to issue its strobe
  logic [N_DOMAINS-1:0] bridge_issues;

  assign bridge_issues[D_MATCH]  = dut.bus.g_domain[0].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[0].g_bridge.bridge.req_seen;
  assign bridge_issues[D_OUT]    = dut.bus.g_domain[1].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[1].g_bridge.bridge.req_seen;
  assign bridge_issues[D_SRAM]   = dut.bus.g_domain[2].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[2].g_bridge.bridge.req_seen;
  assign bridge_issues[D_HITL]   = dut.bus.g_domain[3].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[3].g_bridge.bridge.req_seen;
  assign bridge_issues[D_HITR]   = dut.bus.g_domain[4].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[4].g_bridge.bridge.req_seen;
  assign bridge_issues[D_TRK]    = dut.bus.g_domain[5].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[5].g_bridge.bridge.req_seen;
  assign bridge_issues[D_ETH]    = 1'b0;
  assign bridge_issues[D_ETH_RX] = dut.bus.g_domain[7].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[7].g_bridge.bridge.req_seen;
  assign bridge_issues[D_AUX]    = dut.bus.g_domain[8].g_bridge.bridge.dom_state == 1 &&
                                   dut.bus.g_domain[8].g_bridge.bridge.req_seen;

  // The watcher of each domain raises its reset at the strobe, a few cycles
  // later, or on the very edge at which the bridge issues the strobe.
  logic [N_DOMAINS-1:0] arm = '0;
  int                   arm_delay = 0;
  bit                   arm_at_issue = 0;

  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_arm
    always @(posedge clk[d])
      if (arm[d] && arm_at_issue && bridge_issues[d]) begin
        rst[d] <= 1'b1;
        rst_want[d] = 1;
        arm[d] = 0;
      end else if (arm[d] && !arm_at_issue && dom_stb[d]) begin
        repeat (arm_delay) @(posedge clk[d]);
        rst_want[d] = 1;
        arm[d] = 0;
      end
  end

  // A reset that starts while the access waits in the domain. The reset is
  // raised at the domain edge after the slave's strobe, where the slave's
  // ack is on its way, or for a silent address halfway through the wait.
  task automatic reset_in_flight();
    for (int i = 0; i < 8; i++) begin
      for (int late = 0; late < 3; late++) begin
        logic [3:0]  d = bridged[i];
        logic [15:0] addr;
        reply_t      reply;
        if (late == 1 && silent[i] == 16'h0000) continue;
        addr = late == 1 ? silent[i] : probe[i];
        arm_delay    = late == 1 ? 8 : 0;
        arm_at_issue = late == 2;
        arm[d]       = 1;
        request(next_seq, 0, 32'(addr), 0, reply);
        next_seq++;
        if (arm[d]) fail($sformatf("no strobe in domain %0d", d));
        arm[d] = 0;
        if (!reply.replied || reply.status != ST_IN_RESET)
          fail($sformatf("reset in flight in domain %0d at %h: status %0d", d, addr, reply.status));
        repeat (10) edge_of(d);
        rst_want[d] = 0;
        repeat (4) edge_of(d);
      end
    end
  endtask

  // An access issued in the first eth cycle in which the bridge sees the
  // domain out of reset is carried out normally.
  task automatic first_cycle_after_reset();
    logic [31:0] expected [8] = '{32'h0000_0000, 32'h5A5, 32'h0, 32'h0, 32'h0, 32'h0003_0715, 32'h0, 32'h0};
    logic [1:0]  status   [8] = '{ST_DONE, ST_DONE, ST_NONE, ST_DONE, ST_DONE, ST_DONE, ST_NONE, ST_DONE};
    logic [15:0] addr     [8] = '{16'h030A, 16'h0401, 16'h0600, 16'h0137, 16'h013F, 16'h0200, 16'h0780,
                                  16'h0003};
    // The lane counters read are the last the scanner clears, and they
    // count before their reset, so that a word not cleared yet would show.
    pulse(E_LOSS + 7, D_HITL, 5);
    pulse(E_LOSS + 15, D_HITR, 5);
    eth_cycles(20);
    for (int i = 0; i < 8; i++) begin
      logic [3:0] d = bridged[i];
      reply_t reply;
      edge_of(d);
      rst_want[d] = 1;
      repeat (6) edge_of(d);
      rst_want[d] = 0;
      do @(posedge clk[D_ETH]); while (bridge_sees_reset[d]);
      request(next_seq, 0, 32'(addr[i]), 0, reply);
      next_seq++;
      if (!reply.replied || reply.status != status[i] || (status[i] == 0 && reply.data != expected[i]))
        fail($sformatf("first access after the reset of domain %0d: status %0d data %h", d, reply.status,
                       reply.data));
    end
    // a setting written in the first access after a match reset holds
    @(posedge clk[D_MATCH]);
    rst_want[D_MATCH] = 1;
    repeat (6) @(posedge clk[D_MATCH]);
    rst_want[D_MATCH] = 0;
    do @(posedge clk[D_ETH]); while (bridge_sees_reset[D_MATCH]);
    expect_write(32'h0308, 32'd50);
    expect_read(32'h0308, 32'd50);
    expect_write(32'h0308, 32'd44);
  endtask


  // domain side acknowledge of each bridge
  logic [N_DOMAINS-1:0] bridge_answers;

  assign bridge_answers[D_MATCH]  = dut.bus.g_domain[0].g_bridge.bridge.ack;
  assign bridge_answers[D_OUT]    = dut.bus.g_domain[1].g_bridge.bridge.ack;
  assign bridge_answers[D_SRAM]   = dut.bus.g_domain[2].g_bridge.bridge.ack;
  assign bridge_answers[D_HITL]   = dut.bus.g_domain[3].g_bridge.bridge.ack;
  assign bridge_answers[D_HITR]   = dut.bus.g_domain[4].g_bridge.bridge.ack;
  assign bridge_answers[D_TRK]    = dut.bus.g_domain[5].g_bridge.bridge.ack;
  assign bridge_answers[D_ETH]    = 1'b0;
  assign bridge_answers[D_ETH_RX] = dut.bus.g_domain[7].g_bridge.bridge.ack;
  assign bridge_answers[D_AUX]    = dut.bus.g_domain[8].g_bridge.bridge.ack;

  logic [N_DOMAINS-1:0] stop_armed = '0;

  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_stop
    always @(posedge clk[d])
      if (stop_armed[d] && bridge_answers[d]) begin
        clock_stopped[d] = 1'b1;
        stop_armed[d]    = 1'b0;
      end
  end

  // A domain clock stops while its bridge still holds the answer up, and
  // the domain is then held in reset, as a lost link is at the top level.
  // Its registers must answer status 2 and every other domain normally,
  // also after an eth reset, until the clock comes back.
  task automatic clock_stop();
    for (int i = 0; i < 8; i++) begin
      logic [3:0]  d = bridged[i];
      logic [31:0] elsewhere = d == D_MATCH ? 32'h0200 : 32'h0000;
      logic [1:0]  first_status;
      bit          hung = 0;
      reply_t      reply;
      // a scanner read could take the stop in place of the host's
      while (scanning) @(posedge clk[D_ETH]);
      stop_armed[d] = 1;
      request(next_seq, 0, 32'(probe[i]), 0, reply);
      next_seq++;
      if (!clock_stopped[d]) fail($sformatf("clock of domain %0d not stopped at its answer", d));
      stop_armed[d] = 0;
      first_status = reply.status;
      if (!reply.replied) begin
        fail($sformatf("no reply before the clock of domain %0d stopped", d));
        hung = 1;
      end

      eth_cycles(30);
      rst[d]      = 1'b1;
      rst_want[d] = 1;
      eth_cycles(10);
      for (int round = 0; round < 2 && !hung; round++) begin
        request(next_seq, 0, 32'(probe[i]), 0, reply);
        next_seq++;
        if (!reply.replied) begin
          fail($sformatf("no reply from domain %0d with its clock stopped (round %0d)", d, round));
          hung = 1;
        end else begin
          if (reply.status != ST_IN_RESET)
            fail($sformatf("domain %0d with its clock stopped: status %0d", d, reply.status));
          request(next_seq, 0, elsewhere, 0, reply);
          next_seq++;
          if (!reply.replied || reply.status != ST_DONE)
            fail($sformatf("read of %h while domain %0d is stopped: status %0d", elsewhere, d, reply.status));
          if (round == 0) reset_domain(D_ETH, 20);
        end
      end

      clock_stopped[d] = 0;
      repeat (10) edge_of(d);
      rst_want[d] = 0;
      repeat (4) edge_of(d);
      // a request left hanging is answered once the clock is back
      if (hung)
        for (int n = 0; n < 2000 && !rp_valid; n++) @(posedge clk[D_ETH]);
      do @(posedge clk[D_ETH]); while (bridge_sees_reset[d]);
      request(next_seq, 0, 32'(probe[i]), 0, reply);
      next_seq++;
      if (!reply.replied || reply.status != first_status)
        fail($sformatf("domain %0d after its clock came back: status %0d, before the stop %0d", d, reply.status,
                       first_status));
    end
  endtask

  // Every counter RAM's scanner must come round within 62 cycles, or an
  // LFSR prescaler could lap between two visits.
  int round_now [5] = '{0, 0, 0, 0, 0};
  int round_max [5] = '{0, 0, 0, 0, 0};

  always @(posedge clk[D_MATCH])
    if (rst[D_MATCH] || (match_block.counters.issue && match_block.counters.index == 0)) round_now[0] = 0;
    else if (++round_now[0] > round_max[0]) round_max[0] = round_now[0];

  always @(posedge clk[D_HITL])
    if (rst[D_HITL] || (hitl_block.error_counters.issue && hitl_block.error_counters.index == 0)) round_now[1] = 0;
    else if (++round_now[1] > round_max[1]) round_max[1] = round_now[1];

  always @(posedge clk[D_HITR])
    if (rst[D_HITR] || (hitr_block.error_counters.issue && hitr_block.error_counters.index == 0)) round_now[2] = 0;
    else if (++round_now[2] > round_max[2]) round_max[2] = round_now[2];

  always @(posedge clk[D_HITL])
    if (rst[D_HITL] || (hitl_block.traffic_counters.issue && hitl_block.traffic_counters.index == 0)) round_now[3] = 0;
    else if (++round_now[3] > round_max[3]) round_max[3] = round_now[3];

  always @(posedge clk[D_HITR])
    if (rst[D_HITR] || (hitr_block.traffic_counters.issue && hitr_block.traffic_counters.index == 0)) round_now[4] = 0;
    else if (++round_now[4] > round_max[4]) round_max[4] = round_now[4];

  task automatic counter_rounds();
    $display("tb: longest scanner rounds %0d %0d %0d %0d %0d cycles", round_max[0], round_max[1], round_max[2],
             round_max[3], round_max[4]);
    foreach (round_max[i])
      if (round_max[i] > 62) fail($sformatf("counter RAM %0d took %0d cycles for a round", i, round_max[i]));
  endtask

  // A counter that counts every cycle while reads of its neighbour stop
  // the scanner again and again loses no event.
  task automatic counter_stress();
    reply_t      reply;
    logic [31:0] first;
    int          reads = 0;
    request(next_seq, 0, 32'h0115, 0, reply);
    next_seq++;
    first = reply.data;
    fork
      begin
        @(posedge clk[D_HITL]);
        events[E_CODE + 5] <= 1;
        repeat (3000) @(posedge clk[D_HITL]);
        events[E_CODE + 5] <= 0;
      end
      repeat (25) begin
        request(next_seq, 0, 32'h0116, 0, reply);
        next_seq++;
        reads++;
      end
    join
    repeat (64) @(posedge clk[D_HITL]);
    expect_count(16'h0115, first + 3000);
    $display("tb: %0d reads during 3000 counted cycles", reads);
  endtask

  // reset requests and their counts: an aux reset clears the counts, then
  // every other domain is reset once
  logic [3:0] counted [8] = '{D_MATCH, D_OUT, D_SRAM, D_HITL, D_HITR, D_TRK, D_ETH, D_ETH_RX};

  logic [8:0] request_seen = '0;

  always @(posedge clk[D_AUX]) if (reset_request != 0) request_seen <= reset_request;

  task automatic reset_requests();
    expect_write(32'h0002, 32'h1FF);
    if (request_seen != 9'h1FF) fail($sformatf("reset request %h", request_seen));
    reset_domain(D_AUX, 4);
    repeat (4) @(posedge clk[D_AUX]);
    for (int i = 0; i < 8; i++) begin
      reset_domain(counted[i], 4);
      repeat (4) @(posedge clk[D_AUX]);
    end
  endtask

  // statistics
  typedef struct {
    logic [3:0]  domain;
    logic [11:0] counter;
    logic [15:0] turn;
    logic [31:0] value;
  } record_t;

  task automatic drain(input logic [15:0] seq, output reply_t reply, output record_t records [$]);
    request(seq, 8'd2, 32'h0, 0, reply, 3000);
    records = {};
    if (!reply.replied) begin
      fail("no reply to a drain");
      return;
    end
    for (int r = 0; r < (reply.length - 14) / 8; r++) begin
      logic [63:0] word;
      for (int b = 0; b < 8; b++) word = {word[55:0], reply.bytes[14 + 8 * r + b]};
      records.push_back('{word[63:60], word[59:48], word[47:32], word[31:0]});
    end
  endtask

  task automatic tick_and_wait();
    @(posedge clk[D_MATCH]);
    stat_tick <= 1;
    @(posedge clk[D_MATCH]);
    stat_tick <= 0;
    eth_cycles(10);
    while (scanning) @(posedge clk[D_ETH]);
    eth_cycles(4);
  endtask

  task automatic statistics();
    reply_t         reply, again;
    record_t        records [$], repeat_records [$], all [$];
    logic [15:0]    seq;
    // turn number 3
    master_synced = 1;
    master_bx     = 12'hFFF;
    repeat (3) begin
      @(posedge clk[D_MATCH]);
      xing_last <= 1;
      @(posedge clk[D_MATCH]);
      xing_last <= 0;
    end
    // a first scan records every counter that is not zero
    tick_and_wait();
    seq = next_seq;
    drain(seq, reply, records);
    next_seq++;
    foreach (records[i]) all.push_back(records[i]);
    while (reply.data != 0) begin
      drain(next_seq, reply, records);
      next_seq++;
      foreach (records[i]) all.push_back(records[i]);
    end
    // a second scan with nothing changed records nothing
    tick_and_wait();
    expect_count(16'h0710, 0);

    // changes in 70 counters, drained in two parts
    for (int l = 0; l < 16; l++) pulse(E_CODE + l, lane_domain(l), 1);
    for (int l = 0; l < 16; l++) pulse(E_FRAME + l, lane_domain(l), 2);
    for (int l = 0; l < 16; l++) pulse(E_LOSS + l, lane_domain(l), 3);
    for (int b = 0; b < 16; b++) pulse(E_OVERFLOW + b, D_MATCH, b + 1);
    pulse(E_TRACK, D_OUT, 21);
    pulse(E_RESULT, D_OUT, 22);
    pulse(E_TIMED_OUT, D_OUT, 23);
    pulse(E_JOB, D_MATCH, 24);
    accepts_good = 16'd25;
    accepts_late = 16'd26;
    eth_cycles(10);
    tick_and_wait();
    expect_count(16'h0710, 70);
    seq = next_seq;
    drain(seq, reply, records);
    if (records.size() != 64 || reply.data != 32'd6)
      fail($sformatf("drain of 70: %0d records, %0d waiting", records.size(), reply.data));
    // a repeated drain gets the same records and takes none
    drain(seq, again, repeat_records);
    if (again.bytes != reply.bytes) fail("repeated drain differs");
    next_seq++;
    foreach (records[i]) begin
      logic [31:0] want;
      want = expected_value(records[i].domain, records[i].counter);
      if (records[i].turn != 16'd3) fail($sformatf("record turn %0d", records[i].turn));
      if (records[i].value != want)
        fail($sformatf("record %h/%h value %0d, expected %0d", records[i].domain, records[i].counter,
                       records[i].value, want));
      if (records[i].domain != reg_domain({4'd0, records[i].counter}))
        fail($sformatf("record %h/%h has the wrong domain", records[i].domain, records[i].counter));
    end
    drain(next_seq, reply, records);
    next_seq++;
    if (records.size() != 6 || reply.data != 32'd0)
      fail($sformatf("second drain: %0d records, %0d waiting", records.size(), reply.data));
    drain(next_seq, reply, records);
    next_seq++;
    if (records.size() != 0) fail("empty drain returned records");

    // a full buffer drops records and counts them
    for (int round = 0; round < 12; round++) begin
      events[E_CODE +: 48] <= '1;
      repeat (2) @(posedge clk[D_HITL]);
      repeat (2) @(posedge clk[D_HITR]);
      events[E_CODE +: 48] <= '0;
      pulse(E_OVERFLOW, D_MATCH, 1);
      eth_cycles(10);
      tick_and_wait();
    end
    expect_count(16'h0710, 512);
    if (dut.stat_dropped == 0) fail("no record dropped on a full buffer");
    $display("tb: statistics buffer full at 512, %0d dropped", dut.stat_dropped);

    // A tick in the first eth cycle after an eth reset starts a scan. The
    // tick is forced from falling edge to falling edge, so that exactly the
    // rising edge that ends that cycle sees it.
    @(posedge clk[D_ETH]);
    rst_want[D_ETH] = 1;
    repeat (6) @(posedge clk[D_ETH]);
    rst_want[D_ETH] = 0;
    @(negedge rst[D_ETH]);
    @(negedge clk[D_ETH]);
    force dut.tick = 1'b1;
    @(negedge clk[D_ETH]);
    release dut.tick;
    repeat (3) @(posedge clk[D_ETH]);
    if (!scanning) fail("a tick in the first cycle after the eth reset started no scan");
    while (scanning) @(posedge clk[D_ETH]);
    eth_cycles(4);
  endtask

  function automatic logic [31:0] expected_value(input logic [3:0] domain, input logic [11:0] counter);
    case ({4'd0, counter}) inside
      [16'h0110:16'h011F]: return 32'd1 + (counter == 12'h110 ? 32'd0 : 32'd0);
      [16'h0120:16'h012F]: return 32'd2;
      [16'h0130:16'h013F]: return 32'd3;
      [16'h0140:16'h014F]: return 32'(counter[3:0]) + 32'd1;
      16'h0204: return 32'd21;
      16'h0402: return 32'd22;
      16'h0403: return 32'd23;
      16'h030A: return 32'd24;
      16'h0019: return 32'd25;
      16'h001A: return 32'd0;
      16'h001B: return 32'd26;
      default:  return 32'hDEAD_BEEF ^ 32'(domain);
    endcase
  endfunction

  initial begin
    // +quick leaves out the tables, for the runs with planted faults
    bit quick;
    quick = $test$plusargs("quick");
    start();
    eth_cycles(20);

    sequence_rules();
    section_result("sequence_rules");
    register_map();
    section_result("register_map");
    counters();
    section_result("counters");
    status_in_reset();
    section_result("status_in_reset");
    reset_in_flight();
    section_result("reset_in_flight");
    first_cycle_after_reset();
    section_result("first_cycle_after_reset");
    reset_requests();
    section_result("reset_requests");
    // counters are cleared by their resets above, the counts stay
    expect_count(16'h0003, 32'h0101_0101);
    expect_count(16'h0004, 32'h0101_0101);
    section_result("reset_counts");
    statistics();
    if (dut.statistics.stale_takes != 0)
      fail($sformatf("%0d statistics records taken stale", dut.statistics.stale_takes));
    section_result("statistics");
    counter_stress();
    section_result("counter_stress");
    if (!quick) begin
      tables();
      section_result("tables");
    end
    counter_rounds();
    section_result("counter_rounds");
    clock_stop();
    section_result("clock_stop");
    if (stb_in_reset != 0) fail($sformatf("%0d strobes in reset", stb_in_reset));
    $display("%s tb_regs (%0d errors)", errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL tb_regs time-out");
    $finish;
  end

endmodule
