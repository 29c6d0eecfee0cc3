module fft_delay_line_flops #(
  parameter int LENGTH = 32
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] head_data
);

  logic        shift_clock;
  logic [31:0] taps_q [LENGTH];

  clock_gate u_shift_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    taps_q[LENGTH-1] <= push_data;
    for (int index = 0; index < LENGTH - 1; index++) begin
      taps_q[index] <= taps_q[index+1];
    end
  end

  assign head_data = taps_q[0];

endmodule
