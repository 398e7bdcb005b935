// RGMII PHY model at the board's Ethernet pins, with frame checks
`timescale 1ps/1ps
module tb_rgmii_phy (
  output logic       eth_clk25,
  output logic       eth_rxc,
  output logic [3:0] eth_rxd,
  output logic       eth_rx_ctl,
  input  logic       eth_txc,
  input  logic [3:0] eth_txd,
  input  logic       eth_tx_ctl,
  input  logic       eth_rst_n
);
  import tb_pkg::*;

  // The PHY adds the RGMII clock delays itself (assumption A9). Its receive
  // data changes on the edges of its own clock and eth_rxc leaves 2 ns later,
  // and it samples the transmit pins 2 ns after each edge of eth_txc.
  localparam real CLOCK_DELAY_PS = 2000.0;
  localparam real SETUP_PS = 1000.0;
  localparam real HOLD_PS = 800.0;
  localparam int  PREAMBLE = 7;
  localparam int  MIN_GAP = 12;
  localparam int  MIN_FRAME = 64;
  localparam int  MAX_FRAME = 1518;

  // figures
  int frames_in = 0;
  int frames_out = 0;
  int bad_frames = 0;
  int timing_violations = 0;
  int frames_in_reset = 0;
  int gap_min = 1 << 30;

  real half_period_ps;

  // reference clock
  initial begin
    longint edges;
    edges = 0;
    eth_clk25 = 1'b0;
    load_case();
    forever begin
      edges++;
      #(real'(edges) * 20000.0 / (1.0 + eth_ppm * 1.0e-6) - $realtime);
      eth_clk25 = ~eth_clk25;
    end
  end

  // Receive side (towards the board): one byte a cycle, low nibble and RX_DV
  // for the rising edge, high nibble and RX_DV xor RX_ER for the falling one.
  // Between frames RXD carries the in-band status: link up, 1000 Mb/s, full
  // duplex.
  logic [7:0] wire_bytes [$];
  int         gap = MIN_GAP;
  int         extra_gap = 0;
  int         wire_stop_side = -1;
  real        wire_stop_delay_ps;

  task automatic next_byte(output logic [7:0] value, output logic valid);
    int length;
    if (wire_bytes.size() == 0 && gap >= MIN_GAP + extra_gap && to_board_lengths.size() > 0) begin
      length = to_board_lengths.pop_front();
      wire_stop_side = to_board_stop_side.pop_front();
      wire_stop_delay_ps = to_board_stop_delay_ps.pop_front();
      for (int i = 0; i < PREAMBLE; i++) wire_bytes.push_back(8'h55);
      wire_bytes.push_back(8'hD5);
      for (int i = 0; i < length; i++) wire_bytes.push_back(to_board_bytes.pop_front());
      frames_out++;
      if (eth_rst_n !== 1'b1) frames_in_reset++;
      extra_gap = $urandom_range(0, 8);
    end
    if (wire_bytes.size() > 0) begin
      value = wire_bytes.pop_front();
      valid = 1'b1;
      gap = 0;

      // frame end at the pins, where this byte's cycle ends
      if (wire_bytes.size() == 0 && wire_stop_side >= 0) begin
        clock_stop_ps[wire_stop_side] = $realtime + 2.0 * half_period_ps + wire_stop_delay_ps;
        clock_start_ps[wire_stop_side] = 1.0e30;
        wire_stop_side = -1;
      end
    end else begin
      value = 8'hDD;
      valid = 1'b0;
      gap++;
    end
  endtask

  initial begin
    real period, start;
    longint cycle;
    logic [7:0] value;
    logic valid;
    eth_rxc = 1'b0;
    eth_rxd = 4'hD;
    eth_rx_ctl = 1'b0;
    load_case();
    period = 8000.0 / (1.0 + eth_ppm * 1.0e-6);
    half_period_ps = period / 2.0;
    cycle = 0;
    forever begin
      cycle++;
      start = real'(cycle) * period;
      #(start - $realtime);
      next_byte(value, valid);
      eth_rxd = value[3:0];
      eth_rx_ctl = valid;
      #(start + CLOCK_DELAY_PS - $realtime);
      eth_rxc = 1'b1;
      #(start + period / 2.0 - $realtime);
      eth_rxd = value[7:4];
      eth_rx_ctl = valid;
      #(start + period / 2.0 + CLOCK_DELAY_PS - $realtime);
      eth_rxc = 1'b0;
    end
  end

  // Transmit side (from the board). A pin change closer than the setup or
  // hold time to a sampling point is a violation.
  logic [4:0] tx_pins;
  real        tx_changed = -1.0e9;
  logic [3:0] low_nibble;
  logic       tx_enable;
  bit         in_frame = 0;
  bit         frame_error = 0;
  int         idle_cycles = 0;
  int         frames_seen = 0;
  logic [7:0] frame [$];

  assign tx_pins = {eth_tx_ctl, eth_txd};
  // An event wait, because Verilator drops an always block whose body does
  // not read its trigger.
  initial forever begin
    @(tx_pins);
    tx_changed = $realtime;
  end

  task automatic sample_check(output logic [4:0] value);
    real sampled;
    sampled = $realtime;
    value = tx_pins;
    if (sampled - tx_changed < SETUP_PS) begin
      timing_violations++;
      if (timing_violations == 1)
        note_fail($sformatf("eth_txd/eth_tx_ctl changed %.0f ps before the PHY's sampling point",
                            sampled - tx_changed));
    end
    #(HOLD_PS);
    if (tx_changed > sampled) begin
      timing_violations++;
      if (timing_violations == 1)
        note_fail($sformatf("eth_txd/eth_tx_ctl changed %.0f ps after the PHY's sampling point",
                            tx_changed - sampled));
    end
  endtask

  always @(posedge eth_txc) begin
    logic [4:0] value;
    #(CLOCK_DELAY_PS);
    sample_check(value);
    low_nibble = value[3:0];
    tx_enable = value[4];
    if ($isunknown(value) && (in_frame || value[4] !== 1'b0))
      note_fail($sformatf("unknown eth_tx_ctl/eth_txd %b at the rising edge of eth_txc", value));
  end

  always @(negedge eth_txc) begin
    logic [4:0] value;
    #(CLOCK_DELAY_PS);
    sample_check(value);
    if ($isunknown(value) && (in_frame || tx_enable !== 1'b0))
      note_fail($sformatf("unknown eth_tx_ctl/eth_txd %b at the falling edge of eth_txc", value));
    take_byte({value[3:0], low_nibble}, tx_enable === 1'b1, (tx_enable ^ value[4]) === 1'b1);
  end

  task automatic take_byte(input logic [7:0] value, input bit enable, input bit error);
    if (enable) begin
      if (!in_frame) begin
        in_frame = 1;
        frame_error = 0;
        frame.delete();
        if (frames_seen > 0 && idle_cycles < MIN_GAP)
          note_fail($sformatf("inter-frame gap of %0d bytes before frame %0d", idle_cycles, frames_seen));
        if (frames_seen > 0 && idle_cycles < gap_min) gap_min = idle_cycles;
      end
      if (error && !frame_error) begin
        frame_error = 1;
        note_fail($sformatf("TX_ER in byte %0d of frame %0d", frame.size(), frames_seen));
      end
      frame.push_back(value);
      idle_cycles = 0;
    end else begin
      if (error) note_fail("eth_tx_ctl high on the falling edge only, outside a frame (carrier extension)");
      if (in_frame) begin
        in_frame = 0;
        end_frame();
      end
      idle_cycles++;
    end
  endtask

  // preamble, SFD, size and FCS, then the frame goes to the host
  task automatic end_frame();
    logic [31:0] crc;
    int length;
    string fault;
    frames_seen++;
    frames_in++;
    fault = "";
    length = frame.size() - PREAMBLE - 1;
    for (int i = 0; i < PREAMBLE && i < frame.size(); i++)
      if (frame[i] != 8'h55) fault = $sformatf("preamble byte %0d is %h", i, frame[i]);
    if (fault == "" && (frame.size() <= PREAMBLE || frame[PREAMBLE] != 8'hD5))
      fault = "no SFD after seven preamble bytes";
    if (fault == "" && length < MIN_FRAME) fault = $sformatf("runt frame of %0d bytes", length);
    if (fault == "" && length > MAX_FRAME) fault = $sformatf("frame of %0d bytes", length);
    if (fault == "") begin
      crc = 32'hFFFFFFFF;
      for (int i = PREAMBLE + 1; i < frame.size() - 4; i++) crc = crc32_byte(crc, frame[i]);
      crc = ~crc;
      if ({frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]} != crc)
        fault = $sformatf("FCS %h%h%h%h, computed %h", frame[frame.size() - 1], frame[frame.size() - 2],
                          frame[frame.size() - 3], frame[frame.size() - 4], crc);
    end
    if (fault == "" && frame_error) fault = "TX_ER";
    if (fault != "") begin
      bad_frames++;
      note_fail($sformatf("frame %0d from the board: %s", frames_seen, fault));
      return;
    end
    if (!host_present) begin
      note_fail($sformatf("frame %0d from the board with no host on the link", frames_seen));
      return;
    end
    for (int i = PREAMBLE + 1; i < frame.size(); i++) to_host_bytes.push_back(frame[i]);
    to_host_lengths.push_back(length);
  endtask

  // mean eth_txc frequency, from the 1000th rising edge on
  longint tx_edges = 0;
  real    tx_first_edge;
  real    tx_last_edge;

  always @(posedge eth_txc) begin
    tx_edges++;
    if (tx_edges == 1000) tx_first_edge = $realtime;
    tx_last_edge = $realtime;
  end

  task automatic finish_checks();
    real measured, expected;
    if (tx_edges > 2000) begin
      measured = (tx_last_edge - tx_first_edge) / real'(tx_edges - 1000);
      expected = 8000.0 / (1.0 + eth_ppm * 1.0e-6);
      if (measured > expected * 1.0001 || measured < expected * 0.9999)
        note_fail($sformatf("eth_txc period %.3f ps, the PHY clock gives %.3f ps", measured, expected));
    end else if (host_present && tx_edges < 100)
      note_fail($sformatf("eth_txc ran for %0d edges only", tx_edges));
  endtask

  function automatic string figures();
    return $sformatf("eth_frames_in=%0d eth_frames_out=%0d eth_bad=%0d eth_min_gap=%0d eth_in_phy_reset=%0d",
                     frames_in, frames_out, bad_frames, frames_in > 1 ? gap_min : 0, frames_in_reset);
  endfunction
endmodule
