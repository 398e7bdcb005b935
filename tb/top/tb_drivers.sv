// Serial link drivers: hit lanes of one side and the track link
`timescale 1ps/1ps

module tb_hit_side #(parameter int SIDE = 0) (
  output logic       clk,
  output logic [7:0] data
);
  import tb_pkg::*;

  // encoded words of all lanes, lane by lane
  logic [39:0] line_words [$];
  int          lane_base [8];
  int          lane_words [8];

  function automatic bit dead(input longint word);
    for (int i = 0; i < dead_side.size(); i++)
      if (dead_side[i] == SIDE && word >= dead_from[i] && word < dead_to[i]) return 1;
    return 0;
  endfunction

  task automatic load_lanes();
    string path, line, kmask_text, word_text;
    int fd, kmask;
    logic [31:0] word;
    logic [10:0] code;
    logic rd;
    logic [39:0] encoded;
    bit found;
    for (int lane = 0; lane < 8; lane++) begin
      path = $sformatf("%s/lane_%02d.txt", case_dir, SIDE * 8 + lane);
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "FAIL %s cannot open %s", case_name, path);
      rd = 1'b0;
      lane_base[lane] = line_words.size();
      forever begin
        read_line(fd, line, found);
        if (!found) break;
        if ($sscanf(line, "%s %s", kmask_text, word_text) != 2 || !hex_digits(kmask_text, 1) ||
            !hex_digits(word_text, 8))
          $fatal(1, "FAIL %s unparsed line '%s' in %s", case_name, line, path);
        void'($sscanf(line, "%h %h", kmask, word));
        for (int s = 0; s < 4; s++) begin
          if (kmask[3 - s] && !valid_k(word[31 - 8*s -: 8]))
            $fatal(1, "FAIL %s no K character %h in %s", case_name, word[31 - 8*s -: 8], path);
          code = encode_8b10b(word[31 - 8*s -: 8], kmask[3 - s], rd);
          rd = code[10];
          encoded[39 - 10*s -: 10] = code[9:0];
        end
        line_words.push_back(encoded);
      end
      $fclose(fd);
      lane_words[lane] = line_words.size() - lane_base[lane];
      if (lane_words[lane] == 0) $fatal(1, "FAIL %s empty %s", case_name, path);
    end
  endtask

  // Each bit is driven at its start and the forwarded clock toggles at its
  // centre, rising in even bits, so every symbol's bit a sits on a rising edge.
  initial begin
    real phase, ppm, end_ps, t;
    longint n, word;
    int position, index;
    logic [39:0] current;
    clk = 1'b0;
    data = '0;
    load_case();
    load_lanes();
    phase = hit_phase_ps[SIDE];
    ppm = drift_ppm[SIDE];
    end_ps = real'(crossings + drain_crossings) * CROSSING_PS;
    n = -longint'($ceil((phase + time_zero_ps) / BIT_PS)) - 2;
    while (line_time(phase, ppm, n) < end_ps) begin
      word = (n >= 0) ? n / 40 : -((-n + 39) / 40);
      position = int'(n - word * 40);

      t = line_time(phase, ppm, n);
      if (t >= -time_zero_ps) begin
        #(t + time_zero_ps - $realtime);
        for (int lane = 0; lane < 8; lane++) begin
          current = 40'h0;
          if (word >= 0 && word < lane_words[lane] && !dead(word) && !clock_held(SIDE, $realtime)) begin
            index = lane_base[lane] + int'(word);
            current = line_words[index];
          end
          data[lane] <= current[39 - position];
        end
      end

      t = t + 0.5 * (line_time(phase, ppm, n + 1) - t);
      if (t >= -time_zero_ps) begin
        #(t + time_zero_ps - $realtime);
        clk <= (dead(word) || clock_held(SIDE, $realtime)) ? 1'b0 : (n % 2 == 0);
      end
      n++;
    end
  end
endmodule

module tb_track_link (
  output logic       clk,
  output logic [2:0] data
);
  import tb_pkg::*;

  logic [95:0] track_payload [];
  bit          track_valid [];
  int          file_slots [$];
  logic [95:0] file_payloads [$];

  task automatic load_tracks();
    string path, line, payload;
    int fd, slot;
    logic [95:0] track;
    int last_slot;
    bit found;
    path = {case_dir, "/tracks.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL %s cannot open %s", case_name, path);
    last_slot = 0;
    forever begin
      read_line(fd, line, found);
      if (!found) break;
      if ($sscanf(line, "%d %s", slot, payload) != 2 || !hex_digits(payload, 24) || slot < 0)
        $fatal(1, "FAIL %s unparsed line '%s' in %s", case_name, line, path);
      void'($sscanf(payload, "%h", track));
      file_slots.push_back(slot);
      file_payloads.push_back(track);
      if (slot > last_slot) last_slot = slot;
    end
    $fclose(fd);
    track_payload = new[last_slot + 1];
    track_valid = new[last_slot + 1];
    for (int i = 0; i <= last_slot; i++) track_valid[i] = 0;
    for (int i = 0; i < file_slots.size(); i++) begin
      slot = file_slots[i];
      if (track_valid[slot]) $fatal(1, "FAIL %s slot %0d twice in %s", case_name, slot, path);
      track_valid[slot] = 1;
      track_payload[slot] = file_payloads[i];
    end
  endtask

  // a dead interval of the track link (side 2) counts in slots
  function automatic bit dead(input longint slot);
    for (int i = 0; i < dead_side.size(); i++)
      if (dead_side[i] == 2 && slot >= dead_from[i] && slot < dead_to[i]) return 1;
    return 0;
  endfunction

  function automatic logic [39:0] lane_word(input longint slot, input int lane);
    logic [95:0] track;
    if (slot >= 0 && slot < track_valid.size() && track_valid[slot]) begin
      track = track_payload[slot];
      return track_lane_word(1, track[95 - 32*lane -: 32]);
    end
    return track_lane_word(0, {12'hB5C, 4'(lane), 16'(slot)});
  endfunction

  initial begin
    real phase, ppm, end_ps, t;
    longint n, slot, loaded_slot;
    int position;
    logic [39:0] words [3];
    clk = 1'b0;
    data = '0;
    load_case();
    load_tracks();
    phase = track_phase_ps;
    ppm = drift_ppm[2];
    end_ps = real'(crossings + drain_crossings) * CROSSING_PS;
    n = -longint'($ceil((phase + time_zero_ps) / BIT_PS)) - 2;
    loaded_slot = -(1 << 40);
    while (line_time(phase, ppm, n) < end_ps) begin
      slot = (n >= 0) ? n / 40 : -((-n + 39) / 40);
      position = int'(n - slot * 40);
      if (slot != loaded_slot) begin
        for (int lane = 0; lane < 3; lane++) words[lane] = lane_word(slot, lane);
        loaded_slot = slot;
      end

      t = line_time(phase, ppm, n);
      if (t >= -time_zero_ps) begin
        #(t + time_zero_ps - $realtime);
        for (int lane = 0; lane < 3; lane++)
          data[lane] <= (dead(slot) || clock_held(2, $realtime)) ? 1'b0 : words[lane][39 - position];
      end

      t = t + 0.5 * (line_time(phase, ppm, n + 1) - t);
      if (t >= -time_zero_ps) begin
        #(t + time_zero_ps - $realtime);
        clk <= (dead(slot) || clock_held(2, $realtime)) ? 1'b0 : (n % 2 == 0);
      end
      n++;
    end
  end
endmodule
