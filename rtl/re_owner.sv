module re_owner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        flags_in_valid,
  input  logic [9:0]  flags_in_offset,
  input  logic [3:0]  flags_in_symbol,
  input  logic [3:0]  flags_in_subframe,
  input  logic [8:0]  flags_in_cell_id,
  input  logic [1:0]  flags_in_crs_ports,
  input  logic [1:0]  flags_in_control_symbols,
  input  logic [9:0]  flags_in_mbsfn_subframes,
  output logic        flags_out_valid,
  output logic [6:0]  flags_out,

  input  logic        merge_in_valid,
  input  logic [38:0] merge_in_word,
  input  logic [31:0] merge_in_nr,
  input  logic [49:0] merge_in_map,
  input  logic [15:0] merge_in_threshold,
  input  logic [2:0]  merge_in_antenna,
  output logic        merge_out_valid,
  output logic [31:0] merge_out_data,
  output logic        merge_out_collision,
  output logic [2:0]  merge_out_antenna
);

  re_owner_flags u_flags (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .in_valid           (flags_in_valid),
    .in_offset          (flags_in_offset),
    .in_symbol          (flags_in_symbol),
    .in_subframe        (flags_in_subframe),
    .in_cell_id         (flags_in_cell_id),
    .in_crs_ports       (flags_in_crs_ports),
    .in_control_symbols (flags_in_control_symbols),
    .in_mbsfn_subframes (flags_in_mbsfn_subframes),
    .out_valid          (flags_out_valid),
    .out_flags          (flags_out)
  );

  re_owner_merge u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (merge_in_valid),
    .in_word       (merge_in_word),
    .in_nr         (merge_in_nr),
    .in_map        (merge_in_map),
    .in_threshold  (merge_in_threshold),
    .in_antenna    (merge_in_antenna),
    .out_valid     (merge_out_valid),
    .out_data      (merge_out_data),
    .out_collision (merge_out_collision),
    .out_antenna   (merge_out_antenna)
  );

endmodule
