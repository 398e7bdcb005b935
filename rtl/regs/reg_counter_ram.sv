// Sixteen-bit saturating event counters of one domain, kept in a block RAM.
// Each event input steps a free-running LFSR, and a scanner visits one
// counter a cycle and adds to the RAM word the steps its LFSR has taken since
// the last visit, whose position is kept beside the count. A register read
// takes the RAM's read port for three cycles, so a value read lags its events
// by at most one round of the scanner. After a reset the first round writes
// every word afresh, and a read of a word that it has not reached yet
// returns zero.
module reg_counter_ram #(
  parameter int COUNTERS = 24
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic [COUNTERS-1:0]         events,

  input  logic                        read,         // one cycle
  input  logic [$clog2(COUNTERS)-1:0] read_index,
  output logic                        read_valid,   // four cycles after read
  output logic [15:0]                 read_value
);

  localparam int INDEX = $clog2(COUNTERS);

  // The prescalers are 6-bit XNOR LFSRs (x^6 + x^5 + 1), one LUT each, with
  // 63 states. A round lasts COUNTERS cycles plus three for every read in it,
  // and reads come at least seven cycles apart from the bridge, so a round of
  // 24 counters is at most 42 cycles and an LFSR never laps its last visit.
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

  lfsr_t [COUNTERS-1:0] prescale;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_prescale
    always_ff @(posedge clk) begin
      if (rst)            prescale[i] <= '0;
      else if (events[i]) prescale[i] <= lfsr_step(prescale[i]);
    end
  end

  // scanner position, as an index for the RAM and one-hot for the LFSRs
  logic [INDEX-1:0]    index;
  logic [COUNTERS-1:0] ring;
  logic                fresh;
  logic                issue;
  logic [1:0]          hold;

  assign issue = !read && hold == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      index <= '0;
      ring  <= COUNTERS'(1);
      fresh <= 1'b1;
      hold  <= '0;
    end else begin
      hold <= read ? 2'b10 : {1'b0, hold[1]};
      if (issue) begin
        index <= (index == INDEX'(COUNTERS - 1)) ? '0 : index + 1'b1;
        ring  <= {ring[COUNTERS-2:0], ring[COUNTERS-1]};
        if (index == INDEX'(COUNTERS - 1)) fresh <= 1'b0;
      end
    end
  end

  lfsr_t state;

  always_comb begin
    state = '0;
    for (int i = 0; i < COUNTERS; i++) state |= ring[i] ? prescale[i] : '0;
  end

  // words: bits 15:0 the count, 21:16 the LFSR position last added
  (* ram_style = "block", no_rw_check *)
  logic [21:0] words [2**INDEX];

  logic [INDEX-1:0] read_address;
  logic [21:0]      word;
  logic             write;
  logic [INDEX-1:0] write_address;
  logic [21:0]      write_word;

  // A read goes to the RAM in the last cycle of its hold, once the write of
  // the last counter visited has been done.
  logic [INDEX-1:0] held_index;
  logic             held_zero;

  always_ff @(posedge clk) if (read) held_index <= read_index;

  assign read_address = hold[0] ? held_index : index;

  always_ff @(posedge clk) begin
    if (write) words[write_address] <= write_word;
    word <= words[read_address];
  end

  // pipeline: visit and read, decode and copy, add and write
  logic             taken, taken_fresh;
  logic [INDEX-1:0] taken_index;
  lfsr_t            taken_state;
  logic             added;
  logic [INDEX-1:0] added_index;
  logic [5:0]       steps_now;
  logic [21:0]      previous;
  logic             reading;

  always_ff @(posedge clk) begin
    taken       <= !rst && issue;
    taken_fresh <= fresh;
    taken_index <= index;
    taken_state <= state;
    held_zero   <= fresh && held_index >= index;
    reading     <= hold[0];

    added       <= !rst && taken;
    added_index <= taken_index;
    steps_now   <= STEPS[taken_state];
    if ((taken && taken_fresh) || (reading && held_zero)) previous <= '0;
    else                                                  previous <= word;
    read_valid  <= !rst && reading;
  end

  assign read_value = previous[15:0];

  // steps since the last visit, modulo 63, then the saturating sum
  logic [6:0]  difference;
  logic [5:0]  addend;
  logic [16:0] sum;

  assign difference = {1'b0, steps_now} - {1'b0, previous[21:16]};
  assign addend     = difference[6] ? 6'(difference + 7'd63) : difference[5:0];
  assign sum        = {1'b0, previous[15:0]} + 17'(addend);

  assign write         = added;
  assign write_address = added_index;
  assign write_word    = {steps_now, sum[16] ? 16'hFFFF : sum[15:0]};

endmodule
