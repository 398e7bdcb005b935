// Register bus: domain codes, the domain of every address and the counters
// that the statistics scanner reads
package reg_pkg;

  localparam logic [3:0] D_MATCH  = 4'd0;
  localparam logic [3:0] D_OUT    = 4'd1;
  localparam logic [3:0] D_SRAM   = 4'd2;
  localparam logic [3:0] D_HITL   = 4'd3;
  localparam logic [3:0] D_HITR   = 4'd4;
  localparam logic [3:0] D_TRK    = 4'd5;
  localparam logic [3:0] D_ETH    = 4'd6;
  localparam logic [3:0] D_ETH_RX = 4'd7;
  localparam logic [3:0] D_AUX    = 4'd8;
  localparam logic [3:0] D_NONE   = 4'd15;

  localparam int N_DOMAINS = 9;

  localparam logic [1:0] ST_DONE      = 2'd0;
  localparam logic [1:0] ST_NONE      = 2'd1;
  localparam logic [1:0] ST_IN_RESET  = 2'd2;
  localparam logic [1:0] ST_READ_ONLY = 2'd3;

  localparam logic [31:0] MAP_VERSION = 32'h0001_0000;

  // Domain of each address. This is the only place that says which bridge
  // an address takes, so a new block of registers is added here.
  function automatic logic [3:0] reg_domain(input logic [15:0] addr);
    logic [3:0] domain;
    case (addr[15:8])
      8'h00:   domain = (addr >= 16'h0002 && addr <= 16'h0005) ? D_AUX : D_MATCH;
      8'h01:   if ((addr >= 16'h0110 && addr <= 16'h013F) || (addr >= 16'h0160 && addr <= 16'h017F))
                 domain = addr[3] ? D_HITR : D_HITL;
               else
                 domain = D_MATCH;
      8'h02:   domain = (addr == 16'h0200) ? D_TRK : D_OUT;
      8'h03:   domain = D_MATCH;
      8'h04:   domain = D_OUT;
      8'h05:   domain = D_MATCH;
      8'h06:   domain = D_SRAM;
      8'h07:   domain = addr[7] ? D_ETH_RX : D_ETH;
      default: domain = D_NONE;
    endcase
    return domain;
  endfunction

  // Counters read by the statistics scanner. A record's counter number is
  // the low twelve bits of the address.
  localparam int N_COUNTERS = 176;

  function automatic logic [15:0] stat_address(input int index);
    logic [15:0] addr;
    if (index < 4)        addr = 16'h0011 + 16'(index);                 // marker, copy, message errors
    else if (index < 8)   addr = 16'h0019 + 16'(index - 4);             // accepts
    else if (index < 12)  addr = 16'h0103 + 16'(index - 8);             // clock losses, realignments
    else if (index < 60)  addr = 16'h0110 + 16'(index - 12);            // lane error counters
    else if (index < 124) addr = 16'h0140 + 16'(index - 60);            // bank overflows, lane errors, words, frames
    else if (index < 127) addr = 16'h0202 + 16'(index - 124);           // track link
    else if (index < 129) addr = 16'h030A + 16'(index - 127);           // jobs
    else if (index < 132) addr = 16'h0402 + 16'(index - 129);           // out path
    else if (index < 135) addr = 16'h0003 + 16'(index - 132);           // reset counts, lock losses
    else if (index < 144) addr = 16'h0500 + 16'(index - 135);           // event builder
    else if (index < 147) addr = 16'h0605 + 16'(index - 144);           // ring
    else if (index < 157) addr = 16'h060A + 16'(index - 147);           // rewinds, traffic, occupancy
    else if (index < 158) addr = 16'h0617;                              // stale acknowledgements
    else if (index < 166) addr = 16'h0720 + 16'(index - 158);           // MAC transmit
    else if (index < 174) addr = 16'h0780 + 16'(index - 166);           // MAC receive
    else                  addr = 16'h0711 + 16'(index - 174);           // statistics, requests
    return addr;
  endfunction

endpackage
