package dssm_model_pkg;

  localparam int POINTS = 1024;
  localparam int PRBS = 50;
  localparam int PRB_NONE = 63;

  // a sample is {I, Q}, 16-bit two's complement each
  typedef logic [31:0] frame_t [POINTS];
  typedef int unsigned table_t [POINTS];

  typedef struct packed {
    logic [3:0] symbol;
    logic [3:0] subframe;
    logic [8:0] cell_id;
    logic [1:0] crs_ports;
    logic [1:0] control_symbols;
    logic [9:0] mbsfn_subframes;
  } context_t;

  // arithmetic helpers

  function automatic longint sat16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint rhu(input longint value, input int shift);
    if (shift == 0)
      return value;
    return (value + (longint'(1) << (shift - 1))) >>> shift;
  endfunction

  function automatic int bitrev10(input int position);
    int result = 0;
    for (int bit_index = 0; bit_index < 10; bit_index++)
      if (position[bit_index])
        result[9 - bit_index] = 1'b1;
    return result;
  endfunction

  function automatic int bitrev2(input int q);
    return 2 * (q & 1) + (q >> 1);
  endfunction

  function automatic longint real_part(input logic [31:0] sample);
    return longint'($signed(sample[31:16]));
  endfunction

  function automatic longint imag_part(input logic [31:0] sample);
    return longint'($signed(sample[15:0]));
  endfunction

  function automatic logic [31:0] pack_sample(input longint re, input longint im);
    logic [15:0] re16 = 16'(re);
    logic [15:0] im16 = 16'(im);
    return {re16, im16};
  endfunction

  // twiddle table, Q1.15 rounded to nearest, clipped to 32767

  function automatic int twiddle_cos(input int index);
    real angle = 2.0 * 3.14159265358979323846 * real'(index) / 1024.0;
    int value = int'(32768.0 * $cos(angle));
    return (value > 32767) ? 32767 : value;
  endfunction

  function automatic int twiddle_sin(input int index);
    real angle = 2.0 * 3.14159265358979323846 * real'(index) / 1024.0;
    int value = int'(32768.0 * $sin(angle));
    return (value > 32767) ? 32767 : value;
  endfunction

  // multiply by -j (forward) or +j (inverse), negation saturated
  function automatic void rotate_quarter(input bit inverse, inout longint re, inout longint im);
    longint old_re = re;
    longint old_im = im;
    if (!inverse) begin
      re = old_im;
      im = sat16(-old_re);
    end else begin
      re = sat16(-old_im);
      im = old_re;
    end
  endfunction

  // after pair p (M = 1024 / 4^p), multiply position m of each M-block by W_M^e
  function automatic void apply_twiddles(input bit inverse, input int pair, inout longint re [POINTS],
                                         inout longint im [POINTS]);
    int block = POINTS >> (2 * pair);
    int quarter = block / 4;
    for (int position = 0; position < POINTS; position++) begin
      int m = position % block;
      int q = m / quarter;
      int n3 = m % quarter;
      int e = n3 * bitrev2(q);
      int index = e * (POINTS / block);
      longint c;
      longint d;
      longint a;
      longint b;
      if (e == 0)
        continue;
      if (e == quarter) begin
        rotate_quarter(inverse, re[position], im[position]);
        continue;
      end
      c = twiddle_cos(index);
      d = inverse ? twiddle_sin(index) : -twiddle_sin(index);
      a = re[position];
      b = im[position];
      re[position] = sat16(rhu(a * c - b * d, 15));
      im[position] = sat16(rhu(a * d + b * c, 15));
    end
  endfunction

  // ten radix-2 stages in stream order; output position p holds bin bitrev10(p)
  function automatic void model_transform(input frame_t samples, input bit inverse, output frame_t result);
    longint re [POINTS];
    longint im [POINTS];

    for (int position = 0; position < POINTS; position++) begin
      re[position] = real_part(samples[position]);
      im[position] = imag_part(samples[position]);
    end

    for (int stage = 1; stage <= 10; stage++) begin
      int delay = POINTS >> stage;
      bit second_of_pair = (stage % 2) == 0;

      if (second_of_pair)
        for (int position = 0; position < POINTS; position++)
          if ((position % (4 * delay)) >= 3 * delay)
            rotate_quarter(inverse, re[position], im[position]);

      for (int position = 0; position < POINTS; position++) begin
        if ((position % (2 * delay)) < delay) begin
          longint a_re = re[position];
          longint a_im = im[position];
          longint b_re = re[position + delay];
          longint b_im = im[position + delay];
          if (second_of_pair) begin
            re[position] = sat16(a_re + b_re);
            im[position] = sat16(a_im + b_im);
            re[position + delay] = sat16(a_re - b_re);
            im[position + delay] = sat16(a_im - b_im);
          end else begin
            re[position] = rhu(a_re + b_re, 1);
            im[position] = rhu(a_im + b_im, 1);
            re[position + delay] = sat16(rhu(a_re - b_re, 1));
            im[position + delay] = sat16(rhu(a_im - b_im, 1));
          end
        end
      end

      if (second_of_pair && stage < 10)
        apply_twiddles(inverse, stage / 2 - 1, re, im);
    end

    for (int position = 0; position < POINTS; position++)
      result[position] = pack_sample(re[position], im[position]);
  endfunction

  // time samples to grid, grid offset j holds bin j xor 512
  function automatic void model_forward(input frame_t samples, output frame_t grid);
    frame_t stream;
    model_transform(samples, 1'b0, stream);
    for (int position = 0; position < POINTS; position++)
      grid[bitrev10(position) ^ 512] = stream[position];
  endfunction

  // merged grid in offset order to time samples; odd samples negated to undo the half-band shift
  function automatic void model_inverse(input frame_t merged, output frame_t samples);
    frame_t stream;
    model_transform(merged, 1'b1, stream);
    for (int position = 0; position < POINTS; position++) begin
      logic [31:0] value = stream[position];
      if (position >= 512)
        value = pack_sample(sat16(-real_part(value)), sat16(-imag_part(value)));
      samples[bitrev10(position)] = value;
    end
  endfunction

  // resource elements: RE r of PRB r / 12, at f = r - 300 below DC and r - 299 above

  function automatic int model_re_index(input int offset);
    int frequency = offset - 512;
    if (frequency >= -300 && frequency <= -1)
      return frequency + 300;
    if (frequency >= 1 && frequency <= 300)
      return frequency + 299;
    return -1;
  endfunction

  function automatic int model_re_offset(input int re_index);
    return (re_index < 300) ? re_index + 212 : re_index + 213;
  endfunction

  function automatic bit model_is_crs(input context_t context_value, input int re_index);
    int slot = 2 * int'(context_value.subframe) + ((context_value.symbol >= 7) ? 1 : 0);
    int l7 = int'(context_value.symbol) % 7;
    int vshift = int'(context_value.cell_id) % 6;
    int shifts [$];
    if (l7 == 0 || l7 == 4) begin
      shifts.push_back((l7 == 0) ? 0 : 3);
      if (context_value.crs_ports != 2'd0)
        shifts.push_back((l7 == 0) ? 3 : 0);
    end
    if (l7 == 1 && context_value.crs_ports[1]) begin
      shifts.push_back(3 * (slot % 2));
      shifts.push_back(3 + 3 * (slot % 2));
    end
    foreach (shifts[k])
      if (re_index % 6 == (shifts[k] + vshift) % 6)
        return 1'b1;
    return 1'b0;
  endfunction

  // owner flags {reserved, prb}; guard and DC carry prb 63 and no reserved bit
  function automatic logic [6:0] model_owner_flags(input context_t context_value, input int offset);
    int re_index = model_re_index(offset);
    bit control;
    bit crs;
    bit mbsfn;
    if (re_index < 0)
      return {1'b0, 6'(PRB_NONE)};
    control = context_value.symbol < context_value.control_symbols;
    crs = model_is_crs(context_value, re_index);
    mbsfn = context_value.mbsfn_subframes[context_value.subframe];
    return {control || (crs && !(mbsfn && !control)), 6'(re_index / 12)};
  endfunction

  function automatic int magnitude(input logic [31:0] sample);
    longint re = real_part(sample);
    longint im = imag_part(sample);
    if (re < 0)
      re = -re;
    if (im < 0)
      im = -im;
    return int'((re > im) ? re : im);
  endfunction

  function automatic void model_merge(input logic [31:0] lte_value, input logic [6:0] flags, input logic [31:0] nr_value,
                                      input logic [49:0] map, input logic [15:0] threshold,
                                      output logic [31:0] merged, output bit collision);
    bit guard = flags[5:0] == 6'(PRB_NONE);
    bit nr_owns = !flags[6] && !guard && map[flags[5:0]];
    merged = nr_owns ? nr_value : lte_value;
    collision = (nr_owns && magnitude(lte_value) > int'(threshold)) || (!nr_owns && !guard && nr_value != 32'd0);
  endfunction

  // block floating point: 9-bit mantissa, PRB exponent, committed shift
  function automatic logic [15:0] model_expand(input logic [8:0] mantissa, input logic [3:0] exponent,
                                               input logic [3:0] shift);
    longint value = longint'($signed(mantissa));
    int scale = int'(exponent) - int'(shift);
    if (scale < 0)
      return 16'(rhu(value, -scale));
    return 16'(sat16(value <<< scale));
  endfunction

  function automatic logic [31:0] model_expand_re(input logic [17:0] element, input logic [3:0] exponent,
                                                  input logic [3:0] shift);
    return {model_expand(element[17:9], exponent, shift), model_expand(element[8:0], exponent, shift)};
  endfunction

  // one antenna-symbol: forward, owner flags, merge with NR, inverse
  function automatic void model_antenna_symbol(input context_t context_value, input frame_t lte_samples,
                                               input frame_t nr_grid, input logic [49:0] map,
                                               input logic [15:0] threshold, output frame_t samples,
                                               output int collisions);
    frame_t grid;
    frame_t merged;
    model_forward(lte_samples, grid);
    collisions = 0;
    for (int offset = 0; offset < POINTS; offset++) begin
      bit collision;
      model_merge(grid[offset], model_owner_flags(context_value, offset), nr_grid[offset], map, threshold,
                  merged[offset], collision);
      collisions += collision;
    end
    model_inverse(merged, samples);
  endfunction

endpackage
