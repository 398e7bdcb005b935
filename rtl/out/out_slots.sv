// Primitive slot table and output frame serializer.
// A track reserves the slot of its output crossing with its bx and id; a
// result is kept only while its slot is reserved for the same track and not
// yet read for sending. In the second cycle of crossing M-1 the slot of M is
// read and cleared, and its frame (primitive, timed-out primitive or idle)
// goes to the output gearboxes one nibble a lane per cycle in crossing M, so
// the ODDRX2F takes the first nibble at the end of the first cycle of M.
module out_slots import trg_pkg::*; (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      phase,
  input  logic [11:0]     bx,
  input  logic [5:0]      crossing_next,
  input  logic [5:0]      crossing_after,
  input  logic            reserve,
  input  logic [5:0]      reserve_slot,
  input  logic [19:0]     reserve_tag,
  input  logic            reserve_row_n,    // inverted copies of reserve and
  input  logic [5:0]      reserve_row_slot_n, // reserve_slot for the row read
  input  logic            result_valid,
  input  result_t         result,
  output logic            result_late,
  output logic            sent_result,      // one cycle per primitive frame
  output logic            sent_timed_out,
  output logic [4:0][3:0] out_d,
  output logic            sent_valid,
  output logic [59:0]     sent_frame
);

  // table
  logic [63:0] reserved;
  logic [63:0] done;
  logic [19:0] tag_mem  [64];
  prim_t       prim_mem [64];

  logic       read_now;
  logic [5:0] read_slot;

  assign read_now  = (phase == 2'd1);
  assign read_slot = crossing_next;

  // A result is registered with its slot's tag, checked in the next cycle
  // and written in the one after. A slot read in the cycle of arrival is
  // caught by its reserved bit, which the check reads live; a slot read in
  // either of the next two cycles is excluded at arrival (crossing + 1 after
  // an arrival in the first cycle of a crossing, crossing + 2 after one in
  // the last).
  result_t     arrived;
  logic        arrived_valid;
  logic [19:0] arrived_tag;
  logic        arrived_excluded;
  logic        check;
  logic        accept;
  result_t     accepted;

  // The slot's reserved bit as the check sees it is registered at arrival
  // from the table's next state for that slot (a reserve of the slot in the
  // arrival cycle sets it, a read clears it), so the check is the tag
  // compare and four flags; the 64-way select ahead of the compare made it
  // seven LUTs deep. A simulation check compares it with the table.
  logic arrived_reserved;

  assign check = arrived_valid && !arrived_excluded && arrived_reserved &&
                 arrived_tag == {arrived.prim.bx, arrived.prim.id};

  always_ff @(posedge clk) begin
    arrived          <= result;
    arrived_reserved <= (reserve && reserve_slot == result.slot) ||
                        (reserved[result.slot] && !(read_now && read_slot == result.slot));
    arrived_tag      <= tag_mem[result.slot];
    arrived_excluded <= (phase == 2'd0 && result.slot == crossing_next) ||
                        (phase == 2'd2 && result.slot == crossing_after);
    accepted    <= arrived;
    if (reserve) tag_mem[reserve_slot] <= reserve_tag;
    if (accept)  prim_mem[accepted.slot] <= accepted.prim;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved      <= '0;
      done          <= '0;
      arrived_valid <= 1'b0;
      accept        <= 1'b0;
      result_late   <= 1'b0;
    end else begin
      arrived_valid <= result_valid;
      accept        <= check;
      result_late   <= arrived_valid && !check;
      if (accept) done[accepted.slot] <= 1'b1;
      if (read_now) begin
        reserved[read_slot] <= 1'b0;
        done[read_slot]     <= 1'b0;
      end
      if (reserve) begin
        reserved[reserve_slot] <= 1'b1;
        done[reserve_slot]     <= 1'b0;
      end
    end
  end

  // slot of the next crossing
  logic        entry_reserved;
  logic        entry_done;
  logic [19:0] entry_tag;
  prim_t       entry_prim;
  logic [11:0] entry_bx;

  // The slot's flags are read in two steps, because one 64-way select took
  // most of an out cycle. In the crossing's first cycle the row of eight
  // slots is taken, with the accept and reserve that land at its end, and
  // in the second the slot is picked from the row. The next crossing holds
  // through both cycles. The row's reserve compare reads copies of the
  // reserve, kept inverted so that synthesis does not merge them into the
  // reserve's own flip-flops, which drive the whole table.
  logic [7:0] row_reserved, row_done;
  logic       row_accept, row_reserve;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_reserved <= '0;
      row_done     <= '0;
      row_accept   <= 1'b0;
      row_reserve  <= 1'b0;
    end else if (phase == 2'd0) begin
      row_reserved <= reserved[{read_slot[5:3], 3'd0} +: 8];
      row_done     <= done[{read_slot[5:3], 3'd0} +: 8];
      row_accept   <= accept && accepted.slot == read_slot;
      row_reserve  <= !reserve_row_n && ~reserve_row_slot_n == read_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_reserved <= 1'b0;
      entry_done     <= 1'b0;
    end else if (read_now) begin
      entry_reserved <= row_reserved[read_slot[2:0]] || row_reserve;
      entry_done     <= (row_done[read_slot[2:0]] || row_accept) && !row_reserve;
    end
  end

`ifndef SYNTHESIS
  logic copies_on;

  initial copies_on = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) copies_on <= 1'b1;
    if (copies_on && rst === 1'b0 &&
        (!reserve_row_n !== reserve || (reserve && ~reserve_row_slot_n !== reserve_slot)))
      $error("out slots: the row's reserve copies differ from the reserve");
  end

  always @(posedge clk)
    if (rst === 1'b0 && arrived_valid && arrived_reserved !== reserved[arrived.slot])
      $error("out slots: the reserved bit taken at arrival differs from the table");

  logic direct_reserved, direct_done, direct_valid;

  always @(posedge clk) begin
    direct_valid    <= rst === 1'b0 && read_now;
    direct_reserved <= reserved[read_slot];
    direct_done     <= done[read_slot];
    if (rst === 1'b0 && direct_valid && {entry_reserved, entry_done} !== {direct_reserved, direct_done})
      $error("out slots: the slot flags read in two steps differ from the table");
  end
`endif

  logic [11:0] bx_now;

  always_ff @(posedge clk) begin
    if (phase == 2'd0) bx_now <= bx;
    if (read_now) begin
      entry_tag      <= tag_mem[read_slot];
      entry_prim     <= prim_mem[read_slot];
      entry_bx       <= bx_now + 12'd1;
    end
  end

  // frame bits 59:8
  logic [51:0] head;
  logic [51:0] head_q;
  prim_t       timed_out;

  always_comb begin
    timed_out           = '0;
    timed_out.bx        = entry_tag[19:8];
    timed_out.id        = entry_tag[7:0];
    timed_out.timed_out = 1'b1;
    if (!entry_reserved)  head = {FRAME_IDLE, entry_bx, 36'd0};
    else if (entry_done)  head = {FRAME_PRIM, entry_prim};
    else                  head = {FRAME_PRIM, timed_out};
  end

  // serializer, lane k carries frame bits 59-12k down to 48-12k, D0 first
  function automatic logic [4:0][3:0] nibbles(input logic [59:0] frame, input int j);
    logic [4:0][3:0] d;
    for (int k = 0; k < 5; k++)
      for (int b = 0; b < 4; b++)
        d[k][b] = frame[59 - 12 * k - 4 * j - b];
    return d;
  endfunction

  // The CRC is linear, so each frame kind's CRC is formed as four partial
  // CRCs of 13 bits in the last cycle of M-1, and these are combined and the
  // right kind picked in the first cycle of M, to keep the XOR trees short.
  // Each partial CRC bit is written as the XOR of its own taps, because abc
  // keeps the bit-serial form of frame_crc as a chain seven LUTs deep.
  function automatic logic [31:0][51:0] crc_taps();
    logic [31:0][51:0] taps;
    logic [7:0]        column;
    taps = '0;
    for (int i = 0; i < 52; i++) begin
      column = frame_crc(52'(1) << i);
      for (int o = 0; o < 8; o++) taps[8 * (i / 13) + o][i] = column[o];
    end
    return taps;
  endfunction

  localparam logic [31:0][51:0] CRC_TAPS = crc_taps();

  function automatic logic [31:0] partial_crc(input logic [51:0] bits);
    logic [31:0] part;
    for (int b = 0; b < 32; b++) part[b] = ^(bits & CRC_TAPS[b]);
    return part;
  endfunction

  function automatic logic [7:0] combine(input logic [31:0] part);
    return part[7:0] ^ part[15:8] ^ part[23:16] ^ part[31:24];
  endfunction

  logic [31:0] crc_idle;
  logic [31:0] crc_prim;
  logic [31:0] crc_timed_out;
  logic [7:0]  crc_pick;
  logic [7:0]  crc;

  always_comb begin
    if (!entry_reserved)  crc_pick = combine(crc_idle);
    else if (entry_done)  crc_pick = combine(crc_prim);
    else                  crc_pick = combine(crc_timed_out);
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      crc_idle      <= partial_crc({FRAME_IDLE, entry_bx, 36'd0});
      crc_prim      <= partial_crc({FRAME_PRIM, entry_prim});
      crc_timed_out <= partial_crc({FRAME_PRIM, timed_out});
    end
  end

  // primitive tap, one pulse per result or timed-out frame as it is sent
  logic prim_q;

  always_ff @(posedge clk) begin
    sent_valid <= 1'b0;
    if (rst) begin
      prim_q <= 1'b0;
    end else begin
      if (phase == 2'd2) prim_q <= entry_reserved;
      if (phase == 2'd0) sent_valid <= prim_q;
    end
    if (phase == 2'd0) sent_frame <= {head_q, crc_pick};
  end

  always_ff @(posedge clk) begin
    sent_result    <= !rst && phase == 2'd2 && entry_reserved && entry_done;
    sent_timed_out <= !rst && phase == 2'd2 && entry_reserved && !entry_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_d  <= '0;
      head_q <= '0;
      crc    <= '0;
    end else begin
      case (phase)
        2'd2: begin
          head_q <= head;
          out_d  <= nibbles({head, 8'd0}, 0);
        end
        2'd0: begin
          crc   <= crc_pick;
          out_d <= nibbles({head_q, crc_pick}, 1);
        end
        default: out_d <= nibbles({head_q, crc}, 2);
      endcase
    end
  end

endmodule
