module regs_ahb
  import dssm_pkg::*;
#(
  parameter int ANTENNAS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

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

  // synchronized core status
  input  logic        core_in_reset,
  input  logic        core_config_loaded,

  // configuration handshake
  output logic        config_req,
  input  logic        config_ack,
  output logic [42:0] config_hold,

  // snapshot handshake
  output logic        snapshot_req,
  input  logic        snapshot_ack,
  output logic [3:0]  snapshot_index,
  input  logic [31:0] snapshot
);

  localparam logic [42:0] CONFIG_RESET = {16'd0, 10'd0, 2'd1, 2'd0, 9'd0, 4'd0};
  localparam logic [9:0] WORD_FIRST_COUNTER = ADDR_COLLISIONS0[11:2];
  localparam logic [9:0] WORD_LAST_COUNTER = ADDR_COLLISIONS4[11:2];
  localparam logic [9:0] WORD_COLLISIONS3 = WORD_FIRST_COUNTER + 10'd3;
  localparam logic [9:0] WORD_COLLISIONS4 = ADDR_COLLISIONS4[11:2];

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SNAPSHOT,
    PHASE_ERROR
  } phase_t;

  typedef enum logic [1:0] {
    SHAKE_IDLE,
    SHAKE_REQUEST,
    SHAKE_RELEASE
  } shake_t;

  // the synchronizers read zero for two cycles after the bus reset
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (settle != 2'd3)
      settle <= settle + 2'd1;
  end

  assign settled = settle == 2'd3;

  // address phase
  logic [9:0] word;
  logic       take;
  logic       word_is_counter;
  logic       take_error;

  assign word = ahb_haddr[11:2];
  assign take = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;

  always_comb begin
    word_is_counter = word >= WORD_FIRST_COUNTER && word <= WORD_LAST_COUNTER;
    if (ANTENNAS == 3 && word == WORD_COLLISIONS3)
      word_is_counter = 1'b0;
    if (ANTENNAS < 5 && word == WORD_COLLISIONS4)
      word_is_counter = 1'b0;
  end

  assign take_error = ahb_hsize != 3'd2 || (word_is_counter && core_in_reset);

  // data phase
  phase_t     phase;
  logic [9:0] access_word;
  logic       write_valid;
  logic       write_config;
  logic       read_fab;
  logic       snapshot_done;
  logic       snapshot_show;
  logic       snapshot_shown;
  logic [31:0] snapshot_value;
  logic [31:0] read_value;
  logic       read_load;
  logic       read_clk;
  shake_t     snapshot_state;

  assign snapshot_done = phase == PHASE_SNAPSHOT && snapshot_state == SHAKE_REQUEST && snapshot_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      write_valid <= 1'b0;
      write_config <= 1'b0;
      read_fab <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      write_config <= 1'b0;
      read_fab <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          ahb_hresp <= 1'b0;
          if (take) begin
            if (take_error) begin
              phase <= PHASE_ERROR;
              ahb_hreadyout <= 1'b0;
              ahb_hresp <= 1'b1;
            end else if (ahb_hwrite) begin
              write_valid <= 1'b1;
              write_config <= word >= ADDR_NR_SHIFT[11:2] && word <= ADDR_COLLISION_THRESHOLD[11:2];
            end else if (word_is_counter) begin
              phase <= PHASE_SNAPSHOT;
              ahb_hreadyout <= 1'b0;
            end else begin
              read_fab <= 1'b1;
            end
          end
        end
        PHASE_SNAPSHOT: begin
          if (core_in_reset) begin
            phase <= PHASE_ERROR;
            ahb_hresp <= 1'b1;
          end else if (snapshot_done) begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take)
      access_word <= word;
  end

  // register storage
  logic [3:0]  nr_shift;
  logic [8:0]  cell_id;
  logic [1:0]  crs_ports;
  logic [1:0]  control_symbols;
  logic [9:0]  mbsfn_subframes;
  logic [15:0] threshold;
  logic        storage_enable;
  logic        storage_clk;

  assign storage_enable = write_config || !rst_n;

  clock_gate u_storage_gate (
    .clk         (clk),
    .enable      (storage_enable),
    .test_enable (test_enable),
    .gated_clk   (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    if (!rst_n) begin
      nr_shift <= 4'd0;
      cell_id <= 9'd0;
      crs_ports <= 2'd0;
      control_symbols <= 2'd1;
      mbsfn_subframes <= 10'd0;
      threshold <= 16'd0;
    end else begin
      case (access_word)
        ADDR_NR_SHIFT[11:2]: nr_shift <= ahb_hwdata[3:0];
        ADDR_CELL_ID[11:2]: cell_id <= ahb_hwdata[8:0];
        ADDR_CRS_PORTS[11:2]: crs_ports <= ahb_hwdata[1:0];
        ADDR_CONTROL_SYMBOLS[11:2]: control_symbols <= ahb_hwdata[1:0];
        ADDR_MBSFN_SUBFRAMES[11:2]: mbsfn_subframes <= ahb_hwdata[9:0];
        ADDR_COLLISION_THRESHOLD[11:2]: threshold <= ahb_hwdata[15:0];
        default: ;
      endcase
    end
  end

  // status and commit
  logic bus_reset_seen;
  logic commit_pending;
  logic commit_write;
  logic config_start;
  logic config_busy;
  shake_t config_state;

  assign commit_write = write_valid && access_word == ADDR_COMMIT[11:2] && ahb_hwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_reset_seen <= 1'b1;
      commit_pending <= 1'b0;
    end else begin
      if (write_valid && access_word == ADDR_STATUS[11:2] && ahb_hwdata[2])
        bus_reset_seen <= 1'b0;
      if (commit_write)
        commit_pending <= 1'b1;
      else if (config_start)
        commit_pending <= 1'b0;
    end
  end

  assign config_busy = config_state != SHAKE_IDLE || commit_pending;

  // configuration handshake, fed by a commit or by a core that lost its copy
  logic hold_valid;
  logic hold_load;
  logic hold_clk;

  assign config_start = settled && config_state == SHAKE_IDLE && !config_ack
                      && (commit_pending || !core_config_loaded);
  assign hold_load = config_start && (commit_pending || !hold_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_state <= SHAKE_IDLE;
      config_req <= 1'b0;
      hold_valid <= 1'b0;
    end else begin
      case (config_state)
        SHAKE_IDLE: begin
          if (config_start) begin
            config_state <= SHAKE_REQUEST;
            config_req <= 1'b1;
            hold_valid <= 1'b1;
          end
        end
        SHAKE_REQUEST: begin
          if (config_ack) begin
            config_state <= SHAKE_RELEASE;
            config_req <= 1'b0;
          end
        end
        default: begin
          if (!config_ack)
            config_state <= SHAKE_IDLE;
        end
      endcase
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  // held for the core, never reset so that a bus reset cannot tear a transfer
  always_ff @(posedge hold_clk) begin
    if (commit_pending)
      config_hold <= {threshold, mbsfn_subframes, control_symbols, crs_ports, cell_id, nr_shift};
    else
      config_hold <= CONFIG_RESET;
  end

  // snapshot handshake
  logic snapshot_start;

  assign snapshot_start = settled && phase == PHASE_SNAPSHOT && snapshot_state == SHAKE_IDLE
                        && !snapshot_ack && !core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_state <= SHAKE_IDLE;
      snapshot_req <= 1'b0;
    end else begin
      case (snapshot_state)
        SHAKE_IDLE: begin
          if (snapshot_start) begin
            snapshot_state <= SHAKE_REQUEST;
            snapshot_req <= 1'b1;
          end
        end
        SHAKE_REQUEST: begin
          if (snapshot_ack || phase != PHASE_SNAPSHOT || core_in_reset) begin
            snapshot_state <= SHAKE_RELEASE;
            snapshot_req <= 1'b0;
          end
        end
        default: begin
          if (!snapshot_ack)
            snapshot_state <= SHAKE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_start)
      snapshot_index <= 4'(access_word - WORD_FIRST_COUNTER);
  end

  // fab register read, decoded in the data phase
  always_comb begin
    read_value = 32'd0;
    if (read_fab) begin
      case (access_word)
        ADDR_ID[11:2]: read_value = ID_VALUE;
        ADDR_STATUS[11:2]: read_value = {28'd0, core_config_loaded, bus_reset_seen, config_busy, core_in_reset};
        ADDR_NR_SHIFT[11:2]: read_value = {28'd0, nr_shift};
        ADDR_CELL_ID[11:2]: read_value = {23'd0, cell_id};
        ADDR_CRS_PORTS[11:2]: read_value = {30'd0, crs_ports};
        ADDR_CONTROL_SYMBOLS[11:2]: read_value = {30'd0, control_symbols};
        ADDR_MBSFN_SUBFRAMES[11:2]: read_value = {22'd0, mbsfn_subframes};
        ADDR_COLLISION_THRESHOLD[11:2]: read_value = {16'd0, threshold};
        default: read_value = 32'd0;
      endcase
    end
  end

  // snapshot held for its last data cycle only, zero otherwise
  assign snapshot_show = snapshot_done && !core_in_reset;

  always_ff @(posedge clk) begin
    if (!rst_n)
      snapshot_shown <= 1'b0;
    else
      snapshot_shown <= snapshot_show;
  end

  assign read_load = snapshot_show || snapshot_shown || !rst_n;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_load),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n || !snapshot_show)
      snapshot_value <= 32'd0;
    else
      snapshot_value <= snapshot;
  end

  assign ahb_hrdata = read_value | snapshot_value;

endmodule
