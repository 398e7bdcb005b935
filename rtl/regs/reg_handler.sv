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
  logic [7:0]  in_op;
  logic [31:0] in_addr, in_data;
  logic [15:0] seq;
  logic [31:0] addr;
  logic [31:0] data;
  logic [1:0]  status;
  logic [6:0]  records;
  logic [3:0]  step;
  logic [63:0] record;

  // A request is registered with its comparisons against the last and next
  // numbers, and judged in the next cycle.
  assign rq_busy = rst || state != IDLE || rp_valid;

  // Reply buffer. A byte is registered before it is written, so the byte
  // select and the buffer do not share a cycle. The last header byte is
  // written in the cycle rp_valid rises, long before the transmit side
  // reaches it behind the frame's own headers.
  logic [7:0] reply_mem [1024];
  logic       put, put_q;
  logic [9:0] put_addr, put_addr_q;
  logic [7:0] put_byte, put_byte_q;

  always_ff @(posedge clk) begin
    put_q      <= put && !rst;
    put_addr_q <= put_addr;
    put_byte_q <= put_byte;
  end

  always_ff @(posedge clk) begin
    if (put_q) reply_mem[put_addr_q] <= put_byte_q;
    rp_byte <= reply_mem[rp_addr];
  end

  logic [111:0] head;

  assign head = {REPLY_TYPE, seq, 6'd0, status, 8'd0, addr, data};

  always_comb begin
    put      = 1'b0;
    put_addr = '0;
    put_byte = '0;
    if (state == DRAIN_BYTES) begin
      put      = 1'b1;
      put_addr = 10'(HEAD_BYTES) + {records, 3'b000} + 10'(step);
      put_byte = record[63 - 8 * step[2:0] -: 8];
    end else if (state == HEADER) begin
      put      = 1'b1;
      put_addr = 10'(step);
      put_byte = head[111 - 8 * step -: 8];
    end
  end

  // The record is taken on a flag set a cycle ahead, so its load enable is one
  // register.
  logic take;

  always_ff @(posedge clk) begin
    take <= state == DRAIN_WAIT && step == 4'd1;
    if (take) record <= stat_record;
  end

  always_ff @(posedge clk) begin
    stat_pop <= 1'b0;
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
            in_seq  <= rq_seq;
            in_op   <= rq_op;
            in_addr <= rq_addr;
            in_data <= rq_data;
            behind  <= 16'(rq_seq - last_seq) >= 16'h8000;
            is_next <= rq_seq == next_seq;
            is_same <= rq_seq == last_seq;
            state   <= JUDGE;
          end
        end
        JUDGE: begin
          state <= IDLE;
          if (!have_last || is_next) begin
            have_last <= 1'b1;
            last_seq  <= in_seq;
            next_seq  <= in_seq + 16'd1;
            seq       <= in_seq;
            addr      <= in_addr;
            data      <= in_op == 8'd1 ? in_data : 32'h0;
            records   <= '0;
            step      <= '0;
            status    <= ST_NONE;
            if (in_op == 8'd2) begin
              state <= DRAIN_CHECK;
            end else if (in_op <= 8'd1 && in_addr[31:16] == 16'h0) begin
              bus_req   <= 1'b1;
              bus_we    <= in_op[0];
              bus_addr  <= in_addr[15:0];
              bus_wdata <= in_data;
              state     <= ACCESS;
            end else begin
              state <= HEADER;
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
            step    <= '0;
            state   <= HEADER;
          end
        end
        DRAIN_CHECK: begin
          step <= '0;
          if (records == 7'(MAX_RECORDS) || stat_empty) begin
            status <= ST_DONE;
            data   <= 32'(stat_waiting);
            state  <= HEADER;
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
          if (step == 4'd7) begin
            records <= records + 7'd1;
            state   <= DRAIN_CHECK;
          end
        end
        default: begin
          if (step == 4'(HEAD_BYTES - 1)) begin
            rp_valid <= 1'b1;
            rp_len   <= 10'(HEAD_BYTES) + {records, 3'b000};
            state    <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
