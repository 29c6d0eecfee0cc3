module regs_core #(
  parameter int ANTENNAS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  // configuration copy
  input  logic                config_req,
  input  logic [42:0]         config_hold,
  output logic                config_ack,
  output logic                cfg_valid,
  output logic [3:0]          cfg_nr_shift,
  output logic [8:0]          cfg_cell_id,
  output logic [1:0]          cfg_crs_ports,
  output logic [1:0]          cfg_control_symbols,
  output logic [9:0]          cfg_mbsfn_subframes,
  output logic [15:0]         cfg_threshold,

  // counter snapshot
  input  logic                snapshot_req,
  input  logic [3:0]          snapshot_index,
  output logic                snapshot_ack,
  output logic [31:0]         snapshot,
  output logic                core_in_reset,

  input  logic [ANTENNAS-1:0] inc_collision,
  input  logic                inc_nr_late,
  input  logic                inc_nr_stale,
  input  logic                inc_inverse_drop,
  input  logic                inc_strobe_error,
  input  logic                inc_grid_write_lost,
  input  logic                inc_nr_format,
  input  logic                inc_symbol,
  input  logic                inc_egress_symbol,
  input  logic                inc_egress_abandoned
);

  // counter index is the word offset from COLLISIONS0, so COLLISIONS4 is index 13
  localparam int COUNTERS = 14;
  localparam int COLLISIONS4 = 13;

  // reset status for the bus side
  always_ff @(posedge clk) begin
    if (!rst_n)
      core_in_reset <= 1'b1;
    else
      core_in_reset <= 1'b0;
  end

  // configuration copy
  logic config_load;
  logic config_enable;
  logic config_clk;

  assign config_load = config_req && !config_ack;
  assign config_enable = config_load || !rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (config_load) begin
      config_ack <= 1'b1;
      cfg_valid <= 1'b1;
    end else if (!config_req) begin
      config_ack <= 1'b0;
    end
  end

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cfg_nr_shift <= 4'd0;
      cfg_cell_id <= 9'd0;
      cfg_crs_ports <= 2'd0;
      cfg_control_symbols <= 2'd1;
      cfg_mbsfn_subframes <= 10'd0;
      cfg_threshold <= 16'd0;
    end else begin
      cfg_nr_shift <= config_hold[3:0];
      cfg_cell_id <= config_hold[12:4];
      cfg_crs_ports <= config_hold[14:13];
      cfg_control_symbols <= config_hold[16:15];
      cfg_mbsfn_subframes <= config_hold[26:17];
      cfg_threshold <= config_hold[42:27];
    end
  end

  // counters
  logic [COUNTERS-1:0] increments;
  logic [31:0]         counts [COUNTERS];

  always_comb begin
    increments = '0;
    for (int a = 0; a < ANTENNAS && a < 4; a++)
      increments[a] = inc_collision[a];
    if (ANTENNAS == 5)
      increments[COLLISIONS4] = inc_collision[ANTENNAS-1];
    increments[4] = inc_nr_late;
    increments[5] = inc_nr_stale;
    increments[6] = inc_inverse_drop;
    increments[7] = inc_strobe_error;
    increments[8] = inc_grid_write_lost;
    increments[9] = inc_nr_format;
    increments[10] = inc_symbol;
    increments[11] = inc_egress_symbol;
    increments[12] = inc_egress_abandoned;
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    if (index < 4 ? index < ANTENNAS : (index != COLLISIONS4 || ANTENNAS == 5)) begin : g_used
      regs_counter u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .increment   (increments[index]),
        .count       (counts[index])
      );
    end else begin : g_unused
      assign counts[index] = 32'd0;
    end
  end

  // snapshot: decode the held index first, then copy, so that no
  // select flop drives more than one 32-bit group
  logic                select_valid;
  logic [COUNTERS-1:0] select;
  logic [31:0]         selected;
  logic                snapshot_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select <= '0;
      snapshot_ack <= 1'b0;
    end else if (select_valid) begin
      select_valid <= 1'b0;
      snapshot_ack <= 1'b1;
    end else if (snapshot_req && !snapshot_ack) begin
      select_valid <= 1'b1;
      for (int index = 0; index < COUNTERS; index++)
        select[index] <= snapshot_index == 4'(index);
    end else if (!snapshot_req) begin
      snapshot_ack <= 1'b0;
    end
  end

  always_comb begin
    selected = '0;
    for (int index = 0; index < COUNTERS; index++)
      selected = selected | (counts[index] & {32{select[index]}});
  end

  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= selected;
  end

endmodule
