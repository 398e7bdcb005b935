// Host on the Ethernet link, played from the case's host.txt
`timescale 1ps/1ps
module tb_host;
  import tb_pkg::*;

  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP = 32'h0A_00_00_01;
  localparam logic [15:0] REGISTER_PORT = 16'd50000;
  localparam logic [15:0] EVENT_PORT = 16'd50001;
  localparam logic [15:0] REQUEST_PORT = 16'd40000;
  localparam logic [15:0] RESET_REQUEST = 16'h0002;
  localparam logic [15:0] MAC_HIGH = 16'h0700;
  localparam logic [15:0] MAC_LOW = 16'h0701;
  localparam logic [15:0] IP_ADDRESS = 16'h0702;
  localparam logic [15:0] RING_SIZE = 16'h0609;
  localparam real TICK_PS = 40000.0;

  // board address as the host expects it (register reset values)
  logic [47:0] board_mac_expected = 48'h02_00_00_00_00_01;
  logic [31:0] board_ip = 32'h0A_00_00_02;
  logic [47:0] board_mac;
  bit          board_mac_known = 0;
  real         arp_sent_at = -1.0e18;

  // script
  int          action_crossing [$];
  string       action_name [$];
  logic [31:0] action_first [$];
  logic [31:0] action_second [$];
  int          actions_done = 0;

  // register requests, one outstanding
  logic [7:0]  queued_op [$];
  logic [31:0] queued_addr [$];
  logic [31:0] queued_data [$];
  bit          request_open = 0;
  logic [15:0] request_seq = 16'd1;
  logic [7:0]  request_op;
  logic [31:0] request_addr;
  logic [31:0] request_data;
  bit          request_sent_once = 0;
  real         request_sent_at;
  real         request_first_sent_at;
  real         timeout_ps = 20.0e6;

  // reply deadline from reply_within, 0 for none
  real         reply_limit_ps = 0.0;
  bit          reply_late_noted = 0;

  // clock stops from stop_clock, kept with the next request queued
  int          armed_stop_side = -1;
  real         armed_stop_delay_ps = 0.0;
  int          queued_stop_side [$];
  real         queued_stop_delay_ps [$];
  int          request_stop_side = -1;
  real         request_stop_delay_ps;
  int          frame_stop_side = -1;
  real         frame_stop_delay_ps = 0.0;

  // event stream
  logic [31:0] next_expected = 0;
  logic [31:0] last_pointer = 0;
  bit          acks_stopped = 0;

  // link faults from the script
  int drop_to_host = 0;
  int corrupt_to_host = 0;
  int drop_to_board = 0;
  int corrupt_to_board = 0;

  // figures
  int delivered = 0;
  int duplicates = 0;
  int gaps = 0;
  int acks = 0;
  int requests = 0;
  int repeats = 0;
  int replies = 0;
  int stale_replies = 0;
  int statistics = 0;
  int dropped_frames = 0;
  int corrupted_frames = 0;
  int frames_received = 0;
  int ip_identity = 0;

  int records_file, replies_file, stats_file;
  bit verbose = 0;

  task automatic trace(input string text);
    if (verbose) $display("host: %0t ps: %s", $time, text);
  endtask

  // Icarus cannot switch on strings, so names are looked up in a list.
  string domains [9] = '{"match", "out", "sram", "hitl", "hitr", "trk", "eth", "eth_rx", "aux"};
  string sides [3] = '{"left", "right", "track"};

  function automatic int domain_number(input string name);
    for (int i = 0; i < 9; i++)
      if (name == domains[i]) return i;
    return -1;
  endfunction

  function automatic int side_number(input string name);
    for (int i = 0; i < 3; i++)
      if (name == sides[i]) return i;
    return -1;
  endfunction

  function automatic bit decimal_digits(input string text);
    if (text.len() == 0 || text.len() > 9) return 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9") return 0;
    return 1;
  endfunction

  task automatic load_script();
    string path, line, token, name, first, second, rest;
    int fd, crossing, fields, previous, position;
    logic [31:0] value0, value1;
    bit found, bad, counted;
    path = {case_dir, "/host.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL %s cannot open %s", case_name, path);
    previous = -1;
    forever begin
      read_line(fd, line, found);
      if (!found) break;
      position = 0;
      next_token(line, position, token);
      next_token(line, position, name);
      next_token(line, position, first);
      next_token(line, position, second);
      next_token(line, position, rest);
      fields = 0;
      if (token != "") fields++;
      if (name != "") fields++;
      if (first != "") fields++;
      if (second != "") fields++;
      if (rest != "") fields++;
      if ($sscanf(token, "%d", crossing) != 1) fields = 0;
      value0 = 0;
      value1 = 0;
      counted = 0;
      bad = fields < 2 || crossing < previous;
      if (name == "arp" || name == "drain" || name == "ack_stop" || name == "ack_resume" || name == "repeat_request")
        bad |= fields != 2;
      else if (name == "read")
        bad |= fields != 3 || !hex_digits(first, first.len()) || first.len() > 8;
      else if (name == "write")
        bad |= fields != 4 || !hex_digits(first, first.len()) || first.len() > 8 ||
               !hex_digits(second, second.len()) || second.len() > 8;
      else if (name == "drop_to_host" || name == "corrupt_to_host" || name == "drop_to_board" ||
               name == "corrupt_to_board") begin
        bad |= fields != 3;
        counted = 1;
      end else if (name == "delivered") begin
        bad |= fields != 3 || $sscanf(first, "%d", value0) != 1;
        value1 = 32'(crossing);
      end else if (name == "reset")
        bad |= fields != 3 || domain_number(first) < 0;
      else if (name == "stop_clock")
        bad |= fields != 4 || side_number(first) < 0 || !decimal_digits(second);
      else if (name == "start_clock")
        bad |= fields != 3 || side_number(first) < 0;
      else if (name == "reply_within")
        bad |= fields != 3 || !decimal_digits(first);
      else
        bad = 1;
      if (bad) $fatal(1, "FAIL %s unparsed line '%s' in %s", case_name, line, path);
      if (name == "read" || name == "write") void'($sscanf(first, "%h", value0));
      if (name == "write") void'($sscanf(second, "%h", value1));
      if (name == "reset") value0 = 32'(domain_number(first));
      if (name == "stop_clock" || name == "start_clock") value0 = 32'(side_number(first));
      if (name == "stop_clock") void'($sscanf(second, "%d", value1));
      if (name == "reply_within") void'($sscanf(first, "%d", value0));
      if (counted && ($sscanf(first, "%d", value0) != 1 || value0 == 0))
        $fatal(1, "FAIL %s unparsed line '%s' in %s", case_name, line, path);
      action_crossing.push_back(crossing);
      action_name.push_back(name);
      action_first.push_back(value0);
      action_second.push_back(value1);
      previous = crossing;
    end
    $fclose(fd);
  endtask

  // ------------------------------------------------------------ sending

  logic [7:0] tx [$];

  task automatic put16(input logic [15:0] value);
    tx.push_back(value[15:8]);
    tx.push_back(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  function automatic logic [15:0] ones_sum(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'h0, sum[15:0]} + {16'h0, sum[31:16]};
    return sum[15:0];
  endfunction

  // Pad, add the FCS and apply the script's faults on the way to the board.
  task automatic send_frame();
    logic [31:0] crc;
    int position;
    while (tx.size() < 60) tx.push_back(8'h00);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < tx.size(); i++) crc = crc32_byte(crc, tx[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) tx.push_back(crc[8*i +: 8]);
    trace($sformatf("frame to the board, %0d bytes, type %h, UDP payload type %h", tx.size(), {tx[12], tx[13]},
                    {tx[42], tx[43]}));
    if (drop_to_board > 0) begin
      drop_to_board--;
      dropped_frames++;
      return;
    end
    if (corrupt_to_board > 0) begin
      corrupt_to_board--;
      corrupted_frames++;
      position = $urandom_range(14, tx.size() - 1);
      tx[position] = tx[position] ^ (8'h1 << $urandom_range(0, 7));
    end
    for (int i = 0; i < tx.size(); i++) to_board_bytes.push_back(tx[i]);
    to_board_lengths.push_back(tx.size());
    to_board_stop_side.push_back(frame_stop_side);
    to_board_stop_delay_ps.push_back(frame_stop_delay_ps);
    frame_stop_side = -1;
  endtask

  task automatic send_arp(input logic [15:0] operation, input logic [47:0] target_mac, input logic [31:0] target_ip);
    tx.delete();
    put48(operation == 16'd1 ? 48'hFFFF_FFFF_FFFF : target_mac);
    put48(HOST_MAC);
    put16(16'h0806);
    put16(16'd1);
    put16(16'h0800);
    tx.push_back(8'd6);
    tx.push_back(8'd4);
    put16(operation);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(operation == 16'd1 ? 48'h0 : target_mac);
    put32(target_ip);
    send_frame();
    if (operation == 16'd1) arp_sent_at = $realtime;
  endtask

  task automatic set16(input int at, input logic [15:0] value);
    tx[at] = value[15:8];
    tx[at + 1] = value[7:0];
  endtask

  task automatic set32(input int at, input logic [31:0] value);
    set16(at, value[31:16]);
    set16(at + 2, value[15:0]);
  endtask

  // Datagram payload in tx from byte 42 on; fills in the IP and UDP headers.
  task automatic send_udp(input logic [47:0] mac, input logic [15:0] source_port, input logic [15:0] port);
    int length;
    logic [31:0] sum;
    logic [15:0] checksum;
    length = tx.size() - 42;
    set16(0, mac[47:32]);
    set32(2, mac[31:0]);
    set16(6, HOST_MAC[47:32]);
    set32(8, HOST_MAC[31:0]);
    set16(12, 16'h0800);
    ip_identity++;
    set32(14, {8'h45, 8'h00, 16'(length + 28)});
    set32(18, {16'(ip_identity), 16'h4000});
    set32(22, {8'd64, 8'd17, 16'h0});
    set32(26, HOST_IP);
    set32(30, board_ip);
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {16'h0, tx[i], tx[i + 1]};
    set16(24, ~ones_sum(sum));
    set32(34, {source_port, port});
    set32(38, {16'(length + 8), 16'h0});
    sum = {16'h0, HOST_IP[31:16]} + {16'h0, HOST_IP[15:0]} + {16'h0, board_ip[31:16]} + {16'h0, board_ip[15:0]} +
          32'd17 + 32'(length + 8);
    for (int i = 34; i < tx.size(); i += 2) sum += {16'h0, tx[i], (i + 1 < tx.size()) ? tx[i + 1] : 8'h00};
    checksum = ~ones_sum(sum);
    set16(40, (checksum == 16'h0) ? 16'hFFFF : checksum);
    send_frame();
  endtask

  task automatic start_udp();
    tx.delete();
    for (int i = 0; i < 42; i++) tx.push_back(8'h00);
  endtask

  task automatic send_request();
    start_udp();
    put16(16'h0003);
    put16(request_seq);
    tx.push_back(request_op);
    tx.push_back(8'h00);
    put32(request_addr);
    put32(request_data);
    if (!request_sent_once) begin
      request_first_sent_at = $realtime;
      frame_stop_side = request_stop_side;
      frame_stop_delay_ps = request_stop_delay_ps;
      request_stop_side = -1;
    end
    send_udp(board_mac, REQUEST_PORT, REGISTER_PORT);
    if (request_sent_once) repeats++;
    request_sent_once = 1;
    request_sent_at = $realtime;
  endtask

  task automatic send_ack(input logic [47:0] mac);
    start_udp();
    put16(16'h0002);
    put16(16'h0000);
    put32(next_expected);
    put32(last_pointer);
    send_udp(mac, EVENT_PORT, EVENT_PORT);
    acks++;
  endtask

  // ------------------------------------------------------------ receiving

  logic [7:0] rx [$];

  function automatic logic [15:0] get16(input int at);
    return {rx[at], rx[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input int at);
    return {rx[at], rx[at + 1], rx[at + 2], rx[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input int at);
    return {get16(at), get32(at + 2)};
  endfunction

  task automatic take_arp(input int length);
    if (length < 42 || get16(14) != 16'd1 || get16(16) != 16'h0800 || rx[18] != 8'd6 || rx[19] != 8'd4) begin
      note_fail("malformed ARP frame from the board");
      return;
    end
    if (get16(20) == 16'd2) begin
      if (get48(22) != get48(6)) note_fail($sformatf("ARP reply names MAC %h but comes from %h", get48(22), get48(6)));
      if (get32(28) != board_ip) note_fail($sformatf("ARP reply for %h, asked for %h", get32(28), board_ip));
      if (get48(32) != HOST_MAC || get32(38) != HOST_IP) note_fail("ARP reply not addressed to the host");
      if (get48(22) != board_mac_expected)
        note_fail($sformatf("ARP reply gives MAC %h, the registers give %h", get48(22), board_mac_expected));
      board_mac = get48(22);
      board_mac_known = 1;
    end else if (get16(20) == 16'd1) begin
      if (get32(38) == HOST_IP) send_arp(16'd2, get48(22), get32(28));
    end else
      note_fail($sformatf("ARP operation %0d from the board", get16(20)));
  endtask

  task automatic take_reply(input int at, input int length);
    logic [15:0] seq;
    logic [7:0] status;
    logic [31:0] address, data;
    logic [63:0] record;
    int count;
    seq = get16(at + 2);
    status = rx[at + 4];
    address = get32(at + 6);
    data = get32(at + 10);
    if (length < 14 || rx[at + 5] != 8'h00 || status > 8'd3) begin
      note_fail($sformatf("malformed register reply of %0d bytes, status %0d", length, status));
      return;
    end
    if (!request_open || seq != request_seq) begin
      stale_replies++;
      return;
    end
    if (address != request_addr)
      note_fail($sformatf("reply %0d for address %h, the request was for %h", seq, address, request_addr));
    count = (length - 14) / 8;
    if (request_op == 8'd2) begin
      if ((length - 14) % 8 != 0 || count > 64)
        note_fail($sformatf("drain reply %0d with %0d bytes of records", seq, length - 14));
      for (int i = 0; i < count; i++) begin
        record = {get32(at + 14 + 8*i), get32(at + 18 + 8*i)};
        $fdisplay(stats_file, "%0d %0d %0d %0d", record[63:60], record[59:48], record[47:32], record[31:0]);
        statistics++;
      end
    end else if (length != 14)
      note_fail($sformatf("reply %0d to operation %0d has %0d bytes", seq, request_op, length));
    $fdisplay(replies_file, "%0d %0d %h %h", seq, status, address, data);
    $fflush(replies_file);
    replies++;

    // follow address changes, as a host would
    if (request_op == 8'd1 && status == 8'd0) begin
      if (request_addr == 32'(IP_ADDRESS)) board_ip = request_data;
      if (request_addr == 32'(MAC_HIGH)) board_mac_expected[47:32] = request_data[15:0];
      if (request_addr == 32'(MAC_LOW)) board_mac_expected[31:0] = request_data;
      if (request_addr == 32'(MAC_HIGH) || request_addr == 32'(MAC_LOW)) board_mac_known = 0;
    end
    request_open = 0;
    request_sent_once = 0;
    reply_late_noted = 0;
    request_seq++;
  endtask

  // Records lie back to back in the ring from word 0, so each ends its length
  // after the one before, modulo the ring's wrap of 2^(RING_SIZE + 1) for
  // RING_SIZE 10 to 19. The check restarts after a reset of the sram domain
  // or a write of RING_SIZE.
  bit pointer_known = 1;

  task automatic check_pointer(input logic [31:0] seq, input logic [31:0] pointer, input int words);
    logic [31:0] distance;
    bit fits;
    distance = last_pointer + 32'(words) - pointer;
    fits = distance == 0;
    for (int k = 11; k <= 20; k++) fits |= distance == (32'h1 << k) && pointer < (32'h1 << k);
    if (pointer_known && !fits)
      note_fail($sformatf("record %0d of %0d words ends at ring pointer %h, the one before at %h", seq, words,
                          pointer, last_pointer));
    pointer_known = 1;
  endtask

  // Strictly in order: the next expected record is delivered, any other is
  // dropped, and every event datagram is acknowledged.
  task automatic take_event(input int at, input int length, input logic [47:0] mac);
    logic [31:0] seq, pointer, word, header;
    logic [15:0] crc;
    int words;
    string line;
    seq = get32(at + 4);
    pointer = get32(at + 8);
    words = (length - 12) / 4;
    if (get16(at + 2) != 16'h0 || length < 12 + 4 * 5 || (length - 12) % 4 != 0 || pointer[31:20] != 0) begin
      note_fail($sformatf("malformed event datagram of %0d bytes, sequence %0d", length, seq));
      return;
    end
    header = get32(at + 12);
    crc = 16'hFFFF;
    for (int i = 0; i < words - 1; i++) crc = crc16_word(crc, get32(at + 12 + 4*i));
    word = get32(at + 12 + 4 * (words - 1));
    if (header[31:24] != 8'hE1 || header[15:0] != 16'(words))
      note_fail($sformatf("record %0d: header 0 %h in a datagram of %0d words", seq, header, words));
    if (word[31:16] != 16'hEF00 || word[15:0] != crc)
      note_fail($sformatf("record %0d: trailer %h, CRC-16 computed %h", seq, word, crc));
    if (seq == next_expected) begin
      check_pointer(seq, pointer, words);
      line = $sformatf("%0d", get32(at + 16));
      for (int i = 0; i < words; i++) line = {line, $sformatf(" %h", get32(at + 12 + 4*i))};
      $fdisplay(records_file, "%s", line);
      $fflush(records_file);
      delivered++;
      next_expected++;
      last_pointer = pointer;
    end else if (seq - next_expected < 32'h8000_0000)
      gaps++;
    else
      duplicates++;
    if (!acks_stopped) send_ack(mac);
  endtask

  // IPv4 and UDP checks, then the datagram by its type
  task automatic take_ip(input int length);
    logic [31:0] sum;
    int total, udp_length, at;
    logic [15:0] source_port, port, kind;
    total = get16(16);
    if (rx[14] != 8'h45 || total < 28 || 14 + total > length - 4) begin
      note_fail($sformatf("IPv4 header %h with total length %0d in a frame of %0d bytes", rx[14], total, length));
      return;
    end
    if (length - 4 > 60 && 14 + total != length - 4)
      note_fail($sformatf("frame of %0d bytes carries an IP datagram of %0d", length, total));
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {16'h0, get16(i)};
    if (ones_sum(sum) != 16'hFFFF) note_fail("IPv4 header checksum wrong");
    if ((get16(20) & 16'h3FFF) != 0 || rx[22] == 0 || rx[23] != 8'd17)
      note_fail($sformatf("IPv4 flags %h, TTL %0d, protocol %0d", get16(20), rx[22], rx[23]));
    if (get32(26) != board_ip || get32(30) != HOST_IP)
      note_fail($sformatf("IPv4 from %h to %h", get32(26), get32(30)));
    source_port = get16(34);
    port = get16(36);
    udp_length = get16(38);
    if (udp_length != total - 20) begin
      note_fail($sformatf("UDP length %0d in an IP datagram of %0d bytes", udp_length, total));
      return;
    end
    if (get16(40) != 16'h0) begin
      sum = {16'h0, board_ip[31:16]} + {16'h0, board_ip[15:0]} + {16'h0, HOST_IP[31:16]} + {16'h0, HOST_IP[15:0]} +
            32'd17 + 32'(udp_length);
      for (int i = 34; i < 34 + udp_length; i += 2)
        sum += {16'h0, rx[i], (i + 1 < 34 + udp_length) ? rx[i + 1] : 8'h00};
      if (ones_sum(sum) != 16'hFFFF) note_fail("UDP checksum wrong");
    end
    at = 42;
    kind = get16(at);
    if (udp_length < 10) note_fail($sformatf("UDP datagram of %0d bytes", udp_length));
    else if (source_port == REGISTER_PORT && port == REQUEST_PORT && kind == 16'h0004)
      take_reply(at, udp_length - 8);
    else if (source_port == EVENT_PORT && port == EVENT_PORT && kind == 16'h0001)
      take_event(at, udp_length - 8, get48(6));
    else
      note_fail($sformatf("datagram type %h from port %0d to port %0d", kind, source_port, port));
  endtask

  task automatic take_frame(input int length);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length - 4; i++) crc = crc32_byte(crc, rx[i]);
    crc = ~crc;
    trace($sformatf("frame from the board, %0d bytes, type %h, UDP payload type %h%s", length, get16(12), get16(42),
                    ({rx[length - 1], rx[length - 2], rx[length - 3], rx[length - 4]} != crc) ? ", bad FCS" : ""));
    if ({rx[length - 1], rx[length - 2], rx[length - 3], rx[length - 4]} != crc) return;
    frames_received++;
    if (get48(0) != HOST_MAC && !(get48(0) == 48'hFFFF_FFFF_FFFF && get16(12) == 16'h0806)) begin
      note_fail($sformatf("frame from the board to MAC %h", get48(0)));
      return;
    end
    if (board_mac_known && get48(6) != board_mac)
      note_fail($sformatf("frame from MAC %h, ARP gave %h", get48(6), board_mac));
    case (get16(12))
      16'h0806: take_arp(length);
      16'h0800: take_ip(length);
      default: note_fail($sformatf("frame of type %h from the board", get16(12)));
    endcase
  endtask

  task automatic receive_frames();
    int length, position;
    while (to_host_lengths.size() > 0) begin
      length = to_host_lengths.pop_front();
      rx.delete();
      for (int i = 0; i < length; i++) rx.push_back(to_host_bytes.pop_front());
      if (drop_to_host > 0) begin
        drop_to_host--;
        dropped_frames++;
        continue;
      end
      if (corrupt_to_host > 0) begin
        corrupt_to_host--;
        corrupted_frames++;
        position = $urandom_range(0, length - 1);
        rx[position] = rx[position] ^ (8'h1 << $urandom_range(0, 7));
      end
      take_frame(length);
    end
  endtask

  // ------------------------------------------------------------ script

  task automatic queue_request(input logic [7:0] op, input logic [31:0] address, input logic [31:0] data);
    queued_op.push_back(op);
    queued_addr.push_back(address);
    queued_data.push_back(data);
    queued_stop_side.push_back(armed_stop_side);
    queued_stop_delay_ps.push_back(armed_stop_delay_ps);
    armed_stop_side = -1;
  endtask

  task automatic run_action(input string name, input logic [31:0] first, input logic [31:0] second);
    if (name == "arp") send_arp(16'd1, 48'h0, board_ip);
    else if (name == "read") queue_request(8'd0, first, 32'h0);
    else if (name == "write") begin
      queue_request(8'd1, first, second);
      if (first == 32'(RING_SIZE)) pointer_known = 0;
    end
    else if (name == "drain") queue_request(8'd2, 32'h0, 32'h0);
    else if (name == "reset") begin
      queue_request(8'd1, 32'(RESET_REQUEST), 32'h1 << first);
      // The reset starts about 41 us after the write and lasts as long, and
      // the out start sequence follows it.
      if (first == 32'd1) out_quiet_until_ps = $realtime + 6400.0 * CROSSING_PS;
      if (first == 32'd2) pointer_known = 0;
    end
    else if (name == "delivered") begin
      if (delivered < int'(first))
        note_fail($sformatf("%0d records delivered by crossing %0d, %0d expected", delivered, second, first));
    end
    else if (name == "stop_clock") begin
      armed_stop_side = int'(first);
      armed_stop_delay_ps = real'(second) * 1000.0;
    end
    else if (name == "start_clock") begin
      if (clock_stop_ps[first] > $realtime || clock_start_ps[first] < 1.0e29)
        note_fail($sformatf("start_clock %s, but its clock has not stopped since it last started", sides[first]));
      clock_start_ps[first] = $realtime;
    end
    else if (name == "reply_within") reply_limit_ps = real'(first) * 1.0e6;
    else if (name == "ack_stop") acks_stopped = 1;
    else if (name == "ack_resume") acks_stopped = 0;
    else if (name == "drop_to_host") drop_to_host += int'(first);
    else if (name == "corrupt_to_host") corrupt_to_host += int'(first);
    else if (name == "drop_to_board") drop_to_board += int'(first);
    else if (name == "corrupt_to_board") corrupt_to_board += int'(first);
    else if (name == "repeat_request") begin
      if (request_seq != 16'd1 || request_open) begin
        if (!request_open) request_seq--;
        send_request();
        if (!request_open) request_seq++;
      end
    end else
      note_fail({"unknown host action ", name});
  endtask

  // Register requests wait for the board's MAC, asking for it again after
  // every timeout, and an unanswered request is repeated with its number.
  task automatic serve_requests();
    if (!request_open && queued_op.size() > 0) begin
      request_op = queued_op.pop_front();
      request_addr = queued_addr.pop_front();
      request_data = queued_data.pop_front();
      request_stop_side = queued_stop_side.pop_front();
      request_stop_delay_ps = queued_stop_delay_ps.pop_front();
      request_open = 1;
      request_sent_once = 0;
      requests++;
    end
    if (!request_open) return;
    if (request_sent_once && reply_limit_ps > 0.0 && !reply_late_noted &&
        $realtime - request_first_sent_at > reply_limit_ps) begin
      note_fail($sformatf("register request %0d (operation %0d, address %h) unanswered %0.1f us after it was sent",
                          request_seq, request_op, request_addr, reply_limit_ps / 1.0e6));
      reply_late_noted = 1;
    end
    if (!board_mac_known) begin
      if ($realtime - arp_sent_at >= timeout_ps) send_arp(16'd1, 48'h0, board_ip);
      return;
    end
    if (!request_sent_once || $realtime - request_sent_at >= timeout_ps) send_request();
  endtask

  initial begin
    load_case();
    if (host_present) run_host();
  end

  task automatic run_host();
    real timeout_us;
    if ($value$plusargs("host_timeout_us=%f", timeout_us)) timeout_ps = timeout_us * 1.0e6;
    verbose = $test$plusargs("host_verbose");
    load_script();
    records_file = $fopen("received_records.txt", "w");
    replies_file = $fopen("replies.txt", "w");
    stats_file = $fopen("stats.txt", "w");
    $fdisplay(records_file, "# written by the top-level testbench's host: records in delivery order");
    $fdisplay(replies_file, "# written by the top-level testbench's host: <seq> <status> <addr> <data>");
    $fdisplay(stats_file, "# written by the top-level testbench's host: <domain> <counter> <turn> <value>");
    forever begin
      #(TICK_PS);
      while (actions_done < action_crossing.size() &&
             $realtime >= time_zero_ps + real'(action_crossing[actions_done]) * CROSSING_PS) begin
        run_action(action_name[actions_done], action_first[actions_done], action_second[actions_done]);
        actions_done++;
      end
      receive_frames();
      serve_requests();
    end
  endtask

  task automatic finish_checks();
    if (!host_present) return;
    if (actions_done < action_crossing.size())
      note_fail($sformatf("host action %0d (%s at crossing %0d) after the end of the run", actions_done,
                          action_name[actions_done], action_crossing[actions_done]));
    if (request_open)
      note_fail($sformatf("register request %0d (operation %0d, address %h) unanswered at the end", request_seq,
                          request_op, request_addr));
    if (queued_op.size() > 0) note_fail($sformatf("%0d register requests never sent", queued_op.size()));
    $fclose(records_file);
    $fclose(replies_file);
    $fclose(stats_file);
  endtask

  function automatic string figures();
    if (!host_present) return "";
    return $sformatf(" records=%0d duplicates=%0d gaps=%0d acks=%0d requests=%0d repeats=%0d replies=%0d stale_replies=%0d stats=%0d host_dropped=%0d host_corrupted=%0d",
                     delivered, duplicates, gaps, acks, requests, repeats, replies, stale_replies, statistics,
                     dropped_frames, corrupted_frames);
  endfunction
endmodule
