// Register request handler in the eth domain. Each request is judged by its
// sequence number against the last one executed: the next number is executed,
// the same number gets the stored reply again, an older one is dropped and a
// later one is dropped and counted. The reply is written byte by byte into a
// buffer that the transmit side reads, and stays there for a repeat.
module reg_handler import reg_pkg::*; (
  input  logic        clk,
  input  logic        rst,

  input  logic        rq_valid,
  input  logic [15:0] rq_seq,
  input  logic [7:0]  rq_op,
  input  logic [31:0] rq_addr,
  input  logic [31:0] rq_data,
  output logic        rq_busy,

  output logic        rp_valid,
  output logic [9:0]  rp_len,
  input  logic [9:0]  rp_addr,
  output logic [7:0]  rp_byte,
  input  logic        rp_done,

  output logic        bus_req,
  output logic        bus_we,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [1:0]  bus_status,
  input  logic [31:0] bus_rdata,

  input  logic [15:0] stat_waiting,
  input  logic        stat_empty,      // a cycle late, so a record just written may wait
  input  logic [63:0] stat_record,
  output logic        stat_pop,

  output logic [15:0] request_errors
);

  localparam logic [15:0] REPLY_TYPE  = 16'h0004;
  localparam int          HEAD_BYTES  = 14;
  localparam int          MAX_RECORDS = 64;

  typedef enum logic [2:0] {IDLE, JUDGE, ACCESS, DRAIN_CHECK, DRAIN_WAIT, DRAIN_BYTES, HEADER} state_t;

  state_t      state;
  logic        have_last;
  logic [15:0] last_seq;
  logic [15:0] next_seq;
  logic        is_next, is_same;
  logic        behind;
  logic [15:0] in_seq;
  logic        op_write, op_drain, op_access, op_write_access;
  logic [31:0] in_addr, in_data;
  logic [15:0] seq;
  logic [31:0] addr;
  logic [31:0] data;
  logic [1:0]  status;
  logic [6:0]  records;
  logic        records_full;
  logic [3:0]  step;
  logic [63:0] record;
  logic [9:0]  drain_addr;
  logic        header_load;

  // A request is registered with its comparisons against the last and next
  // numbers and with its operation decoded, and judged in the next cycle.
  assign rq_busy = rst || state != IDLE || rp_valid;

  // Reply buffer. A byte is registered before it is written, so the byte
  // select and the buffer do not share a cycle. The last header byte is
  // written in the cycle rp_valid rises, long before the transmit side
  // reaches it behind the frame's own headers.
  logic [7:0] reply_mem [1024];
  logic       put, put_q;
  logic [9:0] put_addr_q;
  logic [7:0] put_byte, put_byte_q;

  assign put = state == DRAIN_BYTES || state == HEADER;

  always_ff @(posedge clk) begin
    put_q      <= put && !rst;
    put_addr_q <= state == DRAIN_BYTES ? drain_addr : 10'(step);
    put_byte_q <= put_byte;
  end

  always_ff @(posedge clk) begin
    if (put_q) reply_mem[put_addr_q] <= put_byte_q;
    rp_byte <= reply_mem[rp_addr];
  end

  // The bytes leave shift registers, a record from the cycle after it is
  // taken and the header from its second step. The header's fields are only
  // final in its first step, which writes the top byte of REPLY_TYPE
  // straight from the field while the rest is loaded.
  logic [111:0] head;
  logic [103:0] header;

  assign head     = {REPLY_TYPE, seq, 6'd0, status, 8'd0, addr, data};
  assign put_byte = state == DRAIN_BYTES ? record[63:56] : header_load ? head[111:104] : header[103:96];

  always_ff @(posedge clk) header <= header_load ? head[103:0] : header << 8;

  // The record is taken on a flag set a cycle ahead, so its load select is
  // one register.
  logic take;

  always_ff @(posedge clk) begin
    take   <= state == DRAIN_WAIT && step == 4'd1;
    record <= take ? stat_record : record << 8;
  end

`ifndef SYNTHESIS
  // The operation flags against the operation, the reply bytes and addresses
  // against the indexed selection from the record as taken and the header,
  // and the limit flag and the length against the record count
  logic        reply_checked;
  logic [63:0] record_taken;
  logic [9:0]  addr_reference;
  logic [7:0]  byte_reference, op_reference;

  initial reply_checked = 1'b0;

  always @(posedge clk) begin
    if (rst) reply_checked <= 1'b1;
    if (state == IDLE && rq_valid && !rp_valid) op_reference <= rq_op;
    if (take) record_taken <= stat_record;
    addr_reference <= state == DRAIN_BYTES ? 10'(HEAD_BYTES) + {records, 3'b000} + 10'(step) : 10'(step);
    byte_reference <= state == DRAIN_BYTES ? record_taken[63 - 8 * step[2:0] -: 8] : head[111 - 8 * step -: 8];

    if (reply_checked && rst === 1'b0) begin
      if (state == JUDGE && {op_write, op_drain, op_access, op_write_access} !==
          {op_reference == 8'd1, op_reference == 8'd2, op_reference <= 8'd1 && in_addr[31:16] == 16'h0,
           op_reference == 8'd1 && in_addr[31:16] == 16'h0})
        $error("handler: operation flags differ from the operation taken");
      if (put_q && (put_addr_q !== addr_reference || put_byte_q !== byte_reference))
        $error("handler: reply byte %h at %0d, the indexed selection gives %h at %0d",
               put_byte_q, put_addr_q, byte_reference, addr_reference);
      if (state == DRAIN_CHECK && records_full !== (records == 7'(MAX_RECORDS)))
        $error("handler: records_full differs from the record count");
      if (rp_valid && rp_len !== 10'(HEAD_BYTES) + {records, 3'b000})
        $error("handler: reply length differs from the record count");
    end
  end
`endif

  always_ff @(posedge clk) begin
    stat_pop    <= 1'b0;
    header_load <= 1'b0;
    if (rst) begin
      state          <= IDLE;
      have_last      <= 1'b0;
      rp_valid       <= 1'b0;
      rp_len         <= 10'(HEAD_BYTES);
      bus_req        <= 1'b0;
      request_errors <= '0;
    end else begin
      if (rp_done) rp_valid <= 1'b0;
      step <= step + 4'd1;
      case (state)
        IDLE: begin
          if (rq_valid && !rp_valid) begin
            in_seq    <= rq_seq;
            in_addr   <= rq_addr;
            in_data   <= rq_data;
            behind    <= 16'(rq_seq - last_seq) >= 16'h8000;
            is_next   <= rq_seq == next_seq;
            is_same   <= rq_seq == last_seq;
            op_write  <= rq_op == 8'd1;
            op_drain  <= rq_op == 8'd2;
            op_access <= rq_op <= 8'd1 && rq_addr[31:16] == 16'h0;
            // a write above 0xFFFF gets status 1 and zero data
            op_write_access <= rq_op == 8'd1 && rq_addr[31:16] == 16'h0;
            state     <= JUDGE;
          end
        end
        JUDGE: begin
          state <= IDLE;
          if (!have_last || is_next) begin
            have_last    <= 1'b1;
            last_seq     <= in_seq;
            next_seq     <= in_seq + 16'd1;
            seq          <= in_seq;
            addr         <= in_addr;
            data         <= op_write_access ? in_data : 32'h0;
            records      <= '0;
            records_full <= 1'b0;
            drain_addr   <= 10'(HEAD_BYTES);
            step         <= '0;
            status       <= ST_NONE;
            if (op_drain) begin
              state <= DRAIN_CHECK;
            end else if (op_access) begin
              bus_req   <= 1'b1;
              bus_we    <= op_write;
              bus_addr  <= in_addr[15:0];
              bus_wdata <= in_data;
              state     <= ACCESS;
            end else begin
              header_load <= 1'b1;
              state       <= HEADER;
            end
          end else if (is_same) begin
            rp_valid <= 1'b1;
          end else if (!behind && request_errors != 16'hFFFF) begin
            request_errors <= request_errors + 16'd1;
          end
        end
        ACCESS: begin
          if (bus_ack) begin
            bus_req <= 1'b0;
            status  <= bus_status;
            if (!bus_we) data <= bus_rdata;
            else if (bus_status != ST_DONE) data <= '0;
            step        <= '0;
            header_load <= 1'b1;
            state       <= HEADER;
          end
        end
        // The waiting count is loaded on every check, so that its load
        // enable leaves the record limit out; only the last one is sent.
        DRAIN_CHECK: begin
          step <= '0;
          data <= 32'(stat_waiting);
          if (records_full || stat_empty) begin
            status      <= ST_DONE;
            header_load <= 1'b1;
            state       <= HEADER;
          end else begin
            state <= DRAIN_WAIT;
          end
        end
        // The record buffer's read and its copy are registered, so the
        // record is taken three cycles from the check.
        DRAIN_WAIT: begin
          if (take) begin
            stat_pop <= 1'b1;
            step     <= '0;
            state    <= DRAIN_BYTES;
          end
        end
        DRAIN_BYTES: begin
          drain_addr <= drain_addr + 10'd1;
          if (step == 4'd7) begin
            records      <= records + 7'd1;
            records_full <= records == 7'(MAX_RECORDS - 1);
            state        <= DRAIN_CHECK;
          end
        end
        default: begin
          if (step == 4'(HEAD_BYTES - 1)) begin
            rp_valid <= 1'b1;
            rp_len   <= drain_addr;
            state    <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
