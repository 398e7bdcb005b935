// Behavioural stand-in for the board, used to test the testbench's own drivers
// and receiver. It decodes the hit lanes and checks them, turns every track into
// a timed-out primitive 32 crossings after its arrival, and counts crossings from
// the timing line's markers. A hit lane error produces a bogus primitive.
`timescale 1ps/1ps
module trg_top (
  input  logic        bx_clk,
  input  logic        ttc_data,
  input  logic        hitl_clk,
  input  logic [7:0]  hitl_data,
  input  logic        hitr_clk,
  input  logic [7:0]  hitr_data,
  input  logic        trk_clk,
  input  logic [2:0]  trk_data,
  output logic [4:0]  out_data,
  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  input  logic        eth_clk25,
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  input  logic        eth_rxc,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,
  input  logic        eth_int_n
);
  import tb_pkg::*;

  localparam real FRAME_DELAY_PS = 4000.0;

  // idle levels of the unbuilt interfaces
  assign sram_clk = bx_clk;
  assign sram_addr = '0;
  assign sram_we_n = 1'b1;
  assign sram_adv_ld = 1'b0;
  assign sram_bw_n = '1;
  assign eth_txc = eth_clk25;
  assign eth_tx_ctl = 1'b0;
  assign eth_mdc = 1'b0;
  assign eth_rst_n = 1'b1;

  // crossing count and timing line
  longint      crossing_index = -1;
  logic [11:0] bx_now = '0;
  logic [3:0]  nibble;
  logic [3:0]  message [5];
  int          message_length = 0;
  int          markers = 0;
  int          bad_messages = 0;

  always @(posedge bx_clk) begin
    crossing_index++;
    bx_now++;
    for (int b = 3; b >= 0; b--) begin
      #(b == 3 ? CROSSING_PS / 8.0 : CROSSING_PS / 4.0);
      nibble[b] = ttc_data;
    end
    if (message_length > 0 || nibble == 4'hC || nibble == 4'hA) begin
      message[message_length] = nibble;
      message_length++;
    end
    if (message_length == 5) begin
      message_length = 0;
      if (crc4_message({message[0], message[1], message[2], message[3]}) != message[4]) bad_messages++;
      else if (message[0] == 4'hC) begin
        bx_now = {message[1], message[2], message[3]} + 12'd4;
        markers++;
      end
    end
  end

  // track link: sync header alignment, then one job per data slot
  logic [39:0] track_bits [3];
  longint      track_bit_count = 0;
  int          track_align = -1;
  int          track_candidates = 0;
  longint      track_candidate_bit = -100;
  int          tracks_seen = 0;
  int          track_errors = 0;
  logic [59:0] slot_frame [64];
  longint      slot_due [64];

  function automatic bit good_word(input logic [39:0] word);
    return (word[39:38] == 2'b10 || word[39:38] == 2'b01) && word[5:0] == crc6_word(word[39:6]);
  endfunction

  always @(trk_clk) begin
    logic [95:0] track;
    longint due;
    for (int lane = 0; lane < 3; lane++) track_bits[lane] = {track_bits[lane][38:0], trk_data[lane]};
    track_bit_count++;
    if (track_align < 0) begin
      if (good_word(track_bits[0]) && track_bits[0][39:38] == 2'b01 && track_bits[0][37:26] == 12'hB5C) begin
        track_candidates = (track_bit_count == track_candidate_bit + 40) ? track_candidates + 1 : 1;
        track_candidate_bit = track_bit_count;
      end
      if (track_candidates == 3) track_align = int'(track_bit_count % 40);
    end else if (track_bit_count % 40 == track_align) begin
      if (!good_word(track_bits[0]) || !good_word(track_bits[1]) || !good_word(track_bits[2]))
        track_errors++;
      else if (track_bits[0][39:38] == 2'b10) begin
        track = {track_bits[0][37:6], track_bits[1][37:6], track_bits[2][37:6]};
        due = crossing_index + 32;
        slot_frame[due % 64] = timed_out_frame(track[95:84], track[83:76]);
        slot_due[due % 64] = due;
        tracks_seen++;
      end
    end
  end

  // hit lanes: comma alignment, 8b/10b and idle CRC
  logic [9:0]  hit_bits [16];
  logic [31:0] hit_word [16];
  logic        hit_rd [16];
  logic        hit_idle [16];
  int          hit_phase [16];
  int          hit_count [16];
  int          hit_symbol [16];
  int          hit_words [16];
  int          hit_errors [16];
  int          hit_error_total = 0;

  task automatic hit_sample(input int lane, input logic value);
    logic [9:0] decoded;
    logic [7:0] crc;
    logic rd;
    hit_bits[lane] = {hit_bits[lane][8:0], value};
    hit_count[lane]++;
    if (hit_phase[lane] < 0) begin
      if (hit_bits[lane] == 10'b0011111010 || hit_bits[lane] == 10'b1100000101) begin
        hit_phase[lane] = hit_count[lane] % 10;
        hit_rd[lane] = !hit_bits[lane][9];
        hit_word[lane] = {8'hBC, 24'h0};
        hit_idle[lane] = 1;
        hit_symbol[lane] = 1;
      end
      return;
    end
    if (hit_count[lane] % 10 != hit_phase[lane]) return;
    {rd, decoded} = decode_8b10b(hit_bits[lane], hit_rd[lane]);
    hit_rd[lane] = rd;
    if (decoded[9] || (decoded[8] && hit_symbol[lane] != 0)) begin
      hit_errors[lane]++;
      $display("standin: %0t hit lane %0d code error %b", $time, lane, hit_bits[lane]);
      return;
    end
    if (hit_symbol[lane] == 0) hit_idle[lane] = decoded[8] && decoded[7:0] == 8'hBC;
    hit_word[lane] = {hit_word[lane][23:0], decoded[7:0]};
    hit_symbol[lane] = (hit_symbol[lane] + 1) % 4;
    if (hit_symbol[lane] != 0) return;
    hit_words[lane]++;
    if (hit_idle[lane]) begin
      crc = 8'h00;
      for (int i = 23; i >= 8; i--) crc = crc8_step(crc, hit_word[lane][i]);
      if (crc != hit_word[lane][7:0]) begin
        hit_errors[lane]++;
        $display("standin: %0t hit lane %0d idle CRC error %h", $time, lane, hit_word[lane]);
      end
    end
  endtask

  initial
    for (int lane = 0; lane < 16; lane++) begin
      hit_phase[lane] = -1;
      hit_count[lane] = 0;
      hit_words[lane] = 0;
      hit_errors[lane] = 0;
    end

  // a forwarded clock that stopped for more than two bits restarts the side's alignment
  real hit_edge [2] = '{0.0, 0.0};
  int  clock_stops [2] = '{0, 0};

  task automatic hit_edge_seen(input int side);
    if ($realtime - hit_edge[side] > 2.0 * BIT_PS && hit_edge[side] > 0.0) begin
      clock_stops[side]++;
      for (int lane = 8 * side; lane < 8 * side + 8; lane++) hit_phase[lane] = -1;
    end
    hit_edge[side] = $realtime;
  endtask

  always @(hitl_clk) begin
    hit_edge_seen(0);
    for (int lane = 0; lane < 8; lane++) hit_sample(lane, hitl_data[lane]);
  end

  always @(hitr_clk) begin
    hit_edge_seen(1);
    for (int lane = 0; lane < 8; lane++) hit_sample(8 + lane, hitr_data[lane]);
  end

  // Output link: one frame per crossing at a fixed delay. The plusarg
  // +fault=<name> plants one error from frame 300 on, for the checker's own test.
  typedef enum int {NONE, CRC, SHIFT, IDLE, EXTRA, LATE, DROP, RESULT, SRAM, UNKNOWN} fault_t;
  fault_t fault = NONE;

  initial begin
    string name;
    if ($value$plusargs("fault=%s", name)) begin
      if (name == "crc") fault = CRC;
      else if (name == "shift") fault = SHIFT;
      else if (name == "idle") fault = IDLE;
      else if (name == "extra") fault = EXTRA;
      else if (name == "late") fault = LATE;
      else if (name == "drop") fault = DROP;
      else if (name == "result") fault = RESULT;
      else if (name == "sram") fault = SRAM;
      else if (name == "unknown") fault = UNKNOWN;
      else $fatal(1, "standin: unknown fault %s", name);
    end
  end

  assign sram_ce_n = !(fault == SRAM && bx_now == 12'd300);
  assign eth_txd = (fault == UNKNOWN && bx_now == 12'd300) ? 4'bxxxx : 4'h0;

  initial begin
    longint bit_index;
    longint frame_index;
    logic [59:0] frame;
    int errors_reported;
    real delay;
    bit planted;
    bit_index = 0;
    errors_reported = 0;
    delay = FRAME_DELAY_PS;
    planted = 0;
    out_data = '0;
    forever begin
      #(delay + real'(bit_index) * BIT_PS - $realtime);
      if (bit_index % 12 == 0) begin
        frame_index = bit_index / 12;
        hit_error_total = 0;
        for (int lane = 0; lane < 16; lane++) hit_error_total += hit_errors[lane];
        if (hit_error_total > errors_reported) begin
          frame = timed_out_frame(12'hFFF, 8'hFF);
          errors_reported = hit_error_total;
        end else if (slot_due[frame_index % 64] == frame_index) begin
          frame = slot_frame[frame_index % 64];
          slot_due[frame_index % 64] = -1;
          if (frame_index >= preroll + 300 && !planted) begin
            planted = 1;
            case (fault)
              LATE: begin
                slot_frame[(frame_index + 1) % 64] = frame;
                slot_due[(frame_index + 1) % 64] = frame_index + 1;
                frame = with_crc({4'h5, bx_now, 44'h0});
              end
              DROP: frame = with_crc({4'h5, bx_now, 44'h0});
              RESULT: frame = with_crc(frame ^ (60'h1 << 20));
              default: planted = 0;
            endcase
          end
        end else
          frame = with_crc({4'h5, bx_now, 44'h0});
        if (frame_index >= preroll + 300 && !planted) begin
          planted = 1;
          case (fault)
            CRC: frame[0] = !frame[0];
            SHIFT: delay = delay + BIT_PS;
            IDLE: bx_now = bx_now + 12'd1;
            EXTRA: frame = timed_out_frame(12'h123, 8'h45);
            default: planted = 0;
          endcase
        end
      end
      for (int lane = 0; lane < 5; lane++) out_data[lane] = frame[59 - 12*lane - int'(bit_index % 12)];
      bit_index++;
    end
  end

  initial for (int i = 0; i < 64; i++) slot_due[i] = -1;

  final begin
    $display("standin: markers=%0d bad_messages=%0d tracks=%0d track_errors=%0d clock_stops=%0d,%0d", markers,
             bad_messages, tracks_seen, track_errors, clock_stops[0], clock_stops[1]);
    for (int lane = 0; lane < 16; lane++)
      $display("standin: hit lane %0d words=%0d errors=%0d", lane, hit_words[lane], hit_errors[lane]);
  end
endmodule
