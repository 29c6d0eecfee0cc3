module regs #(
  parameter int ANTENNAS = 4
) (
  input  logic                fab_clk,
  input  logic                ahb_hresetn,
  input  logic                core_clk,
  input  logic                core_reset_n,
  input  logic                test_enable,

  input  logic                ahb_hsel,
  input  logic [11:0]         ahb_haddr,
  input  logic [1:0]          ahb_htrans,
  input  logic                ahb_hwrite,
  input  logic [2:0]          ahb_hsize,
  input  logic [31:0]         ahb_hwdata,
  input  logic                ahb_hready,
  output logic                ahb_hreadyout,
  output logic [31:0]         ahb_hrdata,
  output logic                ahb_hresp,

  output logic                cfg_valid,
  output logic [3:0]          cfg_nr_shift,
  output logic [8:0]          cfg_cell_id,
  output logic [1:0]          cfg_crs_ports,
  output logic [1:0]          cfg_control_symbols,
  output logic [9:0]          cfg_mbsfn_subframes,
  output logic [15:0]         cfg_threshold,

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

  // core to bus
  logic        core_in_reset;
  logic        core_in_reset_fab;
  logic        config_loaded_fab;
  logic        config_ack;
  logic        config_ack_fab;
  logic        snapshot_ack;
  logic        snapshot_ack_fab;
  logic [31:0] snapshot;

  // bus to core
  logic        config_req;
  logic        config_req_core;
  logic [42:0] config_hold;
  logic        snapshot_req;
  logic        snapshot_req_core;
  logic [3:0]  snapshot_index;

  regs_ahb #(
    .ANTENNAS (ANTENNAS)
  ) u_ahb (
    .clk                (fab_clk),
    .rst_n              (ahb_hresetn),
    .test_enable        (test_enable),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .core_in_reset      (core_in_reset_fab),
    .core_config_loaded (config_loaded_fab),
    .config_req         (config_req),
    .config_ack         (config_ack_fab),
    .config_hold        (config_hold),
    .snapshot_req       (snapshot_req),
    .snapshot_ack       (snapshot_ack_fab),
    .snapshot_index     (snapshot_index),
    .snapshot           (snapshot)
  );

  regs_core #(
    .ANTENNAS (ANTENNAS)
  ) u_core (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (test_enable),
    .config_req           (config_req_core),
    .config_hold          (config_hold),
    .config_ack           (config_ack),
    .cfg_valid            (cfg_valid),
    .cfg_nr_shift         (cfg_nr_shift),
    .cfg_cell_id          (cfg_cell_id),
    .cfg_crs_ports        (cfg_crs_ports),
    .cfg_control_symbols  (cfg_control_symbols),
    .cfg_mbsfn_subframes  (cfg_mbsfn_subframes),
    .cfg_threshold        (cfg_threshold),
    .snapshot_req         (snapshot_req_core),
    .snapshot_index       (snapshot_index),
    .snapshot_ack         (snapshot_ack),
    .snapshot             (snapshot),
    .core_in_reset        (core_in_reset),
    .inc_collision        (inc_collision),
    .inc_nr_late          (inc_nr_late),
    .inc_nr_stale         (inc_nr_stale),
    .inc_inverse_drop     (inc_inverse_drop),
    .inc_strobe_error     (inc_strobe_error),
    .inc_grid_write_lost  (inc_grid_write_lost),
    .inc_nr_format        (inc_nr_format),
    .inc_symbol           (inc_symbol),
    .inc_egress_symbol    (inc_egress_symbol),
    .inc_egress_abandoned (inc_egress_abandoned)
  );

  // into the bus domain
  synchronizer u_sync_core_reset (
    .clk      (fab_clk),
    .rst_n    (ahb_hresetn),
    .async_in (core_in_reset),
    .sync_out (core_in_reset_fab)
  );

  synchronizer u_sync_config_loaded (
    .clk      (fab_clk),
    .rst_n    (ahb_hresetn),
    .async_in (cfg_valid),
    .sync_out (config_loaded_fab)
  );

  synchronizer u_sync_config_ack (
    .clk      (fab_clk),
    .rst_n    (ahb_hresetn),
    .async_in (config_ack),
    .sync_out (config_ack_fab)
  );

  synchronizer u_sync_snapshot_ack (
    .clk      (fab_clk),
    .rst_n    (ahb_hresetn),
    .async_in (snapshot_ack),
    .sync_out (snapshot_ack_fab)
  );

  // into the core domain
  synchronizer u_sync_config_req (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (config_req),
    .sync_out (config_req_core)
  );

  synchronizer u_sync_snapshot_req (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (snapshot_req),
    .sync_out (snapshot_req_core)
  );

endmodule
