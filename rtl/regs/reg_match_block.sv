// Match domain registers: board status, timing and accepts, links and banks,
// matching constants and the table port. Settings are held here and drive
// the units directly. TABLE_DATA moves one entry through the table port and
// steps TABLE_ADDRESS; the residual window of each weight class is searched
// again here whenever a weight or RCUT changes.
module reg_match_block import reg_pkg::*, match_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        lock_rst,
  input  logic        bus_stb,
  input  logic        bus_we,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  // board status and timing
  input  logic [14:0] status_async,
  input  logic [11:0] master_bx,
  input  logic        master_synced,
  input  logic        xing_last,
  input  logic        reload_toggle,
  input  logic [15:0] marker_mismatches,
  input  logic [15:0] message_errors,
  input  logic [15:0] copy_mismatches,
  input  logic [7:0]  out_copy_mismatches,
  input  logic [7:0]  sram_copy_mismatches,
  input  logic [15:0] accepts_good,
  input  logic [15:0] accepts_bad_check,
  input  logic [15:0] accepts_late,
  input  logic [15:0] accepts_duplicate,
  output logic [7:0]  cfg_max_lag,
  output logic [3:0]  cfg_half_width,
  output logic        cfg_dup_check,
  output logic        stat_tick,

  // links and banks
  input  logic [15:0] lane_up,
  input  logic [2:0]  clock_ok,
  input  logic [2:0]  clock_lost,
  input  logic        trk_aligned_async,
  input  logic [15:0] bank_overflow,
  input  logic [15:0][15:0] lane_errors,
  input  logic [2:0][15:0]  realigns,      // left, right, track, cleared by lock_rst
  output logic [16:0] link_mask,
  output logic [2:0]  realign,

  // matching
  input  logic        job_started,
  input  logic [31:0] jobs_aborted,
  output match_set_t  set,
  output logic        radius_we,
  output logic [1:0]  radius_class,
  output logic [11:0] radius_value,

  // tables
  output logic        walk_we,
  output logic        offset_we,
  output logic        extrap_we,
  output logic [1:0]  extrap_sel,
  output logic [15:0] table_addr,
  output logic [12:0] table_wdata,
  input  logic [7:0]  walk_rdata,
  input  logic [3:0]  offset_rdata,
  input  logic [12:0] extrap_rdata
);

  localparam int TABLE_WAIT = 5;

  // The bus copy of the access is shared with the event builder's registers
  // and sits away from this block, so the access is registered here as it
  // arrives and decoded a cycle later.
  logic        reg_stb, reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;

  reg_port port (
    .clk(clk), .rst(rst), .stb(bus_stb), .we(bus_we), .addr(bus_addr), .wdata(bus_wdata),
    .stb_q(reg_stb), .we_q(reg_we), .addr_q(reg_addr), .wdata_q(reg_wdata)
  );

  // Engine budget in match cycles. A slot ending late in its arrival crossing
  // leaves 31 crossings (62 cycles) to the start of its output crossing. The
  // out path takes up to 10.9 cycles from the pins to job_valid and needs
  // res_valid 5.33 cycles before the output crossing, which leaves 45.8
  // cycles. A budget of 44 keeps 1.8 cycles (22 ns) for acceptance and routing.
  localparam match_set_t SET_DEFAULT = '{
    ku:          10'(trg_pkg::KU),
    hwv:         5'(trg_pkg::HWV),
    hwa:         2'(trg_pkg::HWA),
    t0:          12'(trg_pkg::T0),
    vote_min:    4'(trg_pkg::VOTE_MIN),
    slow_k1:     16'(trg_pkg::SLOW_K1),
    slow_k2:     16'(trg_pkg::SLOW_K2),
    budget:      7'd44,
    builder_gap: 4'd3
  };

  // settings, set only at configuration
  logic [12:0] accept_rules = 13'h12F0;
  logic [16:0] mask         = '0;
  match_set_t  settings     = SET_DEFAULT;
  logic [11:0] rcut         = 12'(trg_pkg::RCUT);
  logic [2:0]  weight [4];
  logic [2:0]  table_select = '0;
  logic [15:0] table_address = '0;

  initial
    for (int w = 0; w < 4; w++) weight[w] = trg_pkg::wgt_default(2'(w));

  // Write strobes of the tables and the radii start low, because their
  // value before the first edge would write an entry.
  initial begin
    walk_we   = 1'b0;
    offset_we = 1'b0;
    extrap_we = 1'b0;
    radius_we = 1'b0;
  end

  assign cfg_max_lag    = accept_rules[7:0];
  assign cfg_half_width = accept_rules[11:8];
  assign cfg_dup_check  = accept_rules[12];
  assign link_mask      = mask;
  assign set            = settings;

  // status
  logic [14:0] status;
  logic        trk_aligned;

  cdc_sync #(.WIDTH(15), .STAGES(2)) sync_status (.clk(clk), .d(status_async), .q(status));
  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_aligned (.clk(clk), .d(trk_aligned_async), .q(trk_aligned));

  // turns of the master count, cleared with it
  logic [15:0] turns;

  always_ff @(posedge clk) begin
    stat_tick <= 1'b0;
    if (lock_rst) begin
      turns <= '0;
    end else if (xing_last && master_synced && master_bx == 12'hFFF) begin
      turns     <= turns + 16'd1;
      stat_tick <= turns[7:0] == 8'hFF;
    end
  end

  // Bank overflows and marker corrections count in a RAM, the others in
  // flip-flops.
  logic            reload_before, synced_before, correction;
  logic [2:0][7:0] clock_losses;
  logic [31:0]     jobs;
  logic            counter_read, counter_valid;
  logic [4:0]      counter_index;
  logic [15:0]     counter_value;

  assign correction = reload_toggle != reload_before && synced_before;

  reg_counter_ram #(.COUNTERS(17)) counters (
    .clk, .rst,
    .events        ({correction, bank_overflow}),
    .read_in       (counter_read),
    .read_index_in (counter_index),
    .read_valid    (counter_valid),
    .read_value    (counter_value)
  );

  always_ff @(posedge clk) begin
    reload_before <= reload_toggle;
    synced_before <= master_synced;
    if (rst) begin
      clock_losses <= '0;
      jobs         <= '0;
    end else begin
      for (int l = 0; l < 3; l++)
        if (clock_lost[l] && clock_losses[l] != 8'hFF) clock_losses[l] <= clock_losses[l] + 8'd1;
      if (job_started && !(&jobs)) jobs <= jobs + 32'd1;
    end
  end

  function automatic logic [7:0] byte_of(input logic [15:0] count);
    return |count[15:8] ? 8'hFF : count[7:0];
  endfunction

  // residual windows
  logic [3:0]  stale = '0;
  logic [1:0]  search_class;
  logic [3:0]  search_bit;
  logic [11:0] search_radius;
  logic        searching = 1'b0;
  logic        search_start;
  logic [1:0]  search_pick;
  logic [11:0] trial;
  logic        search_phase;
  logic [14:0] product;
  logic        fits;

  // trial times a 3-bit weight in adds, to keep a multiplier off the path
  function automatic logic [14:0] weighted(input logic [11:0] value, input logic [2:0] w);
    return (w[0] ? 15'(value) : 15'd0) + (w[1] ? 15'({value, 1'b0}) : 15'd0) +
           (w[2] ? 15'({value, 2'b00}) : 15'd0);
  endfunction

  assign search_start = !searching && |stale;
  assign trial        = search_radius | (12'd1 << search_bit);
  assign fits         = product <= 15'(rcut);

  always_comb begin
    search_pick = '0;
    for (int c = 3; c >= 0; c--)
      if (stale[c]) search_pick = 2'(c);
  end

  always_ff @(posedge clk) begin
    radius_we <= 1'b0;
    // one bit every two cycles: the product, then the compare
    if (search_start) begin
      searching     <= 1'b1;
      search_class  <= search_pick;
      search_bit    <= 4'd11;
      search_radius <= '0;
      search_phase  <= 1'b0;
    end else if (searching && !search_phase) begin
      product      <= weighted(trial, weight[search_class]);
      search_phase <= 1'b1;
    end else if (searching) begin
      search_phase <= 1'b0;
      if (fits) search_radius <= trial;
      search_bit <= search_bit - 4'd1;
      if (search_bit == 4'd0) begin
        searching    <= 1'b0;
        radius_we    <= 1'b1;
        radius_class <= search_class;
        radius_value <= fits ? trial : search_radius;
      end
    end
  end

  // table sizes
  function automatic logic in_table(input logic [2:0] select, input logic [15:0] address);
    case (select)
      3'd0, 3'd2, 3'd3, 3'd5: return address < 16'd16;
      3'd1:                   return 1'b1;
      3'd4:                   return address < 16'd64;
      3'd6:                   return address < 16'd4;
      default:                return 1'b0;
    endcase
  endfunction

  function automatic logic owned(input logic [15:0] address);
    case (address)
      16'h0000, 16'h0001, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014, 16'h0018,
      16'h0019, 16'h001A, 16'h001B, 16'h001C, 16'h0100, 16'h0101, 16'h0102, 16'h0103,
      16'h0310, 16'h0311, 16'h0312: return 1'b1;
      16'h0104, 16'h0105, 16'h0106: return 1'b1;
      default: return address[15:5] == 11'h00A ||
                      (address[15:4] == 12'h030 && address[3:0] <= 4'hB);
    endcase
  endfunction

  // counters in the RAM: bank overflows 0 to 15, marker corrections 16
  function automatic logic is_counter(input logic [15:0] address);
    return address[15:4] == 12'h014 || address == 16'h0012;
  endfunction

  assign counter_read  = reg_stb && !reg_we && is_counter(reg_addr);
  assign counter_index = reg_addr[4] ? 5'd16 : {1'b0, reg_addr[3:0]};

  // Read multiplexer in two steps: one word per address page from the
  // strobe's address, registered, then the page's word a cycle later.
  logic        read_pending;
  logic [31:0] page_word [3];    // pages 0x00, 0x01 and 0x03
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    page_word[0] <= '0;
    if (reg_addr[9:8] == 2'd0)
      case (reg_addr[4:0])
        5'h00: page_word[0] <= MAP_VERSION;
        5'h01: page_word[0] <= {17'd0, status};
        5'h10: page_word[0] <= {turns, 4'd0, master_bx};
        5'h11: page_word[0] <= 32'(marker_mismatches);
        5'h13: page_word[0] <= {8'd0, sram_copy_mismatches, out_copy_mismatches, byte_of(copy_mismatches)};
        5'h14: page_word[0] <= 32'(message_errors);
        5'h18: page_word[0] <= 32'(accept_rules);
        5'h19: page_word[0] <= 32'(accepts_good);
        5'h1A: page_word[0] <= 32'(accepts_bad_check);
        5'h1B: page_word[0] <= 32'(accepts_late);
        5'h1C: page_word[0] <= 32'(accepts_duplicate);
        default: ;
      endcase

    page_word[1] <= '0;
    if (reg_addr[9:8] == 2'd1)
      case (reg_addr[4:0])
        5'h00: page_word[1] <= 32'(mask);
        5'h01: page_word[1] <= {12'd0, trk_aligned, clock_ok, lane_up};
        5'h03: page_word[1] <= {8'd0, clock_losses};
        5'h04: page_word[1] <= 32'(realigns[0]);
        5'h05: page_word[1] <= 32'(realigns[1]);
        5'h06: page_word[1] <= 32'(realigns[2]);
        default: if (reg_addr[4]) page_word[1] <= 32'(lane_errors[reg_addr[3:0]]);
      endcase

    page_word[2] <= '0;
    if (reg_addr[9:8] == 2'd3)
      case (reg_addr[4:0])
        5'h00: page_word[2] <= 32'(settings.ku);
        5'h01: page_word[2] <= 32'(settings.hwv);
        5'h02: page_word[2] <= 32'(settings.hwa);
        5'h03: page_word[2] <= 32'(settings.t0);
        5'h04: page_word[2] <= 32'(rcut);
        5'h05: page_word[2] <= 32'(settings.vote_min);
        5'h06: page_word[2] <= 32'(settings.slow_k1);
        5'h07: page_word[2] <= 32'(settings.slow_k2);
        5'h08: page_word[2] <= 32'(settings.budget);
        5'h09: page_word[2] <= 32'(settings.builder_gap);
        5'h0A: page_word[2] <= jobs;
        5'h0B: page_word[2] <= jobs_aborted;
        5'h10: page_word[2] <= 32'(table_select);
        5'h11: page_word[2] <= 32'(table_address);
        default: ;
      endcase
  end

  assign read_word = page_word[0] | page_word[1] | page_word[2];

  // register port
  logic        table_read;
  logic [3:0]  table_timer;
  logic [2:0]  read_select;
  logic        read_valid;
  logic        is_write, is_table_data;

  assign is_write      = reg_stb && reg_we;
  assign is_table_data = reg_stb && reg_addr == 16'h0312;

  // A setting's write is decoded into a one-hot select register and lands a
  // cycle after the access, so each setting's enable comes straight from a
  // flip-flop: the settings sit by the units they drive, across the die,
  // and the address decode in front of their enables had missed the match
  // clock on two seeds of the thirty-fifth run. The next access comes many
  // cycles later, after the bridge's handshake.
  // The select starts clear, so its value before the first edge writes no
  // setting, and the domain reset clears it.
  logic [13:0] write_sel = '0;
  logic [16:0] write_word;

  always_ff @(posedge clk) begin
    write_word <= reg_wdata[16:0];
    write_sel  <= '0;
    if (is_write && !is_table_data)
      write_sel <= {reg_addr == 16'h0311, reg_addr == 16'h0310, reg_addr == 16'h0309,
                    reg_addr == 16'h0308, reg_addr == 16'h0307, reg_addr == 16'h0306,
                    reg_addr == 16'h0305, reg_addr == 16'h0304, reg_addr == 16'h0303,
                    reg_addr == 16'h0302, reg_addr == 16'h0301, reg_addr == 16'h0300,
                    reg_addr == 16'h0100, reg_addr == 16'h0018};
    if (rst) write_sel <= '0;
  end

  always_ff @(posedge clk) begin
    reg_ack     <= 1'b0;
    reg_status  <= ST_DONE;
    reg_rdata   <= '0;
    walk_we     <= 1'b0;
    offset_we   <= 1'b0;
    extrap_we   <= 1'b0;
    table_timer <= table_timer + 4'd1;

    if (rst) begin
      table_read   <= 1'b0;
      read_pending <= 1'b0;
    end

    // A class is marked stale again by a change during its search.
    if (search_start) stale[search_pick] <= 1'b0;

    if (is_table_data) begin
      table_addr    <= table_address;
      table_wdata   <= reg_wdata[12:0];
      extrap_sel    <= 2'(table_select - 3'd2);
      table_address <= table_address + 16'd1;
      read_select   <= table_select;
      read_valid    <= in_table(table_select, table_address);
      if (reg_we) begin
        reg_ack <= 1'b1;
        if (in_table(table_select, table_address))
          case (table_select)
            3'd0:    walk_we   <= 1'b1;
            3'd1:    offset_we <= 1'b1;
            3'd6:    begin
                       weight[table_address[1:0]] <= reg_wdata[2:0];
                       stale[table_address[1:0]]  <= 1'b1;
                     end
            default: extrap_we <= 1'b1;
          endcase
      end else begin
        table_read  <= 1'b1;
        table_timer <= '0;
      end
    end else if (reg_stb) begin
      // A read is answered from the registered address a cycle later, or
      // from the counter RAM once it has read the word.
      if (reg_we) reg_ack <= owned(reg_addr);
      else if (owned(reg_addr) && !is_counter(reg_addr)) read_pending <= 1'b1;

      // read-only registers refuse a write; the settings are written a
      // cycle later, below
      if (reg_we)
        case (reg_addr)
          16'h0018, 16'h0100, 16'h0102, 16'h0300, 16'h0301, 16'h0302, 16'h0303, 16'h0304,
          16'h0305, 16'h0306, 16'h0307, 16'h0308, 16'h0309, 16'h0310, 16'h0311: ;
          default: if (owned(reg_addr)) reg_status <= ST_READ_ONLY;
        endcase
    end

    // settings, from the registered one-hot write select
    if (write_sel[0])  accept_rules         <= write_word[12:0];
    if (write_sel[1])  mask                 <= write_word[16:0];
    if (write_sel[2])  settings.ku          <= write_word[9:0];
    if (write_sel[3])  settings.hwv         <= write_word[4:0];
    if (write_sel[4])  settings.hwa         <= write_word[1:0];
    if (write_sel[5])  settings.t0          <= write_word[11:0];
    if (write_sel[6]) begin
      rcut  <= write_word[11:0];
      stale <= 4'hF;
    end
    if (write_sel[7])  settings.vote_min    <= write_word[3:0];
    if (write_sel[8])  settings.slow_k1     <= write_word[15:0];
    if (write_sel[9])  settings.slow_k2     <= write_word[15:0];
    if (write_sel[10]) settings.budget      <= write_word[6:0];
    if (write_sel[11]) settings.builder_gap <= write_word[3:0];
    if (write_sel[12]) table_select         <= write_word[2:0];
    if (write_sel[13]) table_address        <= write_word[15:0];

    if (read_pending) begin
      read_pending <= 1'b0;
      reg_ack      <= 1'b1;
      reg_rdata    <= read_word;
    end

    if (counter_valid) begin
      reg_ack   <= 1'b1;
      reg_rdata <= 32'(counter_value);
    end

    if (table_read && table_timer == 4'(TABLE_WAIT)) begin
      table_read <= 1'b0;
      reg_ack    <= 1'b1;
      if (read_valid)
        case (read_select)
          3'd0:    reg_rdata <= 32'(walk_rdata);
          3'd1:    reg_rdata <= 32'(offset_rdata);
          3'd6:    reg_rdata <= 32'(weight[table_addr[1:0]]);
          default: reg_rdata <= 32'(extrap_rdata);
        endcase
    end
  end

  always_ff @(posedge clk) realign <= (is_write && reg_addr == 16'h0102) ? reg_wdata[2:0] : 3'b000;

endmodule
