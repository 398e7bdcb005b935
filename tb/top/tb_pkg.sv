// Line codes, check sums and case loading of the top-level testbench
`timescale 1ps/1ps
package tb_pkg;

  localparam real CROSSING_PS = 25000.0;
  localparam real BIT_PS      = 25000.0 / 12.0;

  // case parameters
  string case_dir;
  string case_name;
  int    first_crossing;
  int    crossings;
  int    drain_crossings = 8;
  real   hit_phase_ps[2];
  real   track_phase_ps;
  real   drift_ppm[3];
  int    first_marker = -1;
  int    dead_side[$];
  int    dead_from[$];
  int    dead_to[$];
  int    timing_offset[$];
  logic [3:0] timing_nibble[$];
  bit    loaded = 0;
  bit    cut_short = 0;

  // Case time zero sits preroll crossings after the start of the simulation,
  // with the crossing clock and idle links running before it.
  int    preroll = 0;
  real   time_zero_ps = 0.0;

  // failures seen by any checker
  string first_failure = "";
  int    failure_count = 0;

  // An out domain reset cuts the frame in flight and holds the lanes low, so
  // bad frames are no failure until this time. The host sets it when it asks
  // for the reset.
  real   out_quiet_until_ps = -1.0;

  function automatic void note_fail(input string reason);
    if (failure_count == 0) first_failure = reason;
    failure_count++;
    if (failure_count <= 1000) $display("tb: %0t ps: %s", $time, reason);
  endfunction

  // 8b/10b code groups have bit a (sent first) in bit 9, and rd 1 is positive
  // running disparity. These are the 5b/6b codes for negative disparity.
  function automatic logic [5:0] code_6b(input logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [10:0] encode_8b10b(input logic [7:0] value, input logic k, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    int ones;
    x = value[4:0];
    y = value[7:5];

    // 5b/6b, the positive-disparity code is the complement unless balanced
    six = (k && x == 5'd28) ? 6'b001111 : code_6b(x);
    if (rd && ($countones(six) != 3 || six == 6'b111000)) six = ~six;
    ones = $countones(six);
    if (ones > 3) rd = 1'b1;
    else if (ones < 3) rd = 1'b0;

    // 3b/4b with the alternate D.x.7 where a run of five would form
    if (k) begin
      case (y)
        3'd0: four = 4'b1011;
        3'd1: four = 4'b0110;
        3'd2: four = 4'b1010;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b0101;
        3'd6: four = 4'b1001;
        default: four = 4'b0111;
      endcase
      if (rd) four = ~four;
    end else begin
      case (y)
        3'd0: four = 4'b1011;
        3'd1: four = 4'b1001;
        3'd2: four = 4'b0101;
        3'd3: four = 4'b1100;
        3'd4: four = 4'b1101;
        3'd5: four = 4'b1010;
        3'd6: four = 4'b0110;
        default: begin
          if ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)))
            four = 4'b0111;
          else
            four = 4'b1110;
        end
      endcase
      if (rd && ($countones(four) != 2 || four == 4'b1100)) four = ~four;
    end
    ones = $countones(four);
    if (ones > 2) rd = 1'b1;
    else if (ones < 2) rd = 1'b0;
    return {rd, six, four};
  endfunction

  function automatic bit valid_k(input logic [7:0] value);
    return value[4:0] == 5'd28 || (value[7:5] == 3'd7 &&
           (value[4:0] == 5'd23 || value[4:0] == 5'd27 || value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  // decode table, index {rd, code}: {valid, k, value}
  logic [9:0] decode_table [2048];
  bit decode_ready = 0;

  function automatic void build_decode_table();
    logic [10:0] code;
    for (int i = 0; i < 2048; i++) decode_table[i] = '0;
    for (int rd = 0; rd < 2; rd++)
      for (int k = 0; k < 2; k++)
        for (int v = 0; v < 256; v++) begin
          if (k == 1 && !valid_k(8'(v))) continue;
          code = encode_8b10b(8'(v), 1'(k), 1'(rd));
          decode_table[{1'(rd), code[9:0]}] = {1'b1, 1'(k), 8'(v)};
        end
    decode_ready = 1;
  endfunction

  // returns {rd after the group, error, k, value}
  function automatic logic [10:0] decode_8b10b(input logic [9:0] code, input logic rd);
    logic [9:0] entry;
    logic rd_out;
    if (!decode_ready) build_decode_table();
    entry = decode_table[{rd, code}];
    rd_out = rd;
    if ($countones(code[9:4]) > 3) rd_out = 1'b1;
    else if ($countones(code[9:4]) < 3) rd_out = 1'b0;
    if ($countones(code[3:0]) > 2) rd_out = 1'b1;
    else if ($countones(code[3:0]) < 2) rd_out = 1'b0;
    if (!entry[9]) return {rd_out, 1'b1, 9'h0};
    return {rd_out, 1'b0, entry[8:0]};
  endfunction

  // check sums, most significant bit first
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic bit_in);
    return {crc[6:0], 1'b0} ^ ((crc[7] ^ bit_in) ? 8'h07 : 8'h00);
  endfunction

  function automatic logic [7:0] crc8_frame(input logic [59:0] frame);
    logic [7:0] crc = 8'h00;
    for (int i = 59; i >= 8; i--) crc = crc8_step(crc, frame[i]);
    return crc;
  endfunction

  function automatic logic [5:0] crc6_word(input logic [33:0] bits);
    logic [5:0] crc = 6'h00;
    for (int i = 33; i >= 0; i--)
      crc = {crc[4:0], 1'b0} ^ ((crc[5] ^ bits[i]) ? 6'h03 : 6'h00);
    return crc;
  endfunction

  function automatic logic [3:0] crc4_message(input logic [15:0] bits);
    logic [3:0] crc = 4'h0;
    for (int i = 15; i >= 0; i--)
      crc = {crc[2:0], 1'b0} ^ ((crc[3] ^ bits[i]) ? 4'h3 : 4'h0);
    return crc;
  endfunction

  function automatic logic [39:0] track_lane_word(input bit data, input logic [31:0] payload);
    logic [33:0] head;
    head = {data ? 2'b10 : 2'b01, payload};
    return {head, crc6_word(head)};
  endfunction

  function automatic logic [59:0] with_crc(input logic [59:0] frame);
    return {frame[59:8], crc8_frame(frame)};
  endfunction

  function automatic logic [59:0] timed_out_frame(input logic [11:0] bx, input logic [7:0] id);
    return with_crc({4'hA, bx, id, 4'h0, 4'h0, 12'h0, 1'b0, 1'b1, 1'b0, 1'b0, 4'h0, 8'h00});
  endfunction

  // Ethernet FCS: CRC-32 of IEEE 802.3, bits taken least significant first.
  // Start from all ones, complement at the end, and send the low byte first.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = (crc >> 1) ^ (((crc[0] ^ value[i]) != 1'b0) ? 32'hEDB88320 : 32'h0);
    return crc;
  endfunction

  // record trailer CRC-16 (0x1021, initial 0xFFFF), most significant bit first
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    for (int i = 7; i >= 0; i--)
      crc = {crc[14:0], 1'b0} ^ ((crc[15] ^ value[i]) ? 16'h1021 : 16'h0);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [31:0] word);
    for (int i = 3; i >= 0; i--) crc = crc16_byte(crc, word[8*i +: 8]);
    return crc;
  endfunction

  // even parity of each byte in bits 35:32 of an SRAM word
  function automatic logic [35:0] with_parity(input logic [31:0] word);
    return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0], word};
  endfunction

  // Frames between the PHY model and the host, Ethernet header to FCS. Bytes
  // of all frames go in one queue and their lengths in another.
  logic [7:0] to_host_bytes [$];
  int         to_host_lengths [$];
  logic [7:0] to_board_bytes [$];
  int         to_board_lengths [$];

  // A host request can stop a forwarded clock (left, right, track) a set
  // time after its frame has passed the RGMII pins. Each frame to the board
  // has an entry here, side -1 where it stops nothing.
  int         to_board_stop_side [$];
  real        to_board_stop_delay_ps [$];

  // Forwarded clocks held low with their data from stop to start, in
  // simulation time
  real        clock_stop_ps [3] = '{1.0e30, 1.0e30, 1.0e30};
  real        clock_start_ps [3] = '{1.0e30, 1.0e30, 1.0e30};

  function automatic bit clock_held(input int side, input real at_ps);
    return at_ps >= clock_stop_ps[side] && at_ps < clock_start_ps[side];
  endfunction

  // Ethernet clock offset and whether the case has a host script
  real eth_ppm = 0.0;
  bit  host_present = 0;

  // time of a serial bit with the link's phase and drift, in ps
  function automatic real line_time(input real phase_ps, input real ppm, input longint bit_index);
    return phase_ps + real'(bit_index) * BIT_PS * (1.0 + ppm * 1.0e-6);
  endfunction

  // exactly the given number of hex digits, no x or z
  function automatic bit hex_digits(input string text, input int count);
    if (text.len() != count) return 0;
    for (int i = 0; i < text.len(); i++)
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        return 0;
    return 1;
  endfunction

  // text files: next line that is neither blank nor a comment
  task automatic read_line(input int fd, output string line, output bit found);
    found = 0;
    while (!found && !$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) continue;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r" ||
                                line[line.len()-1] == " "))
        line = line.substr(0, line.len() - 2);
      while (line.len() > 0 && (line[0] == " " || line[0] == "\t")) line = line.substr(1, line.len() - 1);
      if (line.len() > 0 && line[0] != "#") found = 1;
    end
  endtask

  // next field of a line, empty at its end
  task automatic next_token(input string line, inout int position, output string token);
    token = "";
    while (position < line.len() && (line[position] == " " || line[position] == "\t")) position++;
    while (position < line.len() && line[position] != " " && line[position] != "\t") begin
      token = {token, line.substr(position, position)};
      position++;
    end
  endtask

  // case.cfg is written by the case runner from case.json
  task automatic load_case();
    string cfg_path, line, key;
    int fd, a, b, c;
    real ra, rb, rc;
    bit found;
    if (loaded) return;
    loaded = 1;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "FAIL unknown missing +case=<folder>");
    if (!$value$plusargs("cfg=%s", cfg_path)) cfg_path = {case_dir, "/case.cfg"};
    void'($value$plusargs("drain=%d", drain_crossings));
    void'($value$plusargs("preroll=%d", preroll));
    time_zero_ps = real'(preroll) * CROSSING_PS;
    fd = $fopen(cfg_path, "r");
    if (fd == 0) $fatal(1, "FAIL unknown cannot open %s", cfg_path);
    forever begin
      read_line(fd, line, found);
      if (!found) break;
      void'($sscanf(line, "%s", key));
      if (key == "name") void'($sscanf(line, "%s %s", key, case_name));
      else if (key == "first_crossing") void'($sscanf(line, "%s %d", key, first_crossing));
      else if (key == "crossings") void'($sscanf(line, "%s %d", key, crossings));
      else if (key == "first_marker") void'($sscanf(line, "%s %d", key, first_marker));
      else if (key == "hit_phase_ns") begin
        void'($sscanf(line, "%s %f %f", key, ra, rb));
        hit_phase_ps[0] = ra * 1000.0;
        hit_phase_ps[1] = rb * 1000.0;
      end else if (key == "track_phase_ns") begin
        void'($sscanf(line, "%s %f", key, ra));
        track_phase_ps = ra * 1000.0;
      end else if (key == "drift_ppm") begin
        void'($sscanf(line, "%s %f %f %f", key, ra, rb, rc));
        drift_ppm[0] = ra;
        drift_ppm[1] = rb;
        drift_ppm[2] = rc;
      end else if (key == "eth_ppm") begin
        void'($sscanf(line, "%s %f", key, ra));
        eth_ppm = ra;
      end else if (key == "dead") begin
        void'($sscanf(line, "%s %d %d %d", key, a, b, c));
        dead_side.push_back(a);
        dead_from.push_back(b);
        dead_to.push_back(c);
      end else if (key == "timing") begin
        void'($sscanf(line, "%s %d %h", key, a, b));
        timing_offset.push_back(a);
        timing_nibble.push_back(4'(b));
      end else
        $fatal(1, "FAIL %s unknown key '%s' in %s", case_name, key, cfg_path);
    end
    $fclose(fd);
    if ($value$plusargs("eth_ppm=%f", ra)) eth_ppm = ra;
    fd = $fopen({case_dir, "/host.txt"}, "r");
    if (fd != 0) begin
      host_present = 1;
      $fclose(fd);
    end
    if (crossings <= 0) $fatal(1, "FAIL %s no crossings in %s", case_name, cfg_path);

    // a short run stops early and checks only the primitives due before its end
    if ($value$plusargs("stop_after=%d", a) && a < crossings) begin
      crossings = a;
      drain_crossings = 0;
      cut_short = 1;
    end
  endtask

endpackage
