// The receiver's 8b/10b decoder block and disparity select, for the code sweep
module tb_dec8b10b import hit_pkg::*; (
  input  logic       clk,
  input  logic [9:0] code,
  input  logic       rd_in,
  output logic [7:0] data,
  output logic       k,
  output logic       error,
  output logic       rd_out
);

  // the start-code flags are checked by the frame tests
  /* verilator lint_off UNUSEDSIGNAL */
  dec_word_t   word;
  logic [17:0] rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  hit_rom1024x18 #(.WORDS(dec_words())) decoder (.clk(clk), .re(1'b1), .addr(code), .rdata(rdata));

  assign word = dec_word_t'(rdata[$bits(dec_word_t) - 1:0]);

  assign data   = word.data;
  assign k      = word.k;
  assign error  = rd_in ? word.error_pos : word.error_neg;
  assign rd_out = rd_in ? word.rd_out_pos : word.rd_out_neg;

endmodule
