// 8b/10b symbol decoder with running disparity check.
module srx_8b10b_decode (
  input  logic [9:0] symbol,            // bit 0 is bit a, first on the wire
  input  logic       rd_in,             // 1 = positive running disparity
  output logic [7:0] data,
  output logic       k,
  output logic       code_error,
  output logic       disparity_error,
  output logic       rd_out
);

  logic [5:0] abcdei;
  logic [3:0] fghj;
  logic [4:0] x;
  logic [2:0] y;
  logic       six_legal;
  logic       k28;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_positive;
  logic       six_negative;
  logic       four_positive;
  logic       four_negative;
  logic       four_balanced;
  logic       primary_seven;
  logic       alternate_seven;
  logic       alternate_minus;
  logic       alternate_plus;
  logic       k_seven;
  logic       four_minus_ok;
  logic       four_plus_ok;
  logic       minus_ok;
  logic       plus_ok;
  logic       rd_six;

  // SUB-BLOCKS
  // Both blocks are turned around so that the case items read a first, as the code tables do.
  assign abcdei = {symbol[0], symbol[1], symbol[2], symbol[3], symbol[4], symbol[5]};
  assign fghj = {symbol[6], symbol[7], symbol[8], symbol[9]};

  // 6-BIT BLOCK
  always_comb begin
    six_legal = 1'b1;
    k28 = 1'b0;
    case (abcdei)
      6'b100111, 6'b011000: x = 5'd0;
      6'b011101, 6'b100010: x = 5'd1;
      6'b101101, 6'b010010: x = 5'd2;
      6'b110001:            x = 5'd3;
      6'b110101, 6'b001010: x = 5'd4;
      6'b101001:            x = 5'd5;
      6'b011001:            x = 5'd6;
      6'b111000, 6'b000111: x = 5'd7;
      6'b111001, 6'b000110: x = 5'd8;
      6'b100101:            x = 5'd9;
      6'b010101:            x = 5'd10;
      6'b110100:            x = 5'd11;
      6'b001101:            x = 5'd12;
      6'b101100:            x = 5'd13;
      6'b011100:            x = 5'd14;
      6'b010111, 6'b101000: x = 5'd15;
      6'b011011, 6'b100100: x = 5'd16;
      6'b100011:            x = 5'd17;
      6'b010011:            x = 5'd18;
      6'b110010:            x = 5'd19;
      6'b001011:            x = 5'd20;
      6'b101010:            x = 5'd21;
      6'b011010:            x = 5'd22;
      6'b111010, 6'b000101: x = 5'd23;
      6'b110011, 6'b001100: x = 5'd24;
      6'b100110:            x = 5'd25;
      6'b010110:            x = 5'd26;
      6'b110110, 6'b001001: x = 5'd27;
      6'b001110:            x = 5'd28;
      6'b101110, 6'b010001: x = 5'd29;
      6'b011110, 6'b100001: x = 5'd30;
      6'b101011, 6'b010100: x = 5'd31;
      6'b001111, 6'b110000: begin
        x = 5'd28;
        k28 = 1'b1;
      end
      default: begin
        x = 5'd0;
        six_legal = 1'b0;
      end
    endcase
  end

  assign six_ones = 3'(abcdei[0]) + 3'(abcdei[1]) + 3'(abcdei[2]) + 3'(abcdei[3]) + 3'(abcdei[4]) + 3'(abcdei[5]);
  assign four_ones = 3'(fghj[0]) + 3'(fghj[1]) + 3'(fghj[2]) + 3'(fghj[3]);
  assign six_positive = six_ones > 3'd3;
  assign six_negative = six_ones < 3'd3;
  assign four_positive = four_ones == 3'd3;
  assign four_negative = four_ones == 3'd1;
  assign four_balanced = four_ones == 3'd2;

  // 4-BIT BLOCK
  // K28.1, K28.2, K28.5 and K28.6 after 110000 use the complements of the data blocks for y = 1, 2, 5, 6.
  always_comb begin
    case (fghj)
      4'b1011, 4'b0100:                   y = 3'd0;
      4'b1001:                            y = 3'd1;
      4'b0101:                            y = 3'd2;
      4'b1100, 4'b0011:                   y = 3'd3;
      4'b1101, 4'b0010:                   y = 3'd4;
      4'b1010:                            y = 3'd5;
      4'b0110:                            y = 3'd6;
      4'b1110, 4'b0001, 4'b0111, 4'b1000: y = 3'd7;
      default:                            y = 3'd0;
    endcase

    if (k28 && six_negative && four_balanced && fghj != 4'b1100 && fghj != 4'b0011) begin
      y = ~y;
    end
  end

  // The alternate x.7 block (0111 or 1000) replaces the primary one after x = 17, 18, 20 at negative and
  // x = 11, 13, 14 at positive disparity, and is the only x.7 block that follows a K code.
  assign primary_seven = fghj == 4'b1110 || fghj == 4'b0001;
  assign alternate_seven = fghj == 4'b0111 || fghj == 4'b1000;
  assign alternate_minus = x == 5'd17 || x == 5'd18 || x == 5'd20;
  assign alternate_plus = x == 5'd11 || x == 5'd13 || x == 5'd14;
  assign k_seven = !k28 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);

  assign four_minus_ok = (four_balanced && fghj != 4'b0011) ||
                         (four_positive && !(primary_seven && (k28 || alternate_minus))
                                        && !(alternate_seven && !(k28 || alternate_minus || k_seven)));
  assign four_plus_ok = (four_balanced && fghj != 4'b1100) ||
                        (four_negative && !(primary_seven && (k28 || alternate_plus))
                                       && !(alternate_seven && !(k28 || alternate_plus || k_seven)));

  // COLUMN CHECKS
  // A symbol is looked up in both disparity columns. Found in neither is a code error, found only in the
  // other column is a disparity error.
  assign minus_ok = six_legal && !six_negative && abcdei != 6'b000111 && (six_positive ? four_plus_ok : four_minus_ok);
  assign plus_ok = six_legal && !six_positive && abcdei != 6'b111000 && (six_negative ? four_minus_ok : four_plus_ok);

  assign code_error = !minus_ok && !plus_ok;
  assign disparity_error = rd_in ? (minus_ok && !plus_ok) : (plus_ok && !minus_ok);
  assign data = {y, x};
  assign k = k28 || (alternate_seven && k_seven);

  // RUNNING DISPARITY
  // The sub-block rule is applied to every symbol, valid or not, so the check follows the line after an error.
  always_comb begin
    if (six_positive || abcdei == 6'b000111) begin
      rd_six = 1'b1;
    end else if (six_negative || abcdei == 6'b111000) begin
      rd_six = 1'b0;
    end else begin
      rd_six = rd_in;
    end

    if (four_ones > 3'd2 || fghj == 4'b0011) begin
      rd_out = 1'b1;
    end else if (four_ones < 3'd2 || fghj == 4'b1100) begin
      rd_out = 1'b0;
    end else begin
      rd_out = rd_six;
    end
  end

endmodule
