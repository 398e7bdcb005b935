// Saturating event counters kept in distributed RAM
//
// Each counter has a small pending count in flip-flops, and a scanner adds
// one pending count a cycle into the counter's word in a 16-word LUT RAM,
// through the one shared adder. A read jumps the scan to its counter, folds
// the pending count in and returns the sum, so it gives the exact count of
// every event up to the cycle of the fold, two to three cycles after the
// request. Counters named in NARROW are 16 bits wide and saturate at 16'hFFFF.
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
  // been answered, so six bits never wrap (checked below in simulation).
  localparam int PENDING = 6;

  logic [31:0]        words [16];
  logic [15:0]        stored;
  logic [PENDING-1:0] pending [16];

  logic       read_waiting;
  logic [3:0] read_target, scan, pick;
  logic       pick_valid, pick_read;

  logic             fold_valid, fold_read, fold_narrow;
  logic [3:0]       fold_index;
  logic [31:0]      fold_base;
  logic [PENDING-1:0] fold_add;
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

  // pending counts, cleared as they are picked
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst || i >= COUNT) pending[i] <= '0;
      else if (pick_valid && pick == 4'(i)) pending[i] <= PENDING'(count_event[i]);
      else pending[i] <= pending[i] + PENDING'(count_event[i]);
    end
  end

  // fold: the word (zero until first written) plus the pending count
  always_ff @(posedge clk) begin
    fold_valid  <= pick_valid;
    fold_read   <= pick_valid && pick_read;
    fold_index  <= pick;
    fold_narrow <= NARROW[pick];
    fold_base   <= stored[pick] ? words[pick] : '0;
    fold_add    <= pending[pick];
  end

  assign fold_sum = {1'b0, fold_base} + 33'(fold_add);

  always_comb begin
    fold_value = fold_sum[31:0];
    if (fold_narrow && fold_sum[16]) fold_value = 32'h0000_FFFF;
    if (fold_sum[32])                fold_value = '1;
  end

  always_ff @(posedge clk) begin
    if (fold_valid) words[fold_index] <= fold_value;
    if (rst) stored <= '0;
    else if (fold_valid) stored[fold_index] <= 1'b1;
    read_valid <= fold_read && !rst;
    if (fold_read) read_value <= fold_value;
  end

`ifndef SYNTHESIS
  // the pending counts must never wrap
  always @(posedge clk) begin
    for (int i = 0; i < COUNT; i++)
      if (!rst && count_event[i] && &pending[i] && !(pick_valid && pick == 4'(i)))
        $error("counter_bank: pending count %0d wraps", i);
  end
`endif

endmodule
