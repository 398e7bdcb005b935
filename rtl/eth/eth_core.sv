// Gigabit Ethernet MAC with ARP and UDP. The receive MAC runs on the PHY's
// receive clock and passes each accepted request to the eth domain as one
// message through a small dual-clock FIFO. The eth domain answers ARP, hands
// register requests and acknowledgements on, remembers where replies and
// event data go, and drives the transmit side.
module eth_core
  import eth_pkg::*;
(
  // eth domain, 125 MHz from the upper-left PLL
  input  logic        clk_eth,
  input  logic        eth_rst,
  // eth_rx domain, the PHY's receive clock
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,

  // RGMII and management
  output logic        eth_txc,
  output logic [3:0]  eth_txd,
  output logic        eth_tx_ctl,
  input  logic [3:0]  eth_rxd,
  input  logic        eth_rx_ctl,
  output logic        eth_mdc,
  output logic        eth_mdio_out,   // the top level drives eth_mdio when
  output logic        eth_mdio_oe,    // eth_mdio_oe is high
  input  logic        eth_mdio_in,

  // register slave, eth domain (0x0700 to 0x077F)
  input  logic        reg_stb,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [1:0]  reg_status,
  output logic [31:0] reg_rdata,

  // register slave, eth_rx domain (0x0780 to 0x07FF)
  input  logic        rx_reg_stb,
  input  logic        rx_reg_we,
  input  logic [15:0] rx_reg_addr,
  input  logic [31:0] rx_reg_wdata,
  output logic        rx_reg_ack,
  output logic [1:0]  rx_reg_status,
  output logic [31:0] rx_reg_rdata,

  // event datagrams and acknowledgements
  input  logic        evt_valid,
  input  logic [31:0] evt_data,
  input  logic        evt_last,
  output logic        evt_ready,
  output logic        ack_valid,
  output logic [31:0] ack_seq,
  output logic [19:0] ack_ptr,

  // register requests and replies
  output logic        rq_valid,
  output logic [15:0] rq_seq,
  output logic [7:0]  rq_op,
  output logic [31:0] rq_addr,
  output logic [31:0] rq_data,
  input  logic        rq_busy,
  input  logic        rp_valid,
  input  logic [9:0]  rp_len,
  output logic [9:0]  rp_addr,
  input  logic [7:0]  rp_byte,
  output logic        rp_done
);

  // ---------------------------------------------------------------- resets
  // The eth reset comes from one flip-flop placed far from the MAC, so the
  // transmit side takes its own registered copy. It releases a cycle after
  // the domain, which only delays the first frame.
  logic tx_rst;

  reset_sync #(.STAGES(1)) tx_reset (.clk(clk_eth), .arst(eth_rst), .rst(tx_rst));

  // ---------------------------------------------------------------- configuration
  // Configuration registers are set only at configuration, never by a reset.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] mac_high   = 16'h0200;
  logic [31:0] mac_low    = 32'h00000001;
  logic [31:0] ip_address = 32'h0A000002;
  logic        cfg_toggle = 1'b0;
  logic [47:0] rx_mac     = 48'h0200_0000_0001;
  logic [31:0] rx_ip      = 32'h0A000002;
  logic        rx_toggle_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  logic [47:0] our_mac;
  assign our_mac = {mac_high, mac_low};

  // Address copies for the receive filter. A write flips cfg_toggle with the
  // register, and the copy is taken two eth_rx cycles after the toggle has
  // passed its synchronizer, when the registers have long been stable.
  logic rx_toggle;

  cdc_sync #(.WIDTH(1), .STAGES(2)) sync_cfg (.clk(eth_rx_clk), .d(cfg_toggle), .q(rx_toggle));

  always_ff @(posedge eth_rx_clk) begin
    rx_toggle_seen <= rx_toggle;
    if (rx_toggle != rx_toggle_seen) begin
      rx_mac <= our_mac;
      rx_ip  <= ip_address;
    end
  end

  // ---------------------------------------------------------------- pins
  logic       tx_en, tx_er;
  logic [7:0] tx_data;
  logic       rx_dv, rx_er;
  logic [7:0] rx_data;

  eth_rgmii_io io (
    .clk_eth    (clk_eth),
    .tx_en      (tx_en),
    .tx_er      (tx_er),
    .tx_data    (tx_data),
    .eth_txc    (eth_txc),
    .eth_txd    (eth_txd),
    .eth_tx_ctl (eth_tx_ctl),
    .eth_rx_clk (eth_rx_clk),
    .eth_rxd    (eth_rxd),
    .eth_rx_ctl (eth_rx_ctl),
    .rx_dv      (rx_dv),
    .rx_er      (rx_er),
    .rx_data    (rx_data)
  );

  // ---------------------------------------------------------------- receive
  logic    msg_write, msg_full;
  rx_msg_t msg_in;

  eth_rx receive (
    .clk        (eth_rx_clk),
    .rst        (eth_rx_rst),
    .rx_dv      (rx_dv),
    .rx_er      (rx_er),
    .rx_data    (rx_data),
    .our_mac    (rx_mac),
    .our_ip     (rx_ip),
    .msg_write  (msg_write),
    .msg        (msg_in),
    .msg_full   (msg_full),
    .reg_stb    (rx_reg_stb),
    .reg_we     (rx_reg_we),
    .reg_addr   (rx_reg_addr),
    .reg_wdata  (rx_reg_wdata),
    .reg_ack    (rx_reg_ack),
    .reg_status (rx_reg_status),
    .reg_rdata  (rx_reg_rdata)
  );

  // message buffer into the eth domain, read every cycle
  logic    msg_valid;
  rx_msg_t msg;
  logic [$bits(rx_msg_t)-1:0] msg_bits;
  logic [2:0] write_count, read_count;
  logic       msg_stop;

  async_fifo #(.WIDTH($bits(rx_msg_t)), .DEPTH_LOG2(2)) messages (
    .wr_clk   (eth_rx_clk),
    .wr_rst   (eth_rx_rst),
    .wr_en    (msg_write),
    .wr_data  (msg_in),
    .wr_full  (msg_full),
    .wr_stop  (msg_stop),
    .wr_count (write_count),
    .rd_clk   (clk_eth),
    .rd_rst   (eth_rst),
    .rd_en    (1'b1),
    .rd_data  (msg_bits),
    .rd_valid (msg_valid),
    .rd_count (read_count)
  );

  assign msg = rx_msg_t'(msg_bits);

  // ---------------------------------------------------------------- requests and addresses
  // The learned destinations are kept through a reset of the eth domain, so
  // event data goes on to the same host without a new request.
  /* verilator lint_off PROCASSINIT */
  logic        request_seen = 1'b0;
  logic        ack_seen     = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic [47:0] request_mac, event_mac, arp_mac;
  logic [31:0] request_ip, event_ip, arp_ip;
  logic [15:0] request_port;
  /* verilator lint_off PROCASSINIT */
  logic [15:0] event_port = PORT_EVENT;
  /* verilator lint_on PROCASSINIT */
  logic        arp_pending, arp_taken;
  logic        took_request, took_ack, lost_request;

  assign took_request = msg_valid && msg.kind == MSG_REQUEST && !rq_busy;
  assign took_ack     = msg_valid && msg.kind == MSG_ACK;
  assign lost_request = msg_valid && ((msg.kind == MSG_REQUEST && rq_busy) ||
                                      (msg.kind == MSG_ARP && arp_pending));

  // The addresses are taken a cycle after the message, from registered
  // copies, so that the request handler's busy flag and the eth reset
  // behind it reach one flip-flop each and not the enables of 200.
  logic [47:0] msg_mac;
  logic [31:0] msg_ip;
  logic [15:0] msg_port;
  /* verilator lint_off PROCASSINIT */
  logic        load_request = 1'b0;
  logic        load_ack     = 1'b0;
  logic        load_event   = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_eth) begin
    msg_mac      <= msg.mac;
    msg_ip       <= msg.ip;
    msg_port     <= msg.port;
    load_request <= took_request;
    load_ack     <= took_ack;
    load_event   <= took_ack || (took_request && !ack_seen && !load_ack);
  end

  always_ff @(posedge clk_eth) begin
    if (load_request) begin
      request_seen <= 1'b1;
      request_mac  <= msg_mac;
      request_ip   <= msg_ip;
      request_port <= msg_port;
    end
    // Event data goes where the last acknowledgement came from, or before
    // the first one to the last requester's address and the event port.
    if (load_ack) begin
      ack_seen   <= 1'b1;
      event_port <= msg_port;
    end
    if (load_event) begin
      event_mac <= msg_mac;
      event_ip  <= msg_ip;
    end
  end

  always_ff @(posedge clk_eth) begin
    rq_valid  <= took_request;
    rq_seq    <= msg.seq;
    rq_op     <= msg.op;
    rq_addr   <= msg.first;
    rq_data   <= msg.second;
    ack_valid <= took_ack;
    ack_seq   <= msg.first;
    ack_ptr   <= msg.second[19:0];

    if (arp_taken) arp_pending <= 1'b0;
    if (msg_valid && msg.kind == MSG_ARP && !arp_pending) begin
      arp_pending <= 1'b1;
      arp_mac     <= msg.mac;
      arp_ip      <= msg.ip;
    end

    if (eth_rst) begin
      rq_valid    <= 1'b0;
      ack_valid   <= 1'b0;
      arp_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- transmit
  logic sent_frame, sent_event, sent_arp, sent_reply, event_error;
  logic event_dest_ok;

`ifndef SYNTHESIS
  // the addresses against ones taken from the message itself
  logic [47:0] request_mac_reference, event_mac_reference;
  logic [31:0] request_ip_reference, event_ip_reference;
  logic [15:0] request_port_reference;
  /* verilator lint_off PROCASSINIT */
  logic [15:0] event_port_reference = PORT_EVENT;
  logic        ack_seen_reference = 1'b0;
  logic        addresses_checked = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always @(posedge clk_eth) begin
    if (took_request) begin
      request_mac_reference  <= msg.mac;
      request_ip_reference   <= msg.ip;
      request_port_reference <= msg.port;
    end
    if (took_ack) begin
      ack_seen_reference   <= 1'b1;
      event_port_reference <= msg.port;
    end
    if (took_ack || (took_request && !ack_seen_reference)) begin
      event_mac_reference <= msg.mac;
      event_ip_reference  <= msg.ip;
    end
    if (took_request || took_ack) addresses_checked <= 1'b1;
    if (addresses_checked && !load_request && !load_ack && !load_event &&
        {request_mac, request_ip, request_port, event_mac, event_ip, event_port, ack_seen} !==
        {request_mac_reference, request_ip_reference, request_port_reference, event_mac_reference,
         event_ip_reference, event_port_reference, ack_seen_reference})
      $error("addresses taken a cycle late differ from the message's");
  end
`endif

  always_ff @(posedge clk_eth) event_dest_ok <= ack_seen || request_seen;

  eth_tx transmit (
    .clk           (clk_eth),
    .rst           (tx_rst),
    .our_mac       (our_mac),
    .our_ip        (ip_address),
    .arp_pending   (arp_pending),
    .arp_mac       (arp_mac),
    .arp_ip        (arp_ip),
    .arp_taken     (arp_taken),
    .rp_valid      (rp_valid),
    .rp_len        (rp_len),
    .rp_addr       (rp_addr),
    .rp_byte       (rp_byte),
    .rp_done       (rp_done),
    .reply_mac     (request_mac),
    .reply_ip      (request_ip),
    .reply_port    (request_port),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_last      (evt_last),
    .evt_ready     (evt_ready),
    .event_dest_ok (event_dest_ok),
    .event_mac     (event_mac),
    .event_ip      (event_ip),
    .event_port    (event_port),
    .tx_en         (tx_en),
    .tx_er         (tx_er),
    .tx_data       (tx_data),
    .sent_frame    (sent_frame),
    .sent_event    (sent_event),
    .sent_arp      (sent_arp),
    .sent_reply    (sent_reply),
    .event_error   (event_error)
  );

  // ---------------------------------------------------------------- counters
  // in register order from 0x0720, the fault counters 16 bits wide
  logic        count_stb, count_valid;
  logic [3:0]  counter_index;
  logic [31:0] count_value;

  counter_bank #(.COUNT(8), .NARROW(16'h00C4)) counters (
    .clk         (clk_eth),
    .rst         (eth_rst),
    .count_event ({event_error, lost_request, took_ack, took_request,
                   sent_reply, sent_arp, sent_event, sent_frame}),
    .read_stb    (count_stb),
    .read_index  (counter_index),
    .read_valid  (count_valid),
    .read_value  (count_value)
  );

  // ---------------------------------------------------------------- PHY management
  logic [26:0] mdio_command;
  logic        mdio_start, mdio_busy;
  logic [15:0] mdio_data;

  eth_mdio management (
    .clk        (clk_eth),
    .rst        (eth_rst),
    .start      (mdio_start),
    .write      (mdio_command[26]),
    .phy        (mdio_command[25:21]),
    .register   (mdio_command[20:16]),
    .write_data (mdio_command[15:0]),
    .busy       (mdio_busy),
    .read_data  (mdio_data),
    .mdc        (eth_mdc),
    .mdio_out   (eth_mdio_out),
    .mdio_oe    (eth_mdio_oe),
    .mdio_in    (eth_mdio_in)
  );

  // ---------------------------------------------------------------- register port
  // 0x0700 to 0x0702 configuration, 0x0708 and 0x0709 PHY management,
  // 0x0720 to 0x0727 counters. The addresses between them belong to other
  // units and get no answer from here. The bus copy of the address sits far
  // from the MAC, so the access is registered here as it arrives, decoded
  // into one-hot selects in the next cycle and answered in the one after.
  logic        request, request_we;
  logic [15:0] request_addr;
  logic [31:0] request_data;

  reg_port port (
    .clk(clk_eth), .rst(eth_rst), .stb(reg_stb), .we(reg_we), .addr(reg_addr), .wdata(reg_wdata),
    .stb_q(request), .we_q(request_we), .addr_q(request_addr), .wdata_q(request_data));

  // decode
  logic        owned_config, owned_mdio, owned_counter, owned;
  /* verilator lint_off PROCASSINIT */
  logic        access = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic        access_we, writable;
  logic [2:0]  config_select;
  logic [1:0]  mdio_select;
  logic [2:0]  count_index;
  logic [31:0] write_data;
  logic [31:0] value;

  assign owned_config  = (request_addr[15:2] == 14'h01C0) && (request_addr[1:0] != 2'd3);
  assign owned_mdio    = (request_addr[15:1] == 15'h0384);
  assign owned_counter = (request_addr[15:3] == 13'h00E4);
  assign owned         = owned_config || owned_mdio || owned_counter;

  // Each select is a compare of the whole address, so that none takes the
  // decode on its reset input. A request in reset was dropped a stage
  // earlier, which leaves this stage without a reset of its own. Only access
  // starts low, because the address writes below are taken on it.
  always_ff @(posedge clk_eth) begin
    access    <= request && owned && !(owned_counter && !request_we);
    access_we <= request_we;
    writable  <= owned_config || (owned_mdio && !request_addr[0]);
    for (int i = 0; i < 3; i++) config_select[i] <= request_addr == 16'h0700 + 16'(i);
    for (int i = 0; i < 2; i++) mdio_select[i] <= request_addr == 16'h0708 + 16'(i);
    count_index <= request_addr[2:0];
    write_data  <= request_data;
    count_stb   <= request && owned_counter && !request_we;
  end

`ifndef SYNTHESIS
  // the selects against their old form, shifted from the owned range
  logic       select_checked;
  logic [2:0] config_reference;
  logic [1:0] mdio_reference;

  initial select_checked = 1'b0;

  always @(posedge clk_eth) begin
    config_reference <= owned_config ? 3'(1) << request_addr[1:0] : '0;
    mdio_reference   <= owned_mdio ? 2'(1) << request_addr[0] : '0;
    if (eth_rst) select_checked <= 1'b1;
    if (select_checked && eth_rst === 1'b0 &&
        (config_select !== config_reference || mdio_select !== mdio_reference))
      $error("register port: address compares differ from the owned range's selects");
  end
`endif

  // A counter read is answered by the counter bank four to six cycles after
  // its registered strobe.
  assign counter_index = {1'b0, count_index};

  always_comb begin
    value = ({32{config_select[0]}} & {16'd0, mac_high}) |
            ({32{config_select[1]}} & mac_low) |
            ({32{config_select[2]}} & ip_address) |
            ({32{mdio_select[0]}} & {5'd0, mdio_command}) |
            ({32{mdio_select[1]}} & {15'd0, mdio_busy, mdio_data});
  end

  // A command written while the last one is still busy is stored but not run.
  always_ff @(posedge clk_eth) begin
    mdio_start <= access && access_we && mdio_select[0] && !mdio_busy;
    if (access && access_we && mdio_select[0]) mdio_command <= write_data[26:0];
    if (eth_rst) begin
      mdio_start   <= 1'b0;
      mdio_command <= '0;
    end
  end

  always_ff @(posedge clk_eth) begin
    // The register bus ORs the eth domain's answers, so an address owned
    // elsewhere gets zero data and status from here.
    reg_ack    <= access || count_valid;
    reg_status <= (access && access_we && !writable) ? 2'd3 : 2'd0;
    reg_rdata  <= count_valid ? count_value : (access && !access_we) ? value : 32'd0;
    if (access && access_we && |config_select && !eth_rst) begin
      cfg_toggle <= !cfg_toggle;
      if (config_select[0]) mac_high   <= write_data[15:0];
      if (config_select[1]) mac_low    <= write_data;
      if (config_select[2]) ip_address <= write_data;
    end
    if (eth_rst) reg_ack <= 1'b0;
  end

  logic unused;
  assign unused = ^{write_count, read_count, msg_stop, write_data[31:27], rx_reg_wdata};

endmodule
