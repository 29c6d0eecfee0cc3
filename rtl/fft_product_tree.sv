module fft_product_tree (
  input  logic [23:0]        first_digits,
  input  logic signed [15:0] first_multiplicand,
  input  logic [23:0]        second_digits,
  input  logic signed [15:0] second_multiplicand,
  input  logic               negate_second,
  output logic [32:0]        rows [3]
);

  // each partial product keeps 17 bits with its sign bit inverted, the constant row takes
  // back 2^16 per product and adds the rounding bit 2^14, and the negation carry of every
  // product but the last rides in the free low bits of the next row
  localparam logic [32:0] SIGN_CONSTANT = 33'h155560000;

  function automatic logic [16:0] partial_product(input logic [2:0] digit, input logic signed [15:0] multiplicand);
    logic [16:0] magnitude;
    if (digit[0]) begin
      magnitude = {multiplicand[15], multiplicand};
    end else if (digit[1]) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = '0;
    end
    return magnitude ^ {17{digit[2]}};
  endfunction

  function automatic logic [65:0] compress(input logic [32:0] x, input logic [32:0] y, input logic [32:0] z);
    logic [32:0] sum_bits;
    logic [32:0] carry_bits;
    sum_bits = x ^ y ^ z;
    carry_bits = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // digits are {negative, two, one} per radix-4 position
  logic [2:0]  digits_a [8];
  logic [2:0]  digits_b [8];
  logic [32:0] level0 [17];
  logic [32:0] level1 [12];
  logic [32:0] level2 [8];
  logic [32:0] level3 [6];
  logic [32:0] level4 [4];
  logic        last_negative_a;
  logic        last_negative_b;

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      digits_a[digit] = first_digits[3*digit+:3];
      digits_b[digit] = second_digits[3*digit+:3];
      digits_b[digit][2] = second_digits[3*digit+2] ^ negate_second;
    end
  end

  // partial product rows
  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      logic [16:0] product_a;
      logic [16:0] product_b;
      product_a = partial_product(digits_a[digit], first_multiplicand);
      product_b = partial_product(digits_b[digit], second_multiplicand);
      level0[digit] = 33'({~product_a[16], product_a[15:0]}) << (2 * digit);
      level0[8+digit] = 33'({~product_b[16], product_b[15:0]}) << (2 * digit);
      if (digit > 0) begin
        level0[digit][2*digit-2] = digits_a[digit-1][2];
        level0[8+digit][2*digit-2] = digits_b[digit-1][2];
      end
    end
    last_negative_a = digits_a[7][2];
    last_negative_b = digits_b[7][2];
    level0[16] = SIGN_CONSTANT;
    level0[16][15] = last_negative_a | last_negative_b;
    level0[16][14] = ~(last_negative_a ^ last_negative_b);
  end

  // carry-save reduction, 17 rows to 3
  always_comb begin
    for (int group = 0; group < 5; group++) begin
      {level1[2*group+1], level1[2*group]} = compress(level0[3*group], level0[3*group+1], level0[3*group+2]);
    end
    level1[10] = level0[15];
    level1[11] = level0[16];
    for (int group = 0; group < 4; group++) begin
      {level2[2*group+1], level2[2*group]} = compress(level1[3*group], level1[3*group+1], level1[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      {level3[2*group+1], level3[2*group]} = compress(level2[3*group], level2[3*group+1], level2[3*group+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int group = 0; group < 2; group++) begin
      {level4[2*group+1], level4[2*group]} = compress(level3[3*group], level3[3*group+1], level3[3*group+2]);
    end
    {rows[1], rows[0]} = compress(level4[0], level4[1], level4[2]);
    rows[2] = level4[3];
  end

endmodule
