// Statistics scanner and record buffer in the eth domain. At each tick the
// scanner reads MASTER_BX for the turn number and then every counter of the
// list through the register bus, behind host requests. A counter whose value
// differs from the one last recorded gives a record; a full buffer drops it
// and counts the drop. The request handler drains the buffer.
module reg_stats import reg_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        tick,

  output logic        bus_req,
  output logic [15:0] bus_addr,
  input  logic        bus_ack,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata,

  input  logic        pop,
  output logic [63:0] record,
  output logic [15:0] waiting,
  output logic        empty,       // a cycle behind waiting
  output logic [15:0] dropped
);

  localparam int DEPTH_LOG2 = 9;

  // counter list, read a cycle ahead from a ROM
  // Each entry holds the counter's address and its domain, so the record's
  // domain field needs no decode.
  (* ram_style = "block" *)
  logic [19:0] counter_list [256];
  logic [7:0]  rom_index;
  logic [15:0] next_addr;
  logic [3:0]  next_domain;

  initial
    for (int i = 0; i < 256; i++)
      counter_list[i] = i < N_COUNTERS ? {reg_domain(stat_address(i)), stat_address(i)} : 20'h0;

  // The ROM's word passes a fabric register before it is used, because the
  // block's clock-to-output leaves too little of the cycle for the bus
  // address's enable. The index holds for at least three cycles before each
  // use (checked below).
  logic [19:0] rom_word;

  always_ff @(posedge clk) begin
    rom_word                 <= counter_list[rom_index];
    {next_domain, next_addr} <= rom_word;
  end

  // record buffer
  logic [DEPTH_LOG2:0] write_ptr, read_ptr;
  logic                push;
  logic [63:0]         push_record;
  logic                full;

  // Both flags are a cycle behind the count. The scanner pushes at most
  // every fifth cycle and the handler pops only after it saw a record, so
  // neither flag is ever stale when it is used.

  // The buffer is two block RAMs read through their output registers, so
  // the RAM's slow clock-to-output ends inside the block. The record shows
  // the word at the read pointer two cycles late. The handler takes it three
  // cycles after it saw the buffer not empty, and a push is seen as not empty
  // only two cycles after its write, so the record taken is always the word
  // at the read pointer (counted below in simulation, and the testbench
  // fails on any).
  logic write;

  assign write = push && !full;

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [35:0] write_half, read_half;

    assign write_half = 36'(push_record[32 * half +: 32]);
    assign record[32 * half +: 32] = read_half[31:0];

    logic unused;
    assign unused = ^read_half[35:32];

    reg_ebr512x36 buffer (
      .clk,
      .we    (write),
      .waddr (write_ptr[DEPTH_LOG2-1:0]),
      .wdata (write_half),
      .re    (1'b1),
      .raddr (read_ptr[DEPTH_LOG2-1:0]),
      .rdata (read_half)
    );
  end

`ifndef SYNTHESIS
  // the record a pop removes was already on the output in the cycle before
  logic [63:0] shadow [2**DEPTH_LOG2];
  logic [63:0] record_before;
  int unsigned stale_takes = 0;

  always @(posedge clk) begin
    if (write) shadow[write_ptr[DEPTH_LOG2-1:0]] <= push_record;
    record_before <= record;
    if (!rst && pop && !empty && record_before !== shadow[read_ptr[DEPTH_LOG2-1:0]]) begin
      $display("ERROR %0t: reg_stats record taken before its read was through", $time);
      stale_takes <= stale_takes + 1;
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      waiting   <= '0;
      empty     <= 1'b1;
      full      <= 1'b0;
      dropped   <= '0;
    end else begin
      if (push && !full) write_ptr <= write_ptr + 1'b1;
      if (pop && !empty) read_ptr <= read_ptr + 1'b1;
      waiting <= waiting + 16'(push && !full) - 16'(pop && !empty);
      empty   <= waiting == 16'd0;
      full    <= waiting == 16'(2**DEPTH_LOG2);
      if (push && full && dropped != 16'hFFFF) dropped <= dropped + 16'd1;
    end
  end

  // scanner
  // The last values are a block RAM read through its output register, so
  // the RAM's slow clock-to-output ends inside the block. The read is
  // started in FETCH and the value is compared in COMPARE.
  typedef enum logic [2:0] {IDLE, TURN, SCAN, FETCH, COPY, COMPARE, RECORD} state_t;

  state_t      state;
  logic [7:0]  index;
  logic [15:0] turn;
  logic [3:0]  bus_domain;
  logic [31:0] value;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] previous;          // bits 35:32 stay zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        value_good;
  logic        changed;

  assign rom_index = state == TURN ? 8'd0 : index + 8'd1;

  // The scanner runs on its own copy of the eth reset, which releases a
  // cycle late, and sees the tick a cycle late as well, so that a tick in
  // the first cycle after the reset still starts a scan.
  logic scan_rst;
  logic tick_seen;

  reset_sync #(.STAGES(1)) scan_reset (.clk, .arst(rst), .rst(scan_rst));

`ifndef SYNTHESIS
  logic [15:0] index_seen;

  always @(posedge clk) begin
    index_seen <= counter_list[rom_index][15:0];
    if (!scan_rst && ((state == TURN && bus_ack) || (state == RECORD && index != 8'(N_COUNTERS - 1))) &&
        (next_addr !== index_seen || next_domain !== reg_domain(next_addr)))
      $error("reg_stats counter address taken before the list's read was through");
  end
`endif

  // last values recorded, zero after configuration like the counters
  logic record_write;

  assign record_write = !scan_rst && state == RECORD && changed;

  reg_ebr512x36 last_values (
    .clk,
    .we    (record_write),
    .waddr (9'(index)),
    .wdata (36'(value)),
    .re    (state == FETCH || state == COPY),
    .raddr (9'(index)),
    .rdata (previous)
  );

  // The index holds from TURN or RECORD to the next RECORD, at least four
  // cycles, so its end is registered ahead.
  logic scan_last;

  always_ff @(posedge clk) scan_last <= index == 8'(N_COUNTERS - 1);

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!scan_rst && state == RECORD && scan_last !== (index == 8'(N_COUNTERS - 1)))
      $error("reg_stats end of scan taken before the index settled");
`endif

  always_ff @(posedge clk) tick_seen <= tick;

  always_ff @(posedge clk) begin
    push <= 1'b0;
    if (scan_rst) begin
      state   <= IDLE;
      bus_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tick_seen) begin
            bus_req    <= 1'b1;
            bus_addr   <= 16'h0010;
            bus_domain <= reg_domain(16'h0010);
            state      <= TURN;
          end
        end
        TURN: begin
          if (bus_ack) begin
            turn       <= bus_status == ST_DONE ? bus_rdata[31:16] : 16'h0;
            index      <= '0;
            bus_addr   <= next_addr;
            bus_domain <= next_domain;
            state      <= SCAN;
          end
        end
        SCAN: begin
          if (bus_ack) begin
            bus_req    <= 1'b0;
            value      <= bus_rdata;
            value_good <= bus_status == ST_DONE;
            state      <= FETCH;
          end
        end
        FETCH: begin
          state <= COPY;
        end
        COPY: begin
          state <= COMPARE;
        end
        COMPARE: begin
          changed <= value_good && value != previous[31:0];
          state   <= RECORD;
        end
        default: begin
          if (changed) begin
            push        <= 1'b1;
            push_record <= {bus_domain, bus_addr[11:0], turn, value};
          end
          if (scan_last) begin
            state <= IDLE;
          end else begin
            index      <= index + 8'd1;
            bus_req    <= 1'b1;
            bus_addr   <= next_addr;
            bus_domain <= next_domain;
            state      <= SCAN;
          end
        end
      endcase
    end
  end

endmodule
