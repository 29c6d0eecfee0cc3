module nr_ingest_expand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        flush,
  input  logic        in_valid,
  input  logic [8:0]  in_i,
  input  logic [8:0]  in_q,
  input  logic [3:0]  in_exponent,
  input  logic [3:0]  shift,
  output logic        out_valid,
  output logic [31:0] out_data
);

  logic valid1;
  logic valid2;
  logic clk1;
  logic clk2;
  logic clk3;

  // stage 1: direction and amount of the shift
  logic [4:0] difference;
  logic       left1;
  logic [3:0] amount1;
  logic [8:0] i1;
  logic [8:0] q1;

  assign difference = {1'b0, in_exponent} - {1'b0, shift};

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk1)
  );

  // right shifts keep one extra bit for the rounding step
  always_ff @(posedge clk1) begin
    i1 <= in_i;
    q1 <= in_q;
    left1 <= !difference[4];
    if (difference[4])
      amount1 <= shift - in_exponent - 4'd1;
    else
      amount1 <= difference[3:0];
  end

  // stage 2: shift
  logic        left2;
  logic [23:0] i_wide2;
  logic [23:0] q_wide2;

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk2) begin
    left2 <= left1;
    if (left1) begin
      i_wide2 <= {{15{i1[8]}}, i1} << amount1;
      q_wide2 <= {{15{q1[8]}}, q1} << amount1;
    end else begin
      i_wide2 <= {{15{i1[8]}}, i1} >>> amount1;
      q_wide2 <= {{15{q1[8]}}, q1} >>> amount1;
    end
  end

  // stage 3: saturate or round half up
  function automatic logic [15:0] finish(input logic left, input logic [23:0] wide);
    logic [15:0] result;
    logic [8:0]  rounded;
    if (left) begin
      if (!wide[23] && wide[22:15] != 8'd0)
        result = 16'h7FFF;
      else if (wide[23] && wide[22:15] != 8'hFF)
        result = 16'h8000;
      else
        result = wide[15:0];
    end else begin
      rounded = wide[9:1] + {8'd0, wide[0]};
      result = {{7{rounded[8]}}, rounded};
    end
    return result;
  endfunction

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (clk3)
  );

  always_ff @(posedge clk3) begin
    out_data <= {finish(left2, i_wide2), finish(left2, q_wide2)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      out_valid <= valid2;
    end
  end

endmodule
