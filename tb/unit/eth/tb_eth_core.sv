// Unit testbench of eth_core: a PHY and a host at the RGMII pins, stubs of the
// register-bus request handler and of the SRAM controller's event stream
`timescale 1ps/1ps
module tb_eth_core;

  localparam real ETH_PS   = 8000.0;
  localparam int  TIMEOUT  = 20000;

  localparam bit [47:0] BOARD_MAC = 48'h0200_0000_0001;
  localparam bit [31:0] BOARD_IP  = 32'h0A00_0002;
  localparam bit [47:0] HOST_MAC  = 48'h0010_A4B5_C6D7;
  localparam bit [31:0] HOST_IP   = 32'h0A00_0001;
  localparam bit [47:0] OTHER_MAC = 48'h0010_A4B5_0099;
  localparam bit [31:0] OTHER_IP  = 32'h0A00_0009;

  typedef bit [7:0] bytes_t[$];

  // ---------------------------------------------------------------- options
  real drift_ppm;
  int  errors = 0;

  initial begin
    if (!$value$plusargs("ppm=%f", drift_ppm)) drift_ppm = 100.0;
  end

  // ---------------------------------------------------------------- DUT
  logic        clk_eth = 1'b0;
  logic        eth_rst = 1'b1;
  logic        eth_rx_clk = 1'b0;
  logic        eth_rx_rst = 1'b1;
  logic        eth_txc;
  logic [3:0]  eth_txd;
  logic        eth_tx_ctl;
  logic [3:0]  eth_rxd = 4'h0;
  logic        eth_rx_ctl = 1'b0;
  logic        eth_mdc;
  logic        eth_mdio_out;
  logic        eth_mdio_oe;
  logic        eth_mdio_in;
  logic        reg_stb = 1'b0, reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [1:0]  reg_status;
  logic [31:0] reg_rdata;
  logic        rx_reg_stb = 1'b0, rx_reg_we = 1'b0;
  logic [15:0] rx_reg_addr = '0;
  logic [31:0] rx_reg_wdata = '0;
  logic        rx_reg_ack;
  logic [1:0]  rx_reg_status;
  logic [31:0] rx_reg_rdata;
  logic        evt_valid = 1'b0;
  logic [31:0] evt_data = '0;
  logic        evt_last = 1'b0;
  logic        evt_ready;
  logic        ack_valid;
  logic [31:0] ack_seq;
  logic [19:0] ack_ptr;
  logic        rq_valid;
  logic [15:0] rq_seq;
  logic [7:0]  rq_op;
  logic [31:0] rq_addr;
  logic [31:0] rq_data;
  logic        rq_busy = 1'b0;
  logic        rp_valid = 1'b0;
  logic [9:0]  rp_len = '0;
  logic [9:0]  rp_addr;
  logic [7:0]  rp_byte = '0;
  logic        rp_done;

  eth_core dut (.*);

  // ---------------------------------------------------------------- clocks
  // The receive clock runs drift_ppm off the eth clock, from an unrelated phase.
  initial forever #(ETH_PS / 2.0) clk_eth = ~clk_eth;

  initial begin
    longint k = 0;
    real    half = ETH_PS * (1.0 + drift_ppm * 1.0e-6) / 2.0;
    forever begin
      #(1731.0 + real'(k) * half - $realtime);
      eth_rx_clk = (k % 2 == 0);
      k++;
    end
  end

  // ---------------------------------------------------------------- CRC and checksum
  function automatic bit [31:0] crc_step(bit [31:0] crc, bit [7:0] data);
    for (int i = 0; i < 8; i++) crc = (crc[0] ^ data[i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic bit [31:0] frame_crc(bytes_t frame, int first, int last);
    bit [31:0] crc = '1;
    for (int i = first; i <= last; i++) crc = crc_step(crc, frame[i]);
    return crc;
  endfunction

  function automatic bit [15:0] ones_sum(bytes_t data, int first, int count);
    bit [31:0] sum = 0;
    for (int i = 0; i < count; i += 2) sum += {data[first + i], data[first + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic bit [31:0] get32(bytes_t data, int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic bit [15:0] get16(bytes_t data, int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic bit [47:0] get48(bytes_t data, int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  function automatic void put(ref bytes_t data, input bit [63:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  // ---------------------------------------------------------------- frame builders
  function automatic bytes_t ethernet(bit [47:0] dst, bit [47:0] src, bit [15:0] kind, bytes_t body);
    bytes_t frame;
    put(frame, dst, 6);
    put(frame, src, 6);
    put(frame, kind, 2);
    foreach (body[i]) frame.push_back(body[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  function automatic bytes_t arp_request(bit [47:0] sha, bit [31:0] spa, bit [31:0] tpa);
    bytes_t body;
    put(body, 64'h0001_0800_0604_0001, 8);
    put(body, sha, 6);
    put(body, spa, 4);
    put(body, 48'h0, 6);
    put(body, tpa, 4);
    return ethernet(48'hFFFF_FFFF_FFFF, sha, 16'h0806, body);
  endfunction

  function automatic bytes_t udp_frame(bit [47:0] dst_mac, bit [47:0] src_mac, bit [31:0] src_ip,
                                       bit [31:0] dst_ip, bit [15:0] src_port, bit [15:0] dst_port,
                                       bytes_t payload);
    bytes_t ip;
    bit [15:0] total = 16'(28 + payload.size());
    put(ip, {16'h4500, total, 16'h1234, 16'h4000}, 8);
    put(ip, {16'h4011, 16'h0000, src_ip}, 8);
    put(ip, dst_ip, 4);
    put(ip, {src_port, dst_port, 16'(8 + payload.size()), 16'h0000}, 8);
    foreach (payload[i]) ip.push_back(payload[i]);
    begin
      bit [15:0] sum = ~ones_sum(ip, 0, 20);
      ip[10] = sum[15:8];
      ip[11] = sum[7:0];
    end
    return ethernet(dst_mac, src_mac, 16'h0800, ip);
  endfunction

  function automatic bytes_t request_payload(bit [15:0] seq, bit [7:0] op, bit [31:0] address,
                                             bit [31:0] data);
    bytes_t payload;
    put(payload, {16'h0003, seq, op, 8'h00}, 6);
    put(payload, {address, data}, 8);
    return payload;
  endfunction

  function automatic bytes_t ack_payload(bit [31:0] seq, bit [31:0] pointer);
    bytes_t payload;
    put(payload, {16'h0002, 16'h0000, seq}, 8);
    put(payload, pointer, 4);
    return payload;
  endfunction

  // ---------------------------------------------------------------- PHY receive side
  // Every entry is one receive clock: {RX_DV, RX_ER, byte}. The PHY puts each
  // nibble on the pins a quarter period after the clock edge before its
  // sampling edge, which is the clock delay the PHY adds itself.
  bit [9:0] rx_line[$];

  function automatic void send_raw(bytes_t frame, bit good_fcs, int error_at);
    bit [31:0] fcs = ~frame_crc(frame, 0, frame.size() - 1);
    if (!good_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 7; i++) rx_line.push_back({2'b10, 8'h55});
    rx_line.push_back({2'b10, 8'hD5});
    foreach (frame[i]) rx_line.push_back({1'b1, i == error_at, frame[i]});
    for (int i = 0; i < 4; i++) rx_line.push_back({2'b10, fcs[8 * i +: 8]});
    for (int i = 0; i < 12; i++) rx_line.push_back(10'h0);
  endfunction

  function automatic void send(bytes_t frame);
    send_raw(frame, 1'b1, -1);
  endfunction

  initial begin
    bit [9:0] entry;
    forever begin
      @(negedge eth_rx_clk);
      #2000;
      entry = (rx_line.size() != 0) ? rx_line.pop_front() : 10'h0;
      eth_rxd    = entry[3:0];
      eth_rx_ctl = entry[9];
      @(posedge eth_rx_clk);
      #2000;
      eth_rxd    = entry[7:4];
      eth_rx_ctl = entry[9] ^ entry[8];
    end
  end

  task automatic wait_rx_idle();
    while (rx_line.size() != 0) @(posedge eth_rx_clk);
    repeat (100) @(posedge clk_eth);
  endtask

  // ---------------------------------------------------------------- PHY transmit side
  // Frames are cut at the pins, checked on the spot and queued for the tests.
  class tx_frame_t;
    bytes_t data;     // after the SFD, FCS included
    int     gap;      // idle byte times before the preamble
    int     number;
    bit     errored;  // TX_ER seen in the frame
  endclass

  tx_frame_t sent[$];
  int        frames_started = 0;
  realtime   frame_start_time = 0;   // rising clock edge that put the preamble on the pins
  int        frames_seen = 0;
  int        frames_cut = 0;
  int        min_event_gap = 1000;
  int        max_event_gap = 0;
  bit        cut_allowed = 1'b0;
  bit        tx_error_expected = 1'b0;
  int        last_ip_id = -1;     // the identification restarts at 0 after an eth reset

  function automatic void check_frame(bytes_t data, int gap, bit had_error);
    int length = data.size();
    if (had_error && !tx_error_expected) begin
      $display("ERROR tx frame %0d with TX_ER", frames_seen);
      errors++;
    end
    if (length < 64) begin
      $display("ERROR tx frame %0d of %0d bytes", frames_seen, length);
      errors++;
      return;
    end
    if (frame_crc(data, 0, length - 1) != 32'hDEBB20E3) begin
      $display("ERROR tx frame %0d bad FCS", frames_seen);
      errors++;
    end
    if (frames_seen > 0 && gap < 12) begin
      $display("ERROR tx frame %0d gap of %0d bytes", frames_seen, gap);
      errors++;
    end
    if (get48(data, 6) != BOARD_MAC) begin
      $display("ERROR tx frame %0d source MAC %h", frames_seen, get48(data, 6));
      errors++;
    end
    if (get16(data, 12) == 16'h0806) begin
      if (length != 64) begin
        $display("ERROR ARP reply of %0d bytes", length);
        errors++;
      end
      for (int i = 42; i < 60; i++) if (data[i] != 0) begin
        $display("ERROR ARP padding byte %0d is %h", i, data[i]);
        errors++;
      end
    end else if (get16(data, 12) == 16'h0800) begin
      int total = get16(data, 16);
      int wanted = (14 + total < 60) ? 64 : 18 + total;
      if (data[14] != 8'h45 || data[22] != 8'd64 || data[23] != 8'd17 || get16(data, 20) != 16'h4000) begin
        $display("ERROR tx frame %0d IP header %h %h %h %h", frames_seen, data[14], data[22], data[23],
                 get16(data, 20));
        errors++;
      end
      if (get16(data, 18) != 16'(last_ip_id + 1)) begin
        $display("ERROR tx frame %0d IP identification %0d after %0d", frames_seen, get16(data, 18),
                 last_ip_id);
        errors++;
      end
      last_ip_id = get16(data, 18);
      if (ones_sum(data, 14, 20) != 16'hFFFF) begin
        $display("ERROR tx frame %0d IP checksum", frames_seen);
        errors++;
      end
      if (get32(data, 26) != BOARD_IP) begin
        $display("ERROR tx frame %0d source IP %h", frames_seen, get32(data, 26));
        errors++;
      end
      if (length != wanted) begin
        $display("ERROR tx frame %0d of %0d bytes, IP length %0d", frames_seen, length, total);
        errors++;
      end
      if (get16(data, 38) != 16'(total - 20) || get16(data, 40) != 0) begin
        $display("ERROR tx frame %0d UDP length %0d or checksum %h", frames_seen, get16(data, 38),
                 get16(data, 40));
        errors++;
      end
      for (int i = 14 + total; i < length - 4; i++) if (data[i] != 0) begin
        $display("ERROR tx frame %0d padding byte %0d", frames_seen, i);
        errors++;
      end
    end else begin
      $display("ERROR tx frame %0d type %h", frames_seen, get16(data, 12));
      errors++;
    end
  endfunction

  initial begin
    bit [7:0]  low, high;
    bit        en, er_low, er_high;
    bytes_t    bytes;
    bit        in_frame = 0;
    bit        had_error = 0;
    int        idle = 0;
    int        gap = 0;
    forever begin
      @(posedge eth_txc);
      #2000;
      low[3:0] = eth_txd;
      en       = eth_tx_ctl;
      @(negedge eth_txc);
      #2000;
      high[3:0] = eth_txd;
      er_low    = eth_tx_ctl ^ en;
      if (en) begin
        bit [7:0] value;
        value = {high[3:0], low[3:0]};
        if (!in_frame) begin
          in_frame  = 1;
          had_error = 0;
          gap       = idle;
          bytes     = {};
          frames_started++;
          frame_start_time = $realtime - 6000.0;
        end
        bytes.push_back(value);
        had_error |= er_low;
        idle = 0;
      end else begin
        if (in_frame) begin
          in_frame = 0;
          if (cut_allowed) begin
            frames_cut++;
          end else begin
            bit ok;
            ok = (bytes.size() > 8);
            for (int i = 0; i < 7 && ok; i++) ok = (bytes[i] == 8'h55);
            if (!ok || bytes[7] != 8'hD5) begin
              $display("ERROR tx frame %0d preamble, %0d bytes from %h %h %h", frames_seen, bytes.size(),
                       bytes[0], bytes[1], bytes[7]);
              errors++;
            end else begin
              tx_frame_t frame;
              frame = new;
              frame.data   = bytes[8:$];
              frame.gap    = gap;
              frame.number = frames_seen;
              frame.errored = had_error;
              check_frame(frame.data, gap, had_error);
              sent.push_back(frame);
            end
            frames_seen++;
          end
        end
        idle++;
      end
    end
  end

  task automatic next_frame(output tx_frame_t frame);
    int waited = 0;
    while (sent.size() == 0 && waited < TIMEOUT) begin
      @(posedge clk_eth);
      waited++;
    end
    if (sent.size() == 0) begin
      $display("ERROR no frame within %0d cycles", TIMEOUT);
      errors++;
      frame = new;
      repeat (64) frame.data.push_back(8'h00);
    end else begin
      frame = sent.pop_front();
    end
  endtask

  task automatic expect_silence(int cycles, string what);
    repeat (cycles) @(posedge clk_eth);
    if (sent.size() != 0 || frames_started != frames_seen + frames_cut) begin
      $display("ERROR %s: %0d frames sent", what, sent.size());
      errors++;
      sent = {};
    end
  endtask

  // ---------------------------------------------------------------- PHY management
  // PHY address 1 with 32 registers. The line is pulled up, the PHY takes a
  // bit on each rising MDC edge and drives read data 20 ns after it.
  bit [15:0] phy_registers[32];
  bit        phy_oe = 1'b0;
  bit        phy_out = 1'b0;
  int        mdio_clashes = 0;
  realtime   mdc_last_rise = 0;
  realtime   mdc_shortest = 1.0e9;

  assign eth_mdio_in = eth_mdio_oe ? eth_mdio_out : (phy_oe ? phy_out : 1'b1);

  always @(posedge clk_eth) if (eth_mdio_oe && phy_oe) mdio_clashes++;

  initial begin
    int        ones = 0;
    int        position = -1;   // bit of the frame after the preamble, -1 in the preamble
    bit [13:0] head;
    bit [15:0] data;
    for (int i = 0; i < 32; i++) phy_registers[i] = 16'(16'h0100 + i);
    forever begin
      @(posedge eth_mdc);
      if (mdc_last_rise > 0 && $realtime - mdc_last_rise < mdc_shortest)
        mdc_shortest = $realtime - mdc_last_rise;
      mdc_last_rise = $realtime;
      if (position < 0) begin
        if (eth_mdio_in) ones++;
        else if (ones >= 32) position = 1;
        else ones = 0;
        if (position == 1) head = '0;
        continue;
      end
      if (position <= 13) head[13 - position] = eth_mdio_in;
      if (position >= 16) data[31 - position] = eth_mdio_in;
      // head holds start, operation, PHY and register address
      if (position == 14 && head[13:10] == 4'b0110 && head[9:5] == 5'd1) begin
        #20ns;
        phy_oe  = 1'b1;
        phy_out = 1'b0;
      end else if (position >= 15 && position <= 30 && phy_oe) begin
        #20ns;
        phy_out = phy_registers[head[4:0]][30 - position];
      end else if (position == 31) begin
        if (phy_oe) begin
          #20ns;
          phy_oe = 1'b0;
        end else if (head[13:10] == 4'b0101 && head[9:5] == 5'd1) begin
          phy_registers[head[4:0]] = data;
        end
        position = -1;
        ones = 0;
        continue;
      end
      position++;
    end
  end

  task automatic mdio(bit write, bit [4:0] register, bit [15:0] data, output bit [15:0] result);
    int polls = 0;
    bit [31:0] value;
    bit [1:0]  status;
    eth_access(1'b1, 16'h0708, {5'd0, write, 5'd1, register, data}, value, status);
    do begin
      repeat (100) @(posedge clk_eth);
      eth_access(1'b0, 16'h0709, 32'h0, value, status);
      polls++;
    end while (value[16] && polls < 200);
    if (value[16]) begin
      $display("ERROR MDIO still busy");
      errors++;
    end
    result = value[15:0];
  endtask

  // ---------------------------------------------------------------- stubs
  // register requests and acknowledgements
  typedef struct {bit [15:0] seq; bit [7:0] op; bit [31:0] addr; bit [31:0] data;} request_t;
  typedef struct {bit [31:0] seq; bit [19:0] ptr;} ack_t;
  request_t requests[$];
  ack_t     acks[$];

  always @(posedge clk_eth) begin
    if (rq_valid) requests.push_back('{rq_seq, rq_op, rq_addr, rq_data});
    if (ack_valid) acks.push_back('{ack_seq, ack_ptr});
  end

  // reply buffer, read one cycle after its address
  bit [7:0] reply_memory[1024];
  int       replies_done = 0;

  always @(posedge clk_eth) begin
    rp_byte <= reply_memory[rp_addr];
    if (rp_done) begin
      rp_valid <= 1'b0;
      replies_done++;
    end
  end

  // event stream: a queue of {last, word}, emptied by a reset of the eth domain
  bit [32:0] event_words[$];
  bit        event_hold = 1'b0;

  always @(posedge clk_eth) begin
    if (eth_rst) begin
      event_words = {};
    end else if (evt_valid && evt_ready) begin
      void'(event_words.pop_front());
    end
    evt_valid <= (event_words.size() != 0) && !eth_rst && !event_hold;
    evt_data  <= (event_words.size() != 0) ? event_words[0][31:0] : 32'h0;
    evt_last  <= (event_words.size() != 0) ? event_words[0][32] : 1'b0;
  end

  // ---------------------------------------------------------------- checks of received frames
  function automatic bit [31:0] record_word(int number, int index, int length);
    if (index == 0) return {8'hE1, 8'h00, 16'(length)};
    return {8'(number), 8'(index), 16'(number * 7 + index)};
  endfunction

  // A datagram whose stream holds `words` record words while its header
  // gives `length`; the two differ only in the stream error test.
  function automatic void queue_stream(int number, int length, int words);
    event_words.push_back({1'b0, 32'(1000 + number)});
    event_words.push_back({1'b0, 32'(number * 53)});
    for (int i = 0; i < words; i++)
      event_words.push_back({i == words - 1, record_word(number, i, length)});
  endfunction

  function automatic void queue_event(int number, int length);
    queue_stream(number, length, length);
  endfunction

  task automatic check_event(tx_frame_t frame, int number, int length, bit [47:0] mac, bit [31:0] ip,
                             bit [15:0] port);
    bytes_t d = frame.data;
    bit ok = 1;
    if (d.size() < 58 + 4 * length) begin
      $display("ERROR event %0d: frame of %0d bytes", number, d.size());
      errors++;
      return;
    end
    ok &= get48(d, 0) == mac && get16(d, 12) == 16'h0800 && get32(d, 30) == ip;
    ok &= get16(d, 34) == 16'd50001 && get16(d, 36) == port;
    ok &= get16(d, 38) == 16'(8 + 12 + 4 * length);
    ok &= get32(d, 42) == 32'h0001_0000 && get32(d, 46) == 32'(1000 + number);
    ok &= get32(d, 50) == 32'(number * 53);
    for (int i = 0; i < length; i++) ok &= get32(d, 54 + 4 * i) == record_word(number, i, length);
    if (!ok) begin
      $display("ERROR event %0d (length %0d) wrong in frame %0d", number, length, frame.number);
      errors++;
    end
  endtask

  task automatic check_arp_reply(tx_frame_t frame, bit [47:0] mac, bit [31:0] ip, bit [31:0] board_ip);
    bytes_t d = frame.data;
    if (get48(d, 0) != mac || get16(d, 12) != 16'h0806 || get32(d, 14) != 32'h0001_0800 ||
        get32(d, 18) != 32'h0604_0002 || get48(d, 22) != BOARD_MAC || get32(d, 28) != board_ip ||
        get48(d, 32) != mac || get32(d, 38) != ip) begin
      $display("ERROR ARP reply wrong in frame %0d", frame.number);
      errors++;
    end
  endtask

  task automatic check_reply(tx_frame_t frame, bit [47:0] mac, bit [31:0] ip, bit [15:0] port, int length);
    bytes_t d = frame.data;
    bit ok = (d.size() >= 46 + length);
    ok &= get48(d, 0) == mac && get16(d, 12) == 16'h0800 && get32(d, 30) == ip;
    ok &= get16(d, 34) == 16'd50000 && get16(d, 36) == port && get16(d, 38) == 16'(8 + length);
    for (int i = 0; i < length && ok; i++) ok &= d[42 + i] == reply_memory[i];
    if (!ok) begin
      $display("ERROR register reply wrong in frame %0d", frame.number);
      errors++;
    end
  endtask

  function automatic void load_reply(int length, int seed);
    for (int i = 0; i < 1024; i++) reply_memory[i] = 8'(i * 13 + seed);
    reply_memory[0] = 8'h00;
    reply_memory[1] = 8'h04;
    rp_len   = 10'(length);
    rp_valid = 1'b1;
  endfunction

  function automatic void expect_request(bit [15:0] seq, bit [7:0] op, bit [31:0] address,
                                         bit [31:0] data, string what);
    if (requests.size() != 1) begin
      $display("ERROR %s: %0d register requests", what, requests.size());
      errors++;
    end else if (requests[0].seq != seq || requests[0].op != op || requests[0].addr != address ||
                 requests[0].data != data) begin
      $display("ERROR %s: request %h %h %h %h", what, requests[0].seq, requests[0].op,
               requests[0].addr, requests[0].data);
      errors++;
    end
    requests = {};
  endfunction

  // ---------------------------------------------------------------- register access
  task automatic eth_access(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] value,
                            output bit [1:0] status, input bit at_edge = 0);
    int waited = 0;
    if (!at_edge) @(posedge clk_eth);
    #1;
    reg_stb   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge clk_eth);
    #1;
    reg_stb = 1'b0;
    while (!reg_ack && waited < 16) begin
      @(posedge clk_eth);
      waited++;
    end
    value  = reg_rdata;
    status = reg_ack ? reg_status : 2'd1;
  endtask

  task automatic rx_read(bit [15:0] address, output bit [31:0] value, output bit [1:0] status,
                         input bit at_edge = 0);
    int waited = 0;
    if (!at_edge) @(posedge eth_rx_clk);
    #1;
    rx_reg_stb  = 1'b1;
    rx_reg_we   = 1'b0;
    rx_reg_addr = address;
    @(posedge eth_rx_clk);
    #1;
    rx_reg_stb = 1'b0;
    while (!rx_reg_ack && waited < 16) begin
      @(posedge eth_rx_clk);
      waited++;
    end
    value  = rx_reg_rdata;
    status = rx_reg_ack ? rx_reg_status : 2'd1;
  endtask

  task automatic expect_eth(bit [15:0] address, bit [31:0] wanted, string what);
    bit [31:0] value;
    bit [1:0]  status;
    eth_access(1'b0, address, 0, value, status);
    if (status != 0 || value != wanted) begin
      $display("ERROR %s: register %h reads %0d status %0d, expected %0d", what, address, value,
               status, wanted);
      errors++;
    end
  endtask

  task automatic expect_rx(bit [15:0] address, bit [31:0] wanted, string what);
    bit [31:0] value;
    bit [1:0]  status;
    rx_read(address, value, status);
    if (status != 0 || value != wanted) begin
      $display("ERROR %s: register %h reads %0d status %0d, expected %0d", what, address, value,
               status, wanted);
      errors++;
    end
  endtask

  // a broken design stops early instead of waiting out every time-out
  always @(posedge clk_eth) if (errors > 20) begin
    $display("FAIL eth_core, more than 20 errors");
    $finish;
  end

  // ---------------------------------------------------------------- tests
  tx_frame_t frame;
  bit [31:0] value;
  bit [1:0]  status;
  int        event_number = 0;

  initial begin
    // both domains leave reset
    repeat (20) @(posedge clk_eth);
    #1 eth_rst = 1'b0;
    @(posedge eth_rx_clk);
    #1 eth_rx_rst = 1'b0;
    repeat (20) @(posedge clk_eth);

    // events wait until a host is known
    $display("test: events before any request");
    queue_event(0, 5);
    queue_event(1, 9);
    expect_silence(2000, "events before a request");
    if (event_words.size() != 2 * 2 + 14) begin
      $display("ERROR events read before a destination was known");
      errors++;
    end

    // ARP request for our address, broadcast
    $display("test: ARP");
    send(arp_request(HOST_MAC, HOST_IP, BOARD_IP));
    next_frame(frame);
    check_arp_reply(frame, HOST_MAC, HOST_IP, BOARD_IP);
    send(arp_request(HOST_MAC, HOST_IP, 32'h0A00_0003));
    wait_rx_idle();
    expect_silence(500, "ARP for another address");
    expect_rx(16'h0784, 1, "ARP for another address dropped");
    expect_eth(16'h0722, 1, "ARP replies");

    // register request: fields out, then the queued events to port 50001
    $display("test: register request");
    send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40000, 16'd50000,
                   request_payload(16'd7, 8'd1, 32'h1234_5678, 32'hCAFE_F00D)));
    wait_rx_idle();
    expect_request(16'd7, 8'd1, 32'h1234_5678, 32'hCAFE_F00D, "register request");
    next_frame(frame);
    check_event(frame, 0, 5, HOST_MAC, HOST_IP, 16'd50001);
    next_frame(frame);
    check_event(frame, 1, 9, HOST_MAC, HOST_IP, 16'd50001);
    event_number = 2;

    // register reply, padded to the minimum frame
    $display("test: register reply");
    load_reply(14, 1);
    next_frame(frame);
    check_reply(frame, HOST_MAC, HOST_IP, 16'd40000, 14);
    repeat (50) @(posedge clk_eth);
    if (replies_done != 1 || rp_valid) begin
      $display("ERROR rp_done seen %0d times", replies_done);
      errors++;
    end
    load_reply(14 + 8 * 64, 2);
    next_frame(frame);
    check_reply(frame, HOST_MAC, HOST_IP, 16'd40000, 14 + 8 * 64);

    // acknowledgement: fields out, event data follows it
    $display("test: acknowledgement");
    send(udp_frame(BOARD_MAC, OTHER_MAC, OTHER_IP, BOARD_IP, 16'd41000, 16'd50001,
                   ack_payload(32'h1122_3344, 32'h000A_BCDE)));
    wait_rx_idle();
    if (acks.size() != 1 || acks[0].seq != 32'h1122_3344 || acks[0].ptr != 20'hABCDE) begin
      $display("ERROR acknowledgement: %0d seen", acks.size());
      errors++;
    end
    acks = {};
    queue_event(event_number, 6);
    next_frame(frame);
    check_event(frame, event_number, 6, OTHER_MAC, OTHER_IP, 16'd41000);
    event_number++;

    // back-to-back event datagrams at line rate
    $display("test: back-to-back events");
    for (int i = 0; i < 24; i++) queue_event(event_number + i, 5 + (i * 17) % 360);
    for (int i = 0; i < 24; i++) begin
      next_frame(frame);
      check_event(frame, event_number + i, 5 + (i * 17) % 360, OTHER_MAC, OTHER_IP, 16'd41000);
      if (i > 0 && frame.gap != 12) begin
        $display("ERROR back-to-back event %0d after a gap of %0d bytes", i, frame.gap);
        errors++;
      end
    end
    event_number += 24;
    expect_eth(16'h0721, 27, "event datagrams sent");

    // replies take the next frames, never cutting the one in progress
    $display("test: priority");
    for (int i = 0; i < 12; i++) queue_event(event_number + i, 100);
    repeat (3) next_frame(frame);
    begin
      int started;
      int arp_frame;
      int reply_frame;
      int events;
      arp_frame   = -1;
      reply_frame = -1;
      events      = 3;
      // Both ARP requests arrive during one event frame, so the second finds
      // the first reply waiting and is lost.
      send(arp_request(HOST_MAC, HOST_IP, BOARD_IP));
      send(arp_request(OTHER_MAC, OTHER_IP, BOARD_IP));
      while (rx_line.size() != 0) @(posedge eth_rx_clk);
      repeat (20) @(posedge clk_eth);
      started = frames_started;
      load_reply(14, 3);
      while (events < 12 || arp_frame < 0 || reply_frame < 0) begin
        next_frame(frame);
        if (errors > 20) break;
        if (get16(frame.data, 12) == 16'h0806) begin
          check_arp_reply(frame, HOST_MAC, HOST_IP, BOARD_IP);
          arp_frame = frame.number;
        end else if (get16(frame.data, 36) == 16'd40000) begin
          check_reply(frame, HOST_MAC, HOST_IP, 16'd40000, 14);
          reply_frame = frame.number;
        end else begin
          check_event(frame, event_number + events, 100, OTHER_MAC, OTHER_IP, 16'd41000);
          events++;
        end
      end
      // The ARP request may have been taken at a frame boundary just before
      // the reply was offered, so it starts one of the two frames after it.
      if ((arp_frame != started && arp_frame != started - 1) || reply_frame != arp_frame + 1) begin
        $display("ERROR ARP reply in frame %0d and register reply in %0d, %0d had started",
                 arp_frame, reply_frame, started);
        errors++;
      end
    end
    event_number += 12;

    // frames that must be dropped, each counted by its kind
    $display("test: drops");
    begin
      bytes_t good;
      bytes_t broken;
      good = udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40000, 16'd50000,
                       request_payload(16'd8, 8'd0, 32'h0000_0700, 32'h0));
      send_raw(good, 1'b0, -1);                      // bad FCS
      send_raw(good, 1'b1, 30);                      // receive error
      broken = good;
      broken = broken[0:55];
      send(broken);                                  // under 64 bytes
      broken = good;
      broken[0] = 8'h04;
      send(broken);                                  // another MAC
      broken = good;
      broken[13] = 8'hDD;
      send(broken);                                  // unknown type
      send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, 32'h0A00_0003, 16'd40000, 16'd50000,
                     request_payload(16'd8, 8'd0, 32'h0000_0700, 32'h0)));   // another IP
      broken = good;
      broken[25] ^= 8'h01;
      send(broken);                                  // IP checksum
      send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40000, 16'd50002,
                     request_payload(16'd8, 8'd0, 32'h0000_0700, 32'h0)));   // port
      send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40000, 16'd50001,
                     request_payload(16'd8, 8'd0, 32'h0000_0700, 32'h0)));   // type on 50001
      // no SFD: a line that does not start with 0x55, and a preamble cut short
      for (int i = 0; i < 10; i++) rx_line.push_back({2'b10, 8'hAA});
      for (int i = 0; i < 12; i++) rx_line.push_back(10'h0);
      for (int i = 0; i < 3; i++) rx_line.push_back({2'b10, 8'h55});
      for (int i = 0; i < 12; i++) rx_line.push_back(10'h0);
      wait_rx_idle();
      expect_silence(200, "dropped frames");
      if (requests.size() != 0 || acks.size() != 0) begin
        $display("ERROR a dropped frame was passed on");
        errors++;
      end
      expect_rx(16'h0781, 3, "bad frames");
      expect_rx(16'h0782, 1, "dropped for the MAC address");
      expect_rx(16'h0783, 1, "dropped for the type");
      expect_rx(16'h0785, 2, "dropped at IP");
      expect_rx(16'h0786, 2, "dropped at UDP");
      expect_rx(16'h0787, 0, "overflows");
      expect_rx(16'h0780, 15, "frames received");
    end

    // a request while the handler is busy is lost and counted
    $display("test: busy");
    rq_busy = 1'b1;
    send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40000, 16'd50000,
                   request_payload(16'd9, 8'd0, 32'h0000_0700, 32'h0)));
    wait_rx_idle();
    rq_busy = 1'b0;
    if (requests.size() != 0) begin
      $display("ERROR request taken while busy");
      errors++;
    end
    expect_eth(16'h0726, 2, "requests lost (one busy, one ARP)");
    expect_eth(16'h0724, 1, "requests received");

    // configuration: a new address is used by the receive filter and the replies
    $display("test: configuration");
    eth_access(1'b1, 16'h0702, 32'h0A00_004D, value, status);
    if (status != 0) errors++;
    eth_access(1'b1, 16'h0720, 32'h0, value, status);
    if (status != 3) begin
      $display("ERROR write to a counter gives status %0d", status);
      errors++;
    end
    eth_access(1'b0, 16'h0703, 32'h0, value, status);
    if (status != 1) begin
      $display("ERROR 0x0703 answered");
      errors++;
    end
    eth_access(1'b0, 16'h0710, 32'h0, value, status);
    if (status != 1) begin
      $display("ERROR 0x0710 answered");
      errors++;
    end
    expect_eth(16'h0702, 32'h0A00_004D, "IP address");
    expect_eth(16'h0700, 32'h0000_0200, "MAC_HIGH");
    expect_eth(16'h0725, 1, "acknowledgements received");
    eth_access(1'b1, 16'h0700, 32'hFFFF_0200, value, status);
    eth_access(1'b1, 16'h0701, 32'h0000_0001, value, status);
    expect_eth(16'h0700, 32'h0000_0200, "MAC_HIGH keeps bits 31:16 zero");
    repeat (10) @(posedge clk_eth);
    send(arp_request(HOST_MAC, HOST_IP, BOARD_IP));
    send(arp_request(HOST_MAC, HOST_IP, 32'h0A00_004D));
    next_frame(frame);
    check_arp_reply(frame, HOST_MAC, HOST_IP, 32'h0A00_004D);
    eth_access(1'b1, 16'h0702, BOARD_IP, value, status);
    expect_silence(500, "ARP for the old address");

    // reset of the eth domain alone, mid-frame, with a reply waiting
    $display("test: eth reset");
    for (int i = 0; i < 6; i++) queue_event(event_number + i, 200);
    repeat (2) next_frame(frame);
    repeat (300) @(posedge clk_eth);
    load_reply(14, 4);
    cut_allowed = 1'b1;
    #1 eth_rst = 1'b1;
    repeat (6) @(posedge clk_eth);
    cut_allowed = 1'b0;
    repeat (40) @(posedge clk_eth);
    sent = {};
    last_ip_id = -1;
    #1 eth_rst = 1'b0;
    // first cycle after the reset: a register read and an ARP request at the pins
    send(arp_request(HOST_MAC, HOST_IP, BOARD_IP));
    begin
      int      started;
      realtime released;
      started  = frames_started;
      released = $realtime - 1.0;
      eth_access(1'b0, 16'h0701, 32'h0, value, status, 1'b1);
      if (status != 0 || value != 32'h1) begin
        $display("ERROR MAC_LOW after eth reset: %h status %0d", value, status);
        errors++;
      end
      // The transmit side's reset copy releases in the first cycle after the
      // reset. Picked in the second cycle and started in the third, the
      // preamble reaches the pins through the byte and output stages and the
      // ODDRX1F.
      repeat (10) @(posedge clk_eth);
      if (frames_started != started + 1 || frame_start_time - released != 7 * ETH_PS) begin
        $display("ERROR the waiting reply reached the pins %0.1f cycles after the eth reset",
                 (frame_start_time - released) / ETH_PS);
        errors++;
      end
    end
    expect_eth(16'h0720, 0, "frames sent after eth reset");
    next_frame(frame);
    check_reply(frame, HOST_MAC, HOST_IP, 16'd40000, 14);
    next_frame(frame);
    check_arp_reply(frame, HOST_MAC, HOST_IP, BOARD_IP);
    if (frames_cut != 1) begin
      $display("ERROR %0d frames cut by the eth reset", frames_cut);
      errors++;
    end
    queue_event(event_number + 10, 7);
    next_frame(frame);
    check_event(frame, event_number + 10, 7, OTHER_MAC, OTHER_IP, 16'd41000);
    event_number += 11;

    // reset of the eth_rx domain alone, mid-frame, then a frame at once
    $display("test: eth_rx reset");
    send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40000, 16'd50000,
                   request_payload(16'd10, 8'd0, 32'h0000_0701, 32'h0)));
    while (rx_line.size() > 40) @(posedge eth_rx_clk);
    #1 eth_rx_rst = 1'b1;
    repeat (30) @(posedge eth_rx_clk);
    rx_line = {};
    repeat (30) @(posedge eth_rx_clk);
    // The frame is queued three cycles ahead so that its first preamble byte
    // leaves the input registers in the first cycle after the reset.
    send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40001, 16'd50000,
                   request_payload(16'd11, 8'd0, 32'h0000_0702, 32'h0)));
    repeat (3) @(posedge eth_rx_clk);
    #1 eth_rx_rst = 1'b0;
    if (!dut.rx_dv) begin
      $display("ERROR the frame does not start in the first cycle after the eth_rx reset");
      errors++;
    end
    rx_read(16'h0780, value, status, 1'b1);
    if (status != 0 || value != 0) begin
      $display("ERROR frames received after eth_rx reset: %0d", value);
      errors++;
    end
    wait_rx_idle();
    expect_request(16'd11, 8'd0, 32'h0000_0702, 32'h0, "request after eth_rx reset");
    expect_rx(16'h0780, 1, "frames received after eth_rx reset");
    load_reply(14, 5);
    next_frame(frame);
    check_reply(frame, HOST_MAC, HOST_IP, 16'd40001, 14);

    // event streams that disagree with their record length
    $display("test: event stream errors");
    tx_error_expected = 1'b1;
    event_words.push_back({1'b0, 32'h0});
    event_words.push_back({1'b1, 32'h0});
    queue_stream(event_number, 10, 6);
    queue_stream(event_number + 1, 5, 8);
    queue_event(event_number + 2, 7);
    next_frame(frame);
    tx_error_expected = 1'b0;
    if (!frame.errored || frame.data.size() != 58 + 4 * 10 || get16(frame.data, 38) != 16'(20 + 40)) begin
      $display("ERROR short stream: TX_ER %0d, %0d bytes", frame.errored, frame.data.size());
      errors++;
    end
    for (int i = 0; i < 6; i++) if (get32(frame.data, 54 + 4 * i) != record_word(event_number, i, 10)) begin
      $display("ERROR short stream: word %0d", i);
      errors++;
    end
    next_frame(frame);
    check_event(frame, event_number + 1, 5, OTHER_MAC, OTHER_IP, 16'd41000);
    next_frame(frame);
    check_event(frame, event_number + 2, 7, OTHER_MAC, OTHER_IP, 16'd41000);
    event_number += 3;
    expect_eth(16'h0727, 3, "event errors");

    // a stream that stalls inside a datagram: that frame is marked, the next
    // one is whole
    $display("test: event stream stall");
    begin
      int started;
      started = frames_started;
      queue_event(event_number, 100);
      queue_event(event_number + 1, 20);
      while (frames_started == started) @(posedge clk_eth);
      repeat (60) @(posedge clk_eth);
      event_hold = 1'b1;
      tx_error_expected = 1'b1;
      repeat (30) @(posedge clk_eth);
      event_hold = 1'b0;
      next_frame(frame);
      tx_error_expected = 1'b0;
      if (!frame.errored || frame.data.size() != 58 + 4 * 100) begin
        $display("ERROR stalled stream: TX_ER %0d, %0d bytes", frame.errored, frame.data.size());
        errors++;
      end
      next_frame(frame);
      check_event(frame, event_number + 1, 20, OTHER_MAC, OTHER_IP, 16'd41000);
      event_number += 2;
      expect_eth(16'h0727, 4, "event errors after a stall");
    end

    // requests that complete while the eth domain is in reset
    $display("test: overflow during an eth reset");
    #1 eth_rst = 1'b1;
    send(udp_frame(BOARD_MAC, HOST_MAC, HOST_IP, BOARD_IP, 16'd40001, 16'd50000,
                   request_payload(16'd12, 8'd0, 32'h0000_0702, 32'h0)));
    wait_rx_idle();
    @(posedge clk_eth);
    #1 eth_rst = 1'b0;
    repeat (50) @(posedge clk_eth);
    if (requests.size() != 0) begin
      $display("ERROR a request passed during the eth reset");
      errors++;
      requests = {};
    end
    expect_rx(16'h0787, 1, "overflows");

    // PHY registers through MDIO
    $display("test: MDIO");
    begin
      bit [15:0] result;
      if (eth_mdc !== 1'b0 || eth_mdio_oe !== 1'b0) begin
        $display("ERROR MDC or MDIO driven while idle");
        errors++;
      end
      mdio(1'b0, 5'd2, 16'h0, result);
      if (result != 16'h0102) begin
        $display("ERROR MDIO read of register 2: %h", result);
        errors++;
      end
      mdio(1'b1, 5'd4, 16'hBEEF, result);
      if (phy_registers[4] != 16'hBEEF) begin
        $display("ERROR MDIO write of register 4: %h", phy_registers[4]);
        errors++;
      end
      mdio(1'b0, 5'd4, 16'h0, result);
      if (result != 16'hBEEF) begin
        $display("ERROR MDIO read back of register 4: %h", result);
        errors++;
      end
      if (mdio_clashes != 0 || mdc_shortest < 400ns) begin
        $display("ERROR MDIO: %0d cycles driven from both ends, MDC period %0t", mdio_clashes,
                 mdc_shortest);
        errors++;
      end
    end

    repeat (100) @(posedge clk_eth);
    if (sent.size() != 0) begin
      $display("ERROR %0d frames left over", sent.size());
      errors++;
    end
    if (errors == 0) $display("PASS eth_core, %0d frames checked at %0.0f ppm", frames_seen, drift_ppm);
    else             $display("FAIL eth_core, %0d errors", errors);
    $finish;
  end

endmodule
