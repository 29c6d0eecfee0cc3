package dssm_pkg;

  // frame descriptor, carried through the transform with each frame
  localparam int DESC_W = 8;
  localparam int DESC_INVERSE = 0;
  localparam int DESC_ANTENNA_LSB = 1;
  localparam int DESC_SLOT = 3;
  localparam int DESC_TO_REORDER = 4;
  localparam int DESC_HALF = 5;

  // grid word: sample and owner flags
  localparam int GRID_W = 39;
  localparam int FLAG_RESERVED = 38;
  localparam int FLAG_PRB_LSB = 32;
  localparam logic [5:0] PRB_NONE = 6'd63;

  // owner pipeline latencies, in core cycles from input valid to output valid
  localparam int OWNER_FLAGS_CYCLES = 4;
  localparam int MERGE_CYCLES = 3;

  localparam int PRBS = 50;
  localparam int SYMBOLS_PER_FRAME = 140;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_NR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_CELL_ID = 12'h014;
  localparam logic [11:0] ADDR_CRS_PORTS = 12'h018;
  localparam logic [11:0] ADDR_CONTROL_SYMBOLS = 12'h01C;
  localparam logic [11:0] ADDR_MBSFN_SUBFRAMES = 12'h020;
  localparam logic [11:0] ADDR_COLLISION_THRESHOLD = 12'h024;
  localparam logic [11:0] ADDR_COLLISIONS0 = 12'h040;
  localparam logic [11:0] ADDR_NR_LATE = 12'h050;
  localparam logic [11:0] ADDR_NR_STALE = 12'h054;
  localparam logic [11:0] ADDR_INVERSE_DROPS = 12'h058;
  localparam logic [11:0] ADDR_STROBE_ERRORS = 12'h05C;
  localparam logic [11:0] ADDR_GRID_WRITES_LOST = 12'h060;
  localparam logic [11:0] ADDR_NR_FORMAT = 12'h064;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h068;
  localparam logic [11:0] ADDR_EGRESS_SYMBOLS = 12'h06C;

  localparam logic [31:0] ID_VALUE = 32'h4453_534D;

endpackage
