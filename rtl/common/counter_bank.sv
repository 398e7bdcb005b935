// Saturating event counters kept in distributed RAM
//
// Each counter has a small free-running event count in flip-flops. A scanner
// visits one counter a cycle and adds how far its event count has moved since
// the last visit to the counter's word in a 16-word LUT RAM, through the one
// shared adder, and the word keeps the event count beside the sum. A read
// jumps the scan to its counter and returns the new sum, which counts every
// event before the cycle of the visit, two to three cycles after the request.
// Counters named in NARROW are 16 bits wide and saturate at 16'hFFFF.
module counter_bank #(
  parameter int          COUNT  = 16,
  parameter logic [15:0] NARROW = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [COUNT-1:0] count_event,
  input  logic             read_stb,
  input  logic [3:0]       read_index,
  output logic             read_valid,
  output logic [31:0]      read_value
);

  // A counter waits at most COUNT scan steps, one stall and the steps taken
  // by reads, and the register bus issues a read only after the last one has
  // been answered, so fewer than 64 events come between two visits (checked
  // below in simulation).
  localparam int PENDING = 6;

  logic [PENDING+31:0] words [16];
  logic [15:0]         stored;
  logic [PENDING-1:0]  events [16];

  logic       read_waiting;
  logic [3:0] read_target, scan, pick;
  logic       pick_valid, pick_read;

  logic             fold_valid, fold_read, fold_narrow;
  logic [3:0]       fold_index;
  logic [31:0]      fold_base;
  logic [PENDING-1:0] fold_events, fold_last, fold_add;
  logic [32:0]      fold_sum;
  logic [31:0]      fold_value;

  // pick: a waiting read first, never the word being written back
  always_comb begin
    pick      = read_waiting ? read_target : scan;
    pick_read = read_waiting;
    pick_valid = !rst && 32'(pick) < COUNT && !(fold_valid && fold_index == pick);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_waiting <= 1'b0;
      scan         <= '0;
    end else begin
      if (read_stb) begin
        read_waiting <= 1'b1;
        read_target  <= read_index;
      end else if (pick_valid && pick_read) begin
        read_waiting <= 1'b0;
      end
      if (pick_valid && !pick_read) scan <= (32'(scan) == COUNT - 1) ? '0 : scan + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst || i >= COUNT) events[i] <= '0;
      else if (count_event[i]) events[i] <= events[i] + 1'b1;
    end
  end

  // fold: the word (zero until first written) plus the events since the
  // last visit
  always_ff @(posedge clk) begin
    fold_valid  <= pick_valid;
    fold_read   <= pick_valid && pick_read;
    fold_index  <= pick;
    fold_narrow <= NARROW[pick];
    {fold_last, fold_base} <= stored[pick] ? words[pick] : '0;
    fold_events <= events[pick];
  end

  assign fold_add = fold_events - fold_last;
  assign fold_sum = {1'b0, fold_base} + 33'(fold_add);

  always_comb begin
    fold_value = fold_sum[31:0];
    if (fold_narrow && fold_sum[16]) fold_value = 32'h0000_FFFF;
    if (fold_sum[32])                fold_value = '1;
  end

  always_ff @(posedge clk) begin
    if (fold_valid) words[fold_index] <= {fold_events, fold_value};
    if (rst) stored <= '0;
    else if (fold_valid) stored[fold_index] <= 1'b1;
    read_valid <= fold_read && !rst;
    if (fold_read) read_value <= fold_value;
  end

`ifndef SYNTHESIS
  // no counter may see 2^PENDING events between two visits
  int unsigned since [16];

  always @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (rst || (pick_valid && pick == 4'(i))) since[i] <= 32'(count_event[i] && !rst);
      else since[i] <= since[i] + 32'(count_event[i]);
      if (since[i] >= 2 ** PENDING) $error("counter_bank: counter %0d not visited in time", i);
    end
  end
`endif

endmodule
