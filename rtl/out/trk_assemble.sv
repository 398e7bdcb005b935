// Lane deskew and slot assembly of the track link.
// Each lane's words queue in a four-deep buffer with the track cycle of their
// arrival, and a slot is taken when all three buffers hold a word. To align,
// the heads are compared: idle heads by sequence number, other heads by
// arrival less each lane's learned lag, and lagging heads are dropped until
// the three agree. Idle agreement also learns the lags, so a realignment under
// a track in every slot reuses the lags of the last idle agreement.
module trk_assemble (
  input  logic            clk,
  input  logic            rst,
  input  logic [2:0]      locked,
  input  logic [2:0]      word_valid,
  input  logic [2:0]      word_good,
  input  logic [2:0][39:0] word,
  input  logic [2:0][1:0] offset,
  output logic            aligned,
  output logic            slot_valid,
  output logic [1:0]      slot_kind,
  output logic [1:0]      slot_end,
  output logic [95:0]     track
);

  localparam logic [1:0] KIND_IDLE  = 2'd1;
  localparam logic [1:0] KIND_TRACK = 2'd2;
  localparam logic [1:0] KIND_DROP  = 2'd3;

  // Two slots end 10 cycles apart, so heads whose corrected arrivals lie
  // within SAME_SLOT cycles of each other belong to one slot.
  localparam logic [7:0] SAME_SLOT = 8'd4;

  // arrival clock
  logic [7:0] now;

  always_ff @(posedge clk) begin
    if (rst) now <= '0;
    else     now <= now + 8'd1;
  end

  // lane buffers: data, idle, payload, arrival
  logic [41:0] queue [3][4];
  logic [1:0]  wr_ptr [3];
  logic [1:0]  rd_ptr [3];
  logic [2:0]  level [3];
  logic [2:0]  pop;
  logic [2:0]  fresh;
  logic        flush;
  logic        overflow;

  // A word into a full buffer overwrites the oldest one; the flush follows a cycle later.
  always_ff @(posedge clk) begin
    overflow <= 1'b0;
    for (int l = 0; l < 3; l++)
      if (word_valid[l] && level[l] == 3'd4 && !pop[l] && !rst) overflow <= 1'b1;
  end

  assign flush = !(&locked) || overflow;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++)
      if (word_valid[l])
        queue[l][wr_ptr[l]] <= {word_good[l] && word[l][39:38] == 2'b10,
                                word_good[l] && word[l][39:38] == 2'b01 &&
                                word[l][37:26] == 12'hB5C && word[l][25:22] == 4'(l),
                                word[l][37:6], now};
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      for (int l = 0; l < 3; l++) begin
        wr_ptr[l] <= '0;
        rd_ptr[l] <= '0;
        level[l]  <= '0;
      end
      fresh <= '0;
    end else begin
      for (int l = 0; l < 3; l++) begin
        if (word_valid[l]) wr_ptr[l] <= wr_ptr[l] + 2'd1;
        if (pop[l])        rd_ptr[l] <= rd_ptr[l] + 2'd1;
        level[l] <= level[l] + 3'(word_valid[l]) - 3'(pop[l]);
      end
      fresh <= word_valid;
    end
  end

  // Heads are registered, so the cycle after a pop sees stale ones and is skipped.
  logic [2:0]       ready;
  logic [2:0]       data;
  logic [2:0]       idle;
  logic [2:0][15:0] sequence_number;
  logic [2:0][31:0] payload;
  logic [2:0][7:0]  arrival;
  logic             same_sequence;
  logic             popped;
  logic [2:0]       latest;

  // The heads' sequence compare is made on the buffer outputs and registered
  // with the heads, so it always describes the registered heads and the
  // alignment decision starts from registers (the compare of the
  // registered numbers had made an eight-LUT path into aligned). It is
  // registered as four byte compares, two per lane pair, because the buffer
  // read and the whole compare ahead of one flip-flop were seven levels
  // (the track clock alone at 133 MHz of 160). A simulation check compares
  // it with the registered numbers.
  logic [3:0] same_part;

  assign same_sequence = &same_part;

  always_ff @(posedge clk) begin
    logic [2:0][15:0] next_sequence;
    for (int l = 0; l < 3; l++) begin
      logic [41:0] head;
      head               = queue[l][rd_ptr[l]];
      next_sequence[l]   = head[23:8];
      data[l]            <= head[41];
      idle[l]            <= head[40];
      payload[l]         <= head[39:8];
      sequence_number[l] <= head[23:8];
      arrival[l]         <= head[7:0];
    end
    for (int p = 0; p < 2; p++)
      for (int b = 0; b < 2; b++)
        same_part[2 * p + b] <= next_sequence[p][8 * b +: 8] == next_sequence[p + 1][8 * b +: 8];
    latest <= fresh;
  end

`ifndef SYNTHESIS
  // from the second edge on, when both have been loaded
  bit heads_loaded;

  initial heads_loaded = 1'b0;

  always @(posedge clk) begin
    if (heads_loaded && !$isunknown(sequence_number) &&
        same_sequence !== ((sequence_number[0] == sequence_number[1]) && (sequence_number[1] == sequence_number[2])))
      $error("track assembler: registered sequence compare differs from the heads");
    heads_loaded <= 1'b1;
  end
`endif

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      ready  <= '0;
      popped <= 1'b0;
    end else begin
      for (int l = 0; l < 3; l++) ready[l] <= (level[l] - 3'(pop[l])) != 3'd0;
      popped <= |pop;
    end
  end

  // Before alignment every decision takes four cycles: the heads are
  // registered, compared pairwise, combined, and the lagging ones dropped.
  function automatic logic ahead(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] diff;
    diff = a - b;
    return !diff[15] && diff != 16'd0;
  endfunction

  function automatic logic later_slot(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] diff;
    diff = a - b;
    return !diff[7] && diff > SAME_SLOT;
  endfunction

  logic             take;
  logic [1:0]       deciding;
  logic [2:0][15:0] seen_sequence;
  logic [2:0][7:0]  seen_arrival;
  logic [2:0][7:0]  seen_time;
  logic             seen_idle;
  logic             seen_same;
  logic [2:0][1:0]  later;
  logic [2:0][1:0]  later_time;
  logic [2:0][7:0]  later_arrival;
  logic             later_idle;
  logic             later_same;
  logic [2:0]       drop;
  logic             agree;
  logic             learn;
  logic [2:0][7:0]  learn_arrival;

  // Lane lags from the last idle agreement. They survive a reset, because
  // the lanes' skew is a property of the link. After an idle slot showed
  // unequal sequence numbers, only idle heads may align the lanes again.
  logic [2:0][7:0] lag;
  logic            need_idle;

  initial begin
    lag       = '0;
    need_idle = 1'b0;
  end

  assign take = &ready && !popped;

  always_comb begin
    pop = '0;
    if (aligned && take) pop = 3'b111;
    if (!aligned && deciding == 2'd3) pop = drop;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      deciding <= '0;
      drop     <= '0;
      agree    <= 1'b0;
      learn    <= 1'b0;
    end else begin
      if (deciding != 2'd0)      deciding <= deciding + 2'd1;
      else if (!aligned && take) deciding <= 2'd1;

      seen_sequence <= sequence_number;
      seen_arrival  <= arrival;
      for (int l = 0; l < 3; l++) seen_time[l] <= arrival[l] - lag[l];
      seen_idle     <= &idle;
      seen_same     <= same_sequence;

      for (int l = 0; l < 3; l++) begin
        later[l]      <= {ahead(seen_sequence[(l + 2) % 3], seen_sequence[l]),
                          ahead(seen_sequence[(l + 1) % 3], seen_sequence[l])};
        later_time[l] <= {later_slot(seen_time[(l + 2) % 3], seen_time[l]),
                          later_slot(seen_time[(l + 1) % 3], seen_time[l])};
      end
      later_arrival <= seen_arrival;
      later_idle    <= seen_idle;
      later_same    <= seen_same;

      // The agreeing heads are dropped as well. They waited through the
      // decision, so a slot made of them would be written late and stamped
      // late.
      if (later_idle) agree <= later_same;
      else            agree <= !need_idle && !(|later_time);
      learn         <= later_idle && later_same;
      learn_arrival <= later_arrival;
      for (int l = 0; l < 3; l++)
        if (later_idle) drop[l] <= later_same || |later[l];
        else            drop[l] <= need_idle || !(|later_time) || |later_time[l];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !flush) begin
      if (!aligned && deciding == 2'd3 && learn) begin
        need_idle <= 1'b0;
        for (int l = 0; l < 3; l++) lag[l] <= learn_arrival[l] - learn_arrival[0];
      end
      if (aligned && take && &idle && !same_sequence) need_idle <= 1'b1;
    end
  end

  // The slot ends with the last word to arrive: the latest of the lanes
  // whose word came in the previous cycle, which is the one with the lowest
  // offset (offset 0 is Q3).
  logic [1:0] latest_end;

  always_comb begin
    latest_end = 2'd3;
    for (int l = 0; l < 3; l++)
      if (latest[l] && offset[l] < latest_end) latest_end = offset[l];
    if (latest == 3'b000) latest_end = offset[0];
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      aligned    <= 1'b0;
      slot_valid <= 1'b0;
      slot_kind  <= '0;
    end else begin
      slot_valid <= aligned && take;
      if (!aligned) begin
        if (deciding == 2'd3 && agree) aligned <= 1'b1;
      end else if (take) begin
        if (&idle && !same_sequence) aligned <= 1'b0;
        if (&data)                       slot_kind <= KIND_TRACK;
        else if (&idle && same_sequence) slot_kind <= KIND_IDLE;
        else                             slot_kind <= KIND_DROP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      track    <= {payload[0], payload[1], payload[2]};
      slot_end <= latest_end;
    end
  end

endmodule
