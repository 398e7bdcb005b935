// Lane FIFO entries, the bank command and the 8b/10b decoder tables
package hit_pkg;

  localparam logic [2:0] E_IDLE  = 3'd1;
  localparam logic [2:0] E_GOOD  = 3'd2;
  localparam logic [2:0] E_BAD   = 3'd3;
  localparam logic [2:0] E_BREAK = 3'd4;
  localparam logic [2:0] E_LOSS  = 3'd5;

  typedef struct packed {
    logic        has_cluster;
    logic [7:0]  bx;           // low bits of the cluster's crossing
    logic [35:0] cluster;
    logic        has_control;
    logic [2:0]  kind;
    logic [11:0] value;
  } bank_cmd_t;

  // disparity classes of the sub-blocks and the x.7 rules, which depend on
  // one sub-block each
  typedef struct packed {
    logic six_up, six_down, six_balanced_up, six_balanced_down;
    logic four_up, four_down, four_balanced_up, four_balanced_down;
    logic alt7, pri7;
    logic alt_after_neg, alt_after_pos;
  } dec_disp_t;

  // an 8b/10b code group split into the parts that do not depend on the
  // running disparity
  typedef struct packed {
    logic [7:0] data;
    logic       k;
    logic       valid;       // both sub-blocks are code words of the standard
    logic       k28;
    dec_disp_t  disp;
    logic       k_x7;
  } dec_class_t;

  // a code group split by sub-block, finished by dec_join
  typedef struct packed {
    logic [4:0] low;
    logic       six_valid;
    logic       k28;
    logic       k28_negative;   // 110000, whose 3b/4b block is complemented
    logic [2:0] high, high_complement;
    logic       four_valid, four_valid_complement;
    dec_disp_t  disp;
    logic       x7_control;     // 5b/6b block of K.23, K.27, K.29 or K.30
  } dec_part_t;

  function automatic dec_class_t dec_join(input dec_part_t part);
    dec_class_t group;
    group.data  = {part.k28_negative ? part.high_complement : part.high, part.low};
    group.valid = part.six_valid && (part.k28_negative ? part.four_valid_complement : part.four_valid);
    group.k28   = part.k28;
    group.disp  = part.disp;
    group.k_x7  = !part.k28 && part.disp.alt7 && part.x7_control;
    group.k     = part.k28 || group.k_x7;
    return group;
  endfunction

  // decoder tables, one function of each sub-block
  typedef struct packed {
    logic [4:0] low;
    logic       six_valid, k28, k28_negative;
    logic       six_up, six_down, six_balanced_up, six_balanced_down;
    logic       alt_after_neg, alt_after_pos, x7_control;
  } six_fields_t;

  typedef struct packed {
    logic [2:0] high, high_complement;
    logic       four_valid, four_valid_complement;
    logic       four_up, four_down, four_balanced_up, four_balanced_down;
    logic       alt7, pri7;
  } four_fields_t;

  function automatic six_fields_t six_fields(input logic [5:0] six);
    six_fields_t f;
    logic [2:0]  ones;
    f.six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: f.low = 5'd0;
      6'b011101, 6'b100010: f.low = 5'd1;
      6'b101101, 6'b010010: f.low = 5'd2;
      6'b110001:            f.low = 5'd3;
      6'b110101, 6'b001010: f.low = 5'd4;
      6'b101001:            f.low = 5'd5;
      6'b011001:            f.low = 5'd6;
      6'b111000, 6'b000111: f.low = 5'd7;
      6'b111001, 6'b000110: f.low = 5'd8;
      6'b100101:            f.low = 5'd9;
      6'b010101:            f.low = 5'd10;
      6'b110100:            f.low = 5'd11;
      6'b001101:            f.low = 5'd12;
      6'b101100:            f.low = 5'd13;
      6'b011100:            f.low = 5'd14;
      6'b010111, 6'b101000: f.low = 5'd15;
      6'b011011, 6'b100100: f.low = 5'd16;
      6'b100011:            f.low = 5'd17;
      6'b010011:            f.low = 5'd18;
      6'b110010:            f.low = 5'd19;
      6'b001011:            f.low = 5'd20;
      6'b101010:            f.low = 5'd21;
      6'b011010:            f.low = 5'd22;
      6'b111010, 6'b000101: f.low = 5'd23;
      6'b110011, 6'b001100: f.low = 5'd24;
      6'b100110:            f.low = 5'd25;
      6'b010110:            f.low = 5'd26;
      6'b110110, 6'b001001: f.low = 5'd27;
      6'b001110:            f.low = 5'd28;
      6'b101110, 6'b010001: f.low = 5'd29;
      6'b011110, 6'b100001: f.low = 5'd30;
      6'b101011, 6'b010100: f.low = 5'd31;
      6'b001111, 6'b110000: f.low = 5'd28;
      default: begin
        f.low       = 5'd0;
        f.six_valid = 1'b0;
      end
    endcase
    ones = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
    f.k28               = (six == 6'b001111) || (six == 6'b110000);
    f.k28_negative      = six == 6'b110000;
    f.six_up            = ones > 3'd3;
    f.six_down          = ones < 3'd3;
    f.six_balanced_up   = six == 6'b000111;
    f.six_balanced_down = six == 6'b111000;
    // D.17, D.18, D.20 and D.11, D.13, D.14
    f.alt_after_neg     = f.low inside {5'd17, 5'd18, 5'd20};
    f.alt_after_pos     = f.low inside {5'd11, 5'd13, 5'd14};
    // x.23, x.27, x.29 and x.30
    f.x7_control        = f.low inside {5'd23, 5'd27, 5'd29, 5'd30} && !f.k28;
    return f;
  endfunction

  // 3b/4b table: {valid, high}
  function automatic logic [3:0] three_four(input logic [3:0] block);
    case (block)
      4'b1011, 4'b0100: return {1'b1, 3'd0};
      4'b1001:          return {1'b1, 3'd1};
      4'b0101:          return {1'b1, 3'd2};
      4'b1100, 4'b0011: return {1'b1, 3'd3};
      4'b1101, 4'b0010: return {1'b1, 3'd4};
      4'b1010:          return {1'b1, 3'd5};
      4'b0110:          return {1'b1, 3'd6};
      4'b1110, 4'b0001, 4'b0111, 4'b1000: return {1'b1, 3'd7};
      default:          return {1'b0, 3'd0};
    endcase
  endfunction

  function automatic four_fields_t four_fields(input logic [3:0] four);
    four_fields_t f;
    logic [2:0]   ones;
    {f.four_valid, f.high} = three_four(four);
    {f.four_valid_complement, f.high_complement} = three_four(~four);
    ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);
    f.four_up            = ones > 3'd2;
    f.four_down          = ones < 3'd2;
    f.four_balanced_up   = four == 4'b0011;
    f.four_balanced_down = four == 4'b1100;
    f.alt7               = (four == 4'b0111) || (four == 4'b1000);
    f.pri7               = (four == 4'b1110) || (four == 4'b0001);
    return f;
  endfunction

  function automatic dec_part_t dec_lookup(input logic [9:0] code);   // abcdei fghj, a in bit 9
    six_fields_t  six;
    four_fields_t four;
    dec_part_t    part;
    six  = six_fields(code[9:4]);
    four = four_fields(code[3:0]);
    part.low                   = six.low;
    part.six_valid             = six.six_valid;
    part.k28                   = six.k28;
    part.k28_negative          = six.k28_negative;
    part.high                  = four.high;
    part.high_complement       = four.high_complement;
    part.four_valid            = four.four_valid;
    part.four_valid_complement = four.four_valid_complement;
    part.disp                  = {six.six_up, six.six_down, six.six_balanced_up, six.six_balanced_down,
                                  four.four_up, four.four_down, four.four_balanced_up,
                                  four.four_balanced_down, four.alt7, four.pri7, six.alt_after_neg,
                                  six.alt_after_pos};
    part.x7_control            = six.x7_control;
    return part;
  endfunction

  // code and disparity check of a group, rd_in 1 for positive
  typedef struct packed {
    logic code_error;   // not a code group of the standard
    logic disp_error;   // a valid group of the other disparity
    logic rd_out;
  } dec_check_t;

  // the byte and control flag pass the check by
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic dec_check_t dec_check(input dec_class_t group, input logic rd_in);
  /* verilator lint_on UNUSEDSIGNAL */
    dec_check_t check;
    logic       rd_mid, d_alt;
    if (group.disp.six_up || group.disp.six_balanced_up)          rd_mid = 1'b1;
    else if (group.disp.six_down || group.disp.six_balanced_down) rd_mid = 1'b0;
    else                                                          rd_mid = rd_in;

    if (group.disp.four_up || group.disp.four_balanced_up)          check.rd_out = 1'b1;
    else if (group.disp.four_down || group.disp.four_balanced_down) check.rd_out = 1'b0;
    else                                                            check.rd_out = rd_mid;

    // x.7 takes the alternate form after some sub-blocks only
    d_alt = (!rd_mid && group.disp.alt_after_neg) || (rd_mid && group.disp.alt_after_pos);

    check.code_error = !group.valid ||
                       (!group.k28 && group.disp.alt7 && !group.k_x7 && !d_alt) ||
                       (group.disp.pri7 && d_alt) || (group.k28 && group.disp.pri7);

    check.disp_error = ( rd_in  && (group.disp.six_up || group.disp.six_balanced_down)) ||
                       (!rd_in  && (group.disp.six_down || group.disp.six_balanced_up)) ||
                       ( rd_mid && (group.disp.four_up || group.disp.four_balanced_down)) ||
                       (!rd_mid && (group.disp.four_down || group.disp.four_balanced_up));
    return check;
  endfunction

  // One word of the decoder block per code group, with the error and the
  // running disparity after the group for either disparity before it.
  typedef struct packed {
    logic       sof, idle, start_code;
    logic       rd_out_pos, rd_out_neg;
    logic       error_pos, error_neg;
    logic       k;
    logic [7:0] data;
  } dec_word_t;

  function automatic dec_word_t dec_word(input logic [9:0] code);
    dec_class_t group;
    dec_check_t positive, negative;
    dec_word_t  word;
    group    = dec_join(dec_lookup(code));
    positive = dec_check(group, 1'b1);
    negative = dec_check(group, 1'b0);
    word.data       = group.data;
    word.k          = group.k;
    word.error_pos  = positive.code_error || positive.disp_error;
    word.error_neg  = negative.code_error || negative.disp_error;
    word.rd_out_pos = positive.rd_out;
    word.rd_out_neg = negative.rd_out;
    word.start_code = group.k && (group.data == trg_pkg::K28_5 || group.data == trg_pkg::K27_7 ||
                       group.data == trg_pkg::K29_7);
    word.idle       = group.data == trg_pkg::K28_5;
    word.sof        = group.data == trg_pkg::K27_7;
    return word;
  endfunction

  function automatic logic [1023:0][17:0] dec_words();
    logic [1023:0][17:0] words;
    for (int code = 0; code < 1024; code++) words[code] = 18'(dec_word(10'(code)));
    return words;
  endfunction

endpackage
