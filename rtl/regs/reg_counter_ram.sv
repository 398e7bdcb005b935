// Sixteen-bit saturating event counters of one domain, kept in a block RAM.
// Each event input steps a free-running LFSR, and a scanner visits one
// counter a cycle and adds to the RAM word the steps its LFSR has taken since
// the last visit, whose position is kept beside the count. A register read
// stops the scanner for five cycles and takes the RAM's read port, so a value
// read lags its events by at most one round of the scanner. After a reset the first round writes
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
  output logic                        read_valid,   // six cycles after read
  output logic [15:0]                 read_value
);

  localparam int INDEX = $clog2(COUNTERS);

  // The RAM's own registered copy of the domain reset, kept apart in
  // synthesis, so the domain's reset net ends here and not at every counter.
  logic own_rst;

  reset_sync #(.STAGES(1)) own_reset (.clk, .arst(rst), .rst(own_rst));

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

  lfsr_t [COUNTERS-1:0] prescale;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_prescale
    always_ff @(posedge clk) begin
      if (own_rst)        prescale[i] <= '0;
      else if (events[i]) prescale[i] <= lfsr_step(prescale[i]);
    end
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

  lfsr_t state;

  always_comb begin
    state = '0;
    for (int i = 0; i < COUNTERS; i++) state |= ring[i] ? prescale[i] : '0;
  end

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

  PDPW16KD #(
    .DATA_WIDTH_W (36),
    .DATA_WIDTH_R (36),
    .REGMODE      ("OUTREG"),
    .RESETMODE    ("SYNC"),
    .CSDECODE_W   ("0b000"),
    .CSDECODE_R   ("0b000"),
    .GSR          ("DISABLED")
  ) words (
    .DI35(write_data[35]), .DI34(write_data[34]), .DI33(write_data[33]), .DI32(write_data[32]),
    .DI31(write_data[31]), .DI30(write_data[30]), .DI29(write_data[29]), .DI28(write_data[28]),
    .DI27(write_data[27]), .DI26(write_data[26]), .DI25(write_data[25]), .DI24(write_data[24]),
    .DI23(write_data[23]), .DI22(write_data[22]), .DI21(write_data[21]), .DI20(write_data[20]),
    .DI19(write_data[19]), .DI18(write_data[18]), .DI17(write_data[17]), .DI16(write_data[16]),
    .DI15(write_data[15]), .DI14(write_data[14]), .DI13(write_data[13]), .DI12(write_data[12]),
    .DI11(write_data[11]), .DI10(write_data[10]), .DI9(write_data[9]), .DI8(write_data[8]),
    .DI7(write_data[7]), .DI6(write_data[6]), .DI5(write_data[5]), .DI4(write_data[4]),
    .DI3(write_data[3]), .DI2(write_data[2]), .DI1(write_data[1]), .DI0(write_data[0]),
    .ADW8(write_address[8]), .ADW7(write_address[7]), .ADW6(write_address[6]), .ADW5(write_address[5]),
    .ADW4(write_address[4]), .ADW3(write_address[3]), .ADW2(write_address[2]), .ADW1(write_address[1]),
    .ADW0(write_address[0]),
    .BE3(1'b1), .BE2(1'b1), .BE1(1'b1), .BE0(1'b1),
    .CEW(write), .CLKW(clk), .CSW2(1'b0), .CSW1(1'b0), .CSW0(1'b0),
    .ADR13(read_address[8]), .ADR12(read_address[7]), .ADR11(read_address[6]), .ADR10(read_address[5]),
    .ADR9(read_address[4]), .ADR8(read_address[3]), .ADR7(read_address[2]), .ADR6(read_address[1]),
    .ADR5(read_address[0]),
    .ADR4(1'b0), .ADR3(1'b0), .ADR2(1'b0), .ADR1(1'b0), .ADR0(1'b0),
    .CER(1'b1), .OCER(1'b1), .CLKR(clk), .CSR2(1'b0), .CSR1(1'b0), .CSR0(1'b0), .RST(1'b0),
    .DO35(word[35]), .DO34(word[34]), .DO33(word[33]), .DO32(word[32]),
    .DO31(word[31]), .DO30(word[30]), .DO29(word[29]), .DO28(word[28]),
    .DO27(word[27]), .DO26(word[26]), .DO25(word[25]), .DO24(word[24]),
    .DO23(word[23]), .DO22(word[22]), .DO21(word[21]), .DO20(word[20]),
    .DO19(word[19]), .DO18(word[18]), .DO17(word[17]), .DO16(word[16]),
    .DO15(word[15]), .DO14(word[14]), .DO13(word[13]), .DO12(word[12]),
    .DO11(word[11]), .DO10(word[10]), .DO9(word[9]), .DO8(word[8]),
    .DO7(word[7]), .DO6(word[6]), .DO5(word[5]), .DO4(word[4]),
    .DO3(word[3]), .DO2(word[2]), .DO1(word[1]), .DO0(word[0])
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
