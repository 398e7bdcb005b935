// Bank contents and bank behaviour shared by the bank models, the reference and the tests
package match_store_pkg;
  import trg_pkg::*;

  logic [3:0]  count [16][4096];
  logic [3:0]  flags [16][4096];
  logic [35:0] slots [16][4096][8];

  int latency   [16];
  int req_stall [16];
  int ret_stall [16];
  bit shuffle   [16];
  bit hold      [16];

  bank_req_t accepted [16][$];

  function automatic void clear_all();
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 4096; c++) begin
        count[r][c] = 0;
        flags[r][c] = 0;
      end
      latency[r]   = 2;
      req_stall[r] = 0;
      ret_stall[r] = 0;
      shuffle[r]   = 0;
      hold[r]      = 0;
      accepted[r].delete();
    end
  endfunction

  function automatic void clear_crossing(input int r, input int bx);
    count[r][bx & 4095] = 0;
    flags[r][bx & 4095] = 0;
  endfunction

  function automatic void put(input int r, input int bx, input logic [35:0] cluster);
    int c = bx & 4095;
    if (count[r][c] < 8) begin
      slots[r][c][count[r][c]] = cluster;
      count[r][c] = count[r][c] + 1;
    end
  endfunction

  function automatic void set_flags(input int r, input int bx, input logic [3:0] value);
    flags[r][bx & 4095] = value;
  endfunction

  function automatic void stalls(input int req_pct, input int ret_pct, input bit mix);
    for (int r = 0; r < 16; r++) begin
      req_stall[r] = req_pct;
      ret_stall[r] = ret_pct;
      shuffle[r]   = mix;
    end
  endfunction

endpackage
