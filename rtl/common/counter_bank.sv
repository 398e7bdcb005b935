// Saturating event counters kept in distributed RAM
//
// Each counter has a small count of pending events in flip-flops. Every
// third cycle a scanner visits one counter, takes its pending count and adds
// it to the counter's word in a 16-word LUT RAM, through the one shared
// adder. A read makes its counter the next visit and returns the new sum four
// to six cycles after the request, counting every event up to two cycles
// before the visit. Counters named in NARROW are 16 bits wide and saturate at 16'hFFFF.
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

  // A visit takes every third cycle, and a read one visit. The register bus
  // issues a read only after the last one has been answered, at least six
  // cycles apart, so each of up to 16 counters is visited within 100 cycles
  // and fewer than 128 events come between two visits (checked below in
  // simulation). The fault switch narrows the pending counts, which the
  // check must catch.
`ifdef COUNTER_BANK_FAULT_SHORT
  localparam int PENDING = 3;
`else
  localparam int PENDING = 7;
`endif

  logic [31:0]        words [16];
  logic [15:0]        stored;
  logic [PENDING-1:0] pending [16];

  logic        read_waiting, target_ok, choice_valid;
  logic [1:0]  phase;
  logic [3:0]  read_target, scan, choice;
  logic [15:0] target_hot, scan_hot, choice_hot;
  logic [3:0]  pick;
  logic        pick_valid, pick_read, pick_stored;
  logic [15:0] pick_hot;

  logic [31:0]        pick_base;
  logic [PENDING-1:0] pick_pending;

  logic               fold_valid, fold_read, fold_narrow;
  logic [3:0]         fold_index;
  logic [31:0]        fold_base;
  logic [PENDING-1:0] fold_add;
  logic [32:0]        fold_sum;
  logic [31:0]        fold_value;

  logic               write_valid;
  logic [3:0]         write_index;
  logic [31:0]        write_value;

  // The counter to visit is chosen a cycle ahead from registers, a waiting
  // read first, in every third cycle. A word is then written back before it
  // can be picked again, so no choice has to look at the visits in flight.
  // The choice does not look at the reset, which comes from the far end of
  // the domain: in reset the scan stays on the first counter with nothing
  // pending and nothing stored, and no write lands, so a visit made in reset
  // writes back a zero in the first cycle after it.
  localparam logic [15:0] COUNTERS = 16'((17'd1 << COUNT) - 17'd1);

  always_comb begin
    choice       = read_waiting ? read_target : scan;
    choice_hot   = (read_waiting ? target_hot : scan_hot) & COUNTERS;
    choice_valid = phase == 2'd0 && (target_ok || !read_waiting);
  end

  // The pick is also kept one-hot, and whether its word has been written,
  // counting a write-back in this cycle.
  always_ff @(posedge clk) begin
    pick        <= choice;
    pick_valid  <= choice_valid;
    pick_read   <= choice_valid && read_waiting;
    pick_hot    <= choice_valid ? choice_hot : '0;
    pick_stored <= stored[choice] || (write_valid && write_index == choice);
    if (read_stb) begin
      read_target <= read_index;
      target_hot  <= 16'(1) << read_index;
      target_ok   <= 32'(read_index) < COUNT;
    end
    if (rst) begin
      read_waiting <= 1'b0;
      phase        <= '0;
      scan         <= '0;
      scan_hot     <= 16'd1;
    end else begin
      phase        <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
      read_waiting <= read_stb || (read_waiting && !choice_valid);
      if (choice_valid && !read_waiting) begin
        scan     <= (32'(scan) == COUNT - 1) ? '0 : scan + 4'd1;
        scan_hot <= (32'(scan) == COUNT - 1) ? 16'd1 : scan_hot << 1;
      end
    end
  end

  // The events are registered first, so their sources stay local. A
  // counter's pending count restarts as it is picked.
  logic [COUNT-1:0] event_seen;

  always_ff @(posedge clk) begin
    event_seen <= rst ? '0 : count_event;
    for (int i = 0; i < 16; i++) begin
      if (rst || i >= COUNT) pending[i] <= '0;
      else if (pick_hot[i]) pending[i] <= PENDING'(event_seen[i]);
      else pending[i] <= pending[i] + PENDING'(event_seen[i]);
    end
  end

  // The word reads zero until it is first written. The sum is formed a
  // cycle after the pick and written back in the cycle after that.
  assign pick_base = pick_stored ? words[pick] : '0;

  always_comb begin
    pick_pending = '0;
    for (int i = 0; i < 16; i++)
      if (pick_hot[i]) pick_pending = pick_pending | pending[i];
  end

  always_ff @(posedge clk) begin
    fold_valid  <= pick_valid;
    fold_read   <= pick_valid && pick_read;
    fold_index  <= pick;
    fold_narrow <= NARROW[pick];
    fold_base   <= pick_base;
    fold_add    <= pick_pending;
  end

  assign fold_sum = {1'b0, fold_base} + 33'(fold_add);

  always_comb begin
    fold_value = fold_sum[31:0];
    if (fold_narrow && fold_sum[16]) fold_value = 32'h0000_FFFF;
    if (fold_sum[32])                fold_value = '1;
  end

  always_ff @(posedge clk) begin
    write_valid  <= fold_valid && !rst;
    write_index  <= fold_index;
    write_value  <= fold_value;
    read_valid   <= fold_read && !rst;
    if (fold_read) read_value <= fold_value;
  end

  always_ff @(posedge clk) begin
    if (write_valid && !rst) words[write_index] <= write_value;
    if (rst) stored <= '0;
    else if (write_valid) stored[write_index] <= 1'b1;
  end

`ifndef SYNTHESIS
  // no counter may see 2^PENDING events between two visits
  int unsigned since [16];

  always @(posedge clk) begin
    for (int i = 0; i < COUNT; i++) begin
      if (rst || pick_hot[i]) since[i] <= 32'(event_seen[i] && !rst);
      else since[i] <= since[i] + 32'(event_seen[i]);
      if (since[i] >= 2 ** PENDING) begin
        $display("FAIL counter_bank: counter %0d not visited in time", i);
        $fatal(1);
      end
    end
  end
`endif

endmodule
