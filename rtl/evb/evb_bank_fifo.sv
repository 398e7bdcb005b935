// Return FIFO of one bank towards the record assembly: one block RAM, then
// the first two entries in fabric flip-flops, both shown to the assembly
module evb_bank_fifo #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] next_data,
  output logic             room         // at most 448 entries, a cycle old
);

  // A read never meets the write of the same entry, because only entries
  // below the write pointer are fetched, so the block RAM needs no bypass.
  (* no_rw_check *) logic [WIDTH-1:0] mem [512];
  logic [8:0]       write_ptr, read_ptr;
  logic [WIDTH-1:0] ram_data;
  logic             ram_valid;
  logic             popped;
  logic             to_head, to_next, fetch;
  logic [9:0]       level;

  // The pop is registered here, because the assembly sits far from the
  // FIFOs, and takes effect a cycle later. The assembly reads the second
  // entry in the cycle after a pop, so a bank still drains at a word a
  // cycle. Entries move from the block output to the second place and
  // from there to the first, so neither place needs a multiplexer. Both
  // pointers step through the same 511 addresses in the order of a
  // nine-bit LFSR, which needs no carry chain. The reader keeps the RAM from
  // ever holding 511 entries, so equal pointers mean empty.
  function automatic logic [8:0] step(input logic [8:0] pointer);
    return {pointer[7:0], pointer[8] ^ pointer[4]};
  endfunction

  assign to_head = next_valid && (!head_valid || popped);
  assign to_next = ram_valid && (!next_valid || to_head);
  assign fetch   = (read_ptr != write_ptr) && (!ram_valid || to_next);

  always_ff @(posedge clk) begin
    if (push) mem[write_ptr] <= push_data;
    if (fetch) ram_data <= mem[read_ptr];
    if (to_head) head_data <= next_data;
    if (to_next) next_data <= ram_data;
  end

  // The level counts entries pushed and not yet popped. Room is flagged
  // here, so one wire per bank goes to the reader instead of the level.
  always_ff @(posedge clk) room <= !level[9] && (!(&level[8:6]) || level[5:0] == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= 9'd1;
      read_ptr   <= 9'd1;
      ram_valid  <= 1'b0;
      next_valid <= 1'b0;
      head_valid <= 1'b0;
      popped     <= 1'b0;
      level      <= '0;
    end else begin
      popped <= pop;
      if (push)  write_ptr <= step(write_ptr);
      if (fetch) read_ptr  <= step(read_ptr);
      ram_valid  <= fetch || (ram_valid && !to_next);
      next_valid <= to_next || (next_valid && !to_head);
      head_valid <= to_head || (head_valid && !popped);
      level      <= level + {{9{popped && !push}}, push != popped};
    end
  end

endmodule
