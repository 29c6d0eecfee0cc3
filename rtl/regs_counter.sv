module regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        increment,
  output logic [31:0] count
);

  logic increment_q;
  logic count_enable;
  logic count_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      increment_q <= 1'b0;
    else
      increment_q <= increment;
  end

  // the gate opens for the reset too, so the clear takes effect
  assign count_enable = increment_q || !rst_n;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
