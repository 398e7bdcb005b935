// Register bridge from the eth domain into one other domain.
// A four-phase handshake carries one access at a time: the eth side raises
// req with the access held still, the domain side issues one reg_stb, waits
// up to 16 cycles for an ack and raises ack with the answer held still, and
// both fall again. The domain's reset is synchronized into the eth side, so
// an access to a domain in reset, or whose reset starts while it is in
// flight, is answered with status 2 at once.
module reg_bridge import reg_pkg::*; (
  input  logic        clk,
  input  logic        rst,
  input  logic        m_stb,
  input  logic        m_we,
  input  logic [15:0] m_addr,
  input  logic [31:0] m_wdata,
  output logic        m_ack,
  output logic [1:0]  m_status,
  output logic [31:0] m_rdata,

  input  logic        dom_clk,
  input  logic        dom_rst,
  output logic        reg_stb,
  output logic        reg_we,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [1:0]  reg_status,
  input  logic [31:0] reg_rdata
);

  // ---------------------------------------------------------------- eth side

  typedef enum logic [1:0] {IDLE, WAIT, DRAIN} bus_state_t;

  bus_state_t  state;
  logic        req = 1'b0;    // the domain may sample it before the first eth edge
  logic        ack_seen;
  logic        dom_in_reset;
  logic        pending;
  logic        start;
  logic [1:0]  answer_status;
  logic        answer_zero;
  logic [31:0] answer_rdata;

  // The domain reset comes from one flip-flop that may sit across the die,
  // so the bridge takes its own registered copy in the domain clock and
  // synchronizes that. The copy asserts with the reset and releases a domain
  // cycle later.
  logic dom_rst_copy;

  reset_sync #(.STAGES(1)) dom_reset_copy (.clk(dom_clk), .arst(dom_rst), .rst(dom_rst_copy));
  reset_sync #(.STAGES(3)) sync_dom_rst (.clk(clk), .arst(dom_rst_copy), .rst(dom_in_reset));

  // The bus holds the access still until this bridge answers it, so the
  // domain side takes it straight from the bus and only the strobe of an
  // access that arrives while the last one drains is kept, in pending. An eth
  // reset lets the bus take a new access while the domain side may still see
  // the old req. The domain takes its copy within three of its cycles, long
  // before the eth domain leaves a reset of 2,047 aux cycles.
  assign start = (state == IDLE) && (m_stb || pending);

  always_ff @(posedge clk) begin
    m_ack    <= 1'b0;
    m_status <= ST_DONE;
    m_rdata  <= '0;
    // After an eth reset the domain may still hold its ack of an access
    // from before, so the eth side starts by draining it.
    if (rst) begin
      state   <= DRAIN;
      req     <= 1'b0;
      pending <= 1'b0;
    end else begin
      if (m_stb && state != IDLE) pending <= 1'b1;
      case (state)
        IDLE: begin
          if (start) begin
            pending <= 1'b0;
            if (dom_in_reset) begin
              m_ack    <= 1'b1;
              m_status <= ST_IN_RESET;
            end else begin
              req   <= 1'b1;
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (dom_in_reset) begin
            m_ack    <= 1'b1;
            m_status <= ST_IN_RESET;
            req      <= 1'b0;
            state    <= DRAIN;
          end else if (ack_seen) begin
            m_ack    <= 1'b1;
            m_status <= answer_status;
            m_rdata  <= answer_zero ? 32'h0 : answer_rdata;
            req      <= 1'b0;
            state    <= DRAIN;
          end
        end
        // The domain drops its ack only at an edge of its own clock, and a
        // lost link clock stops while the link is held in reset. The drain
        // therefore also ends on the reset, which clears the ack once the
        // clock is back, before dom_in_reset can fall.
        default: begin
          if (!ack_seen || dom_in_reset) state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- domain side

  typedef enum logic [1:0] {BLOCKED, READY, ACCESS, DONE} dom_state_t;

  dom_state_t dom_state;
  logic       req_seen;
  logic       ack;
  logic       stb_q;
  logic [4:0] timer;
  logic       expired;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_req (.clk(dom_clk), .d(req), .q(req_seen));
  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_ack (.clk(clk), .d(ack), .q(ack_seen));

  // The domain side runs on the registered copy of the domain reset, so the
  // reset net ends at one flip-flop here. The strobe is cleared by the copy
  // through its own set/reset input, so it falls as the reset asserts and a
  // slave takes it straight from a flip-flop with no reset gate behind it.
  always_ff @(posedge dom_clk or posedge dom_rst_copy) begin
    if (dom_rst_copy) stb_q <= 1'b0;
    else              stb_q <= dom_state == READY && req_seen;
  end

  assign reg_stb = stb_q;

  // A request still up from before the reset is never carried out: the
  // domain side waits for req to fall first.
  // the 16th cycle of the wait, flagged a cycle ahead
  always_ff @(posedge dom_clk) expired <= dom_state == ACCESS && timer == 5'd15;

  // The read data is taken on every cycle of the wait, so the last take is
  // the one of the ack, and whether the answer carries it (a read that was
  // acknowledged) is a flag of its own that the eth side applies. The
  // register ack crosses the die from the slave, and in the forty-first
  // run it reached this register's reset through the timeout and write
  // decode in 8.99 ns of the 8.33 ns sram clock.
  always_ff @(posedge dom_clk) if (dom_state == ACCESS) answer_rdata <= reg_rdata;

`ifndef SYNTHESIS
  // The answer the eth side takes equals the one registered the direct way:
  // the read data at the ack of a read, zero for a write or a timeout.
  logic [31:0] direct_rdata;

  always @(posedge dom_clk)
    if (dom_rst_copy === 1'b0 && dom_state == ACCESS)
      if (reg_ack)      direct_rdata <= reg_we ? 32'h0 : reg_rdata;
      else if (expired) direct_rdata <= 32'h0;

  always @(posedge clk)
    if (rst === 1'b0 && state == WAIT && !dom_in_reset && ack_seen && (answer_zero ? 32'h0 : answer_rdata) !== direct_rdata)
      $error("bridge answer %h differs from the direct answer %h", answer_zero ? 32'h0 : answer_rdata, direct_rdata);
`endif

  always_ff @(posedge dom_clk) begin
    if (dom_rst_copy) begin
      dom_state <= BLOCKED;
      ack       <= 1'b0;
    end else begin
      timer <= timer + 5'd1;
      case (dom_state)
        BLOCKED: if (!req_seen) dom_state <= READY;
        READY: begin
          if (req_seen) begin
            reg_we    <= m_we;
            reg_addr  <= m_addr;
            reg_wdata <= m_wdata;
            timer     <= '0;
            dom_state <= ACCESS;
          end
        end
        ACCESS: begin
          if (reg_ack) begin
            answer_status <= reg_status;
            answer_zero   <= reg_we;
            ack           <= 1'b1;
            dom_state     <= DONE;
          end else if (expired) begin
            answer_status <= ST_NONE;
            answer_zero   <= 1'b1;
            ack           <= 1'b1;
            dom_state     <= DONE;
          end
        end
        default: begin
          if (!req_seen) begin
            ack       <= 1'b0;
            dom_state <= READY;
          end
        end
      endcase
    end
  end

endmodule
