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
  logic [1:0] inverse1_q;
  logic [7:0] folded1_q [8];
  logic [1:0] swap1_q;
  logic       negate_cosine1_q;
  logic       negate_sine1_q;
  logic       bypass_one1_q;
  logic [1:0] bypass_quarter1_q;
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
    inverse1_q <= {2{inverse0_q}};
    for (int copy = 0; copy < 8; copy++) begin
      folded1_q[copy] <= reflect ? 8'(-remainder) : remainder;
    end
    swap1_q <= {2{reflect ^ index0_q[8]}};
    negate_cosine1_q <= index0_q[8] ^ index0_q[9];
    negate_sine1_q <= index0_q[9] ^ ~inverse0_q;
    bypass_one1_q <= bypass_one0_q;
    bypass_quarter1_q <= {2{bypass_quarter0_q}};
    sample1_q <= sample0_q;
  end

  // level 2: table, signs and data recoding
  logic        level2_clock;
  logic [7:0]  table_index [8];
  logic [15:0] table_cosines [8];
  logic [15:0] table_sines [8];
  logic [15:0] table_cosine;
  logic [15:0] table_sine;
  logic [15:0] cosine_magnitude;
  logic [15:0] sine_magnitude;
  logic        first2_q;
  logic [15:0] cosine2_q;
  logic [15:0] sine2_q;
  logic [23:0] digits_re2_q [2];
  logic [23:0] digits_im2_q [2];
  logic        bypass2_q;
  logic [31:0] bypass_data2_q;
  logic [31:0] rotated;

  // the table is built once for each output nibble, each from its own index copy, because
  // one index bit reaches 43 loads in a shared table and 41 in a table byte
  for (genvar part = 0; part < 8; part++) begin : g_table
    assign table_index[part] = folded1_q[part] & STEP_MASK;

    fft_twiddle_table u_table (
      .index  (table_index[part]),
      .cosine (table_cosines[part]),
      .sine   (table_sines[part])
    );
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      table_cosine[4*part+:4] = table_cosines[part][4*part+:4];
      table_sine[4*part+:4] = table_sines[4+part][4*part+:4];
    end
  end

  assign cosine_magnitude = swap1_q[0] ? table_sine : table_cosine;
  assign sine_magnitude = swap1_q[1] ? table_cosine : table_sine;

  always_comb begin
    if (inverse1_q[1]) begin
      rotated[31:16] = negate_saturated(sample1_q[15:0]);
    end else begin
      rotated[31:16] = sample1_q[15:0];
    end
    if (inverse1_q[0]) begin
      rotated[15:0] = sample1_q[31:16];
    end else begin
      rotated[15:0] = negate_saturated(sample1_q[31:16]);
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
    for (int copy = 0; copy < 2; copy++) begin
      digits_re2_q[copy] <= booth_digits(sample1_q[31:16]);
      digits_im2_q[copy] <= booth_digits(sample1_q[15:0]);
    end
    bypass2_q <= bypass_one1_q | bypass_quarter1_q[0];
    bypass_data2_q[31:16] <= bypass_quarter1_q[1] ? rotated[31:16] : sample1_q[31:16];
    bypass_data2_q[15:0] <= bypass_quarter1_q[0] ? rotated[15:0] : sample1_q[15:0];
  end

  // level 3: partial products to three rows
  logic        level3_clock;
  logic [32:0] rows_re [3];
  logic [32:0] rows_im [3];
  logic        first3_q;
  logic [32:0] rows_re3_q [3];
  logic [32:0] rows_im3_q [3];
  logic [1:0]  bypass3_q;
  logic [31:0] bypass_data3_q;

  // re = a*c - b*d and im = a*d + b*c, with W = c + j*d, and each tree has its own
  // copy of the digits to keep them under 32 loads
  fft_product_tree u_tree_re (
    .first_digits        (digits_re2_q[0]),
    .first_multiplicand  (cosine2_q),
    .second_digits       (digits_im2_q[0]),
    .second_multiplicand (sine2_q),
    .negate_second       (1'b1),
    .rows                (rows_re)
  );

  fft_product_tree u_tree_im (
    .first_digits        (digits_re2_q[1]),
    .first_multiplicand  (sine2_q),
    .second_digits       (digits_im2_q[1]),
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
    bypass3_q <= {2{bypass2_q}};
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
    if (bypass3_q[1]) begin
      out_data[31:16] = bypass_data3_q[31:16];
    end else begin
      out_data[31:16] = saturate(total_re[32:15]);
    end
    if (bypass3_q[0]) begin
      out_data[15:0] = bypass_data3_q[15:0];
    end else begin
      out_data[15:0] = saturate(total_im[32:15]);
    end
  end

  assign out_valid = valid_q[3];
  assign out_first = first3_q;
  assign out_desc = desc_q;

endmodule
