// Unit testbench of the SRAM controller: builder stub, host, SRAM model and register master
`timescale 1ps/1ps
module tb_sram;

  localparam int SRAM_HALF = 4167;
  localparam int ETH_HALF  = 4000;
  localparam int MAX_EVENTS = 8192;

  logic clk_sram = 1'b0, clk_eth = 1'b0;
  logic sram_rst = 1'b1, eth_rst = 1'b1;

  always #(SRAM_HALF) clk_sram = ~clk_sram;
  always #(ETH_HALF)  clk_eth  = ~clk_eth;

  logic        rec_valid = 1'b0, rec_first = 1'b0, rec_last = 1'b0, rec_ready, rec_rst;
  logic        rec_flush = 1'b0;
  logic [31:0] rec_data = '0;
  logic        evt_valid, evt_last, evt_ready = 1'b0;
  logic [31:0] evt_data;
  logic        ack_valid = 1'b0;
  logic [31:0] ack_seq = '0;
  logic [19:0] ack_ptr = '0;
  logic        reg_stb = 1'b0, reg_we = 1'b0, reg_ack;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic [1:0]  reg_status;

  wire         sram_clk, sram_ce_n, sram_we_n, sram_adv_ld;
  wire  [18:0] sram_addr;
  wire  [3:0]  sram_bw_n;
  wire  [35:0] sram_dq;

  sram_ctrl dut (
    .clk_sram (clk_sram), .sram_rst (sram_rst), .clk_eth (clk_eth), .eth_rst (eth_rst),
    .rec_valid (rec_valid), .rec_data (rec_data), .rec_first (rec_first), .rec_last (rec_last),
    .rec_ready (rec_ready), .rec_rst (rec_rst), .rec_flush (rec_flush),
    .evt_valid (evt_valid), .evt_data (evt_data), .evt_last (evt_last), .evt_ready (evt_ready),
    .ack_valid (ack_valid), .ack_seq (ack_seq), .ack_ptr (ack_ptr),
    .reg_stb (reg_stb), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_status (reg_status), .reg_rdata (reg_rdata),
    .sram_clk (sram_clk), .sram_addr (sram_addr), .sram_dq (sram_dq), .sram_ce_n (sram_ce_n),
    .sram_we_n (sram_we_n), .sram_adv_ld (sram_adv_ld), .sram_bw_n (sram_bw_n)
  );

  sram_model sram (
    .sram_clk (sram_clk), .sram_addr (sram_addr), .sram_dq (sram_dq), .sram_ce_n (sram_ce_n),
    .sram_we_n (sram_we_n), .sram_adv_ld (sram_adv_ld), .sram_bw_n (sram_bw_n)
  );

  // ---------------------------------------------------------------- checks and drivers

  int errors = 0;
  int sram_cycle = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL tb_sram: %s (sram cycle %0d)", what, sram_cycle);
    if (errors >= 5 || $test$plusargs("first_fail")) begin
      $display("FAIL tb_sram: stopped after %0d errors", errors);
      $finish;
    end
  endtask

  logic [31:0] rng = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] x;
    x = a * 32'h9E37_79B1 ^ (b + 32'h7F4A_7C15);
    x ^= x >> 15;
    x *= 32'h85EB_CA6B;
    x ^= x >> 13;
    return x;
  endfunction

  function automatic logic [15:0] crc_word(input logic [15:0] crc_in, input logic [31:0] word);
    logic [15:0] crc;
    crc = crc_in;
    for (int b = 3; b >= 0; b--) begin
      crc ^= {word[8*b +: 8], 8'h00};
      for (int k = 0; k < 8; k++) crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    end
    return crc;
  endfunction

  // ---------------------------------------------------------------- builder stub

  // Every event has a length and flags; its words follow from its number.
  int          event_length [MAX_EVENTS];
  logic [7:0]  event_flags  [MAX_EVENTS];
  bit          delivered    [MAX_EVENTS];
  bit          maybe_lost   [MAX_EVENTS];
  bit          dropped      [MAX_EVENTS];
  bit          cut          [MAX_EVENTS];
  int          trailer_cycle [MAX_EVENTS];

  function automatic logic [31:0] source_word(input int ev, input int i);
    if (i == 0) return {8'hE1, event_flags[ev], 16'(event_length[ev])};
    if (i == 1) return ev;
    if (i == event_length[ev] - 1) return 32'hEF00_0000;
    return mix(ev, i);
  endfunction

  // the record as the writer must store it, full or header only
  function automatic logic [31:0] stored_word(input int ev, input int i, input bit header_only);
    logic [15:0] crc;
    int length;
    length = header_only ? 5 : event_length[ev];
    if (i < length - 1) begin
      if (header_only && i == 0) return {8'hE1, event_flags[ev] | 8'h09, 16'd5};
      return source_word(ev, i);
    end
    crc = 16'hFFFF;
    for (int k = 0; k < length - 1; k++) crc = crc_word(crc, stored_word(ev, k, header_only));
    return {16'hEF00, crc};
  endfunction

  int  events_made = 0;      // events handed to the stub so far
  int  events_taken = 0;     // events whose trailer the writer took
  int  event_now = 0;        // event on the stream
  int  word_now = 0;
  int  length_min = 5, length_max = 60, gap_percent = 0;
  bit  first_cycle_offer = 0;
  bit  sram_release = 0;
  int  first_cycle_results = 0;
  int  cuts = 0;

  task automatic add_events(input int count, input int lo, input int hi);
    for (int i = 0; i < count; i++) begin
      event_length[events_made] = lo + (next_random() % (hi - lo + 1));
      event_flags[events_made]  = chance(10) ? 8'h02 : 8'h00;
      events_made++;
    end
  endtask

  task automatic add_event_of(input int length);
    event_length[events_made] = length;
    event_flags[events_made]  = 8'h00;
    events_made++;
  endtask

  // The record port leaves reset on its own copy of the domain reset, a
  // cycle after the domain.
  logic port_rst;

  assign port_rst = sram_rst || rec_rst;

  always @(posedge clk_sram) begin
    sram_cycle <= sram_cycle + 1;
    if ((port_rst || rec_flush) && rec_ready) fail("record port ready in reset");
    if (port_rst) begin
      if (word_now > 0) begin
        // The builder's buffer is flushed with the sram domain, so the
        // record on the stream is lost, and so may be those whose data phase
        // had not ended.
        maybe_lost[event_now] = 1;
        event_now++;
        word_now = 0;
      end
      for (int ev = (event_now > 4 ? event_now - 4 : 0); ev < event_now; ev++)
        if (trailer_cycle[ev] > sram_cycle - 12) maybe_lost[ev] = 1;
      rec_valid <= 1'b0;
      // offer a header in the first cycle after the port's reset ends
      if (sram_release && !sram_rst) begin
        sram_release = 0;
        if (event_now < events_made) begin
          rec_valid <= 1'b1;
          rec_data  <= source_word(event_now, 0);
          rec_first <= 1'b1;
          rec_last  <= 1'b0;
          first_cycle_offer = 1;
        end
      end
    end else if (rec_flush) begin
      // A match reset empties the buffer's sram side, so the record on the
      // stream never completes. A header not yet taken is offered again.
      if (word_now > 0) begin
        cut[event_now] = 1;
        maybe_lost[event_now] = 1;
        cuts++;
        event_now++;
        word_now = 0;
      end
      rec_valid <= 1'b0;
    end else begin
      if (first_cycle_offer) begin
        first_cycle_offer = 0;
        if (!(rec_valid && rec_ready))
          fail($sformatf("record header not taken in the first cycle after reset (valid %b ready %b)", rec_valid, rec_ready));
        else first_cycle_results++;
      end
      if (dut.in_take && dut.in_first && dut.wr_state == 0 && !dut.fits_full && !dut.fits_header)
        dropped[event_now] = 1;
      if (rec_valid && rec_ready) begin
        if (rec_last) begin
          trailer_cycle[event_now] = sram_cycle;
          events_taken++;
          event_now++;
          word_now = 0;
        end else begin
          word_now++;
        end
      end
      if (event_now < events_made && (word_now > 0 || !rec_valid || rec_ready)
          && (rec_valid && !rec_ready ? 1 : !chance(gap_percent))) begin
        rec_valid <= 1'b1;
        rec_data  <= source_word(event_now, word_now);
        rec_first <= (word_now == 0);
        rec_last  <= (word_now == event_length[event_now] - 1);
      end else if (!(rec_valid && !rec_ready)) begin
        rec_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- host

  int          host_expected = 0;      // next record sequence number
  logic [19:0] host_last_ptr = '0;
  int          last_event = -1;
  int          records_delivered = 0, header_only_delivered = 0;
  int          duplicates = 0, gaps = 0, datagrams = 0;
  bit          ack_stop = 0;
  int          ready_percent = 100, lose_datagram_percent = 0, lose_ack_percent = 0;
  int          stale_percent = 0, latency_min = 4, latency_max = 40;
  logic [31:0] datagram [0:511];
  int          datagram_words = 0;

  // acknowledgements on their way, each with the eth cycle it arrives
  localparam int ACK_SLOTS = 64;
  bit          ack_used [ACK_SLOTS];
  int          ack_due  [ACK_SLOTS];
  logic [31:0] ack_slot_seq [ACK_SLOTS];
  logic [19:0] ack_slot_ptr [ACK_SLOTS];
  logic [31:0] old_ack_seq [8];
  logic [19:0] old_ack_ptr [8];
  int          old_acks = 0;
  int          eth_cycle = 0;
  bit          ack_now_request = 0;
  bit          eth_release = 0;
  logic [31:0] eth_release_seq;
  logic [19:0] eth_release_ptr;
  logic [31:0] ack_now_seq;
  logic [19:0] ack_now_ptr;

  task automatic queue_ack(input logic [31:0] seq, input logic [19:0] ptr, input int delay);
    for (int i = 0; i < ACK_SLOTS; i++) begin
      if (!ack_used[i]) begin
        ack_used[i] = 1;
        ack_due[i] = eth_cycle + delay;
        ack_slot_seq[i] = seq;
        ack_slot_ptr[i] = ptr;
        return;
      end
    end
  endtask

  function automatic int acks_waiting();
    int n;
    n = 0;
    for (int i = 0; i < ACK_SLOTS; i++) n += ack_used[i];
    return n;
  endfunction

  task automatic take_datagram();
    logic [31:0] seq;
    logic [15:0] crc;
    int length, ev;
    bit header_only, good;
    datagrams++;
    if (chance(lose_datagram_percent)) return;
    seq = datagram[0];
    length = datagram[2][15:0];
    good = 1;
    if (datagram_words != length + 2 || datagram[2][31:24] != 8'hE1
        || datagram[datagram_words-1][31:16] != 16'hEF00) begin
      fail($sformatf("malformed datagram seq %0d, %0d words, header 0x%08h", seq, datagram_words, datagram[2]));
      good = 0;
    end else begin
      crc = 16'hFFFF;
      for (int i = 2; i < datagram_words - 1; i++) crc = crc_word(crc, datagram[i]);
      if (crc != datagram[datagram_words-1][15:0]) begin
        fail($sformatf("CRC of datagram seq %0d is 0x%04h, expected 0x%04h", seq, datagram[datagram_words-1][15:0], crc));
        good = 0;
      end
    end
    if (good && seq == host_expected) begin
      ev = datagram[3];
      header_only = datagram[2][19];
      if (ev <= last_event || ev >= events_made) begin
        fail($sformatf("event %0d delivered after event %0d", ev, last_event));
      end else if (cut[ev]) begin
        fail($sformatf("event %0d delivered after its record was cut", ev));
      end else begin
        for (int i = 0; i < length; i++)
          if (datagram[i+2] !== stored_word(ev, i, header_only)) begin
            fail($sformatf("event %0d word %0d is 0x%08h, expected 0x%08h", ev, i, datagram[i+2],
                           stored_word(ev, i, header_only)));
            break;
          end
        if (!header_only && length != event_length[ev]) fail($sformatf("event %0d cut without a flag", ev));
        delivered[ev] = 1;
        last_event = ev;
      end
      records_delivered++;
      header_only_delivered += header_only;
      host_expected++;
      host_last_ptr = datagram[1][19:0];
    end else if (good && $signed(seq - host_expected) < 0) begin
      duplicates++;
    end else if (good) begin
      gaps++;
    end
    // acknowledge every datagram, delivered or not
    if (!ack_stop && !chance(lose_ack_percent))
      queue_ack(host_expected, host_last_ptr,
                latency_min + (next_random() % (latency_max - latency_min + 1)));
    old_ack_seq[old_acks % 8] = host_expected;
    old_ack_ptr[old_acks % 8] = host_last_ptr;
    old_acks++;
  endtask

  always @(posedge clk_eth) begin
    eth_cycle <= eth_cycle + 1;
    if (eth_rst) begin
      if (evt_valid) fail("datagram word offered while eth is in reset");
      datagram_words = 0;
      evt_ready <= 1'b0;
      ack_valid <= 1'b0;
      // an acknowledgement and a ready in the first cycle after the reset
      if (eth_release) begin
        eth_release = 0;
        evt_ready <= 1'b1;
        ack_valid <= 1'b1;
        ack_seq   <= eth_release_seq;
        ack_ptr   <= eth_release_ptr;
      end
    end else begin
      if (evt_valid && evt_ready) begin
        if (datagram_words < 512) datagram[datagram_words] = evt_data;
        datagram_words++;
        if (evt_last) begin
          take_datagram();
          datagram_words = 0;
        end
      end
      evt_ready <= chance(ready_percent);

      // one acknowledgement per cycle: a directed one, a due one or a stale copy
      ack_valid <= 1'b0;
      if (ack_now_request) begin
        ack_now_request = 0;
        ack_valid <= 1'b1;
        ack_seq   <= ack_now_seq;
        ack_ptr   <= ack_now_ptr;
      end else begin
        for (int i = 0; i < ACK_SLOTS; i++) begin
          if (ack_used[i] && ack_due[i] <= eth_cycle) begin
            ack_used[i] = 0;
            ack_valid <= 1'b1;
            ack_seq   <= ack_slot_seq[i];
            ack_ptr   <= ack_slot_ptr[i];
            break;
          end
        end
        if (old_acks > 4 && chance(stale_percent)) begin
          ack_valid <= 1'b1;
          ack_seq   <= old_ack_seq[(old_acks - 4) % 8];
          ack_ptr   <= old_ack_ptr[(old_acks - 4) % 8];
        end
      end
    end
  end

  // ---------------------------------------------------------------- invariants

  function automatic logic [19:0] ring_distance(input logic [19:0] a, input logic [19:0] b);
    return (b - a) & dut.ring_mask;
  endfunction

  int rewinds_with_reads = 0, acks_passing = 0, pending_cycles = 0;
  int dropped_total = 0, header_only_total = 0, protocol_errors_expected = 0;
  logic [31:0] dropped_seen = '0, header_only_seen = '0, protocol_errors_seen = '0;
  int rewinds_seen = 0;

  // The counters clear with the sram domain, so their events are summed here
  // cycle by cycle, and the registers are read against them.
  always @(posedge clk_sram) begin
    if (sram_rst) begin
      dropped_seen = '0;
      header_only_seen = '0;
    end else begin
      dropped_total += dut.count_event[dut.DROPPED];
      header_only_total += dut.count_event[dut.HEADER_ONLY];
      dropped_seen += dut.count_event[dut.DROPPED];
      header_only_seen += dut.count_event[dut.HEADER_ONLY];
      rewinds_seen += dut.rewind_now;
    end
  end

  always @(posedge clk_sram) begin
    if (!sram_rst) begin
      if (!dut.rewind_pending) begin
        if (ring_distance(dut.acked_ptr, dut.sent_ptr) + ring_distance(dut.sent_ptr, dut.read_ptr)
            + ring_distance(dut.read_ptr, dut.written_ptr) != ring_distance(dut.acked_ptr, dut.written_ptr))
          fail($sformatf("pointers out of order: acked %0h sent %0h read %0h written %0h",
                         dut.acked_ptr, dut.sent_ptr, dut.read_ptr, dut.written_ptr));
      end
      if (ring_distance(dut.acked_ptr, dut.written_ptr) + ring_distance(dut.written_ptr, dut.write_ptr)
          != ring_distance(dut.acked_ptr, dut.write_ptr)
          || ring_distance(dut.acked_ptr, dut.write_ptr) > dut.ring_span
          || ring_distance(dut.acked_ptr, dut.high_ptr) > ring_distance(dut.acked_ptr, dut.written_ptr))
        fail($sformatf("ring pointers out of order: acked %0h high %0h written %0h write %0h",
                       dut.acked_ptr, dut.high_ptr, dut.written_ptr, dut.write_ptr));
      if (dut.rewind_request && !dut.rewind_pending && dut.in_flight != 0) rewinds_with_reads++;
      if (dut.ack_passes) acks_passing++;
      if (dut.take_first && dut.rd_data[31:24] != 8'hE1)
        fail($sformatf("sender took 0x%08h as a header at sent %0h, read %0h", dut.rd_data, dut.sent_ptr, dut.read_ptr));
      pending_cycles = (dut.rewind_pending && !dut.buffer_rst) ? pending_cycles + 1 : 0;
      if (pending_cycles > 10) fail("rewind pending for more than ten cycles");
      if ($isunknown(rec_ready) || $isunknown(dut.cmd_valid) || $isunknown(sram_ce_n) || $isunknown(sram_we_n)) fail($sformatf("control output unknown: rec_ready %b cmd_valid %b ce_n %b we_n %b", rec_ready, dut.cmd_valid, sram_ce_n, sram_we_n));
    end
  end

  // ---------------------------------------------------------------- register master

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic [1:0] status);
    int waited;
    reg_stb   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    @(posedge clk_sram);
    reg_stb <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_sram);
      waited++;
    end while (!reg_ack && waited < 9);
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for register 0x%04h", addr));
      rdata = 'x;
      status = 2'd1;
    end else begin
      rdata = reg_rdata;
      status = reg_status;
    end
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] value);
    logic [1:0] status;
    reg_access(1'b0, addr, '0, value, status);
    if (status != 2'd0) fail($sformatf("read of 0x%04h gave status %0d", addr, status));
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] unused;
    logic [1:0]  status;
    reg_access(1'b1, addr, value, unused, status);
    if (status != 2'd0) fail($sformatf("write of 0x%04h gave status %0d", addr, status));
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== value) fail($sformatf("%s: register 0x%04h is %0d, expected %0d", what, addr, got, value));
  endtask

  // ---------------------------------------------------------------- committed records

  // Each time written moves, the records it passed must be complete in the
  // SRAM array with a good trailer, so written never runs ahead of the data.
  logic [19:0] polled_written = '0;
  int          polled_cycle = 0, commits_checked = 0;

  task automatic check_committed(input logic [19:0] now_written);
    logic [19:0] ptr, mask;
    logic [35:0] word;
    logic [15:0] crc;
    int length, records;
    mask = dut.ring_mask;
    ptr = polled_written;
    records = 0;
    while (ptr != now_written && records < 64) begin
      word = sram.mem[ptr & (mask >> 1)];
      length = word[15:0];
      if ($isunknown(word) || word[31:24] != 8'hE1 || length < 5 || ring_distance(ptr, now_written) < length) begin
        fail($sformatf("written at %0h but the record at %0h is not in the SRAM (0x%09h)", now_written, ptr, word));
        return;
      end
      crc = 16'hFFFF;
      for (int i = 0; i < length - 1; i++) crc = crc_word(crc, sram.mem[(ptr + i) & (mask >> 1)][31:0]);
      word = sram.mem[(ptr + length - 1) & (mask >> 1)];
      if ($isunknown(word) || word[31:0] !== {16'hEF00, crc}) begin
        fail($sformatf("written at %0h but the trailer at %0h is 0x%09h, expected CRC 0x%04h",
                       now_written, (ptr + length - 1) & mask, word, crc));
        return;
      end
      ptr = (ptr + length) & mask;
      records++;
      commits_checked++;
    end
  endtask

  task automatic poll_written();
    logic [31:0] value;
    reg_read(16'h0601, value);
    if (value[19:0] != polled_written) begin
      if (sram_cycle - polled_cycle < 12) check_committed(value[19:0]);
      polled_written = value[19:0];
    end
    polled_cycle = sram_cycle;
  endtask

  task automatic run_polling(input int cycles);
    int start;
    start = sram_cycle;
    while (sram_cycle - start < cycles) poll_written();
  endtask

  // ---------------------------------------------------------------- phases

  function automatic bit ring_settled();
    return event_now == events_made && !rec_valid && dut.write_ptr == dut.written_ptr
           && dut.acked_ptr == dut.written_ptr && acks_waiting() == 0;
  endfunction

  task automatic drain(input string phase, input int limit);
    int start;
    start = sram_cycle;
    while (!ring_settled() && sram_cycle - start < limit) poll_written();
    if (!ring_settled()) begin
      $display("state: read %0h sent %0h high %0h acked %0h written %0h write %0h pending %0b in flight %0d free %0d slot %0b",
               dut.read_ptr, dut.sent_ptr, dut.high_ptr, dut.acked_ptr, dut.written_ptr, dut.write_ptr,
               dut.rewind_pending, dut.in_flight, dut.buffer_free, dut.buffer_slot);
      $display("state: send_seq %0d high_seq %0d acked_seq %0d next_seq %0d host expects %0d acks waiting %0d, timer %0d",
               dut.send_seq, dut.high_seq, dut.acked_seq, dut.next_seq, host_expected, acks_waiting(), dut.timer_us);
      $display("buffer: wptr %0d cptr %0d slot_wr %0d fptr %0d slot_rd %0d phase %0d evt_valid %b collecting %0d remaining %0d",
               dut.tx_buffer.wptr, dut.tx_buffer.cptr, dut.tx_buffer.slot_wr, dut.tx_buffer.fptr,
               dut.tx_buffer.slot_rd, dut.tx_buffer.phase, evt_valid, dut.collecting, dut.remaining);
    end
    if (!ring_settled())
      fail($sformatf("%s: ring not drained after %0d cycles (events %0d of %0d, written %0h acked %0h)",
                     phase, limit, event_now, events_made, dut.written_ptr, dut.acked_ptr));
  endtask

  // Counters clear with the sram domain, so they are read at the end of each
  // stretch between resets.
  task automatic collect_counters(input string phase);
    logic [31:0] value;
    reg_read(16'h0605, value);
    if (value != header_only_seen) fail($sformatf("%s: HEADER_ONLY reads %0d", phase, value));
    reg_read(16'h0606, value);
    if (value != dropped_seen) fail($sformatf("%s: EVENTS_DROPPED reads %0d", phase, value));
    reg_read(16'h0607, value);
    if (value - protocol_errors_seen != protocol_errors_expected)
      fail($sformatf("%s: %0d protocol errors counted, %0d expected", phase, value - protocol_errors_seen,
                     protocol_errors_expected));
    protocol_errors_seen = value;
    protocol_errors_expected = 0;
    reg_read(16'h0613, value);
    if (value != 0) fail($sformatf("%s: %0d parity errors", phase, value));
  endtask

  task automatic sram_reset(input int cycles, input bit offer_record);
    logic [31:0] value;
    @(posedge clk_sram);
    sram_rst <= 1'b1;
    repeat (cycles - 1) @(posedge clk_sram);
    protocol_errors_seen = '0;
    // a write strobed in the last cycle of the reset, which must be dropped
    reg_stb   <= 1'b1;
    reg_we    <= 1'b1;
    reg_addr  <= 16'h0608;
    reg_wdata <= 32'd77777;
    // set between edges, so the stub sees it at the edge that ends the reset
    #1;
    sram_release = offer_record;
    @(posedge clk_sram);
    sram_rst <= 1'b0;
    // register access in the first cycle after the reset
    reg_read(16'h0608, value);
    if (value == 0) fail("timeout register lost in reset");
    if (value == 32'd77777) fail("register write strobed in reset was applied");
  endtask

  task automatic eth_reset_with_ack(input int cycles, input logic [31:0] seq, input logic [19:0] ptr);
    @(posedge clk_eth);
    eth_rst <= 1'b1;
    repeat (cycles - 1) @(posedge clk_eth);
    #1;
    eth_release_seq = seq;
    eth_release_ptr = ptr;
    eth_release = 1;
    @(posedge clk_eth);
    eth_rst <= 1'b0;
    @(posedge clk_eth);
  endtask

  // The buffer's match-side reset asserts between edges and releases at
  // an edge, as its synchronizer does.
  task automatic flush_port(input int cycles);
    #1000;
    rec_flush = 1'b1;
    repeat (cycles) @(posedge clk_sram);
    rec_flush <= 1'b0;
  endtask

  logic [31:0] value, value2, data_before, busy_before;
  int start, free_before, oldest_length, cycles_before, sent_before;

  initial begin
    // power-up: both domains in reset, first at the full ring size
    repeat (20) @(posedge clk_sram);
    eth_rst <= 1'b0;
    repeat (5) @(posedge clk_sram);
    sram_rst <= 1'b0;

    // full size
    add_events(10, 5, 360);
    drain("full size", 40000);
    expect_reg(16'h0609, 19, "ring size");
    expect_reg(16'h060B, 10, "records written at full size");
    expect_reg(16'h060C, 32'(datagrams), "datagrams committed at full size");
    expect_reg(16'h0600, event_length_sum(0, 10), "write pointer at full size");
    collect_counters("full size");

    // small ring for the rest
    reg_write(16'h0609, 10);
    expect_reg(16'h0609, 10, "ring size written");
    sram_reset(5, 0);
    expect_reg(16'h0600, 0, "write pointer after a new ring size");
    expect_reg(16'h0604, 0, "acked pointer after a new ring size");
    polled_written = '0;

    // commit_before_data: short records one by one into an idle sender
    for (int i = 0; i < 20; i++) begin
      add_event_of(5 + (i % 3));
      run_polling(60);
    end
    if (commits_checked < 15) fail($sformatf("only %0d commits checked while idle", commits_checked));

    // random traffic with lost, stale and future acknowledgements
    lose_ack_percent = 10;
    lose_datagram_percent = 5;
    stale_percent = 5;
    ready_percent = 70;
    gap_percent = 20;
    latency_min = 4;
    latency_max = 200;
    reg_write(16'h0608, 3);
    add_events(80, 5, 100);
    run_polling(3000);
    for (int i = 0; i < 3; i++) begin
      ack_now_seq = host_expected + 100000;
      ack_now_ptr = host_last_ptr;
      ack_now_request = 1;
      protocol_errors_expected++;
      run_polling(100);
    end
    reg_read(16'h0607, value);
    if (value - protocol_errors_seen != protocol_errors_expected)
      fail($sformatf("%0d acks after high counted, %0d sent", value - protocol_errors_seen, protocol_errors_expected));
    drain("random traffic", 100000);
    lose_ack_percent = 0;
    lose_datagram_percent = 0;
    stale_percent = 0;
    collect_counters("random traffic");

    // efficiency under a steady record load of about 53 words
    ready_percent = 100;
    gap_percent = 0;
    latency_min = 4;
    latency_max = 20;
    reg_read(16'h0611, data_before);
    reg_read(16'h0612, busy_before);
    cycles_before = sram_cycle;
    add_events(100, 48, 58);
    drain("efficiency", 100000);
    reg_read(16'h0611, value);
    reg_read(16'h0612, value2);
    $display("efficiency: %0d words moved in %0d busy cycles (%.3f a busy cycle), %.3f a cycle over %0d cycles",
             value - data_before, value2 - busy_before,
             real'(value - data_before) / real'(value2 - busy_before),
             real'(value - data_before) / real'(sram_cycle - cycles_before), sram_cycle - cycles_before);
    if (real'(value - data_before) / real'(value2 - busy_before) < 0.70)
      fail("efficiency below 70 % of busy cycles");

    // ring full: header-only records and drops, then an ack of the oldest record only
    ack_stop = 1;
    latency_min = 4;
    latency_max = 40;
    reg_write(16'h0608, 100000);
    add_events(40, 20, 60);
    run_polling(6000);
    reg_read(16'h0605, value);
    reg_read(16'h0606, value2);
    if (value == 0 || value2 == 0) fail($sformatf("full ring gave %0d header-only and %0d dropped", value, value2));
    reg_read(16'h060F, value);
    free_before = 1024 - value;
    // ack_frees_exactly: only the oldest unacknowledged record
    reg_read(16'h0616, value);
    reg_read(16'h0604, value2);
    oldest_length = sram.mem[value2[9:0]][15:0];
    ack_now_seq = value + 1;
    ack_now_ptr = (value2[19:0] + oldest_length) & 20'h7FF;
    ack_now_request = 1;
    run_polling(50);
    reg_read(16'h060F, value);
    if (1024 - value != free_before + oldest_length)
      fail($sformatf("an ack freed %0d words for a record of %0d", 1024 - value - free_before, oldest_length));
    reg_read(16'h0605, value2);
    add_event_of(1024 - value + 1);
    run_polling(400);
    expect_reg(16'h0605, value2 + 1, "record one word too long for the freed space");
    ack_stop = 0;
    queue_ack(host_expected, host_last_ptr, 4);
    drain("ring full", 200000);
    collect_counters("ring full");

    // ack_passes_sender: the timer rewinds before the held ack comes back
    reg_write(16'h0608, 3);
    ack_stop = 1;
    add_event_of(40);
    start = sram_cycle;
    sent_before = records_delivered;
    cycles_before = rewinds_seen;
    while (records_delivered == sent_before || rewinds_seen == cycles_before) begin
      @(posedge clk_sram);
      if (sram_cycle - start > 5000) break;
    end
    if (rewinds_seen == cycles_before) fail("no rewind while the ack was held");
    while (dut.rewind_pending) @(posedge clk_sram);
    reg_read(16'h0603, value);
    reg_read(16'h0604, value2);
    if (value != value2) fail("sent not back at acked after the timeout");
    sent_before = datagrams;
    ack_now_seq = host_expected;
    ack_now_ptr = host_last_ptr;
    ack_now_request = 1;
    run_polling(40);
    expect_reg(16'h0603, host_last_ptr, "sent moved with an ack that passed it");
    expect_reg(16'h0602, host_last_ptr, "read moved with an ack that passed it");
    expect_reg(16'h0604, host_last_ptr, "acked after the ack that passed the sender");
    run_polling(2000);
    if (datagrams > sent_before + 1) fail("record sent again after an ack that passed the sender");
    ack_stop = 0;

    // duplicate_after_lost_ack and rewind_with_read_in_flight: acks slower than the timer
    latency_min = 500;
    latency_max = 900;
    reg_write(16'h0608, 4);
    add_events(40, 20, 80);
    drain("slow acks", 200000);
    reg_read(16'h060A, value);
    if (value < 2) fail("slow acks caused no rewinds");
    if (rewinds_with_reads == 0) fail("no rewind was requested with reads in flight");
    if (duplicates == 0) fail("no duplicate reached the host");
    start = datagrams;
    run_polling(2000);
    if (datagrams != start) fail("datagrams sent after every record was acknowledged");
    latency_min = 4;
    latency_max = 40;
    reg_write(16'h0608, 20);
    collect_counters("slow acks");

    // match reset seen at the record port while the writer is inside a
    // record, at a varying word, and once as the trailer is written
    gap_percent = 10;
    add_events(60, 10, 60);
    for (int i = 0; i < 12; i++) begin
      repeat (next_random() % 40) @(posedge clk_sram);
      while (dut.wr_state != dut.WR_FULL) @(posedge clk_sram);
      repeat (next_random() % 8) @(posedge clk_sram);
      flush_port(3 + next_random() % 8);
      run_polling(150);
    end
    add_events(4, 20, 40);
    start = sram_cycle;
    do @(negedge clk_sram);
    while (!(dut.write_waiting && dut.write_slot && dut.in_last && dut.wr_state == dut.WR_FULL)
           && sram_cycle - start < 5000);
    if (sram_cycle - start >= 5000) fail("no trailer write found for the flush");
    rec_flush = 1'b1;
    sent_before = event_now;
    repeat (3) @(posedge clk_sram);
    rec_flush <= 1'b0;
    drain("record port flush", 200000);
    if (cuts < 6) fail($sformatf("only %0d records cut by a flush", cuts));
    if (!delivered[sent_before - 1]) fail("record whose trailer was written as the flush came was lost");
    collect_counters("record port flush");

    // reset of the sram domain alone in mid-traffic
    add_events(40, 10, 60);
    run_polling(300);
    collect_counters("before sram reset");
    sram_reset(8, 1);
    run_polling(200);
    sram_reset(3, 1);
    drain("sram reset", 200000);
    if (first_cycle_results != 2) fail("first-cycle record offers not seen");
    collect_counters("after sram reset");

    // reset of the eth domain alone in mid-traffic, an ack in its first cycle
    add_events(40, 10, 60);
    run_polling(1200);
    ack_stop = 1;
    run_polling(300);
    value = host_expected;
    value2 = host_last_ptr;
    eth_reset_with_ack(6, value, value2[19:0]);
    ack_stop = 0;
    run_polling(100);
    reg_read(16'h0616, data_before);
    if ($signed(data_before - value) < 0) fail("ack in the first cycle after the eth reset was lost");
    drain("eth reset", 200000);
    collect_counters("eth reset");

    // accounting over the whole run
    start = 0;
    value = 0;
    for (int ev = 0; ev < events_made; ev++) begin
      if (!delivered[ev] && !dropped[ev] && !maybe_lost[ev]) start++;
      if (delivered[ev] && dropped[ev]) fail($sformatf("event %0d delivered and dropped", ev));
      value += dropped[ev];
    end
    if (start != 0) fail($sformatf("%0d events missing", start));
    if (value != dropped_total)
      fail($sformatf("%0d events dropped, %0d counted", value, dropped_total));
    if (header_only_delivered != header_only_total)
      fail($sformatf("%0d header-only records delivered, %0d counted", header_only_delivered, header_only_total));
    if (sram.errors != 0) fail($sformatf("%0d SRAM bus errors", sram.errors));

    $display("events %0d, delivered %0d (header only %0d), dropped %0d, lost in resets %0d",
             events_made, records_delivered, header_only_delivered, dropped_total, count_lost());
    $display("datagrams %0d, duplicates %0d, gaps %0d, rewinds with reads in flight %0d, acks passing the sender %0d",
             datagrams, duplicates, gaps, rewinds_with_reads, acks_passing);
    $display("commits checked %0d, SRAM writes %0d, reads %0d, records cut by a flush %0d",
             commits_checked, sram.writes, sram.reads, cuts);
    if (errors == 0) $display("PASS tb_sram");
    else $display("FAIL tb_sram: %0d errors", errors);
    $finish;
  end

  function automatic int event_length_sum(input int first, input int count);
    int sum;
    sum = 0;
    for (int ev = first; ev < first + count; ev++) sum += event_length[ev];
    return sum;
  endfunction

  function automatic int count_lost();
    int n;
    n = 0;
    for (int ev = 0; ev < events_made; ev++) n += maybe_lost[ev] && !delivered[ev] && !dropped[ev];
    return n;
  endfunction

  initial begin
    #(4000 * 1000 * 1000);
    $display("FAIL tb_sram: time limit");
    $finish;
  end

endmodule
