module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // asserted at once, released two edges later
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode hands the reset straight to the scan flops.
  // The select is built from fixed cells because a mapped mux may keep a consensus term
  // that leaves the raw reset in the cone of every core flop with test_mode at 0.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_test_mode_inverter (
    .A (test_mode),
    .Y (test_mode_n)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_reset_select (
    .A1 (test_mode),
    .A2 (async_rst_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_n)
  );

endmodule
