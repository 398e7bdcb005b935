// Receive MAC in the eth_rx domain. Frames are checked and parsed on the fly:
// the fields we need sit in the first 56 bytes, so they are captured from a
// shift register at fixed byte offsets while the CRC runs. At the end of a
// frame the verdict is formed, and only an ARP request for our address, a
// register request or an acknowledgement is committed to the dual-clock
// buffer as one message. Everything else is dropped and counted by kind.
module eth_rx
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,

  input  logic [47:0] our_mac,
  input  logic [31:0] our_ip,

  output logic        msg_write,
  output rx_msg_t     msg,
  input  logic        msg_full,

  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata
);

  // The input registers sit by the pins, across the die from this logic,
  // so every byte is registered again here before it is used.
  logic       byte_valid, byte_error;
  logic [7:0] byte_in;

  always_ff @(posedge clk) begin
    byte_valid <= rx_dv;
    byte_error <= rx_er;
    byte_in    <= rx_data;
  end

  // The IP checksum takes its own copy of the byte flag, because the shared
  // one fans out to every capture register and its route alone took most
  // of a cycle.
  logic sum_valid;

  reg_copy #(.W(1)) sum_flag (.clk, .d(rx_dv), .q(sum_valid));

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, SKIP} state_t;

  state_t      state;
  logic [10:0] index;
  logic [31:0] crc;
  logic [55:0] window;
  logic [63:0] window_next;
  logic        error_seen;
  logic        frame_end;

  // captured fields
  logic        mac_ok;
  logic        mac_high_ok, mac_high_broadcast;
  logic        is_arp, is_ipv4;
  logic        version_ok, fragment_ok, protocol_ok, address_ok, arp_ok, arp_head_ok;
  logic [19:0] checksum;
  logic        checksum_ok;
  logic [15:0] ip_length, udp_length;
  logic [11:0] ip_last;
  logic        ip_length_ok, udp_length_ok, request_long;
  logic [15:0] ip_payload;
  logic        ip_covered;
  logic        port_request, port_event;
  logic [15:0] datagram_type;
  logic [47:0] source_mac;
  logic [31:0] source_ip;
  logic [15:0] source_port;
  logic [15:0] request_seq;
  logic [7:0]  request_op;
  logic [31:0] first_word, second_word;
  logic        first_due, second_due;

  // Every field lies in the first 64 bytes. A one-hot position marks the
  // byte offset, so a capture needs no decoder, and early is set while the
  // frame is shorter than 64 bytes.
  logic        early;
  logic [63:0] position;

  function automatic logic at(input logic [5:0] offset);
    return position[offset];
  endfunction

  assign window_next = {window[55:0], byte_in};

  // The CRC runs a byte behind the parser. The CRC is linear, so a byte's
  // step is the step of the register alone with the byte's own term added,
  // and that term is registered first. The received byte then no longer
  // passes the five LUTs of the step, which with its fan-out to the
  // captures missed the eth_rx clock by 0.73 ns in the forty-first run. The
  // CRC is complete a cycle after the last byte, before frame_good reads it.
  logic [31:0] byte_term;
  logic        crc_start, crc_take;

  always_ff @(posedge clk) begin
    byte_term <= crc32_byte(32'h0, byte_in);
    crc_start <= state == PREAMBLE && byte_valid && byte_in == 8'hD5;
    crc_take  <= state == DATA && byte_valid;
    if (crc_start)     crc <= '1;
    else if (crc_take) crc <= crc32_byte(crc, 8'h0) ^ byte_term;
  end


  always_ff @(posedge clk) begin
    frame_end <= 1'b0;

    case (state)
      IDLE:
        if (byte_valid) state <= (byte_in == 8'h55) ? PREAMBLE : SKIP;
      PREAMBLE:
        if (!byte_valid)           state <= IDLE;
        else if (byte_in == 8'hD5) state <= DATA;
        else if (byte_in != 8'h55) state <= SKIP;
      DATA:
        if (!byte_valid) begin
          state     <= IDLE;
          frame_end <= 1'b1;
        end
      default:
        if (!byte_valid) state <= IDLE;
    endcase

    // Frame start. The byte counters are cleared in every preamble cycle,
    // so that the received byte does not reach their enables.
    if (state == PREAMBLE) begin
      index      <= '0;
      early      <= 1'b1;
      position   <= 64'd1;
      error_seen <= 1'b0;
    end

    // frame bytes
    if (state == DATA && byte_valid) begin
      window     <= window_next[55:0];
      error_seen <= error_seen | byte_error;
      if (~&index) index <= index + 11'd1;
      if (position[63]) early <= 1'b0;
      position <= position << 1;

      // Ethernet header. Addresses are compared a byte late, from the
      // registered window, to keep the input byte off the wide compares.
      // The first five bytes are compared a byte earlier still.
      if (at(5)) begin
        mac_high_ok        <= window[39:0] == our_mac[47:8];
        mac_high_broadcast <= &window[39:0];
      end
      if (at(6))
        mac_ok <= (mac_high_ok && window[7:0] == our_mac[7:0]) || (mac_high_broadcast && &window[7:0]);
      if (at(11)) source_mac <= window_next[47:0];
      if (at(13)) begin
        is_arp  <= (window_next[15:0] == ETHERTYPE_ARP);
        is_ipv4 <= (window_next[15:0] == ETHERTYPE_IPV4);
      end

      // IPv4 header
      if (at(14)) version_ok  <= (byte_in == 8'h45);
      if (at(17)) ip_length   <= window_next[15:0];
      if (at(22)) fragment_ok <= (window[13:0] == 14'd0);
      if (at(23)) protocol_ok <= (byte_in == 8'd17);
      if (at(37)) checksum_ok <= (checksum[15:0] == 16'hFFFF);

      // ARP request: fixed fields, sender and target. The fixed fields are
      // compared in two parts from the registered window, to keep the input
      // byte and one 64-bit compare off the flag.
      if (at(20))
        arp_head_ok <= (window[47:0] == {16'd1, ETHERTYPE_IPV4, 8'd6, 8'd4});
      if (at(22))
        arp_ok <= arp_head_ok && (window[15:0] == 16'd1);
      if (at(27) && is_arp) source_mac <= window_next[47:0];

      // addresses: IPv4 source and destination, or ARP sender and target
      if ((at(29) && is_ipv4) ||
          (at(31) && is_arp))
        source_ip <= window_next[31:0];
      if ((at(34) && is_ipv4) ||
          (at(42) && is_arp))
        address_ok <= (window[31:0] == our_ip);

      // UDP header and datagram
      if (at(35)) source_port    <= window_next[15:0];
      if (at(37)) begin
        port_request <= (window_next[15:0] == PORT_REQUEST);
        port_event   <= (window_next[15:0] == PORT_EVENT);
      end
      if (at(38)) begin
        ip_last    <= ip_length[11:0] + 12'd17;
        ip_payload <= ip_length - 16'd20;
      end
      ip_covered <= ({1'b0, index} >= ip_last);
      if (at(39)) udp_length     <= window_next[15:0];
      if (at(40)) begin
        ip_length_ok  <= (ip_length >= 16'd40) && (ip_length[15:11] == 5'd0);
        udp_length_ok <= (udp_length >= 16'd20) && (udp_length <= ip_payload);
        request_long  <= (udp_length >= 16'd22);
      end
      if (at(43)) datagram_type  <= window_next[15:0];
      if (at(45)) request_seq    <= window_next[15:0];
      if (at(46)) request_op     <= byte_in;
      if (first_due)  first_word  <= window_next[31:0];
      if (second_due) second_word <= window_next[31:0];

      // The two words' loads are decided a byte ahead, so their thirty-two
      // enables start at a flip-flop. The second word of an event datagram
      // keeps 20 bits; they are cut where the message is formed, since the
      // cut in the load had put the port decode into the word's reset, one
      // LUT level too many for the eth_rx clock (-0.54 ns, forty-fourth run).
      first_due  <= (at(48) && port_event) || (at(50) && port_request);
      second_due <= (at(52) && port_event) || (at(54) && port_request);
    end

    if (state == PREAMBLE) begin
      first_due  <= 1'b0;
      second_due <= 1'b0;
    end

    if (rst) begin
      state     <= IDLE;
      frame_end <= 1'b0;
    end
  end

  // IPv4 header sum, in 16-bit words folded after the header. The header's
  // ten words end at the odd offsets 15 to 33. Each is taken a byte later
  // from the registered window, to keep the input byte out of the adder,
  // and the first is loaded rather than added, so the sum needs no clear at
  // the frame start.
  always_ff @(posedge clk)
    if (state == DATA && sum_valid) begin
      if (at(16))
        checksum <= {4'd0, window[15:0]};
      if ((position & 64'h0000_0005_5554_0000) != 64'd0)
        checksum <= checksum + {4'd0, window[15:0]};
      if (at(35) || at(36))
        checksum <= {4'd0, checksum[15:0]} + {16'd0, checksum[19:16]};
    end

`ifndef SYNTHESIS
  // The sum against one cleared at the frame start, from the shared byte flag
  logic [19:0] checksum_reference;
  logic        receive_checked;
  logic [10:0] index_reference;
  logic        arp_ok_reference, fragment_ok_reference;

  initial receive_checked = 1'b0;

  always @(posedge clk) begin
    if (state == PREAMBLE && byte_valid && byte_in == 8'hD5)
      checksum_reference <= '0;
    if (state == DATA && byte_valid && (position & 64'h0000_0005_5555_0000) != 64'd0)
      checksum_reference <= checksum_reference + {4'd0, window[15:0]};
    if (state == DATA && byte_valid && (at(35) || at(36)))
      checksum_reference <= {4'd0, checksum_reference[15:0]} + {16'd0, checksum_reference[19:16]};
    if (state == PREAMBLE && byte_valid && byte_in == 8'hD5)
      index_reference <= '0;
    else if (state == DATA && byte_valid && ~&index_reference)
      index_reference <= index_reference + 11'd1;
    if (receive_checked && rst === 1'b0 && state == DATA &&
        (index !== index_reference || early !== (index_reference < 11'd64) ||
         (early && position !== 64'd1 << index_reference[5:0])))
      $error("receive: byte counters differ from ones cleared at the frame start");
    if (state == DATA && byte_valid && at(21)) begin
      arp_ok_reference      <= (window_next == {16'd1, ETHERTYPE_IPV4, 8'd6, 8'd4, 16'd1});
      fragment_ok_reference <= (window_next[13:0] == 14'd0);
    end
    if (receive_checked && rst === 1'b0 && frame_end && !early &&
        {arp_ok, fragment_ok} !== {arp_ok_reference, fragment_ok_reference})
      $error("receive: ARP and fragment flags differ from ones compared at byte 21");
    if (rst) receive_checked <= 1'b1;
    if (receive_checked && rst === 1'b0 && state == DATA && position[63:17] != '0 &&
        (sum_valid !== byte_valid || checksum !== checksum_reference))
      $error("receive: IP header sum differs from one cleared at the frame start");
  end

  always @(posedge clk)
    if (!rst && state == DATA && byte_valid &&
        (first_due != ((at(49) && port_event) || (at(51) && port_request)) ||
         second_due != ((at(53) && port_event) || (at(55) && port_request))))
      $error("receive: word loads decided a byte ahead differ from the byte's position");
`endif

  // The verdict takes two cycles after the frame's end. The CRC compare and
  // the whole decision tree are registered first, then only the frame's end
  // and its goodness gate the counter enables and the FIFO write. The fields
  // stay put meanwhile, because the next frame needs a preamble first.
  logic       arp_good, ip_header_good, udp_request, udp_ack, ip_frame;
  logic       commit, request_kind, ack_kind;
  logic       drop_address, drop_type, drop_arp, drop_ip, drop_udp;

  assign arp_good       = arp_ok && address_ok;
  assign ip_header_good = version_ok && fragment_ok && protocol_ok && checksum_ok && address_ok &&
                          ip_length_ok && udp_length_ok && ip_covered;
  assign udp_request    = port_request && datagram_type == TYPE_REQUEST && request_long;
  assign udp_ack        = port_event && datagram_type == TYPE_ACK;
  assign ip_frame       = mac_ok && !is_arp && is_ipv4 && ip_header_good;

  assign drop_address = !mac_ok;
  assign drop_type    = mac_ok && !is_arp && !is_ipv4;
  assign drop_arp     = mac_ok && is_arp && !arp_good;
  assign drop_ip      = mac_ok && !is_arp && is_ipv4 && !ip_header_good;
  assign drop_udp     = ip_frame && !udp_request && !udp_ack;
  assign request_kind = ip_frame && udp_request;
  assign ack_kind     = ip_frame && !udp_request && udp_ack;
  assign commit       = (mac_ok && is_arp && arp_good) || request_kind || ack_kind;

  logic frame_end_late, frame_good;
  logic verdict_commit, verdict_request, verdict_ack;
  logic verdict_address, verdict_type, verdict_arp, verdict_ip, verdict_udp;

  // early is still set after a frame of under 64 bytes
  always_ff @(posedge clk) begin
    frame_end_late  <= frame_end && !rst;
    frame_good      <= crc == CRC_RESIDUE && !error_seen && !early;
    verdict_commit  <= commit;
    verdict_request <= request_kind;
    verdict_ack     <= ack_kind;
    verdict_address <= drop_address;
    verdict_type    <= drop_type;
    verdict_arp     <= drop_arp;
    verdict_ip      <= drop_ip;
    verdict_udp     <= drop_udp;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (receive_checked && rst === 1'b0 && state == DATA && byte_valid && at(7) &&
        mac_ok !== ((window[55:8] == our_mac) || (&window[55:8])))
      $error("receive: destination address compared in two steps differs from the whole compare");

  always @(posedge clk)
    if (receive_checked && rst === 1'b0 && frame_end_late &&
        ({frame_good, verdict_commit, verdict_request, verdict_ack, verdict_address, verdict_type,
          verdict_arp, verdict_ip, verdict_udp} !==
         {crc == CRC_RESIDUE && !error_seen && !early, commit, request_kind, ack_kind, drop_address,
          drop_type, drop_arp, drop_ip, drop_udp}))
      $error("receive: verdict registered at the frame's end differs from the fields a cycle later");
`endif

`ifndef SYNTHESIS
  // The CRC equals the one run on the byte itself, one byte later.
  logic [31:0] direct_crc, direct_crc_late;

  always @(posedge clk) begin
    if (state == PREAMBLE && byte_valid && byte_in == 8'hD5) direct_crc <= '1;
    else if (state == DATA && byte_valid)                    direct_crc <= crc32_byte(direct_crc, byte_in);
    direct_crc_late <= direct_crc;
    if (receive_checked && rst === 1'b0 && crc !== direct_crc_late)
      $error("receive: CRC a byte behind %h differs from the direct CRC %h", crc, direct_crc_late);
  end
`endif

  logic       count_bad, count_address, count_type, count_arp, count_ip, count_udp;
  logic       committed;
  logic [1:0] committed_kind;

  always_ff @(posedge clk) begin
    count_bad      <= frame_end_late && !frame_good;
    count_address  <= frame_end_late && frame_good && verdict_address;
    count_type     <= frame_end_late && frame_good && verdict_type;
    count_arp      <= frame_end_late && frame_good && verdict_arp;
    count_ip       <= frame_end_late && frame_good && verdict_ip;
    count_udp      <= frame_end_late && frame_good && verdict_udp;
    committed      <= frame_end_late && frame_good && verdict_commit;
    committed_kind <= {verdict_ack, verdict_request};  // MSG_ACK, MSG_REQUEST or MSG_ARP
    if (rst) begin
      count_bad     <= 1'b0;
      count_address <= 1'b0;
      count_type    <= 1'b0;
      count_arp     <= 1'b0;
      count_ip      <= 1'b0;
      count_udp     <= 1'b0;
      committed     <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // The second word as the message carries it equals the word cut where it
  // is loaded.
  logic [31:0] direct_second;

  always @(posedge clk) begin
    if (state == DATA && byte_valid && second_due)
      direct_second <= port_event ? {12'd0, window_next[19:0]} : window_next[31:0];
    if (receive_checked && rst === 1'b0 && msg_write && msg.second !== direct_second)
      $error("receive: second word cut at the message differs from the word cut at its load");
  end
`endif

  assign msg = '{kind: committed_kind, mac: source_mac, ip: source_ip, port: source_port,
                 seq: request_seq, op: request_op, first: first_word,
                 second: port_event ? {12'd0, second_word[19:0]} : second_word};

  assign msg_write = committed && !msg_full;

  // counters
  logic [31:0] frames_received;
  logic [15:0] frames_bad, dropped_address, dropped_type, dropped_arp, dropped_ip, dropped_udp;
  logic [15:0] overflows;

  always_ff @(posedge clk) begin
    if (state == PREAMBLE && byte_valid && byte_in == 8'hD5)
      frames_received <= saturating_increment(frames_received);
    if (count_bad)              frames_bad      <= saturating_increment16(frames_bad);
    if (committed && msg_full) overflows       <= saturating_increment16(overflows);
    if (count_address)          dropped_address <= saturating_increment16(dropped_address);
    if (count_type)             dropped_type    <= saturating_increment16(dropped_type);
    if (count_arp)              dropped_arp     <= saturating_increment16(dropped_arp);
    if (count_ip)               dropped_ip      <= saturating_increment16(dropped_ip);
    if (count_udp)              dropped_udp     <= saturating_increment16(dropped_udp);
    if (rst) begin
      frames_received <= '0;
      frames_bad      <= '0;
      dropped_address <= '0;
      dropped_type    <= '0;
      dropped_arp     <= '0;
      dropped_ip      <= '0;
      dropped_udp     <= '0;
      overflows       <= '0;
    end
  end

  // Register port, 0x0780 to 0x0787, all read only. The access is decoded
  // where it arrives from the bridge and answered a cycle later.
  logic        hit, hit_write;
  logic [2:0]  select;
  logic [31:0] value;

  always_ff @(posedge clk) begin
    hit       <= reg_stb && reg_addr[15:3] == 13'h00F0 && !rst;
    hit_write <= reg_we;
    select    <= reg_addr[2:0];
  end

  always_comb begin
    case (select)
      3'd0:    value = frames_received;
      3'd1:    value = {16'd0, frames_bad};
      3'd2:    value = {16'd0, dropped_address};
      3'd3:    value = {16'd0, dropped_type};
      3'd4:    value = {16'd0, dropped_arp};
      3'd5:    value = {16'd0, dropped_ip};
      3'd6:    value = {16'd0, dropped_udp};
      default: value = {16'd0, overflows};
    endcase
  end

  always_ff @(posedge clk) begin
    reg_ack    <= hit;
    reg_status <= hit_write ? 2'd3 : 2'd0;
    reg_rdata  <= hit_write ? 32'd0 : value;
    if (rst) reg_ack <= 1'b0;
  end

  logic unused;
  assign unused = ^reg_wdata;

endmodule
