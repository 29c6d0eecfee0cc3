package dssm_pkg;

  // frame descriptor, carried through the transform with each frame
  localparam int DESC_W = 8;
  localparam int DESC_INVERSE = 0;
  localparam int DESC_ANTENNA_LSB = 1;
  localparam int DESC_SLOT = 4;

  // grid word: sample and owner flags
  localparam int GRID_W = 39;
  localparam int FLAG_RESERVED = 38;
  localparam int FLAG_PRB_LSB = 32;
  localparam logic [5:0] PRB_NONE = 6'd63;

  // owner pipeline latencies, in core cycles from input valid to output valid
  localparam int OWNER_FLAGS_CYCLES = 4;
  localparam int MERGE_CYCLES = 3;

  // memories of the bank; P, Q and Z are the three grid memories
  localparam int MEMORIES = 6;
  localparam logic [2:0] MEMORY_SAMPLE0 = 3'd0;
  localparam logic [2:0] MEMORY_SAMPLE1 = 3'd1;
  localparam logic [2:0] MEMORY_SAMPLE2 = 3'd2;
  localparam logic [2:0] MEMORY_GRID0 = 3'd3;
  localparam logic [2:0] MEMORY_GRID1 = 3'd4;
  localparam logic [2:0] MEMORY_GRID2 = 3'd5;

  // placements as {memory, half}
  function automatic logic [3:0] sample_place(input logic [2:0] antenna);
    return {1'b0, antenna[2:1], antenna[0]};
  endfunction

  function automatic logic [3:0] grid_place(input int antennas, input logic [2:0] antenna);
    logic [3:0] place;
    place = {MEMORY_GRID0, 1'b0};
    if (antennas == 3) begin
      case (antenna)
        3'd1: place = {MEMORY_GRID1, 1'b0};
        3'd2: place = {MEMORY_SAMPLE1, 1'b1};
        default: place = {MEMORY_GRID0, 1'b0};
      endcase
    end else if (antennas == 4) begin
      case (antenna)
        3'd1: place = {MEMORY_GRID1, 1'b0};
        3'd2: place = {MEMORY_GRID2, 1'b0};
        3'd3: place = {MEMORY_GRID2, 1'b1};
        default: place = {MEMORY_GRID0, 1'b0};
      endcase
    end else begin
      case (antenna)
        3'd1: place = {MEMORY_GRID1, 1'b1};
        3'd2: place = {MEMORY_GRID0, 1'b0};
        3'd3: place = {MEMORY_GRID0, 1'b1};
        3'd4: place = {MEMORY_GRID2, 1'b0};
        default: place = {MEMORY_GRID1, 1'b0};
      endcase
    end
    return place;
  endfunction

  function automatic logic [3:0] output_place(input int antennas, input logic [2:0] antenna);
    logic [3:0] place;
    place = {MEMORY_GRID0, 1'b0};
    if (antennas == 3) begin
      case (antenna)
        3'd1: place = {MEMORY_GRID1, 1'b0};
        3'd2: place = {MEMORY_GRID0, 1'b1};
        default: place = {MEMORY_GRID0, 1'b0};
      endcase
    end else if (antennas == 4) begin
      case (antenna)
        3'd1: place = {MEMORY_GRID1, 1'b0};
        3'd2: place = {MEMORY_GRID0, 1'b1};
        3'd3: place = {MEMORY_GRID2, 1'b1};
        default: place = {MEMORY_GRID0, 1'b0};
      endcase
    end else begin
      case (antenna)
        3'd1: place = {MEMORY_GRID1, 1'b0};
        3'd2: place = {MEMORY_GRID1, 1'b1};
        3'd3: place = {MEMORY_GRID0, 1'b0};
        3'd4: place = {MEMORY_GRID0, 1'b1};
        default: place = {MEMORY_GRID2, 1'b1};
      endcase
    end
    return place;
  endfunction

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
  localparam logic [11:0] ADDR_EGRESS_ABANDONED = 12'h070;
  localparam logic [11:0] ADDR_COLLISIONS4 = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'h4453_534D;

endpackage
