// Register bus in the eth domain. Host requests and the statistics scanner
// share one access path, host first, one access at a time. The address
// decides the domain: eth registers answer on the local port, every other
// domain through its own bridge, and an address of no domain gets status 1.
module reg_bus import reg_pkg::*; (
  input  logic                     clk,
  input  logic                     rst,

  // masters: 0 host, 1 statistics
  input  logic [1:0]               m_req,
  input  logic [1:0]               m_we,
  input  logic [1:0][15:0]         m_addr,
  input  logic [1:0][31:0]         m_wdata,
  output logic [1:0]               m_ack,
  output logic [1:0]               m_status,
  output logic [31:0]              m_rdata,

  // eth domain slaves
  output logic                     eth_stb,
  output logic                     eth_we,
  output logic [15:0]              eth_addr,
  output logic [31:0]              eth_wdata,
  input  logic                     eth_ack,
  input  logic [1:0]               eth_status,
  input  logic [31:0]              eth_rdata,

  // other domains, indexed by domain code (eth unused)
  input  logic [N_DOMAINS-1:0]        dom_clk,
  input  logic [N_DOMAINS-1:0]        dom_rst,
  output logic [N_DOMAINS-1:0]        dom_stb,
  output logic [N_DOMAINS-1:0]        dom_we,
  output logic [N_DOMAINS-1:0][15:0]  dom_addr,
  output logic [N_DOMAINS-1:0][31:0]  dom_wdata,
  input  logic [N_DOMAINS-1:0]        dom_ack,
  input  logic [N_DOMAINS-1:0][1:0]   dom_status,
  input  logic [N_DOMAINS-1:0][31:0]  dom_rdata
);

  // arbiter
  logic        busy;
  logic        owner;
  logic        issue;
  logic        pick;
  logic        we;
  logic [15:0] addr;
  logic [31:0] wdata;
  logic [3:0]  domain;
  logic        done;
  logic [1:0]  status;
  logic [31:0] rdata;

  // Nothing is taken in the cycle of an ack, while its master's request
  // is still up.
  assign pick  = !m_req[0];
  assign issue = !busy && |m_req && !(|m_ack);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy  <= 1'b0;
      m_ack <= '0;
    end else begin
      m_ack <= '0;
      if (issue) begin
        busy  <= 1'b1;
        owner <= pick;
      end else if (done) begin
        busy         <= 1'b0;
        m_ack[owner] <= 1'b1;
      end
    end
    if (done) begin
      m_status <= status;
      m_rdata  <= rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      we     <= m_we[pick];
      addr   <= m_addr[pick];
      wdata  <= m_wdata[pick];
    end
  end

  // one strobe per access, two cycles after it is taken: the domain is
  // decoded from the registered address in between
  logic decode;
  logic stb;
  logic missing;

  always_ff @(posedge clk) begin
    decode <= !rst && issue;
    stb    <= !rst && decode;
    if (decode) domain <= reg_domain(addr);
  end

  assign missing = stb && domain == D_NONE;

  // Local eth slaves, no ack within 16 cycles is status 1. The slaves get
  // their own copy of the address, taken a cycle after the access and so
  // still ahead of the strobe, which keeps their decoding apart from the
  // domain's. The 16th cycle is flagged a cycle ahead.
  logic       eth_waiting;
  logic [4:0] eth_timer;
  logic       eth_expired;
  logic       eth_timeout;

  reg_copy #(.W(16)) eth_address (.clk, .d(addr), .q(eth_addr));

  assign eth_stb     = stb && domain == D_ETH;
  assign eth_we      = we;
  assign eth_wdata   = wdata;
  assign eth_timeout = eth_waiting && eth_expired;

  always_ff @(posedge clk) begin
    if (rst || eth_ack || eth_timeout) eth_waiting <= 1'b0;
    else if (eth_stb)                  eth_waiting <= 1'b1;
    eth_timer   <= eth_stb ? 5'd0 : eth_timer + 5'd1;
    eth_expired <= !eth_stb && eth_timer == 5'd15;
  end

  // bridges
  logic [N_DOMAINS-1:0]       bridge_ack;
  logic [N_DOMAINS-1:0][1:0]  bridge_status;
  logic [N_DOMAINS-1:0][31:0] bridge_rdata;

  for (genvar d = 0; d < N_DOMAINS; d++) begin : g_domain
    if (d == int'(D_ETH)) begin : g_local
      assign bridge_ack[d]    = 1'b0;
      assign bridge_status[d] = ST_DONE;
      assign bridge_rdata[d]  = '0;
      assign dom_stb[d]       = 1'b0;
      assign dom_we[d]        = 1'b0;
      assign dom_addr[d]      = '0;
      assign dom_wdata[d]     = '0;
    end else begin : g_bridge
      reg_bridge bridge (
        .clk        (clk),
        .rst        (rst),
        .m_stb      (stb && domain == 4'(d)),
        .m_we       (we),
        .m_addr     (addr),
        .m_wdata    (wdata),
        .m_ack      (bridge_ack[d]),
        .m_status   (bridge_status[d]),
        .m_rdata    (bridge_rdata[d]),
        .dom_clk    (dom_clk[d]),
        .dom_rst    (dom_rst[d]),
        .reg_stb    (dom_stb[d]),
        .reg_we     (dom_we[d]),
        .reg_addr   (dom_addr[d]),
        .reg_wdata  (dom_wdata[d]),
        .reg_ack    (dom_ack[d]),
        .reg_status (dom_status[d]),
        .reg_rdata  (dom_rdata[d])
      );
    end
  end

  // answer: a bridge holds status and data at zero except with its ack, so
  // the answers are ORed
  always_comb begin
    done   = missing || (eth_waiting && (eth_ack || eth_timeout)) || |bridge_ack;
    status = ST_DONE;
    rdata  = '0;
    for (int d = 0; d < N_DOMAINS; d++) begin
      status = status | bridge_status[d];
      rdata  = rdata | bridge_rdata[d];
    end
    if (eth_waiting && eth_ack) begin
      status = status | eth_status;
      if (!we) rdata = rdata | eth_rdata;
    end
    if (missing || eth_timeout) status = ST_NONE;
  end

endmodule
