// SRAM pin pipeline: command and write data out through I/O registers, read data in
//
// A command taken from the controller's issue register reaches the pins three
// cycles later and its write data five cycles later, so the data phase at the
// SRAM is two SRAM cycles after the command. The SRAM clock is the inverse of
// clk, so the SRAM samples in the middle of each output register's cycle. Read
// data is captured in the input registers six cycles after issue and handed to
// the controller two cycles later with its parity checked.
module sram_phy (
  input  logic        clk,
  input  logic        rst,

  // issue register of the controller
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [18:0] cmd_addr,
  input  logic [31:0] cmd_data,

  // read return, eight cycles after issue
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_length_two,
  output logic        rd_parity_error,

  output logic        sram_clk,
  output logic [18:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n
);

  function automatic logic [3:0] byte_parity(input logic [31:0] word);
    for (int i = 0; i < 4; i++) byte_parity[i] = ^word[8*i +: 8];
  endfunction

  // command stages near banks 3 and 4
  logic        near_valid [2];
  logic        near_write [2];
  logic [11:0] near_addr  [2];

  // Address bits 18:12 leave on bank 8 at the far corner, where the pins take
  // no I/O registers. They get their own chain of the same length, so the
  // placer can spread it across the die, and the last stage stays in the fabric.
  logic [6:0] far_addr [2];
  (* syn_useioff = 0 *) logic [6:0] far_pin;

  // Output registers at the pins. The write enable and the four byte writes
  // carry the same value, and so do the data pins' output enables, so each
  // pin gets a register of its own, which synthesis keeps, or yosys shares
  // one flip-flop between the pins and none of them packs into its I/O cell.
  (* syn_useioff = 1 *) logic        ce_n_pin = 1'b1;
  (* syn_useioff = 1 *) logic        we_n_pin = 1'b1;
  (* syn_useioff = 1 *) logic [11:0] addr_pin;
  logic                              pin_idle;

  always_ff @(posedge clk) begin
    near_valid[0] <= cmd_valid && !rst;
    near_valid[1] <= near_valid[0] && !rst;
    near_write[0] <= cmd_write;
    near_write[1] <= near_write[0];
    near_addr[0]  <= cmd_addr[11:0];
    near_addr[1]  <= near_addr[0];
    far_addr[0]   <= cmd_addr[18:12];
    far_addr[1]   <= far_addr[0];
    far_pin       <= far_addr[1];
    addr_pin      <= near_addr[1];

    ce_n_pin <= pin_idle;
    we_n_pin <= pin_idle || !near_write[1];
  end

  // The control pins read a copy of the reset of their own. It asserts with
  // the reset and releases a cycle later, when near_valid[1] is still low,
  // so the pins see the same values. The reset flip-flop sits across the
  // die, and through the idle gate and the pins' shared gate it reached the
  // byte-write pins' registers in 8.39 ns of 8.33 (forty-fourth run).
  logic pin_rst;

  reset_sync #(.STAGES(1)) pin_reset (.clk, .arst(rst), .rst(pin_rst));

  assign pin_idle = pin_rst || !near_valid[1];

`ifndef SYNTHESIS
  always @(posedge clk)
    if (pin_rst !== 1'bx && near_valid[1] !== 1'bx && pin_idle !== (rst || !near_valid[1]))
      $error("sram pins: idle from the reset copy differs from idle from the reset");
`endif

  for (genvar i = 0; i < 4; i++) begin : g_bw
    (* syn_useioff = 1 *) logic pin = 1'b1;

    always_ff @(posedge clk) pin <= pin_idle || !near_write[1];

    assign sram_bw_n[i] = pin;
  end

  assign sram_addr   = {far_pin, addr_pin};
  assign sram_ce_n   = ce_n_pin;
  assign sram_we_n   = we_n_pin;
  assign sram_adv_ld = 1'b0;

  // write data, two cycles behind the command at the pins
  logic [3:0]  wr_stage = 4'b0;
  logic [35:0] wr_data_stage [4];

  // one tristate register per pin, so each packs into its own I/O cell
  (* syn_useioff = 1 *) logic [35:0] dq_out;
  logic [35:0]                       dq_off;

  // A reset stops commands before the pins. The data of a write already at
  // the pins still goes out, so the SRAM never stores a floating bus.
  always_ff @(posedge clk) begin
    wr_stage[0]      <= cmd_valid && cmd_write && !rst;
    wr_stage[1]      <= wr_stage[0] && !rst;
    wr_stage[2]      <= wr_stage[1] && !rst;
    wr_stage[3]      <= wr_stage[2];
    wr_data_stage[0] <= {byte_parity(cmd_data), cmd_data};
    for (int i = 1; i < 4; i++) wr_data_stage[i] <= wr_data_stage[i-1];
    dq_out <= wr_data_stage[3];
  end

  for (genvar i = 0; i < 36; i++) begin : g_off
    (* syn_useioff = 1 *) logic off = 1'b1;

    always_ff @(posedge clk) off <= !wr_stage[3];

    assign dq_off[i] = off;
  end

  // read data, captured six cycles after issue
  logic [35:0] dq_in;
  (* syn_useioff = 1 *) logic [35:0] dq_in_pin;
  logic [5:0]  rd_stage;

  for (genvar i = 0; i < 36; i++) begin : g_dq
    BB dq_buffer (.I(dq_out[i]), .T(dq_off[i]), .O(dq_in[i]), .B(sram_dq[i]));
  end

  // The word passes two fabric registers, one beside the pins and one that
  // the placer can put beside the sender, because the sender decodes the
  // header's length in the cycle the word arrives. Whether that length is
  // two is decoded here a stage early, so only a flip-flop feeds one_left.
  logic        word_valid, word_bad;
  logic [31:0] word;

  always_ff @(posedge clk) begin
    dq_in_pin  <= dq_in;
    rd_stage   <= rst ? 6'b0 : {rd_stage[4:0], cmd_valid && !cmd_write};
    word_valid <= rd_stage[5] && !rst;
    word       <= dq_in_pin[31:0];
    word_bad   <= byte_parity(dq_in_pin[31:0]) != dq_in_pin[35:32];
    rd_valid   <= word_valid && !rst;
    rd_data    <= word;
    rd_length_two <= word[15:0] == 16'd2;
    rd_parity_error <= word_valid && !rst && word_bad;
  end

  // SRAM clock, inverted: its rising edge falls in the middle of the command
  ODDRX1F clock_out (.SCLK(clk), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clk));

endmodule
