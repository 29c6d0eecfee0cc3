module fft_twiddle_multiplier
  import dssm_pkg::*;
#(
  parameter int PAIR = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [31:0]       in_data,
  output logic              out_valid,
  output logic              out_first,
  output logic [DESC_W-1:0] out_desc,
  output logic [31:0]       out_data
);

  localparam int POSITION_BITS = 10 - 2 * PAIR;
  localparam int OFFSET_BITS = POSITION_BITS - 2;
  localparam int STEP_BITS = 2 * PAIR;
  localparam logic [OFFSET_BITS-1:0] EIGHTH = OFFSET_BITS'(1 << (OFFSET_BITS - 1));
  localparam logic [7:0] STEP_MASK = 8'hff << STEP_BITS;

  function automatic logic [15:0] negate_saturated(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return 16'(-value);
  endfunction

  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] extended;
    logic [23:0] digits;
    extended = {value, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      digits[3*digit] = extended[2*digit+1] ^ extended[2*digit];
      digits[3*digit+1] = (extended[2*digit+2] & ~extended[2*digit+1] & ~extended[2*digit])
                        | (~extended[2*digit+2] & extended[2*digit+1] & extended[2*digit]);
      digits[3*digit+2] = extended[2*digit+2];
    end
    return digits;
  endfunction

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (value[17:15] == 3'b000 || value[17:15] == 3'b111) begin
      return value[15:0];
    end
    return {value[17], {15{~value[17]}}};
  endfunction

  logic [3:0] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[2:0], in_valid};
    end
  end

  // level 0: position, exponent and bypass
  logic                     load_clock;
  logic                     load_enable;
  logic [POSITION_BITS-1:0] count_q;
  logic                     inverse_q;
  logic [DESC_W-1:0]        desc_q;
  logic [POSITION_BITS-1:0] position;
  logic                     inverse;
  logic [1:0]               quarter;
  logic [OFFSET_BITS-1:0]   offset;
  logic [9:0]               exponent;
  logic                     first0_q;
  logic                     inverse0_q;
  logic [9:0]               index0_q;
  logic                     bypass_one0_q;
  logic                     bypass_quarter0_q;
  logic [31:0]              sample0_q;

  assign load_enable = in_valid | ~rst_n;
  assign position = in_first ? '0 : count_q;
  assign inverse = in_first ? in_desc[DESC_INVERSE] : inverse_q;
  assign quarter = position[POSITION_BITS-1-:2];
  assign offset = position[OFFSET_BITS-1:0];

  always_comb begin
    case (quarter)
      2'd0: exponent = '0;
      2'd1: exponent = 10'(offset) << 1;
      2'd2: exponent = 10'(offset);
      default: exponent = 10'(offset) + (10'(offset) << 1);
    endcase
  end

  clock_gate u_load_clock_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    if (!rst_n) begin
      count_q <= '0;
      inverse_q <= 1'b0;
      desc_q <= '0;
      first0_q <= 1'b0;
    end else begin
      count_q <= position + 1'b1;
      inverse_q <= inverse;
      if (in_first) begin
        desc_q <= in_desc;
      end
      first0_q <= in_first;
    end
  end

  always_ff @(posedge load_clock) begin
    inverse0_q <= inverse;
    index0_q <= exponent << STEP_BITS;
    bypass_one0_q <= quarter == 2'd0 || offset == '0;
    bypass_quarter0_q <= quarter == 2'd1 && offset == EIGHTH;
    sample0_q <= in_data;
  end

  // level 1: fold the index onto the first octant
  logic       level1_clock;
  logic [7:0] remainder;
  logic       reflect;
  logic       first1_q;
  logic       inverse1_q;
  logic [7:0] folded1_q;
  logic       swap1_q;
  logic       negate_cosine1_q;
  logic       negate_sine1_q;
  logic       bypass_one1_q;
  logic       bypass_quarter1_q;
  logic [31:0] sample1_q;

  assign remainder = index0_q[7:0];
  assign reflect = remainder[7] && remainder[6:0] != '0;

  clock_gate u_level1_clock_gate (
    .clk         (clk),
    .enable      (valid_q[0]),
    .test_enable (test_enable),
    .gated_clk   (level1_clock)
  );

  always_ff @(posedge level1_clock) begin
    first1_q <= first0_q;
    inverse1_q <= inverse0_q;
    folded1_q <= reflect ? 8'(-remainder) : remainder;
    swap1_q <= reflect ^ index0_q[8];
    negate_cosine1_q <= index0_q[8] ^ index0_q[9];
    negate_sine1_q <= index0_q[9] ^ ~inverse0_q;
    bypass_one1_q <= bypass_one0_q;
    bypass_quarter1_q <= bypass_quarter0_q;
    sample1_q <= sample0_q;
  end

  // level 2: table, signs and data recoding
  logic        level2_clock;
  logic [7:0]  table_index;
  logic [15:0] table_cosine;
  logic [15:0] table_sine;
  logic [15:0] cosine_magnitude;
  logic [15:0] sine_magnitude;
  logic        first2_q;
  logic [15:0] cosine2_q;
  logic [15:0] sine2_q;
  logic [23:0] digits_re2_q;
  logic [23:0] digits_im2_q;
  logic        bypass2_q;
  logic [31:0] bypass_data2_q;
  logic [31:0] rotated;

  assign table_index = folded1_q & STEP_MASK;

  fft_twiddle_table u_table (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  assign cosine_magnitude = swap1_q ? table_sine : table_cosine;
  assign sine_magnitude = swap1_q ? table_cosine : table_sine;

  always_comb begin
    if (inverse1_q) begin
      rotated = {negate_saturated(sample1_q[15:0]), sample1_q[31:16]};
    end else begin
      rotated = {sample1_q[15:0], negate_saturated(sample1_q[31:16])};
    end
  end

  clock_gate u_level2_clock_gate (
    .clk         (clk),
    .enable      (valid_q[1]),
    .test_enable (test_enable),
    .gated_clk   (level2_clock)
  );

  always_ff @(posedge level2_clock) begin
    first2_q <= first1_q;
    cosine2_q <= negate_cosine1_q ? 16'(-cosine_magnitude) : cosine_magnitude;
    sine2_q <= negate_sine1_q ? 16'(-sine_magnitude) : sine_magnitude;
    digits_re2_q <= booth_digits(sample1_q[31:16]);
    digits_im2_q <= booth_digits(sample1_q[15:0]);
    bypass2_q <= bypass_one1_q | bypass_quarter1_q;
    bypass_data2_q <= bypass_quarter1_q ? rotated : sample1_q;
  end

  // level 3: partial products to three rows
  logic        level3_clock;
  logic [32:0] rows_re [3];
  logic [32:0] rows_im [3];
  logic        first3_q;
  logic [32:0] rows_re3_q [3];
  logic [32:0] rows_im3_q [3];
  logic        bypass3_q;
  logic [31:0] bypass_data3_q;

  // re = a*c - b*d and im = a*d + b*c, with W = c + j*d
  fft_product_tree u_tree_re (
    .first_digits        (digits_re2_q),
    .first_multiplicand  (cosine2_q),
    .second_digits       (digits_im2_q),
    .second_multiplicand (sine2_q),
    .negate_second       (1'b1),
    .rows                (rows_re)
  );

  fft_product_tree u_tree_im (
    .first_digits        (digits_re2_q),
    .first_multiplicand  (sine2_q),
    .second_digits       (digits_im2_q),
    .second_multiplicand (cosine2_q),
    .negate_second       (1'b0),
    .rows                (rows_im)
  );

  clock_gate u_level3_clock_gate (
    .clk         (clk),
    .enable      (valid_q[2]),
    .test_enable (test_enable),
    .gated_clk   (level3_clock)
  );

  always_ff @(posedge level3_clock) begin
    first3_q <= first2_q;
    rows_re3_q <= rows_re;
    rows_im3_q <= rows_im;
    bypass3_q <= bypass2_q;
    bypass_data3_q <= bypass_data2_q;
  end

  // final add, rounding bit already in the rows
  logic [32:0] sum_re;
  logic [32:0] carry_re;
  logic [32:0] sum_im;
  logic [32:0] carry_im;
  logic [32:0] total_re;
  logic [32:0] total_im;

  assign sum_re = rows_re3_q[0] ^ rows_re3_q[1] ^ rows_re3_q[2];
  assign carry_re = ((rows_re3_q[0] & rows_re3_q[1]) | (rows_re3_q[0] & rows_re3_q[2]) | (rows_re3_q[1] & rows_re3_q[2])) << 1;
  assign sum_im = rows_im3_q[0] ^ rows_im3_q[1] ^ rows_im3_q[2];
  assign carry_im = ((rows_im3_q[0] & rows_im3_q[1]) | (rows_im3_q[0] & rows_im3_q[2]) | (rows_im3_q[1] & rows_im3_q[2])) << 1;
  assign total_re = sum_re + carry_re;
  assign total_im = sum_im + carry_im;

  always_comb begin
    if (bypass3_q) begin
      out_data = bypass_data3_q;
    end else begin
      out_data = {saturate(total_re[32:15]), saturate(total_im[32:15])};
    end
  end

  assign out_valid = valid_q[3];
  assign out_first = first3_q;
  assign out_desc = desc_q;

endmodule
