// Behavioural model of the ECP5 PDPW16KD block RAM, 512x36 write port
`timescale 1ps/1ps
// Behavioural code: blocking updates and string parameters are intended.
/* verilator lint_save */
/* verilator lint_off BLKSEQ */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off ZERODLY */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off PROCASSINIT */
module PDPW16KD #(
  parameter CLKRMUX             = "CLKR",
  parameter CLKWMUX             = "CLKW",
  parameter DATA_WIDTH_W        = 36,
  parameter DATA_WIDTH_R        = 36,
  parameter GSR                 = "ENABLED",
  parameter REGMODE             = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_W          = "0b000",
  parameter CSDECODE_R          = "0b000",
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0,
  parameter INIT_DATA           = "STATIC"
) (
  input  DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0,
  input  ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0,
  input  BE3, BE2, BE1, BE0,
  input  CEW, CLKW, CSW2, CSW1, CSW0,
  input  ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5, ADR4, ADR3, ADR2, ADR1, ADR0,
  input  CER, OCER, CLKR, CSR2, CSR1, CSR0,
  input  RST,
  output DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0
);

  // Only the 36-bit read width is modelled, and INITVAL is not loaded: the
  // array starts at zero, as a block with default INITVAL does after
  // configuration. The read address is ADR13..ADR5. Byte enable BEn writes
  // DI[9n+8:9n].
  initial begin
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36)
      $fatal(1, "%m: only DATA_WIDTH_W = DATA_WIDTH_R = 36 is modelled");
    if (REGMODE != "NOREG" && REGMODE != "OUTREG")
      $fatal(1, "%m: unknown REGMODE");
  end

  function automatic logic [2:0] chip_select(input logic [39:0] code);
    // "0bxyz" as characters, z last
    return {code[23:16] == "1", code[15:8] == "1", code[7:0] == "1"};
  endfunction

  localparam logic [2:0] SELECT_W = chip_select(CSDECODE_W);
  localparam logic [2:0] SELECT_R = chip_select(CSDECODE_R);

  wire [35:0] write_data = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  write_addr = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};
  wire [8:0]  read_addr = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};

  wire write_now = (CEW === 1'b1) && ({CSW2, CSW1, CSW0} === SELECT_W);
  wire read_now  = (CER === 1'b1) && ({CSR2, CSR1, CSR0} === SELECT_R);
  wire reset_now = (RST === 1'b1);

  logic [35:0] memory [512];
  logic [35:0] latch = '0;
  logic [35:0] out_reg = '0;
  realtime     written_at = -1.0;
  logic [8:0]  written_addr = '0;
  logic [3:0]  written_bytes = '0;
  bit          collision_seen = 1'b0;

  initial for (int i = 0; i < 512; i++) memory[i] = '0;

  realtime     read_at = -1.0;
  logic [8:0]  read_addr_last = '0;

  // write port
  always @(posedge CLKW) begin
    if (write_now) begin
      for (int b = 0; b < 4; b++)
        if (byte_enable[b] === 1'b1) memory[write_addr][9*b +: 9] <= write_data[9*b +: 9];
      written_at    = $realtime;
      written_addr  = write_addr;
      written_bytes = byte_enable;
      if (read_at == $realtime && read_addr_last == write_addr) mark_collision(write_addr);
    end
  end

  // A read and a write of one word at the same instant leave X in the bytes
  // being written, because the block gives no defined value there. Whichever
  // port is evaluated second marks the collision.
  task automatic mark_collision(input logic [8:0] addr);
    for (int b = 0; b < 4; b++)
      if (written_bytes[b] === 1'b1) latch[9*b +: 9] <= 'x;
    if (!collision_seen) $display("%m: read and write of address %0d at the same time", addr);
    collision_seen = 1'b1;
  endtask

  // read port
  task automatic read_cycle;
    if (reset_now) begin
      latch   <= '0;
      out_reg <= '0;
    end else begin
      if (read_now) begin
        latch <= memory[read_addr];
        read_at = $realtime;
        read_addr_last = read_addr;
        if (written_at == $realtime && written_addr == read_addr) mark_collision(read_addr);
      end
      if (OCER === 1'b1) out_reg <= latch;
    end
  endtask

  if (RESETMODE == "ASYNC") begin : g_async_reset
    always @(posedge CLKR or posedge reset_now) read_cycle();
  end else begin : g_sync_reset
    always @(posedge CLKR) read_cycle();
  end

  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = (REGMODE == "OUTREG") ? out_reg : latch;

endmodule
/* verilator lint_restore */
