module re_owner_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [38:0] in_word,
  input  logic [31:0] in_nr,
  input  logic [49:0] in_map,
  input  logic [15:0] in_threshold,
  input  logic [2:0]  in_antenna,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic        out_collision,
  output logic [2:0]  out_antenna
);

  logic valid1;
  logic valid2;
  logic clk1;
  logic clk2;
  logic clk3;

  // stage 1: input registers
  logic [38:0] word1;
  logic [31:0] nr1;
  logic [49:0] map1;
  logic [15:0] threshold1;
  logic [2:0]  antenna1;

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk1) begin
    word1 <= in_word;
    nr1 <= in_nr;
    map1 <= in_map;
    threshold1 <= in_threshold;
    antenna1 <= in_antenna;
  end

  // stage 2: map bit, magnitudes
  logic [5:0]  prb1;
  logic        mapped1;
  logic [16:0] lte_i_abs;
  logic [16:0] lte_q_abs;

  assign prb1 = word1[37:32];

  always_comb begin
    if (prb1 < 6'd50)
      mapped1 = map1[prb1];
    else
      mapped1 = 1'b0;
  end

  always_comb begin
    if (word1[31])
      lte_i_abs = 17'd0 - {word1[31], word1[31:16]};
    else
      lte_i_abs = {1'b0, word1[31:16]};
    if (word1[15])
      lte_q_abs = 17'd0 - {word1[15], word1[15:0]};
    else
      lte_q_abs = {1'b0, word1[15:0]};
  end

  logic        reserved2;
  logic        guard2;
  logic        mapped2;
  logic [31:0] lte2;
  logic [31:0] nr2;
  logic        nr_nonzero2;
  logic [16:0] lte_i_abs2;
  logic [16:0] lte_q_abs2;
  logic [15:0] threshold2;
  logic [2:0]  antenna2;

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk2) begin
    reserved2 <= word1[38];
    guard2 <= prb1 == 6'd63;
    mapped2 <= mapped1;
    lte2 <= word1[31:0];
    nr2 <= nr1;
    nr_nonzero2 <= |nr1;
    lte_i_abs2 <= lte_i_abs;
    lte_q_abs2 <= lte_q_abs;
    threshold2 <= threshold1;
    antenna2 <= antenna1;
  end

  // stage 3: owner, select, collision
  logic nr_owns;
  logic lte_over;

  assign nr_owns = !reserved2 && !guard2 && mapped2;
  assign lte_over = (lte_i_abs2 > {1'b0, threshold2}) || (lte_q_abs2 > {1'b0, threshold2});

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (clk3)
  );

  always_ff @(posedge clk3) begin
    if (nr_owns)
      out_data <= nr2;
    else
      out_data <= lte2;
    out_antenna <= antenna2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      out_valid <= 1'b0;
      out_collision <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      out_valid <= valid2;
      if (nr_owns)
        out_collision <= valid2 && lte_over;
      else
        out_collision <= valid2 && !guard2 && nr_nonzero2;
    end
  end

endmodule
