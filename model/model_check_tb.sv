module model_check_tb;

  import dssm_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam real FULL_SCALE = 32768.0;

  real cos_table [POINTS];
  real sin_table [POINTS];
  int failures = 0;

  function automatic real gaussian(input real sigma);
    real u1 = (real'($urandom_range(1000000, 1)) - 0.5) / 1000000.0;
    real u2 = real'($urandom_range(999999, 0)) / 1000000.0;
    return sigma * $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

  function automatic logic [31:0] clip_sample(input real re, input real im);
    longint re_int = longint'(re);
    longint im_int = longint'(im);
    return pack_sample(sat16(re_int), sat16(im_int));
  endfunction

  function automatic real power_db(input real signal_power, input real noise_power);
    if (noise_power == 0.0)
      return 999.0;
    return 10.0 * $log10(signal_power / noise_power);
  endfunction

  // forward against a double-precision DFT scaled by 1/32
  function automatic real forward_sqnr(input frame_t samples);
    frame_t grid;
    real signal_power = 0.0;
    real noise_power = 0.0;
    model_forward(samples, grid);
    for (int bin = 0; bin < POINTS; bin++) begin
      real sum_re = 0.0;
      real sum_im = 0.0;
      logic [31:0] hw;
      for (int n = 0; n < POINTS; n++) begin
        int index = (n * bin) % POINTS;
        real x_re = real'(real_part(samples[n]));
        real x_im = real'(imag_part(samples[n]));
        sum_re += x_re * cos_table[index] + x_im * sin_table[index];
        sum_im += x_im * cos_table[index] - x_re * sin_table[index];
      end
      sum_re /= 32.0;
      sum_im /= 32.0;
      hw = grid[bin ^ 512];
      signal_power += sum_re * sum_re + sum_im * sum_im;
      noise_power += (real'(real_part(hw)) - sum_re) ** 2 + (real'(imag_part(hw)) - sum_im) ** 2;
    end
    return power_db(signal_power, noise_power);
  endfunction

  // forward then inverse against the input
  function automatic real round_trip_sqnr(input frame_t samples);
    frame_t grid;
    frame_t result;
    real signal_power = 0.0;
    real noise_power = 0.0;
    model_forward(samples, grid);
    model_inverse(grid, result);
    for (int n = 0; n < POINTS; n++) begin
      real x_re = real'(real_part(samples[n]));
      real x_im = real'(imag_part(samples[n]));
      signal_power += x_re * x_re + x_im * x_im;
      noise_power += (real'(real_part(result[n])) - x_re) ** 2 + (real'(imag_part(result[n])) - x_im) ** 2;
    end
    return power_db(signal_power, noise_power);
  endfunction

  task automatic check(input string name, input frame_t samples, input real forward_limit, input real round_trip_limit);
    real forward = forward_sqnr(samples);
    real round_trip = round_trip_sqnr(samples);
    $display("SQNR forward %s %0.2f", name, forward);
    $display("SQNR round_trip %s %0.2f", name, round_trip);
    if (forward < forward_limit) begin
      $error("forward %s below %0.1f dB", name, forward_limit);
      failures++;
    end
    if (round_trip < round_trip_limit) begin
      $error("round trip %s below %0.1f dB", name, round_trip_limit);
      failures++;
    end
  endtask

  function automatic void random_band(input real level_dbfs, output frame_t samples);
    real sigma = FULL_SCALE * 10.0 ** (level_dbfs / 20.0) / $sqrt(2.0);
    for (int n = 0; n < POINTS; n++)
      samples[n] = clip_sample(gaussian(sigma), gaussian(sigma));
  endfunction

  function automatic void full_range(output frame_t samples);
    for (int n = 0; n < POINTS; n++)
      samples[n] = $urandom();
  endfunction

  function automatic void tone(input real amplitude, input real bin, output frame_t samples);
    for (int n = 0; n < POINTS; n++) begin
      real angle = 2.0 * PI * bin * real'(n) / real'(POINTS);
      samples[n] = clip_sample(amplitude * $cos(angle), amplitude * $sin(angle));
    end
  endfunction

  // twiddle table spot checks
  task automatic check_table;
    int expected_cos [4] = '{32767, 32767, 23170, 0};
    int expected_sin [4] = '{0, 201, 23170, 32767};
    int index [4] = '{0, 1, 128, 256};
    for (int k = 0; k < 4; k++)
      if (twiddle_cos(index[k]) != expected_cos[k] || twiddle_sin(index[k]) != expected_sin[k]) begin
        $error("twiddle %0d: %0d %0d", index[k], twiddle_cos(index[k]), twiddle_sin(index[k]));
        failures++;
      end
  endtask

  initial begin
    frame_t samples;

    for (int k = 0; k < POINTS; k++) begin
      cos_table[k] = $cos(2.0 * PI * real'(k) / real'(POINTS));
      sin_table[k] = $sin(2.0 * PI * real'(k) / real'(POINTS));
    end
    check_table();

    // rounding leaves about 2.1 LSB rms (complex) at the output, so an unclipped signal at L dBFS
    // gives near L + 84 dB forward and L + 81 dB round trip; the limits keep 6 dB of margin
    random_band(-12.0, samples);
    check("random_-12dBFS", samples, -12.0 + 78.0, -12.0 + 75.0);
    random_band(-20.0, samples);
    check("random_-20dBFS", samples, -20.0 + 78.0, -20.0 + 75.0);
    random_band(-30.0, samples);
    check("random_-30dBFS", samples, -30.0 + 78.0, -30.0 + 75.0);
    tone(1000.0, 37.0, samples);
    check("tone_bin37_-30dBFS", samples, -30.3 + 78.0, -30.3 + 75.0);

    // full-range I and Q: each pair's output (sigma 18918 per component) clips about 8% of
    // components, five times over, which bounds the ratio near 9 dB
    full_range(samples);
    check("full_scale", samples, 8.0, 8.0);

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
