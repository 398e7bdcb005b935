// Sixteen-bit saturating event counters of one domain, kept in a block RAM.
// Each event input steps a free-running LFSR, and a scanner visits one
// counter a cycle and adds to the RAM word the steps its LFSR has taken since
// the last visit, whose position is kept beside the count. A register read
// stops the scanner for five cycles and takes the RAM's read port, so a value
// read lags its events by at most one round of the scanner. The read strobe
// and index land in registers of the RAM's own before they reach the
// scanner. After a reset the first round writes
// every word afresh, and a read of a word that it has not reached yet
// returns zero.
module reg_counter_ram #(
  parameter int COUNTERS = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [COUNTERS-1:0]         events,

  input  logic                        read_in,      // one cycle
  input  logic [$clog2(COUNTERS)-1:0] read_index_in,
  output logic                        read_valid,   // seven cycles after read_in
  output logic [15:0]                 read_value
);

  localparam int INDEX = $clog2(COUNTERS);

  // The RAM's own registered copy of the domain reset, kept apart in
  // synthesis, so the domain's reset net ends here and not at every counter.
  logic own_rst;

  reset_sync #(.STAGES(1)) own_reset (.clk, .arst(rst), .rst(own_rst));

  // The strobe comes from the register block's decode, which can sit away
  // from the RAM; as a direct input it crossed that distance into the
  // scanner's issue and the gather registers behind it.
  logic                        read;
  logic [$clog2(COUNTERS)-1:0] read_index;

  always_ff @(posedge clk) begin
    read       <= read_in && !own_rst;
    read_index <= read_index_in;
  end

  // The prescalers are 6-bit XNOR LFSRs (x^6 + x^5 + 1), one LUT each, with
  // 63 states. A round lasts COUNTERS cycles plus five for every read in it,
  // and reads come at least ten cycles apart from the bridge, so a round of
  // 24 counters is at most 50 cycles and an LFSR never laps its last visit.
  typedef logic [5:0] lfsr_t;

  function automatic lfsr_t lfsr_step(input lfsr_t state);
    return {state[4:0], ~(state[5] ^ state[4])};
  endfunction

  function automatic logic [63:0][5:0] steps_table();
    logic [63:0][5:0] steps;
    lfsr_t            state;
    steps = '0;
    state = '0;
    for (int k = 0; k < 63; k++) begin
      steps[state] = 6'(k);
      state        = lfsr_step(state);
    end
    return steps;
  endfunction

  localparam logic [63:0][5:0] STEPS = steps_table();

  lfsr_t [COUNTERS-1:0] prescale, prescale_next;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_prescale
    assign prescale_next[i] = own_rst ? '0 : events[i] ? lfsr_step(prescale[i]) : prescale[i];

    always_ff @(posedge clk) prescale[i] <= prescale_next[i];
  end

  // scanner position, as an index for the RAM and one-hot for the LFSRs
  logic [INDEX-1:0]    index;
  logic [COUNTERS-1:0] ring;
  logic                fresh;
  logic                issue;
  logic [3:0]          hold;
  logic                idle;

  // idle is hold == 0 a cycle ahead, so a visit is decided from two
  // registers with one gate.
  assign issue = !read && idle;

  always_ff @(posedge clk) begin
    if (own_rst) begin
      index <= '0;
      ring  <= COUNTERS'(1);
      fresh <= 1'b1;
      hold  <= '0;
      idle  <= 1'b1;
    end else begin
      hold <= read ? 4'b1000 : {1'b0, hold[3:1]};
      idle <= !read && hold[3:1] == '0;
      if (issue) begin
        index <= (index == INDEX'(COUNTERS - 1)) ? '0 : index + 1'b1;
        ring  <= {ring[COUNTERS-2:0], ring[COUNTERS-1]};
        if (index == INDEX'(COUNTERS - 1)) fresh <= 1'b0;
      end
    end
  end

  // The visited LFSR is gathered in two steps. Each group of four is
  // registered from the LFSRs' and the ring's next values, so it holds this
  // cycle's pick, and the groups are ORed into the state (the one-step
  // gather from the LFSRs, which sit by their events, had two long nets and
  // three LUTs in front of the decode register). A simulation check
  // compares the state with the direct gather.
  localparam int GROUPS = (COUNTERS + 3) / 4;

  logic [COUNTERS-1:0] ring_next;
  lfsr_t [GROUPS-1:0]  group_state;
  lfsr_t               state;

  assign ring_next = own_rst ? COUNTERS'(1) : issue ? {ring[COUNTERS-2:0], ring[COUNTERS-1]} : ring;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      lfsr_t gathered;
      gathered = '0;
      for (int k = 0; k < 4; k++)
        if (4 * g + k < COUNTERS && ring_next[4 * g + k]) gathered |= prescale_next[4 * g + k];
      group_state[g] <= gathered;
    end
  end

  always_comb begin
    state = '0;
    for (int g = 0; g < GROUPS; g++) state |= group_state[g];
  end

`ifndef SYNTHESIS
  lfsr_t direct_state;
  logic  gathered_once;

  initial gathered_once = 1'b0;

  always_comb begin
    direct_state = '0;
    for (int i = 0; i < COUNTERS; i++) direct_state |= ring[i] ? prescale[i] : '0;
  end

  always @(posedge clk) begin
    if (gathered_once && state !== direct_state)
      $error("counter RAM: gathered LFSR state differs from the direct gather");
    gathered_once <= 1'b1;
  end
`endif

  // Words: bits 15:0 the count, 21:16 the LFSR position last added. Word
  // ZERO is never written, so it reads zero. The first round after a reset
  // reads it in place of each counter's old word, and so does a read of a
  // counter that round has not reached yet. The block RAM's output register
  // keeps its slow clock-to-output off the adders.
  localparam logic [8:0] ZERO = 9'(2**INDEX);

  logic [8:0]  read_address;
  logic [35:0] word;
  logic        write;
  logic [8:0]  write_address;
  logic [21:0] write_word;

  // A read goes to the RAM in the last cycle of its hold, once the write of
  // the last counter visited has been done.
  logic [INDEX-1:0] held_index;
  logic             held_zero;

  always_ff @(posedge clk) begin
    if (read) held_index <= read_index;
    held_zero <= fresh && held_index >= index;
  end

  always_comb begin
    if (hold[0]) read_address = held_zero ? ZERO : 9'(held_index);
    else         read_address = fresh ? ZERO : 9'(index);
  end

  logic [35:0] write_data;

  assign write_data = 36'(write_word);

  reg_ebr512x36 words (
    .clk,
    .we    (write),
    .waddr (write_address),
    .wdata (write_data),
    .re    (1'b1),
    .raddr (read_address),
    .rdata (word)
  );

  // pipeline: visit and read, decode, difference, add, write
  logic             taken;
  logic [INDEX-1:0] taken_index;
  lfsr_t            taken_state;
  logic             fetched;
  logic [INDEX-1:0] fetched_index;
  logic [5:0]       fetched_steps;
  logic             added;
  logic [INDEX-1:0] added_index;
  logic [5:0]       added_steps;
  logic [5:0]       addend;
  logic [15:0]      count;
  logic             reading, read_out;

  // Steps since the last visit, modulo 63. Below zero the sum is one less
  // modulo 64, which is formed beside the difference.
  logic [6:0] difference;
  logic [5:0] wrapped;

  assign difference = {1'b0, fetched_steps} - {1'b0, word[21:16]};
  assign wrapped    = fetched_steps + ~word[21:16];

  always_ff @(posedge clk) begin
    taken         <= !own_rst && issue;
    taken_index   <= index;
    taken_state   <= state;
    reading       <= hold[0];

    fetched       <= !own_rst && taken;
    fetched_index <= taken_index;
    fetched_steps <= STEPS[taken_state];
    read_out      <= !own_rst && reading;

    added         <= !own_rst && fetched;
    added_index   <= fetched_index;
    added_steps   <= fetched_steps;
    addend        <= difference[6] ? wrapped : difference[5:0];
    count         <= word[15:0];
  end

  assign read_valid = read_out;
  assign read_value = word[15:0];

  // saturating sum, written a cycle later
  logic [16:0] sum;

  assign sum = {1'b0, count} + 17'(addend);

  always_ff @(posedge clk) begin
    write         <= !own_rst && added;
    write_address <= 9'(added_index);
    write_word    <= {added_steps, sum[16] ? 16'hFFFF : sum[15:0]};
  end

endmodule
