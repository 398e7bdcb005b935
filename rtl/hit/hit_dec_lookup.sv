// 8b/10b code group lookup: byte, control flag and the disparity classes of
// its sub-blocks, all independent of the running disparity
module hit_dec_lookup import hit_pkg::*; (
  input  logic [9:0]  code,      // abcdei fghj, a in bit 9
  output dec_class_t  group
);

  logic [5:0] six;
  logic [3:0] four, four_table;
  logic [4:0] low;
  logic [2:0] high;
  logic       six_valid, four_valid;
  logic [2:0] ones6, ones4;

  assign six  = code[9:4];
  assign four = code[3:0];

  // 5b/6b
  always_comb begin
    six_valid = 1'b1;
    case (six)
      6'b100111, 6'b011000: low = 5'd0;
      6'b011101, 6'b100010: low = 5'd1;
      6'b101101, 6'b010010: low = 5'd2;
      6'b110001:            low = 5'd3;
      6'b110101, 6'b001010: low = 5'd4;
      6'b101001:            low = 5'd5;
      6'b011001:            low = 5'd6;
      6'b111000, 6'b000111: low = 5'd7;
      6'b111001, 6'b000110: low = 5'd8;
      6'b100101:            low = 5'd9;
      6'b010101:            low = 5'd10;
      6'b110100:            low = 5'd11;
      6'b001101:            low = 5'd12;
      6'b101100:            low = 5'd13;
      6'b011100:            low = 5'd14;
      6'b010111, 6'b101000: low = 5'd15;
      6'b011011, 6'b100100: low = 5'd16;
      6'b100011:            low = 5'd17;
      6'b010011:            low = 5'd18;
      6'b110010:            low = 5'd19;
      6'b001011:            low = 5'd20;
      6'b101010:            low = 5'd21;
      6'b011010:            low = 5'd22;
      6'b111010, 6'b000101: low = 5'd23;
      6'b110011, 6'b001100: low = 5'd24;
      6'b100110:            low = 5'd25;
      6'b010110:            low = 5'd26;
      6'b110110, 6'b001001: low = 5'd27;
      6'b001110:            low = 5'd28;
      6'b101110, 6'b010001: low = 5'd29;
      6'b011110, 6'b100001: low = 5'd30;
      6'b101011, 6'b010100: low = 5'd31;
      6'b001111, 6'b110000: low = 5'd28;
      default: begin
        low       = 5'd0;
        six_valid = 1'b0;
      end
    endcase
  end

  // 3b/4b; K28 after 110000 uses the complemented table
  assign four_table = (six == 6'b110000) ? ~four : four;

  always_comb begin
    four_valid = 1'b1;
    case (four_table)
      4'b1011, 4'b0100: high = 3'd0;
      4'b1001:          high = 3'd1;
      4'b0101:          high = 3'd2;
      4'b1100, 4'b0011: high = 3'd3;
      4'b1101, 4'b0010: high = 3'd4;
      4'b1010:          high = 3'd5;
      4'b0110:          high = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: high = 3'd7;
      default: begin
        high       = 3'd0;
        four_valid = 1'b0;
      end
    endcase
  end

  assign ones6 = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
  assign ones4 = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

  always_comb begin
    group.data               = {high, low};
    group.k28                = (six == 6'b001111) || (six == 6'b110000);
    group.valid              = six_valid && four_valid;
    group.six_up             = ones6 > 3'd3;
    group.six_down           = ones6 < 3'd3;
    group.six_balanced_up    = six == 6'b000111;
    group.six_balanced_down  = six == 6'b111000;
    group.four_up            = ones4 > 3'd2;
    group.four_down          = ones4 < 3'd2;
    group.four_balanced_up   = four == 4'b0011;
    group.four_balanced_down = four == 4'b1100;
    group.alt7               = (four == 4'b0111) || (four == 4'b1000);
    group.pri7               = (four == 4'b1110) || (four == 4'b0001);
    group.alt_after_neg      = (low == 5'd17 || low == 5'd18 || low == 5'd20);
    group.alt_after_pos      = (low == 5'd11 || low == 5'd13 || low == 5'd14);
    group.k_x7               = !group.k28 && group.alt7 &&
                               (low == 5'd23 || low == 5'd27 || low == 5'd29 || low == 5'd30);
    group.k                  = group.k28 || group.k_x7;
  end

endmodule
