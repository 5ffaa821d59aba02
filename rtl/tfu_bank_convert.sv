// RGBA8 UNORM quad to FP16 RGBA
module tfu_bank_convert (
  input  logic [127:0] word,
  input  logic         swap_rb,
  input  logic         alpha_one,
  output logic [255:0] quad
);

  localparam logic [15:0] HALF_ONE = 16'h3C00;

  // Nearest half to v/255 for every byte v. Because 255 is odd the
  // remainder is never exactly half, so rounding up on more than half
  // is the same as ties to even here.
  function automatic logic [256*16-1:0] build_table();
    logic [256*16-1:0] table_bits;
    int shift;
    int scaled;
    int significand;
    int remainder;
    table_bits = '0;
    for (int value = 1; value < 256; value++) begin
      shift = 0;
      for (int k = 8; k >= 0; k--) begin
        if ((value << k) >= 255)
          shift = k;
      end
      scaled = value << (shift + 10);
      significand = scaled / 255;
      remainder = scaled - significand * 255;
      if (2 * remainder > 255)
        significand = significand + 1;
      if (significand == 2048) begin
        significand = 1024;
        shift = shift - 1;
      end
      table_bits[value*16 +: 16] = {1'b0, 5'(15 - shift), 10'(significand - 1024)};
    end
    return table_bits;
  endfunction

  localparam logic [256*16-1:0] HALF_TABLE = build_table();

  function automatic logic [15:0] unorm8_to_half(input logic [7:0] value);
    return HALF_TABLE[value*16 +: 16];
  endfunction

  // Per texel
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [15:0] red;
      logic [15:0] green;
      logic [15:0] blue;
      logic [15:0] alpha;
      red = unorm8_to_half(word[32*k +: 8]);
      green = unorm8_to_half(word[32*k+8 +: 8]);
      blue = unorm8_to_half(word[32*k+16 +: 8]);
      alpha = alpha_one ? HALF_ONE : unorm8_to_half(word[32*k+24 +: 8]);
      if (swap_rb)
        quad[64*k +: 64] = {alpha, red, green, blue};
      else
        quad[64*k +: 64] = {alpha, blue, green, red};
    end
  end

endmodule
