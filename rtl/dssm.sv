module dssm #(
  parameter int ANTENNAS = 4
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        ahb_hresetn,

  input  logic        lte_valid,
  input  logic [2:0]  lte_antenna,
  input  logic [31:0] lte_data,

  input  logic        sym_strobe,
  input  logic        sym_frame,

  input  logic        nr_valid,
  output logic        nr_ready,
  input  logic [63:0] nr_data,
  input  logic        nr_first,
  input  logic        nr_last,

  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [31:0] eg_data,
  output logic [2:0]  eg_antenna,
  output logic        eg_first,
  output logic        eg_last,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import dssm_pkg::*;

  if (ANTENNAS < 3 || ANTENNAS > 5) begin : g_antennas_check
    $error("dssm: ANTENNAS must be 3, 4 or 5");
  end

  logic        core_reset_n;
  logic        port_open;

  logic        cfg_valid;
  logic        nr_open;
  logic        ingest_valid;
  logic [3:0]  cfg_nr_shift;
  logic [8:0]  cfg_cell_id;
  logic [1:0]  cfg_crs_ports;
  logic [1:0]  cfg_control_symbols;
  logic [9:0]  cfg_mbsfn_subframes;
  logic [15:0] cfg_threshold;

  logic        ingress_valid;
  logic [2:0]  ingress_antenna;
  logic [9:0]  ingress_address;
  logic [31:0] ingress_data;
  logic        strobe;
  logic [3:0]  strobe_symbol;
  logic [3:0]  strobe_subframe;
  logic [7:0]  strobe_sequence;
  logic        symbol_done;

  logic        read_valid;
  logic [2:0]  read_memory;
  logic [10:0] read_address;
  logic [6:0]  read_tag;
  logic        read_grant;
  logic        grid_backlog;
  logic        data_valid;
  logic [38:0] data;
  logic [6:0]  data_tag;

  logic        write_valid;
  logic        write_output;
  logic        write_last;
  logic [2:0]  write_antenna;
  logic        write_slot;
  logic        symbol_start;
  logic        symbol_parity;
  logic [2:0]  write_memory;
  logic [10:0] write_address;
  logic [38:0] write_word;

  logic        egress_read_valid;
  logic [2:0]  egress_read_memory;
  logic [10:0] egress_read_address;
  logic        egress_read_grant;
  logic        egress_data_valid;
  logic [31:0] egress_data;
  logic        egress_valid;

  logic        target_valid;
  logic [7:0]  target_seq;
  logic [2:0]  target_antenna;
  logic [3:0]  target_nr_shift;
  logic        nr_drop;
  logic        nr_deadline;
  logic        map_valid;
  logic [49:0] map;
  logic        re_valid;
  logic [31:0] re;
  logic        re_ready;
  logic        ingest_ready;

  logic        merge_valid;
  logic [38:0] merge_word;
  logic [31:0] merge_re;
  logic [49:0] merge_map;
  logic [15:0] merge_threshold;
  logic [2:0]  merge_antenna;
  logic        merge_out_valid;
  logic [31:0] merge_value;
  logic        merge_collision;
  logic [2:0]  merge_collision_antenna;

  logic        flags_valid;
  logic [9:0]  flags_offset;
  logic [3:0]  flags_symbol;
  logic [3:0]  flags_subframe;
  logic [8:0]  flags_cell_id;
  logic [1:0]  flags_crs_ports;
  logic [1:0]  flags_control_symbols;
  logic [9:0]  flags_mbsfn_subframes;
  logic        flags_out_valid;
  logic [6:0]  flags;

  logic        fft_in_valid;
  logic        fft_in_first;
  logic [DESC_W-1:0] fft_in_desc;
  logic [31:0] fft_in_data;
  logic        fft_out_valid;
  logic        fft_out_first;
  logic [DESC_W-1:0] fft_out_desc;
  logic [31:0] fft_out_data;

  logic [ANTENNAS-1:0] inc_collision;
  logic        inc_nr_late;
  logic        inc_nr_stale;
  logic        inc_inverse_drop;
  logic        inc_strobe_error;
  logic        inc_grid_write_lost;
  logic        inc_nr_format;
  logic        inc_egress_symbol;
  logic        inc_egress_abandoned;

  // core reset
  reset_synchronizer u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_reset_n),
    .port_open   (port_open)
  );

  // ports held low in reset
  // no nr beat moves before the core has its configuration
  assign nr_open = port_open & cfg_valid;
  assign nr_ready = ingest_ready & nr_open;
  assign ingest_valid = nr_valid & nr_open;
  assign eg_valid = egress_valid & port_open;
  assign scan_out = 8'd0;

  lte_ingress #(
    .ANTENNAS (ANTENNAS)
  ) u_lte_ingress (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (scan_en),
    .config_loaded    (cfg_valid),
    .lte_valid        (lte_valid),
    .lte_antenna      (lte_antenna),
    .lte_data         (lte_data),
    .sym_strobe       (sym_strobe),
    .sym_frame        (sym_frame),
    .write_valid      (ingress_valid),
    .write_antenna    (ingress_antenna),
    .write_address    (ingress_address),
    .write_data       (ingress_data),
    .strobe           (strobe),
    .strobe_symbol    (strobe_symbol),
    .strobe_subframe  (strobe_subframe),
    .strobe_sequence  (strobe_sequence),
    .symbol_done      (symbol_done),
    .inc_strobe_error (inc_strobe_error)
  );

  memory_bank #(
    .ANTENNAS (ANTENNAS),
    .TAG_W    (7)
  ) u_memory_bank (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .test_enable         (scan_en),
    .ingress_valid       (ingress_valid),
    .ingress_antenna     (ingress_antenna),
    .ingress_address     (ingress_address),
    .ingress_data        (ingress_data),
    .write_valid         (write_valid),
    .write_memory        (write_memory),
    .write_address       (write_address),
    .write_word          (write_word),
    .read_valid          (read_valid),
    .read_memory         (read_memory),
    .read_address        (read_address),
    .read_tag            (read_tag),
    .read_grant          (read_grant),
    .backlog             (grid_backlog),
    .data_valid          (data_valid),
    .data                (data),
    .data_tag            (data_tag),
    .egress_valid        (egress_read_valid),
    .egress_memory       (egress_read_memory),
    .egress_address      (egress_read_address),
    .egress_grant        (egress_read_grant),
    .egress_data_valid   (egress_data_valid),
    .egress_data         (egress_data),
    .inc_grid_write_lost (inc_grid_write_lost)
  );

  sequencer #(
    .ANTENNAS     (ANTENNAS),
    .MERGE_CYCLES (MERGE_CYCLES),
    .FLAGS_CYCLES (OWNER_FLAGS_CYCLES)
  ) u_sequencer (
    .clk                     (core_clk),
    .rst_n                   (core_reset_n),
    .test_enable             (scan_en),
    .cfg_nr_shift            (cfg_nr_shift),
    .cfg_cell_id             (cfg_cell_id),
    .cfg_crs_ports           (cfg_crs_ports),
    .cfg_control_symbols     (cfg_control_symbols),
    .cfg_mbsfn_subframes     (cfg_mbsfn_subframes),
    .cfg_threshold           (cfg_threshold),
    .strobe                  (strobe),
    .strobe_symbol           (strobe_symbol),
    .strobe_subframe         (strobe_subframe),
    .strobe_sequence         (strobe_sequence),
    .symbol_done             (symbol_done),
    .ingress_write           (ingress_valid),
    .read_valid              (read_valid),
    .read_memory             (read_memory),
    .read_address            (read_address),
    .read_tag                (read_tag),
    .read_grant              (read_grant),
    .grid_backlog            (grid_backlog),
    .data_valid              (data_valid),
    .data                    (data),
    .data_tag                (data_tag),
    .write_valid             (write_valid),
    .write_output            (write_output),
    .write_last              (write_last),
    .write_antenna           (write_antenna),
    .write_slot              (write_slot),
    .write_memory            (write_memory),
    .write_address           (write_address),
    .write_word              (write_word),
    .target_valid            (target_valid),
    .target_seq              (target_seq),
    .target_antenna          (target_antenna),
    .target_nr_shift         (target_nr_shift),
    .nr_drop                 (nr_drop),
    .nr_deadline             (nr_deadline),
    .map_valid               (map_valid),
    .map                     (map),
    .re_valid                (re_valid),
    .re                      (re),
    .re_ready                (re_ready),
    .merge_valid             (merge_valid),
    .merge_word              (merge_word),
    .merge_re                (merge_re),
    .merge_map               (merge_map),
    .merge_threshold         (merge_threshold),
    .merge_antenna           (merge_antenna),
    .merge_value             (merge_value),
    .merge_collision         (merge_collision),
    .merge_collision_antenna (merge_collision_antenna),
    .flags_valid             (flags_valid),
    .flags_offset            (flags_offset),
    .flags_symbol            (flags_symbol),
    .flags_subframe          (flags_subframe),
    .flags_cell_id           (flags_cell_id),
    .flags_crs_ports         (flags_crs_ports),
    .flags_control_symbols   (flags_control_symbols),
    .flags_mbsfn_subframes   (flags_mbsfn_subframes),
    .flags                   (flags),
    .fft_in_valid            (fft_in_valid),
    .fft_in_first            (fft_in_first),
    .fft_in_desc             (fft_in_desc),
    .fft_in_data             (fft_in_data),
    .fft_out_valid           (fft_out_valid),
    .fft_out_first           (fft_out_first),
    .fft_out_desc            (fft_out_desc),
    .fft_out_data            (fft_out_data),
    .symbol_start            (symbol_start),
    .symbol_parity           (symbol_parity),
    .inc_inverse_drop        (inc_inverse_drop),
    .inc_collision           (inc_collision)
  );

  re_owner u_re_owner (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .test_enable              (scan_en),
    .flags_in_valid           (flags_valid),
    .flags_in_offset          (flags_offset),
    .flags_in_symbol          (flags_symbol),
    .flags_in_subframe        (flags_subframe),
    .flags_in_cell_id         (flags_cell_id),
    .flags_in_crs_ports       (flags_crs_ports),
    .flags_in_control_symbols (flags_control_symbols),
    .flags_in_mbsfn_subframes (flags_mbsfn_subframes),
    .flags_out_valid          (flags_out_valid),
    .flags_out                (flags),
    .merge_in_valid           (merge_valid),
    .merge_in_word            (merge_word),
    .merge_in_nr              (merge_re),
    .merge_in_map             (merge_map),
    .merge_in_threshold       (merge_threshold),
    .merge_in_antenna         (merge_antenna),
    .merge_out_valid          (merge_out_valid),
    .merge_out_data           (merge_value),
    .merge_out_collision      (merge_collision),
    .merge_out_antenna        (merge_collision_antenna)
  );

  fft_pipe u_fft_pipe (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .in_valid    (fft_in_valid),
    .in_first    (fft_in_first),
    .in_desc     (fft_in_desc),
    .in_data     (fft_in_data),
    .out_valid   (fft_out_valid),
    .out_first   (fft_out_first),
    .out_desc    (fft_out_desc),
    .out_data    (fft_out_data)
  );

  nr_ingest #(
    .ANTENNAS (ANTENNAS)
  ) u_nr_ingest (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .nr_valid       (ingest_valid),
    .nr_ready       (ingest_ready),
    .nr_data        (nr_data),
    .nr_first       (nr_first),
    .nr_last        (nr_last),
    .cfg_nr_shift   (target_nr_shift),
    .target_valid   (target_valid),
    .target_seq     (target_seq),
    .target_antenna (target_antenna),
    .drop           (nr_drop),
    .deadline       (nr_deadline),
    .re_ready       (re_ready),
    .map_valid      (map_valid),
    .map            (map),
    .re_valid       (re_valid),
    .re             (re),
    .inc_nr_stale   (inc_nr_stale),
    .inc_nr_format  (inc_nr_format),
    .inc_nr_late    (inc_nr_late)
  );

  egress #(
    .ANTENNAS (ANTENNAS)
  ) u_egress (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .test_enable          (scan_en),
    .write_valid          (write_valid),
    .write_output         (write_output),
    .write_last           (write_last),
    .write_antenna        (write_antenna),
    .write_memory         (write_memory),
    .write_half           (write_address[10]),
    .write_slot           (write_slot),
    .symbol_start         (symbol_start),
    .symbol_parity        (symbol_parity),
    .drop                 (nr_drop),
    .drop_antenna         (target_antenna),
    .read_valid           (egress_read_valid),
    .read_memory          (egress_read_memory),
    .read_address         (egress_read_address),
    .read_grant           (egress_read_grant),
    .data_valid           (egress_data_valid),
    .data                 (egress_data),
    .eg_valid             (egress_valid),
    .eg_ready             (eg_ready & port_open),
    .eg_data              (eg_data),
    .eg_antenna           (eg_antenna),
    .eg_first             (eg_first),
    .eg_last              (eg_last),
    .inc_egress_symbol    (inc_egress_symbol),
    .inc_egress_abandoned (inc_egress_abandoned)
  );

  regs #(
    .ANTENNAS (ANTENNAS)
  ) u_regs (
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .fab_clk              (fab_clk),
    .ahb_hresetn          (ahb_hresetn),
    .test_enable          (scan_en),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .cfg_valid            (cfg_valid),
    .cfg_nr_shift         (cfg_nr_shift),
    .cfg_cell_id          (cfg_cell_id),
    .cfg_crs_ports        (cfg_crs_ports),
    .cfg_control_symbols  (cfg_control_symbols),
    .cfg_mbsfn_subframes  (cfg_mbsfn_subframes),
    .cfg_threshold        (cfg_threshold),
    .inc_collision        (inc_collision),
    .inc_nr_late          (inc_nr_late),
    .inc_nr_stale         (inc_nr_stale),
    .inc_inverse_drop     (inc_inverse_drop),
    .inc_strobe_error     (inc_strobe_error),
    .inc_grid_write_lost  (inc_grid_write_lost),
    .inc_nr_format        (inc_nr_format),
    .inc_symbol           (symbol_done),
    .inc_egress_symbol    (inc_egress_symbol),
    .inc_egress_abandoned (inc_egress_abandoned)
  );

endmodule
