// Transmit side: arbiter and frame builder, one byte per eth cycle. At each
// frame boundary an ARP reply goes first, then a register reply, then an
// event datagram, and a frame once started always runs to its end. The
// event reader fetches the next datagram's first three words while the
// current frame finishes, so event frames follow each other with the
// minimum gap. Headers come from one shift register loaded at the SFD; the
// IP checksum is summed during the preamble and put in on the way out.
module eth_tx
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] our_mac,
  input  logic [31:0] our_ip,

  // ARP reply
  input  logic        arp_pending,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,
  output logic        arp_taken,

  // register reply and its destination
  input  logic        rp_valid,
  input  logic [9:0]  rp_len,
  output logic [9:0]  rp_addr,
  input  logic [7:0]  rp_byte,
  output logic        rp_done,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,

  // event datagrams and their destination
  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  input  logic        evt_last,
  output logic        evt_ready,
  input  logic        event_dest_ok,
  input  logic [47:0] event_mac,
  input  logic [31:0] event_ip,
  input  logic [15:0] event_port,

  // The pins' registers start idle at configuration, before the first clock
  // edge of the eth reset.
  output logic        tx_en = 1'b0,
  output logic        tx_er = 1'b0,
  output logic [7:0]  tx_data = 8'h00,

  output logic        sent_frame,
  output logic        sent_event,
  output logic        sent_arp,
  output logic        sent_reply,
  output logic        event_error
);

  // ---------------------------------------------------------------- event reader
  typedef enum logic [1:0] {R_HEAD, R_HELD, R_BODY, R_DRAIN} reader_t;

  reader_t     reader;
  logic [1:0]  head_count;
  logic [31:0] head_seq, head_ptr, head_record;
  logic [15:0] body_left, body_words;
  logic        body_done, body_none;
  logic        last_seen;
  logic [31:0] body_word;
  logic        body_full;
  logic        body_short;
  logic        body_take;
  logic        event_start;
  logic        body_refill;
  logic        went_dry;

  // The word buffer is refilled only from empty, never in the cycle of a take,
  // which is fast enough because a word lasts four bytes.
  assign body_refill = (reader == R_BODY) && !body_done && !body_full;

  // evt_ready is evt_valid gated by one register, so the stream's valid
  // meets one gate on its way back. The register holds whether the reader
  // would take a word, judged from the last cycle's state. It is cleared for
  // a cycle after anything that may change that judgement, which only delays
  // a take, by a cycle after each body word and at each change of the
  // reader's state. event_dest_ok only ever rises, so a late view of it
  // also only delays.
  logic may_take, may_take_now, reader_moves;

  assign evt_ready = evt_valid && may_take;

  always_comb begin
    case (reader)
      R_HEAD:  may_take_now = event_dest_ok;
      R_BODY:  may_take_now = body_refill && !last_seen;
      R_DRAIN: may_take_now = 1'b1;
      default: may_take_now = 1'b0;
    endcase
    case (reader)
      R_HEAD:  reader_moves = evt_ready && head_count == 2'd2;
      R_HELD:  reader_moves = event_start;
      R_BODY:  reader_moves = evt_ready || last_seen || body_done;
      default: reader_moves = evt_ready && evt_last;
    endcase
  end

  always_ff @(posedge clk)
    may_take <= !rst && may_take_now && !reader_moves && !body_take && !sent_event;

  always_ff @(posedge clk) begin
    event_error <= 1'b0;

    if (body_take) body_full <= 1'b0;
    if (evt_ready && reader == R_BODY) body_word <= evt_data;

    case (reader)
      R_HEAD:
        if (evt_ready) begin
          head_seq    <= head_ptr;
          head_ptr    <= head_record;
          head_record <= evt_data;
          if (evt_last) begin
            // a datagram shorter than its three leading words
            head_count  <= 2'd0;
            event_error <= 1'b1;
          end else if (head_count == 2'd2) begin
            head_count <= 2'd0;
            reader     <= R_HELD;
          end else begin
            head_count <= head_count + 2'd1;
          end
        end
      R_HELD:
        if (event_start) begin
          reader     <= R_BODY;
          body_left  <= body_words;
          body_done  <= body_none;
          last_seen  <= 1'b0;
          body_short <= 1'b0;
        end
      R_BODY:
        if (body_done) begin
          reader <= last_seen ? R_HEAD : R_DRAIN;
          if (body_short || !last_seen) event_error <= 1'b1;
        end else if (evt_ready || (body_refill && last_seen)) begin
          // The stream ended before the record length: send zeros, marked.
          // Every refill after the first of these is one too, so the word is
          // zeroed where it is taken, as long as body_short is set.
          body_short <= body_short | last_seen;
          body_full  <= 1'b1;
          body_left  <= body_left - 16'd1;
          body_done  <= (body_left == 16'd1);
          last_seen  <= last_seen | evt_last;
        end
      default:
        if (evt_ready && evt_last) reader <= R_HEAD;
    endcase

    // A stall of the stream inside a datagram leaves the reader behind the
    // frame. The frame has gone out marked, so the rest of the datagram is
    // dropped and counted once.
    if (sent_event) body_full <= 1'b0;
    if (sent_event && (reader == R_BODY || went_dry)) begin
      event_error <= 1'b1;
      if (reader == R_BODY) reader <= (last_seen && body_done) ? R_HEAD : R_DRAIN;
    end

    if (rst) begin
      reader      <= R_HEAD;
      head_count  <= 2'd0;
      body_full   <= 1'b0;
      event_error <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- builder
  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP} phase_t;
  localparam logic [1:0] KIND_ARP = 2'd0, KIND_REPLY = 2'd1, KIND_EVENT = 2'd2;

  phase_t      phase;
  logic [1:0]  kind;
  logic        arp_frame;
  logic [5:0]  count;
  logic [10:0] frame_length;
  logic [15:0] payload_left;
  logic [15:0] payload_length;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port, dst_port;
  logic [15:0] ip_id;
  logic [19:0] checksum;
  logic [15:0] addend;
  logic        folding, header_load;
  logic [15:0] ip_total, udp_length;
  logic        payload_ending;
  logic [335:0] header;
  logic [31:0] word;
  logic [95:0] queue;
  logic [1:0]  queue_count;
  logic        queue_has;
  logic        payload_event, payload_reply;
  logic [1:0]  word_byte;
  logic        word_bad;
  logic        reply_sent;
  logic        data_byte;
  logic [31:0] crc;
  logic        byte_en, byte_er;
  logic [7:0]  byte_data;
  logic [7:0]  reply_byte;
  logic        header_first;
  logic        fcs_out;
  logic [1:0]  fcs_index;

  // The next frame is picked one cycle before it starts, from registers, to
  // keep the priority logic off the wide loads of the start cycle. choose is
  // set in the eleventh gap cycle or when idle and starts the frame in the
  // next cycle, after exactly twelve idle bytes.
  logic        choose;
  logic [1:0]  pick_kind;
  logic        want_arp, want_reply, want_event;
  logic [15:0] event_length;

  assign want_arp     = arp_pending;
  assign want_reply   = rp_valid && !reply_sent;
  assign want_event   = (reader == R_HELD) && event_dest_ok;
  logic        pick_now;

  assign pick_now = (phase == IDLE && !choose) || (phase == GAP && count == 6'(GAP_BYTES - 2));

  always_ff @(posedge clk) begin
    choose      <= pick_now && (want_arp || want_reply || want_event);
    arp_taken   <= pick_now && want_arp;
    event_start <= pick_now && want_event && !want_arp && !want_reply;
    pick_kind   <= want_arp ? KIND_ARP : want_reply ? KIND_REPLY : KIND_EVENT;
    // lengths from header 0, ready one cycle after the reader holds it,
    // which is before the earliest start
    event_length <= {head_record[13:0], 2'b00} + 16'd12;
    body_words   <= (head_record[15:0] == 16'd0) ? 16'd0 : head_record[15:0] - 16'd1;
    body_none    <= (head_record[15:0] <= 16'd1);
    if (rst) begin
      choose      <= 1'b0;
      arp_taken   <= 1'b0;
      event_start <= 1'b0;
    end
  end

  assign body_take = payload_event && (word_byte == 2'd3) && !queue_has && !payload_ending;

  // The reply RAM is read without its output register, so its byte goes
  // straight into a flip-flop, and the address runs two bytes ahead of the
  // payload.
  always_ff @(posedge clk) reply_byte <= rp_byte;

  always_ff @(posedge clk) begin
    rp_done    <= 1'b0;
    sent_frame <= 1'b0;
    sent_event <= 1'b0;
    sent_arp   <= 1'b0;
    sent_reply <= 1'b0;
    byte_er      <= 1'b0;
    data_byte  <= 1'b0;
    if (data_byte) crc <= crc32_byte(crc, byte_data);

    // The header register shifts every cycle. In the first header cycle the
    // IP checksum, final by then, is put into bytes 24 and 25.
    header       <= header << 8;
    header_first <= header_load;
    if (header_first && !arp_frame) header[151:136] <= ~checksum[15:0];
    ip_total       <= payload_length + 16'd28;
    udp_length     <= payload_length + 16'd8;
    payload_ending <= (phase == PAYLOAD) ? (payload_left == 16'd2) : (payload_left == 16'd1);
    if (!rp_valid) reply_sent <= 1'b0;

    case (phase)
      PREAMBLE: begin
        byte_en   <= 1'b1;
        byte_data <= (count == 6'd7) ? 8'hD5 : 8'h55;
        count   <= count + 6'd1;
        crc     <= '1;

        // IP checksum: six terms, each chosen a cycle ahead, then two folds
        if (folding) checksum <= {4'd0, checksum[15:0]} + {16'd0, checksum[19:16]};
        else         checksum <= checksum + {4'd0, addend};
        case (count[2:0])
          3'd0:    addend <= our_ip[31:16];
          3'd1:    addend <= our_ip[15:0];
          3'd2:    addend <= ip_total;
          3'd3:    addend <= dst_ip[31:16];
          default: addend <= dst_ip[15:0];
        endcase
        folding     <= (count[2:0] >= 3'd5);
        header_load <= (count[2:0] == 3'd6);

        if (header_load) begin
          if (arp_frame)
            header <= {dst_mac, our_mac, ETHERTYPE_ARP, 16'd1, ETHERTYPE_IPV4, 8'd6, 8'd4, 16'd2,
                       our_mac, our_ip, dst_mac, dst_ip};
          else
            header <= {dst_mac, our_mac, ETHERTYPE_IPV4, 8'h45, 8'h00, ip_total, ip_id, 16'h4000,
                       8'd64, 8'd17, 16'h0000, our_ip, dst_ip, src_port, dst_port,
                       udp_length, 16'h0000};
        end
        if (count == 6'd7) begin
          phase <= HEADER;
          count <= '0;
        end
      end

      HEADER: begin
        data_byte    <= 1'b1;
        frame_length <= frame_length + 11'd1;
        count        <= count + 6'd1;
        byte_data    <= header[335:328];
        if (kind == KIND_REPLY && count >= 6'd40) rp_addr <= rp_addr + 10'd1;
        if (count == 6'd41) begin
          phase         <= (kind == KIND_ARP || payload_length == 16'd0) ? PAD : PAYLOAD;
          payload_event <= (kind == KIND_EVENT);
          payload_reply <= (kind == KIND_REPLY) && payload_length != 16'd0;
        end
      end

      PAYLOAD: begin
        data_byte    <= 1'b1;
        frame_length <= frame_length + 11'd1;
        payload_left <= payload_left - 16'd1;
        byte_data      <= payload_reply ? reply_byte : word[31:24];
        byte_er        <= payload_event && word_bad;
        if (payload_reply) rp_addr <= rp_addr + 10'd1;
        if (payload_ending) begin
          phase         <= (frame_length < 11'(MIN_FRAME - 5)) ? PAD : FCS;
          payload_event <= 1'b0;
          payload_reply <= 1'b0;
        end
      end

      PAD: begin
        data_byte    <= 1'b1;
        frame_length <= frame_length + 11'd1;
        byte_data      <= 8'h00;
        if (frame_length == 11'(MIN_FRAME - 5)) phase <= FCS;
      end

      FCS: begin
        count <= count + 6'd1;
        if (count == 6'd3) begin
          phase      <= GAP;
          count      <= '0;
          sent_frame <= 1'b1;
          sent_arp   <= (kind == KIND_ARP);
          sent_reply <= (kind == KIND_REPLY);
          sent_event <= (kind == KIND_EVENT);
          rp_done    <= (kind == KIND_REPLY);
          if (kind == KIND_REPLY) reply_sent <= 1'b1;
          if (kind != KIND_ARP)   ip_id      <= ip_id + 16'd1;
        end
      end

      GAP: begin
        byte_en <= 1'b0;
        count <= count + 6'd1;
        if (count == 6'(GAP_BYTES - 1)) phase <= IDLE;
      end

      default: byte_en <= 1'b0;
    endcase

    if (phase == HEADER && count == 6'd41) count <= '0;

    // event payload: the type word and the three held words, then the body
    if (payload_event) begin
      word_byte <= word_byte + 2'd1;
      word      <= word << 8;
      if (word_byte == 2'd3) begin
        if (queue_has) begin
          word        <= queue[95:64];
          queue       <= queue << 32;
          queue_count <= queue_count - 2'd1;
          queue_has   <= (queue_count != 2'd1);
        end else begin
          word     <= (body_full && !body_short) ? body_word : 32'd0;
          word_bad <= !body_full || body_short;
          if (body_take && !body_full) went_dry <= 1'b1;
        end
      end
    end

    // frame start
    if (choose) begin
      phase        <= PREAMBLE;
      count        <= '0;
      frame_length <= '0;
      checksum     <= 20'h0C511;
      addend       <= ip_id;
      folding      <= 1'b0;
      header_load  <= 1'b0;
      rp_addr      <= '0;
      word_byte    <= 2'd0;
      word_bad     <= 1'b0;
      went_dry     <= 1'b0;
      kind         <= pick_kind;
      arp_frame    <= (pick_kind == KIND_ARP);
      if (pick_kind == KIND_ARP) begin
        dst_mac        <= arp_mac;
        dst_ip         <= arp_ip;
        payload_length <= 16'd0;
      end else if (pick_kind == KIND_REPLY) begin
        dst_mac        <= reply_mac;
        dst_ip         <= reply_ip;
        src_port       <= PORT_REQUEST;
        dst_port       <= reply_port;
        payload_length <= {6'd0, rp_len};
        payload_left   <= {6'd0, rp_len};
      end else begin
        dst_mac        <= event_mac;
        dst_ip         <= event_ip;
        src_port       <= PORT_EVENT;
        dst_port       <= event_port;
        payload_length <= event_length;
        payload_left   <= event_length;
        word           <= {TYPE_EVENT, 16'd0};
        queue          <= {head_seq, head_ptr, head_record};
        queue_count    <= 2'd3;
        queue_has      <= 1'b1;
      end
    end

    // Output stage. It lags the byte stage by one cycle, so the CRC register
    // already holds the last data byte when the FCS goes out.
    fcs_out   <= (phase == FCS);
    fcs_index <= count[1:0];
    tx_en     <= byte_en;
    tx_er     <= byte_er;
    tx_data   <= fcs_out ? ~crc[8 * fcs_index +: 8] : byte_data;

    if (rst) begin
      tx_en      <= 1'b0;
      tx_er      <= 1'b0;
      fcs_out    <= 1'b0;
      phase      <= IDLE;
      byte_en      <= 1'b0;
      byte_er      <= 1'b0;
      byte_data    <= 8'h00;
      data_byte  <= 1'b0;
      ip_id      <= '0;
      reply_sent <= 1'b0;
      rp_done    <= 1'b0;
      sent_frame <= 1'b0;
      sent_event <= 1'b0;
      sent_arp   <= 1'b0;
      sent_reply <= 1'b0;
      rp_addr       <= '0;
      payload_event <= 1'b0;
      payload_reply <= 1'b0;
    end
  end

endmodule
