// Testbench functions for the hit path: 8b/10b encoder, check sums, lane words
package tb_hit_pkg;

  // 5b/6b codes for running disparity negative, abcdei with a in bit 5
  function automatic logic [5:0] code6_neg(input logic [4:0] x);
    case (x)
      5'd0:  return 6'b100111;
      5'd1:  return 6'b011101;
      5'd2:  return 6'b101101;
      5'd3:  return 6'b110001;
      5'd4:  return 6'b110101;
      5'd5:  return 6'b101001;
      5'd6:  return 6'b011001;
      5'd7:  return 6'b111000;
      5'd8:  return 6'b111001;
      5'd9:  return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b codes for running disparity negative, fghj with f in bit 3
  function automatic logic [3:0] code4_neg(input logic [2:0] y, input bit alternate, input bit k);
    if (k) begin
      case (y)
        3'd0: return 4'b1011;
        3'd1: return 4'b0110;
        3'd2: return 4'b1010;
        3'd3: return 4'b1100;
        3'd4: return 4'b1101;
        3'd5: return 4'b0101;
        3'd6: return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] v, input int width);
    int n = 0;
    for (int i = 0; i < width; i++) n += v[i];
    return n;
  endfunction

  function automatic bit valid_k(input logic [7:0] value);
    return value[4:0] == 5'd28 ||
           (value[7:5] == 3'd7 && (value[4:0] == 5'd23 || value[4:0] == 5'd27 ||
                                   value[4:0] == 5'd29 || value[4:0] == 5'd30));
  endfunction

  // {rd after, code}; code bit 9 is a, the first bit on the line
  function automatic logic [10:0] encode(input logic [7:0] value, input bit k, input bit rd);
    logic [5:0] six;
    logic [3:0] four;
    bit rd_mid, rd_out, alternate;
    if (k && value[4:0] == 5'd28) six = 6'b001111;
    else                          six = code6_neg(value[4:0]);
    if (rd && (ones({4'b0, six}, 6) != 3 || six == 6'b111000)) six = ~six;
    if (ones({4'b0, six}, 6) > 3 || six == 6'b000111)      rd_mid = 1;
    else if (ones({4'b0, six}, 6) < 3 || six == 6'b111000) rd_mid = 0;
    else                                                    rd_mid = rd;
    alternate = k ||
                (!rd_mid && (value[4:0] == 17 || value[4:0] == 18 || value[4:0] == 20)) ||
                ( rd_mid && (value[4:0] == 11 || value[4:0] == 13 || value[4:0] == 14));
    four = code4_neg(value[7:5], alternate, k && value[4:0] == 5'd28);
    if (k && value[4:0] != 5'd28) four = 4'b0111;
    // K28 takes the other column whenever the running disparity is positive
    if (rd_mid && ((k && value[4:0] == 5'd28) || ones({6'b0, four}, 4) != 2 || four == 4'b1100)) four = ~four;
    if (ones({6'b0, four}, 4) > 2 || four == 4'b0011)      rd_out = 1;
    else if (ones({6'b0, four}, 4) < 2 || four == 4'b1100) rd_out = 0;
    else                                                    rd_out = rd_mid;
    return {rd_out, six, four};
  endfunction

  function automatic logic [7:0] crc8(input logic [7:0] crc, input logic [7:0] b);
    logic [7:0] c = crc;
    for (int i = 7; i >= 0; i--) c = {c[6:0], 1'b0} ^ ((c[7] ^ b[i]) ? 8'h07 : 8'h00);
    return c;
  endfunction

  function automatic logic [15:0] crc16(input logic [15:0] crc, input logic [7:0] b);
    logic [15:0] c = crc;
    for (int i = 7; i >= 0; i--) c = {c[14:0], 1'b0} ^ ((c[15] ^ b[i]) ? 16'h1021 : 16'h0000);
    return c;
  endfunction

  function automatic logic [31:0] hit_word(input logic [7:0] bx, input logic [5:0] col,
                                           input logic [5:0] row, input logic [7:0] toa,
                                           input logic [3:0] tot);
    return {bx, col, row, toa, tot};
  endfunction

endpackage
