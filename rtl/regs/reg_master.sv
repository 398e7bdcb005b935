// Eth domain side of the register bus: request handler, statistics, the
// bus with its bridges and the statistics registers
module reg_master import reg_pkg::*; (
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

  // statistics tick from the match domain
  input  logic        match_clk,
  input  logic        match_rst,
  input  logic        stat_tick,

  // other eth domain slaves
  output logic        eth_stb,
  output logic        eth_we,
  output logic [15:0] eth_addr,
  output logic [31:0] eth_wdata,
  input  logic        eth_ack,
  input  logic [1:0]  eth_status,
  input  logic [31:0] eth_rdata,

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

  // masters
  logic [1:0]       m_req, m_we, m_ack;
  logic [1:0][15:0] m_addr;
  logic [1:0][31:0] m_wdata;
  logic [1:0]       m_status;
  logic [31:0]      m_rdata;

  logic        host_req, host_we;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic        stat_req;
  logic [15:0] stat_addr;
  logic        stat_pop;
  logic [63:0] stat_record;
  logic [15:0] stat_waiting, stat_dropped, request_errors;
  logic        stat_empty;

  assign m_req   = {stat_req, host_req};
  assign m_we    = {1'b0, host_we};
  assign m_addr  = {stat_addr, host_addr};
  assign m_wdata = {32'h0, host_wdata};

  reg_handler handler (
    .clk, .rst,
    .rq_valid, .rq_seq, .rq_op, .rq_addr, .rq_data, .rq_busy,
    .rp_valid, .rp_len, .rp_addr, .rp_byte, .rp_done,
    .bus_req    (host_req),
    .bus_we     (host_we),
    .bus_addr   (host_addr),
    .bus_wdata  (host_wdata),
    .bus_ack    (m_ack[0]),
    .bus_status (m_status),
    .bus_rdata  (m_rdata),
    .stat_waiting, .stat_empty, .stat_record, .stat_pop,
    .request_errors
  );

  logic tick;

  cdc_pulse sync_tick (
    .src_clk   (match_clk),
    .src_rst   (match_rst),
    .src_pulse (stat_tick),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_pulse (tick)
  );

  reg_stats statistics (
    .clk, .rst, .tick,
    .bus_req    (stat_req),
    .bus_addr   (stat_addr),
    .bus_ack    (m_ack[1]),
    .bus_status (m_status),
    .bus_rdata  (m_rdata),
    .pop        (stat_pop),
    .record     (stat_record),
    .waiting    (stat_waiting),
    .empty      (stat_empty),
    .dropped    (stat_dropped)
  );

  // eth domain registers
  logic        local_stb, local_we;
  logic [15:0] local_addr;
  logic [31:0] local_wdata;
  logic        own_ack;
  logic [1:0]  own_status;
  logic [31:0] own_rdata;

  reg_bus bus (
    .clk, .rst,
    .m_req, .m_we, .m_addr, .m_wdata, .m_ack, .m_status, .m_rdata,
    .eth_stb    (local_stb),
    .eth_we     (local_we),
    .eth_addr   (local_addr),
    .eth_wdata  (local_wdata),
    .eth_ack    (own_ack || eth_ack),
    .eth_status (own_status | eth_status),
    .eth_rdata  (own_rdata | eth_rdata),
    .dom_clk, .dom_rst, .dom_stb, .dom_we, .dom_addr, .dom_wdata,
    .dom_ack, .dom_status, .dom_rdata
  );

  assign eth_stb   = local_stb;
  assign eth_we    = local_we;
  assign eth_addr  = local_addr;
  assign eth_wdata = local_wdata;

  // The handler's own registers are decoded where the access arrives and
  // answered a cycle later, like the other register blocks.
  logic       own_read, own_write;
  logic [1:0] own_index;

  always_ff @(posedge clk) begin
    own_read  <= local_stb && !local_we && local_addr[15:2] == 14'(16'h0710 >> 2) && local_addr[1:0] != 2'd3;
    own_write <= local_stb && local_we && local_addr[15:2] == 14'(16'h0710 >> 2) && local_addr[1:0] != 2'd3;
    own_index <= local_addr[1:0];
    if (rst) begin
      own_read  <= 1'b0;
      own_write <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    own_ack    <= own_read || own_write;
    own_status <= own_write ? ST_READ_ONLY : ST_DONE;
    own_rdata  <= '0;
    if (own_read)
      case (own_index)
        2'd0:    own_rdata <= 32'(stat_waiting);
        2'd1:    own_rdata <= 32'(stat_dropped);
        default: own_rdata <= 32'(request_errors);
      endcase
  end

endmodule
