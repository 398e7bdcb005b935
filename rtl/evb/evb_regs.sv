// Register slave of the event builder, 0x0500-0x0508, read-only counters.
// The eight counters live in distributed RAM. Each event adds to a small
// pending count, and a scanner visits one counter a cycle, reads it in one
// cycle and writes it back, one higher, in the next. A read first sends
// the scanner to the counter it asks for, so the value read includes every
// event up to the read. The events and the access are registered where
// they arrive, both a cycle late, so that still holds.
module evb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  input  logic        built,
  input  logic        reused,
  input  logic        abandoned,
  input  logic        truncated,
  input  logic        too_long,
  input  logic        dropped_full,
  input  logic [4:0]  high_water,
  input  logic        log_overflow,
  input  logic        queue_full
);

  // counters in address order, the high-water mark at 0x0506 left out
  logic [7:0] bump;

  always_ff @(posedge clk)
    bump <= rst ? '0 : {queue_full, log_overflow, dropped_full, too_long, truncated, abandoned, reused, built};

  // The write data is not used, because every register here is read-only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] ignored;
  /* verilator lint_on UNUSEDSIGNAL */

  assign ignored = reg_wdata;

  // access decode
  logic       asked, is_mark, asked_write;
  logic [2:0] asked_index;

  always_ff @(posedge clk) begin
    asked       <= !rst && reg_stb && reg_addr[15:4] == 12'h050 && reg_addr[3:0] <= 4'd8;
    is_mark     <= reg_addr[3:0] == 4'd6;
    asked_index <= reg_addr[3] ? 3'd7 : (reg_addr[2:0] == 3'd7 ? 3'd6 : reg_addr[2:0]);
    asked_write <= reg_we;
  end

  // Events of one counter come at least ten cycles apart, and the scanner
  // comes round every eight or nine, so a pending count of three is ample.
  // A read of the counter being visited needs no visit of its own, and
  // that keeps a counter from being read again before it is written back.
  logic [7:0][1:0] pending;
  logic [7:0]      written;           // written back since the reset, else zero
  logic [2:0]      visit, back;
  logic            add;
  logic [31:0]     counts [8];
  logic [31:0]     shown [8];         // the same values, read by the bus
  logic [31:0]     current, updated;

  assign updated = current + 32'(add && !(&current));

  always_ff @(posedge clk) begin
    current <= written[visit] ? counts[visit] : 32'd0;
    add     <= pending[visit] != 2'd0;
    back    <= visit;
    counts[back] <= updated;
    shown[back]  <= updated;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      written <= '0;
      visit   <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        pending[i] <= pending[i] + 2'(bump[i] && pending[i] != 2'd3)
                                 - 2'(visit == 3'(i) && pending[i] != 2'd0);
      end
      written[back] <= 1'b1;
      visit         <= (asked && asked_index != visit) ? asked_index : visit + 3'd1;
    end
  end

  // The answer comes five cycles after the strobe, once the counter has
  // been written back.
  logic [2:0] answer;
  logic       answer_mark, answer_write;
  logic [2:0] answer_index;

  always_ff @(posedge clk) begin
    answer <= rst ? 3'b000 : {answer[1:0], asked};
    if (asked) begin
      answer_mark  <= is_mark;
      answer_write <= asked_write;
      answer_index <= asked_index;
    end
    reg_ack    <= !rst && answer[2];
    reg_status <= answer_write ? 2'd3 : 2'd0;
    if (answer_write)     reg_rdata <= 32'd0;
    else if (answer_mark) reg_rdata <= {27'd0, high_water};
    else                  reg_rdata <= written[answer_index] ? shown[answer_index] : 32'd0;
  end

endmodule
