// 8b/10b code and disparity check of a looked-up group
module hit_dec_check import hit_pkg::*; (
  // the byte and control flag pass the check by
  /* verilator lint_off UNUSEDSIGNAL */
  input  dec_class_t group,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       rd_in,       // running disparity before the group, 1 = positive
  output logic       code_error,  // not a code group of the standard
  output logic       disp_error,  // a valid group of the other disparity
  output logic       rd_out
);

  logic rd_mid, d_alt;

  always_comb begin
    if (group.six_up || group.six_balanced_up)          rd_mid = 1'b1;
    else if (group.six_down || group.six_balanced_down) rd_mid = 1'b0;
    else                                                rd_mid = rd_in;

    if (group.four_up || group.four_balanced_up)          rd_out = 1'b1;
    else if (group.four_down || group.four_balanced_down) rd_out = 1'b0;
    else                                                  rd_out = rd_mid;
  end

  // x.7 takes the alternate form after some sub-blocks only
  assign d_alt = (!rd_mid && group.alt_after_neg) || (rd_mid && group.alt_after_pos);

  assign code_error = !group.valid ||
                      (!group.k28 && group.alt7 && !group.k_x7 && !d_alt) ||
                      (group.pri7 && d_alt) || (group.k28 && group.pri7);

  assign disp_error = ( rd_in  && (group.six_up || group.six_balanced_down)) ||
                      (!rd_in  && (group.six_down || group.six_balanced_up)) ||
                      ( rd_mid && (group.four_up || group.four_balanced_down)) ||
                      (!rd_mid && (group.four_down || group.four_balanced_up));

endmodule
