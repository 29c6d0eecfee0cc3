module reset_synchronizer (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n,
  output logic port_open
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic test_mode_n;

  // assertion and release both on clock edges
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // ports close one edge ahead of the core reset, so no transfer reaches logic on its way into reset
  assign port_open = stage2 & stage3;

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
    .B2 (stage3),
    .Y  (rst_n)
  );

endmodule
