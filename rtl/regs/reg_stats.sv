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
  (* ram_style = "block" *)
  logic [15:0] counter_addr [256];
  logic [7:0]  rom_index;
  logic [15:0] next_addr;

  initial
    for (int i = 0; i < 256; i++) counter_addr[i] = i < N_COUNTERS ? stat_address(i) : 16'h0;

  always_ff @(posedge clk) next_addr <= counter_addr[rom_index];

  // last values recorded, zero after configuration like the counters
  (* no_rw_check *)
  logic [31:0] last_value [N_COUNTERS];

  initial
    for (int i = 0; i < N_COUNTERS; i++) last_value[i] = '0;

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

    PDPW16KD #(
      .DATA_WIDTH_W (36),
      .DATA_WIDTH_R (36),
      .REGMODE      ("OUTREG"),
      .RESETMODE    ("SYNC"),
      .CSDECODE_W   ("0b000"),
      .CSDECODE_R   ("0b000"),
      .GSR          ("DISABLED")
    ) buffer (
      .DI35(write_half[35]), .DI34(write_half[34]), .DI33(write_half[33]), .DI32(write_half[32]),
      .DI31(write_half[31]), .DI30(write_half[30]), .DI29(write_half[29]), .DI28(write_half[28]),
      .DI27(write_half[27]), .DI26(write_half[26]), .DI25(write_half[25]), .DI24(write_half[24]),
      .DI23(write_half[23]), .DI22(write_half[22]), .DI21(write_half[21]), .DI20(write_half[20]),
      .DI19(write_half[19]), .DI18(write_half[18]), .DI17(write_half[17]), .DI16(write_half[16]),
      .DI15(write_half[15]), .DI14(write_half[14]), .DI13(write_half[13]), .DI12(write_half[12]),
      .DI11(write_half[11]), .DI10(write_half[10]), .DI9(write_half[9]), .DI8(write_half[8]),
      .DI7(write_half[7]), .DI6(write_half[6]), .DI5(write_half[5]), .DI4(write_half[4]),
      .DI3(write_half[3]), .DI2(write_half[2]), .DI1(write_half[1]), .DI0(write_half[0]),
      .ADW8(write_ptr[8]), .ADW7(write_ptr[7]), .ADW6(write_ptr[6]), .ADW5(write_ptr[5]),
      .ADW4(write_ptr[4]), .ADW3(write_ptr[3]), .ADW2(write_ptr[2]), .ADW1(write_ptr[1]),
      .ADW0(write_ptr[0]),
      .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
      .CEW(write), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
      .ADR13(read_ptr[8]), .ADR12(read_ptr[7]), .ADR11(read_ptr[6]), .ADR10(read_ptr[5]),
      .ADR9(read_ptr[4]), .ADR8(read_ptr[3]), .ADR7(read_ptr[2]), .ADR6(read_ptr[1]),
      .ADR5(read_ptr[0]),
      .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
      .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
      .DO35(read_half[35]), .DO34(read_half[34]), .DO33(read_half[33]), .DO32(read_half[32]),
      .DO31(read_half[31]), .DO30(read_half[30]), .DO29(read_half[29]), .DO28(read_half[28]),
      .DO27(read_half[27]), .DO26(read_half[26]), .DO25(read_half[25]), .DO24(read_half[24]),
      .DO23(read_half[23]), .DO22(read_half[22]), .DO21(read_half[21]), .DO20(read_half[20]),
      .DO19(read_half[19]), .DO18(read_half[18]), .DO17(read_half[17]), .DO16(read_half[16]),
      .DO15(read_half[15]), .DO14(read_half[14]), .DO13(read_half[13]), .DO12(read_half[12]),
      .DO11(read_half[11]), .DO10(read_half[10]), .DO9(read_half[9]), .DO8(read_half[8]),
      .DO7(read_half[7]), .DO6(read_half[6]), .DO5(read_half[5]), .DO4(read_half[4]),
      .DO3(read_half[3]), .DO2(read_half[2]), .DO1(read_half[1]), .DO0(read_half[0])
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
  // The last value comes out of a block RAM late in its cycle, so it is
  // copied to a register and compared a cycle later.
  typedef enum logic [2:0] {IDLE, TURN, SCAN, FETCH, COPY, COMPARE, RECORD} state_t;

  state_t      state;
  logic [7:0]  index;
  logic [15:0] turn;
  logic [31:0] value;
  logic [31:0] previous;
  logic [31:0] previous_copy;
  logic        value_good;
  logic        changed;

  assign rom_index = state == TURN ? 8'd0 : index + 8'd1;

  always_ff @(posedge clk) begin
    push <= 1'b0;
    if (rst) begin
      state   <= IDLE;
      bus_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (tick) begin
            bus_req  <= 1'b1;
            bus_addr <= 16'h0010;
            state    <= TURN;
          end
        end
        TURN: begin
          if (bus_ack) begin
            turn     <= bus_status == ST_DONE ? bus_rdata[31:16] : 16'h0;
            index    <= '0;
            bus_addr <= next_addr;
            state    <= SCAN;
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
          previous <= last_value[index];
          state    <= COPY;
        end
        COPY: begin
          previous_copy <= previous;
          state         <= COMPARE;
        end
        COMPARE: begin
          changed <= value_good && value != previous_copy;
          state   <= RECORD;
        end
        default: begin
          if (changed) begin
            push             <= 1'b1;
            push_record      <= {reg_domain(bus_addr), bus_addr[11:0], turn, value};
            last_value[index] <= value;
          end
          if (index == 8'(N_COUNTERS - 1)) begin
            state <= IDLE;
          end else begin
            index    <= index + 8'd1;
            bus_req  <= 1'b1;
            bus_addr <= next_addr;
            state    <= SCAN;
          end
        end
      endcase
    end
  end

endmodule
