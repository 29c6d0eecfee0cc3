`timescale 1ns / 1ps

module dssm_tb;

  import dssm_model_pkg::*;
  import dssm_bench_pkg::*;
  import dssm_plan_pkg::*;

  localparam int SYMBOL_SPACING = 13000;
  localparam int LATENCY_LIMIT = 1024 * (ANTENNAS + 2) + 256;

  // s + 1024 A + 2,046 + R + 7 of egress + 6 of NR restart at the I0 to I1 boundary
  localparam int LATENCY_EXPECTED = 3 + 1024 * ANTENNAS + 2046 + 40 + 7 + 6;
  localparam int ANTENNA_SYMBOL_LIMIT = 3200;
  localparam int COMPRESSED_SPACING = 5200 + 1024 * ANTENNAS - 1;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic lte_valid = 1'b0;
  logic [2:0] lte_antenna = '0;
  logic [31:0] lte_data = '0;
  logic sym_strobe = 1'b0;
  logic sym_frame = 1'b0;
  logic nr_valid = 1'b0;
  logic nr_ready;
  logic [63:0] nr_data = '0;
  logic nr_first = 1'b0;
  logic nr_last = 1'b0;
  logic eg_valid;
  logic eg_ready = 1'b0;
  logic [31:0] eg_data;
  logic [2:0] eg_antenna;
  logic eg_first;
  logic eg_last;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

`ifdef BENCH_ANTENNAS
  dssm #(.ANTENNAS(ANTENNAS)) dut (.*);
`else
  dssm dut (.*);
`endif

  // clocks
  real period_ns = 0.8888;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  always #1.25 fab_clk = ~fab_clk;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // verdict
  string test_name = "workload";
  int errors = 0;
  int printed_errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (printed_errors < 40)
      $display("ERROR t=%0t cycle=%0d: %s", $time, cycle, message);
    else if (printed_errors == 40)
      $display("ERROR further errors not printed");
    printed_errors++;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", errors);
      $display("BENCH FAIL");
      $error("test %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // expected state
  config_t committed = RESET_CONFIG;
  expected_block expected [$];
  bit x_checks = 1'b0;
  bit core_in_reset = 1'b1;
  int expected_collisions [ANTENNAS];
  int expected_late = 0;
  int expected_stale = 0;
  int expected_drops = 0;
  int expected_strobe_errors = 0;
  int expected_format = 0;
  int expected_symbols = 0;
  int expected_egress = 0;
  int expected_grid_lost = 0;
  int expected_abandoned = 0;
  bit ingress_armed = 1'b0;
  bit ingress_open = 1'b0;
  bit in_block = 1'b0;

  task automatic clear_expected_counts();
    foreach (expected_collisions[a])
      expected_collisions[a] = 0;
    expected_late = 0;
    expected_stale = 0;
    expected_drops = 0;
    expected_strobe_errors = 0;
    expected_format = 0;
    expected_symbols = 0;
    expected_egress = 0;
    expected_grid_lost = 0;
    expected_abandoned = 0;
  endtask

  // figures
  longint symbol_t0 [int];
  longint first_egress [int];
  longint latency_of [int];
  longint latency_seen = -1;
  bit latency_constant = 1'b1;
  longint antenna_symbol_max = 0;
  int latency_symbols = 0;

  // antenna-symbols not sent in full (dropped, abandoned or cut), and the run's own bounds on them
  // where it breaks a contract or holds NR or egress on purpose
  int lost_blocks = 0;
  int cut_blocks = 0;
  bit losses_intended = 1'b0;
  string loss_figure = "dropped_antenna_symbols";
  int intended_losses = 0;

  // register bus master

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic [31:0] rdata;
    bit error;
    bit done;
    int wait_states;
  } ahb_op_t;

  bit ahb_busy = 1'b0;

  function automatic ahb_op_t ahb_op(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    ahb_op_t op;
    op.write = write;
    op.address = address;
    op.wdata = wdata;
    op.size = 3'd2;
    op.trans = 2'b10;
    op.rdata = '0;
    op.error = 1'b0;
    op.done = 1'b0;
    op.wait_states = 0;
    return op;
  endfunction

  task automatic ahb_drive_address(input ahb_op_t op, input bit valid);
    if (valid) begin
      ahb_hsel = 1'b1;
      ahb_haddr = op.address;
      ahb_htrans = op.trans;
      ahb_hwrite = op.write;
      ahb_hsize = op.size;
    end else begin
      ahb_hsel = $urandom_range(1);
      ahb_haddr = 12'($urandom());
      ahb_htrans = 2'($urandom_range(1));
      ahb_hwrite = $urandom_range(1);
      ahb_hsize = 3'd2;
    end
  endtask

  // pipelined transfers; the next address overlaps the current data phase. Signals change on the
  // falling edge because Verilator lets a process woken by a rising edge update before the design samples it.
  task automatic ahb_sequence(ref ahb_op_t ops [$], input bit aligned = 1'b0);
    int address_index = 0;
    int data_index = -1;
    int waits = 0;
    while (ahb_busy)
      @(posedge fab_clk);
    ahb_busy = 1'b1;
    if (!aligned)
      @(negedge fab_clk);
    ahb_drive_address(ops[0], 1'b1);
    forever begin
      @(posedge fab_clk);
      if (!ahb_hresetn) begin
        @(negedge fab_clk);
        ahb_drive_address(ops[0], 1'b0);
        ahb_htrans = 2'b00;
        ahb_busy = 1'b0;
        return;
      end
      if (ahb_hreadyout) begin
        if (data_index >= 0)
          ops[data_index].wait_states = waits;
        waits = 0;
        if (data_index >= 0) begin
          ops[data_index].rdata = ahb_hrdata;
          ops[data_index].error = ahb_hresp;
          ops[data_index].done = 1'b1;
        end
        data_index = (address_index < ops.size()) ? address_index : -1;
        address_index++;
        @(negedge fab_clk);
        if (data_index < 0)
          break;
        ahb_hwdata = ops[data_index].write ? ops[data_index].wdata : 32'($urandom());
        if (address_index < ops.size())
          ahb_drive_address(ops[address_index], 1'b1);
        else
          ahb_drive_address(ops[0], 1'b0);
      end else begin
        waits++;
        if (waits > 4000) begin
          fail($sformatf("AHB transfer to 0x%03h never completes", ops[data_index].address));
          break;
        end
      end
    end
    ahb_drive_address(ops[0], 1'b0);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_op_t ops [$];
    ops.push_back(ahb_op(1'b1, address, data));
    ahb_sequence(ops);
    if (!ops[0].done || ops[0].error)
      fail($sformatf("AHB write 0x%03h: done %0b error %0b", address, ops[0].done, ops[0].error));
  endtask

  task automatic ahb_read_response(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_op_t ops [$];
    ops.push_back(ahb_op(1'b0, address, '0));
    ahb_sequence(ops);
    data = ops[0].rdata;
    error = ops[0].error || !ops[0].done;
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] expected_value, input string what);
    logic [31:0] data;
    bit error;
    ahb_read_response(address, data, error);
    if (error)
      fail($sformatf("%s: read of 0x%03h gets ERROR", what, address));
    else if (data !== expected_value)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected_value));
  endtask

  // configuration

  function automatic logic [31:0] field_value(input config_t settings, input int index);
    case (index)
      0: return 32'(settings.nr_shift);
      1: return 32'(settings.cell_id);
      2: return 32'(settings.crs_ports);
      3: return 32'(settings.control_symbols);
      4: return 32'(settings.mbsfn_subframes);
      default: return 32'(settings.threshold);
    endcase
  endfunction

  function automatic int field_width(input int index);
    case (index)
      0: return 4;
      1: return 9;
      2: return 2;
      3: return 2;
      4: return 10;
      default: return 16;
    endcase
  endfunction

  function automatic logic [11:0] field_address(input int index);
    case (index)
      0: return ADDR_NR_SHIFT;
      1: return ADDR_CELL_ID;
      2: return ADDR_CRS_PORTS;
      3: return ADDR_CONTROL_SYMBOLS;
      4: return ADDR_MBSFN_SUBFRAMES;
      default: return ADDR_COLLISION_THRESHOLD;
    endcase
  endfunction

  // upper bits written as ones read back as zero
  task automatic program_config(input config_t settings);
    ahb_op_t ops [$];
    for (int index = 0; index < 6; index++)
      ops.push_back(ahb_op(1'b1, field_address(index), field_value(settings, index) | (32'hFFFF_FFFF << field_width(index))));
    for (int index = 0; index < 6; index++)
      ops.push_back(ahb_op(1'b0, field_address(index), '0));
    ahb_sequence(ops);
    for (int index = 0; index < 6; index++)
      if (ops[index].error || ops[6 + index].error || ops[6 + index].rdata !== field_value(settings, index))
        fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", field_address(index), ops[6 + index].rdata,
                       field_value(settings, index)));
  endtask

  task automatic wait_commit();
    logic [31:0] status;
    bit error;
    repeat (20)
      @(posedge fab_clk);
    for (int poll = 0; poll < 200; poll++) begin
      ahb_read_response(ADDR_STATUS, status, error);
      if (!error && !status[1])
        return;
    end
    fail("STATUS.COMMIT_BUSY stays set");
  endtask

  // unmapped, read-only, wrong-size and unselected transfers
  task automatic register_checks();
    ahb_op_t ops [$];
    ahb_op_t op;
    ops.push_back(ahb_op(1'b1, ADDR_CELL_ID, 32'h0AA));
    ops.push_back(ahb_op(1'b1, ADDR_ID, 32'h1234_5678));
    ops.push_back(ahb_op(1'b1, ADDR_SYMBOLS, 32'hFFFF_FFFF));
    ops.push_back(ahb_op(1'b1, 12'h02C, 32'hFFFF_FFFF));
    op = ahb_op(1'b1, ADDR_CELL_ID, 32'h155);
    op.size = 3'd1;
    ops.push_back(op);
    op = ahb_op(1'b0, ADDR_ID, '0);
    op.size = 3'd0;
    ops.push_back(op);
    ops.push_back(ahb_op(1'b0, 12'h003, '0));
    ops.push_back(ahb_op(1'b0, 12'h016, '0));
    ops.push_back(ahb_op(1'b0, ADDR_SYMBOLS, '0));
    ops.push_back(ahb_op(1'b0, 12'h02C, '0));
    ops.push_back(ahb_op(1'b0, 12'h00C, '0));
    ops.push_back(ahb_op(1'b0, ADDR_UNMAPPED, '0));
    ops.push_back(ahb_op(1'b0, 12'hFFC, '0));
    ops.push_back(ahb_op(1'b0, ADDR_COMMIT, '0));
    ahb_sequence(ops);
    foreach (ops[k])
      if (!ops[k].done)
        fail($sformatf("register check %0d not completed", k));
    if (ops[0].error || ops[1].error || ops[2].error || ops[3].error)
      fail("write to a read-only or unmapped address gets ERROR");
    if (!ops[4].error || !ops[5].error)
      fail("transfer with hsize other than 2 does not get ERROR");
    if (ops[6].error || ops[6].rdata !== ID_VALUE)
      fail($sformatf("ID at address 0x003 reads 0x%08h", ops[6].rdata));
    if (ops[7].error || ops[7].rdata !== 32'h0AA)
      fail($sformatf("CELL_ID at address 0x016 reads 0x%08h after a halfword write", ops[7].rdata));
    if (ops[8].error || ops[8].rdata !== 0)
      fail($sformatf("SYMBOLS reads 0x%08h after a write", ops[8].rdata));
    for (int k = 9; k < 14; k++)
      if (ops[k].error || ops[k].rdata !== 0)
        fail($sformatf("address 0x%03h reads 0x%08h", ops[k].address, ops[k].rdata));

    // a transfer without hsel must not write
    @(negedge fab_clk);
    ahb_hsel = 1'b0;
    ahb_haddr = ADDR_CELL_ID;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge fab_clk);
    ahb_hwdata = 32'h1FF;
    ahb_htrans = 2'b00;
    @(negedge fab_clk);
    ahb_check(ADDR_CELL_ID, 32'h0AA, "CELL_ID after an unselected write");
  endtask

  // only counter reads wait for a snapshot
  task automatic wait_state_checks();
    logic [11:0] addresses [5] = '{ADDR_ID, ADDR_CELL_ID, ADDR_UNMAPPED, 12'h0FC, 12'hFFC};
    foreach (addresses[k]) begin
      ahb_op_t ops [$];
      ops.push_back(ahb_op(1'b0, addresses[k], '0));
      ahb_sequence(ops);
      if (!ops[0].done || ops[0].error || ops[0].wait_states != 0)
        fail($sformatf("read of 0x%03h: error %0b, %0d wait states", addresses[k], ops[0].error, ops[0].wait_states));
    end
  endtask

  // the handshake takes several fab cycles, so the read right behind the commit sees COMMIT_BUSY
  task automatic commit_config(input config_t settings);
    ahb_op_t ops [$];
    program_config(settings);
    ops.push_back(ahb_op(1'b1, ADDR_COMMIT, 32'h1));
    ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0));
    ahb_sequence(ops);
    if (ops[0].error || ops[1].error || !ops[1].rdata[1])
      fail($sformatf("STATUS reads 0x%08h right after COMMIT", ops[1].rdata));
    wait_commit();
    committed = settings;
  endtask

  // counters

  task automatic check_counters(input string when);
    for (int a = 0; a < 5; a++)
      ahb_check((a < 4) ? 12'(ADDR_COLLISIONS0 + 4 * a) : ADDR_COLLISIONS4, (a < ANTENNAS) ? expected_collisions[a] : 0,
                $sformatf("%s COLLISIONS%0d", when, a));
    ahb_check(ADDR_NR_LATE, expected_late, {when, " NR_LATE"});
    ahb_check(ADDR_NR_STALE, expected_stale, {when, " NR_STALE"});
    ahb_check(ADDR_INVERSE_DROPS, expected_drops, {when, " INVERSE_DROPS"});
    ahb_check(ADDR_STROBE_ERRORS, expected_strobe_errors, {when, " STROBE_ERRORS"});
    ahb_check(ADDR_GRID_WRITES_LOST, expected_grid_lost, {when, " GRID_WRITES_LOST"});
    ahb_check(ADDR_NR_FORMAT, expected_format, {when, " NR_FORMAT"});
    ahb_check(ADDR_SYMBOLS, expected_symbols, {when, " SYMBOLS"});
    ahb_check(ADDR_EGRESS_SYMBOLS, expected_egress, {when, " EGRESS_SYMBOLS"});
    ahb_check(ADDR_EGRESS_ABANDONED, expected_abandoned, {when, " EGRESS_ABANDONED"});
  endtask

  // register bus checks, every fab cycle

  bit fab_checks = 1'b0;
  bit previous_error_first = 1'b0;
  bit data_phase = 1'b0;
  bit previous_bus_reset = 1'b1;

  always @(posedge fab_clk) begin
    if (fab_checks) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("hreadyout or hresp unknown");
      if (previous_bus_reset && !(ahb_hreadyout && !ahb_hresp))
        fail("slave not ready and OKAY during bus reset");
      if (previous_error_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (ahb_hresp && ahb_hreadyout && !previous_error_first)
        fail("ERROR response without its first cycle");
      if (!data_phase && !previous_bus_reset && !(ahb_hreadyout && !ahb_hresp))
        fail("slave responds with no transfer in its data phase");
    end
    previous_error_first = ahb_hresp && !ahb_hreadyout;
    previous_bus_reset = !ahb_hresetn;
    if (!ahb_hresetn)
      data_phase = 1'b0;
    else if (ahb_hreadyout)
      data_phase = ahb_hsel && ahb_htrans[1];
  end

  // resets

  task automatic bus_reset(input int cycles);
    @(negedge fab_clk);
    ahb_hresetn = 1'b0;
    ahb_htrans = 2'b00;
    repeat (cycles)
      @(negedge fab_clk);
    ahb_hresetn = 1'b1;
  endtask

  bit ingress_enabled = 1'b0;
  nr_beat_t nr_queue [$];
  bit nr_released [HOLD_TAGS] = '{default: 1'b0};

  int reset_lost = 0;

  task automatic flush_core_state();
    reset_lost += expected.size();
    expected.delete();
    nr_queue.delete();
    ingress_armed = 1'b0;
    ingress_open = 1'b0;
    ingress_enabled = 1'b0;
    in_block = 1'b0;
    clear_expected_counts();
  endtask

  // core reset against the clock edges
  localparam int PORT_CLOSE_EDGES = 2;
  localparam int RELEASE_EDGES = 2;
  localparam real RESET_LEAD_NS = 0.2;
  localparam real LEAD_TOLERANCE_NS = 0.0015;

  realtime rise_time = 0.0;
  realtime rise_period = 0.0;
  realtime reset_fall_time = -1.0;

  always @(posedge core_clk) begin
    if (rise_time > 0.0)
      rise_period = $realtime - rise_time;
    rise_time = $realtime;
  end

  // asserted just ahead of a rising edge while a beat and a sample are both being taken
  task automatic assert_core_reset();
    nr_beat_t offered;
    bit offering;
    @(posedge core_clk);
    #(rise_period - RESET_LEAD_NS);
    if (!(nr_valid && nr_ready === 1'b1 && eg_valid === 1'b1 && eg_ready))
      fail($sformatf("core reset with nr_valid %b nr_ready %b eg_valid %b eg_ready %b, all must be high", nr_valid,
                     nr_ready, eg_valid, eg_ready));
    core_rst_n = 1'b0;
    reset_fall_time = $realtime;
    core_in_reset = 1'b1;
    offering = nr_queue.size() > 0;
    if (offering)
      offered = nr_queue[0];
    flush_core_state();

    // the beat on the port stays until taken, and headers wait behind it through the reset
    if (offering)
      nr_queue.push_back(offered);
    repeat (PORT_CLOSE_EDGES + 2)
      nr_queue.push_back({4'd0, 1'b1, 1'b0, 6'd0, 8'd0, 50'(random_map())});
  endtask

  task automatic release_core_reset();
    @(posedge core_clk);
    #(period_ns * 0.4);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  // the core takes symbols once its configuration has arrived
  task automatic enable_ingress_later();
    fork
      begin
        repeat (150)
          @(posedge core_clk);
        ingress_enabled = 1'b1;
      end
    join_none
  endtask

  task automatic start_up(input config_t settings);
    logic [31:0] status;
    bit error;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (8)
      @(posedge fab_clk);
    x_checks = 1'b1;
    fab_checks = 1'b1;
    @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    release_core_reset();
    enable_ingress_later();
    ahb_check(ADDR_ID, ID_VALUE, "ID");
    repeat (60)
      @(posedge fab_clk);
    ahb_read_response(ADDR_STATUS, status, error);
    if (error || status[0] || !status[3] || !status[2])
      fail($sformatf("STATUS after start-up is 0x%08h", status));
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFB);
    ahb_check(ADDR_STATUS, 32'hC, "STATUS after writing zero to BUS_RESET");
    ahb_write(ADDR_STATUS, 32'h4);
    ahb_check(ADDR_STATUS, 32'h8, "STATUS after clearing BUS_RESET");
    register_checks();
    commit_config(settings);
    while (!ingress_enabled)
      @(posedge core_clk);
  endtask

  // core-domain checks, every core cycle

  bit idle_valid_reported = 1'b0;
  logic previous_eg_valid = 1'b0;
  logic previous_eg_ready = 1'b0;
  logic [37:0] previous_eg_word = '0;

  // port closing around a core reset
  int reset_edges = 0;
  int release_edges = 0;

  function automatic bit ports_closed();
    return reset_edges >= PORT_CLOSE_EDGES && release_edges < RELEASE_EDGES;
  endfunction

  always @(posedge core_clk) begin
    realtime lead;
    if (x_checks && ports_closed() && ((nr_valid && nr_ready === 1'b1) || (eg_valid === 1'b1 && eg_ready)))
      fail($sformatf("transfer taken at a closed port: nr_valid %b nr_ready %b eg_valid %b eg_ready %b", nr_valid,
                     nr_ready, eg_valid, eg_ready));
    if (!core_rst_n && reset_edges == 0 && reset_fall_time >= 0.0) begin
      lead = $realtime - reset_fall_time;
      if (lead < RESET_LEAD_NS - LEAD_TOLERANCE_NS || lead > RESET_LEAD_NS + LEAD_TOLERANCE_NS)
        fail($sformatf("core_rst_n fell %0.4f ns before the rising edge", lead));
      reset_fall_time = -1.0;
    end
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else if (reset_edges > 0) begin
      release_edges++;
      if (release_edges == RELEASE_EDGES)
        reset_edges = 0;
    end
  end

  always @(negedge core_clk)
    if (x_checks && ports_closed() && (nr_ready !== 1'b0 || eg_valid !== 1'b0))
      fail($sformatf("nr_ready %b eg_valid %b after rising edge %0d of the core reset", nr_ready, eg_valid,
                     reset_edges));

  // nr_ready and eg_valid move only on rising edges
  always @(nr_ready or eg_valid)
    if (x_checks && $realtime != rise_time)
      fail($sformatf("nr_ready %b eg_valid %b change %0.4f ns after a rising edge of core_clk", nr_ready, eg_valid,
                     $realtime - rise_time));

  always @(posedge core_clk) begin
    if (x_checks && !core_in_reset && $isunknown({nr_ready, eg_valid}))
      fail("nr_ready or eg_valid unknown");
    if (core_rst_n && previous_eg_valid && !previous_eg_ready
        && (eg_valid !== 1'b1 || {eg_data, eg_antenna, eg_first, eg_last} !== previous_eg_word))
      fail("egress sample changed or withdrawn before it was taken");
    if (eg_valid === 1'b1 && $isunknown({eg_data, eg_antenna, eg_first, eg_last}))
      fail("egress sample unknown while eg_valid is high");
    if (core_rst_n && eg_valid === 1'b1 && expected.size() == 0 && !in_block) begin
      if (!idle_valid_reported)
        fail("eg_valid high with nothing to send");
      idle_valid_reported = 1'b1;
    end
    previous_eg_valid = core_rst_n && eg_valid;
    previous_eg_ready = eg_ready;
    previous_eg_word = {eg_data, eg_antenna, eg_first, eg_last};
  end

  // LTE ingress as the block sees it

  bit ingress_complete = 1'b0;
  int ingress_symbol = 0;
  int ingress_subframe = 0;
  int ingress_cp = 80;
  int ingress_count [ANTENNAS];
  frame_t ingress_samples [ANTENNAS];
  config_t ingress_config;
  symbol_plan ingress_plan;
  int next_symbol_id = 0;

  longint ingress_first_useful = -1;
  longint symbol_first_useful [int];

  task automatic ingress_sample(input symbol_plan plan, input int antenna, input logic [31:0] data, input bit strobe,
                                input bit frame);
    if (!ingress_enabled || antenna >= ANTENNAS)
      return;
    if (strobe) begin
      if (!ingress_armed && !frame)
        return;
      if (ingress_armed && ingress_open)
        foreach (ingress_count[a])
          if (ingress_count[a] != ingress_cp + POINTS) begin
            expected_strobe_errors++;
            break;
          end
      if (frame || !ingress_armed) begin
        ingress_symbol = 0;
        ingress_subframe = 0;
      end else if (ingress_symbol == 13) begin
        ingress_symbol = 0;
        ingress_subframe = (ingress_subframe + 1) % 10;
      end else begin
        ingress_symbol++;
      end
      ingress_armed = 1'b1;
      ingress_open = 1'b1;
      ingress_complete = 1'b0;
      ingress_cp = (ingress_symbol == 0 || ingress_symbol == 7) ? 80 : 72;
      ingress_config = committed;
      ingress_plan = plan;
      ingress_first_useful = -1;
      foreach (ingress_count[a])
        ingress_count[a] = 0;
    end
    if (!ingress_open)
      return;
    ingress_count[antenna]++;
    if (ingress_count[antenna] > ingress_cp && ingress_count[antenna] <= ingress_cp + POINTS) begin
      ingress_samples[antenna][ingress_count[antenna] - ingress_cp - 1] = data;
      if (ingress_first_useful < 0)
        ingress_first_useful = cycle;
    end
    if (!ingress_complete) begin
      foreach (ingress_count[a])
        if (ingress_count[a] < ingress_cp + POINTS)
          return;
      ingress_complete = 1'b1;
      symbol_reached_t0();
    end
  endtask

  // NR message for the symbol, expected output of each antenna
  function automatic nr_message build_message(input symbol_plan plan, input int sequence_number);
    nr_message message;
    int low = (plan.exponent_low < 0) ? 0 : plan.exponent_low;
    logic [49:0] map = random_map();
    if (plan.message != null) begin
      plan.message.sequence_number = sequence_number;
      return plan.message;
    end
    message = new(sequence_number, map);
    for (int a = 0; a < plan.section_antennas; a++)
      add_random_sections(message, a, $urandom_range(plan.max_sections, plan.min_sections), low, plan.exponent_high);
    // an oversized section goes last for its antenna, an overlapping one sits inside the section before it
    for (int k = 0; k < plan.format_errors; k++) begin
      nr_section section;
      int position;
      int candidates [$];
      foreach (message.sections[j])
        if (!message.sections[j].format_error)
          candidates.push_back(j);
      if (candidates.size() == 0 || $urandom_range(1)) begin
        int antenna = $urandom_range(ANTENNAS - 1);
        int start = $urandom_range(49, 40);
        position = 0;
        while (position < message.sections.size() && message.sections[position].antenna <= antenna)
          position++;
        section = new(antenna, start, 11);
      end else begin
        nr_section previous;
        int start;
        position = candidates[$urandom_range(candidates.size() - 1)];
        previous = message.sections[position];
        start = $urandom_range(previous.start + previous.count - 1, previous.start);
        section = new(previous.antenna, start, 1);
        position++;
      end
      section.fill_random(low, plan.exponent_high);
      section.format_error = 1'b1;
      message.sections.insert(position, section);
    end
    // a section for an antenna the block does not have, last in the message
    if (plan.foreign_section) begin
      nr_section section = new($urandom_range(7, ANTENNAS), 0, 2);
      section.fill_random(low, plan.exponent_high);
      section.format_error = 1'b1;
      message.sections.push_back(section);
    end
    if (plan.held_antenna > 0 && plan.tail_at_end >= 0)
      message.set_tail(plan.held_antenna - 1, plan.tail_at_end == 1, low, plan.exponent_high);
    return message;
  endfunction

  task automatic queue_message(input nr_message message, input int held_antenna, input int hold_tag,
                               input bit hold_from_data = 1'b0, input bit hold_header = 1'b0);
    message.add_beats(nr_queue, held_antenna, hold_tag, hold_from_data, hold_header);
  endtask

  // the message of the symbol before, full band on every antenna
  function automatic nr_message stale_message(input int sequence_number);
    nr_message stale = new((sequence_number + 139) % 140, random_map());
    for (int a = 0; a < ANTENNAS; a++) begin
      nr_section section = new(a, 0, PRBS);
      section.fill_random(0, 3);
      stale.sections.push_back(section);
    end
    stale.check_format();
    return stale;
  endfunction

  task automatic symbol_reached_t0();
    symbol_plan plan = ingress_plan;
    int sequence_number = ingress_subframe * 14 + ingress_symbol;
    context_t context_value = make_context(ingress_config, ingress_symbol, ingress_subframe);
    nr_message message = build_message(plan, sequence_number);
    int id = next_symbol_id++;
    int late_antenna = -1;

    expected_symbols++;
    symbol_t0[id] = cycle;
    symbol_first_useful[id] = ingress_first_useful;
    message.check_format();
    expected_format += message.format_errors;

    if (plan.stale_before) begin
      queue_message(stale_message(sequence_number), -1, 0);
      expected_stale++;
    end
    // a sequence number above 139 that equals the wanted one modulo 140
    if (plan.bad_sequence_before) begin
      nr_message bad = new((sequence_number + 140 > 255) ? 255 : sequence_number + 140, random_map());
      for (int a = 0; a < ANTENNAS; a++)
        add_random_sections(bad, a, 2, 0, 6);
      bad.check_format();
      queue_message(bad, -1, 0);
      expected_format++;
    end
    if (!plan.message_queued)
      queue_message(message, plan.held_antenna, plan.hold_tag, plan.hold_from_data, plan.hold_header);

    // a message released after the symbol's frames is discarded whole, with one count
    if (plan.message_stale)
      expected_stale++;

    // The frame that waits on the held beat passes its deadline and takes zeros for the REs still held.
    // Its deadline keeps room for the later frames, so none is dropped. Their REs queue behind the held
    // beat, so they are late as well unless the hold ends while the late frame still runs. With the
    // section header held, frame h-1 cannot close unless its last section ends at PRB 49.
    if (plan.held_antenna >= 0 && !plan.held_in_time) begin
      late_antenna = plan.held_antenna;
      if (!plan.hold_from_data && plan.held_antenna > 0 && message.last_prb(plan.held_antenna - 1) != PRBS - 1)
        late_antenna = plan.held_antenna - 1;
      $display("symbol %0d: frame %0d expected late%s", id, late_antenna,
               plan.later_in_time ? ", the later frames on time" : " with every later frame");
    end

    for (int a = 0; a < ANTENNAS; a++) begin
      expected_block block = new;
      frame_t grid;
      logic [49:0] map;
      block.symbol_id = id;
      block.antenna = a;
      block.sections = plan.message_stale ? 0 : message.valid_sections(a);
      block.late = late_antenna >= 0 && (a == late_antenna || (a > late_antenna && !plan.later_in_time));
      block.may_drop = plan.may_drop[a];
      block.must_abandon = plan.must_abandon[a];
      block.gap_limit = plan.gap_limit[a];
      block.must_drop = plan.must_drop[a];
      block.held_sections = plan.message_stale ? 0 : message.held_sections(a);
      message.nr_grid(a, ingress_config.nr_shift, block.late, grid);
      // with no header by the deadline LTE owns every RE
      map = (block.late && plan.hold_header) ? '0 : message.map;
      model_antenna_symbol(context_value, ingress_samples[a], grid, map, ingress_config.threshold,
                           block.samples, block.collisions);
      expected.push_back(block);
    end
    $display("symbol %0d (l %0d, subframe %0d) reached t0 at cycle %0d", id, ingress_symbol, ingress_subframe, cycle);
  endtask

  // LTE driver

  symbol_plan lte_plan;

  task automatic drive_idle_lte();
    lte_valid = 1'b0;
    lte_antenna = 3'($urandom());
    lte_data = $urandom();
    sym_strobe = $urandom_range(1);
    sym_frame = $urandom_range(1);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // idle cycles carry random strobes and data, which the block must ignore
  task automatic idle_lte_until(input longint target);
    while (cycle < target) begin
      @(negedge core_clk);
      drive_idle_lte();
    end
  endtask

  task automatic send_lte(input symbol_plan plan, input int antenna, input logic [31:0] data, input bit strobe,
                          input bit frame);
    @(negedge core_clk);
    lte_plan = plan;
    lte_valid = 1'b1;
    lte_antenna = 3'(antenna);
    lte_data = data;
    sym_strobe = strobe;
    sym_frame = frame;
  endtask

  always @(posedge core_clk)
    if (core_rst_n && lte_valid)
      ingress_sample(lte_plan, lte_antenna, lte_data, sym_strobe, sym_frame);

  task automatic send_bursts(input symbol_plan plan);
    int turn [ANTENNAS];
    idle_lte_until(plan.start);
    for (int t = 0; t < plan.cp; t++)
      for (int a = 0; a < ANTENNAS; a++) begin
        bit strobe = plan.strobe && t == 0 && a == 0;
        send_lte(plan, a, plan.sample(a, t), strobe, strobe && plan.frame);
      end
    foreach (turn[a])
      turn[a] = plan.cp;
    foreach (plan.burst_antenna[k]) begin
      int antenna = plan.burst_antenna[k];
      idle_lte_until(plan.burst_start[k]);
      repeat (plan.burst_count[k]) begin
        send_lte(plan, antenna, plan.sample(antenna, turn[antenna]), 1'b0, 1'b0);
        turn[antenna]++;
      end
    end
    @(negedge core_clk);
    drive_idle_lte();
  endtask

  task automatic send_symbol(input symbol_plan plan);
    if (plan.burst_antenna.size() > 0) begin
      send_bursts(plan);
      return;
    end
    idle_lte_until(plan.start);
    for (int turn = 0; turn < plan.total_turns(); turn++) begin
      if (turn == plan.pause_turn)
        repeat (plan.pause_cycles) begin
          @(negedge core_clk);
          drive_idle_lte();
        end
      // antenna tags past the last antenna are ignored by the block
      if (plan.junk && turn % 97 == 50)
        send_lte(plan, $urandom_range(7, ANTENNAS), $urandom(), 1'b0, 1'b0);
      for (int a = 0; a < ANTENNAS; a++) begin
        bit strobe = plan.strobe && turn == plan.strobe_turn && a == 0;
        send_lte(plan, a, plan.sample(a, turn), strobe, strobe && plan.frame);
      end
      if (plan.slow_turn >= 0 && turn >= plan.slow_turn)
        repeat (plan.turn_cycles - ANTENNAS) begin
          @(negedge core_clk);
          drive_idle_lte();
        end
    end
    @(negedge core_clk);
    drive_idle_lte();
  endtask

  function automatic int cp_for(input int symbol);
    return (symbol == 0 || symbol == 7) ? 80 : 72;
  endfunction

  function automatic symbol_plan gaussian_plan(input int id, input longint start, input int symbol, input real level);
    int cp = cp_for(symbol);
    symbol_plan plan = new(id, start, cp);
    foreach (plan.samples[a])
      gaussian_frame(level, plan.samples[a]);
    plan.exponent_low = int'(committed.nr_shift) - 2;
    plan.exponent_high = (committed.nr_shift > 10) ? 15 : int'(committed.nr_shift) + 5;
    return plan;
  endfunction

  // NR driver

  always @(posedge core_clk) begin
    nr_beat_t beat;
    if (nr_valid && nr_ready === 1'b1 && nr_queue.size() > 0) begin
      void'(nr_queue.pop_front());
    end
    if (nr_queue.size() > 0 && (nr_queue[0][69:66] == 4'd0 || nr_released[nr_queue[0][69:66]])) begin
      beat = nr_queue[0];
      nr_valid <= 1'b1;
      nr_first <= beat[65];
      nr_last <= beat[64];
      nr_data <= beat[63:0];
    end else begin
      nr_valid <= 1'b0;
      nr_first <= $urandom_range(1);
      nr_last <= $urandom_range(1);
      nr_data <= {$urandom(), $urandom()};
    end
  end

  // egress

  int block_index = 0;
  int block_antenna = 0;
  longint block_first_cycle = 0;
  longint last_taken = 0;
  longint block_pause = 0;
  frame_t block_samples;
  bit random_stalls = 1'b0;
  longint hold_from [$];
  longint hold_to [$];
  int stall_left = 0;
  int run_left = 0;

  function automatic bit ready_now();
    foreach (hold_from[k])
      if (cycle >= hold_from[k] && cycle < hold_to[k])
        return 1'b0;
    if (!random_stalls)
      return 1'b1;
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (run_left > 0) begin
      run_left--;
      return 1'b1;
    end
    run_left = $urandom_range(400, 20);
    stall_left = $urandom_range(($urandom_range(9) == 0) ? 300 : 30, 1);
    return 1'b0;
  endfunction

  function automatic int first_difference(input frame_t samples, input int count, output logic [31:0] expected_value,
                                          output logic [31:0] received);
    for (int n = 0; n < count; n++)
      if (samples[n] !== block_samples[n]) begin
        expected_value = samples[n];
        received = block_samples[n];
        return n;
      end
    return -1;
  endfunction

  function automatic bit may_skip(input expected_block block);
    return block.must_drop || block.may_drop || block.must_abandon;
  endfunction

  // an antenna-symbol that never came out: dropped before its frame, or abandoned after it ran
  task automatic lose_block(input expected_block block, input bit cut);
    lost_blocks++;
    if (block.must_drop || block.may_drop) begin
      if (cut)
        fail($sformatf("symbol %0d antenna %0d cut, expected dropped before its frame", block.symbol_id, block.antenna));
      expected_drops++;
      expected_stale += block.sections;
      $display("symbol %0d antenna %0d dropped, %0d sections", block.symbol_id, block.antenna, block.sections);
      return;
    end
    expected_abandoned++;
    expected_collisions[block.antenna] += block.collisions;
    if (block.late) begin
      expected_late++;
      expected_stale += block.held_sections;
    end
    if (cut)
      cut_blocks++;
    $display("symbol %0d antenna %0d abandoned%s", block.symbol_id, block.antenna,
             cut ? $sformatf(" after %0d samples", block_index) : "");
  endtask

  // Blocks ahead of the match may be missing only where the run expects it. A cut block (a new
  // eg_first before eg_last) matches on the samples it sent.
  task automatic finish_block(input bit cut);
    int count = cut ? block_index : POINTS;
    int chosen = -1;
    int reference = -1;
    expected_block block;
    int key;
    if (expected.size() == 0) begin
      fail($sformatf("antenna-symbol on antenna %0d with nothing expected", block_antenna));
      return;
    end
    for (int k = 0; k < expected.size(); k++) begin
      logic [31:0] expected_value;
      logic [31:0] received;
      if (expected[k].antenna == block_antenna) begin
        if (reference < 0)
          reference = k;
        if (first_difference(expected[k].samples, count, expected_value, received) < 0) begin
          chosen = k;
          break;
        end
      end
      if (!may_skip(expected[k]))
        break;
    end
    // an unexpected loss: resynchronize on a later block that matches, within a few symbols
    for (int k = 0; chosen < 0 && k < expected.size() && k < 3 * ANTENNAS; k++) begin
      logic [31:0] expected_value;
      logic [31:0] received;
      if (expected[k].antenna == block_antenna
          && first_difference(expected[k].samples, count, expected_value, received) < 0)
        chosen = k;
    end
    if (chosen < 0) begin
      logic [31:0] expected_value;
      logic [31:0] received;
      int index;
      chosen = (reference < 0) ? 0 : reference;
      index = first_difference(expected[chosen].samples, count, expected_value, received);
      if (expected[chosen].antenna != block_antenna)
        fail($sformatf("antenna-symbol tagged antenna %0d, expected symbol %0d antenna %0d", block_antenna,
                       expected[chosen].symbol_id, expected[chosen].antenna));
      else
        fail($sformatf("symbol %0d antenna %0d sample %0d: expected %08h got %08h (first sample taken at cycle %0d)",
                       expected[chosen].symbol_id, block_antenna, index, expected_value, received, block_first_cycle));
    end
    for (int k = 0; k < chosen; k++) begin
      expected_block missing = expected.pop_front();
      if (!may_skip(missing))
        fail($sformatf("symbol %0d antenna %0d never sent", missing.symbol_id, missing.antenna));
      lose_block(missing, 1'b0);
    end

    block = expected.pop_front();
    key = block.symbol_id * 8 + block.antenna;
    first_egress[key] = block_first_cycle;
    if (block.must_drop)
      fail($sformatf("symbol %0d antenna %0d sent, expected dropped", block.symbol_id, block.antenna));
    if (cut) begin
      if (!block.must_abandon)
        fail($sformatf("symbol %0d antenna %0d cut after %0d samples, no abandonment expected", block.symbol_id,
                       block.antenna, block_index));
      lose_block(block, 1'b1);
    end else begin
      if (block.must_abandon)
        fail($sformatf("symbol %0d antenna %0d sent in full, expected abandoned", block.symbol_id, block.antenna));
      expected_collisions[block.antenna] += block.collisions;
      expected_egress++;
      if (block.late) begin
        expected_late++;
        expected_stale += block.held_sections;
      end
      $display("symbol %0d antenna %0d matched, from cycle %0d, %0d collisions, %0d sections%s, longest pause %0d",
               block.symbol_id, block.antenna, block_first_cycle, block.collisions, block.sections,
               block.late ? ", late" : "", block_pause);
      if (block.gap_limit >= 0 && block_pause > block.gap_limit)
        fail($sformatf("symbol %0d antenna %0d pauses %0d cycles between two samples, limit %0d", block.symbol_id,
                       block.antenna, block_pause, block.gap_limit));
    end
    if (block.antenna == 0) begin
      longint latency = block_first_cycle - symbol_t0[block.symbol_id];
      latency_of[block.symbol_id] = latency;
      latency_symbols++;
      if (latency_seen < 0)
        latency_seen = latency;
      else if (latency != latency_seen)
        latency_constant = 1'b0;
      $display("symbol %0d latency %0d cycles", block.symbol_id, latency);
    end else if (first_egress.exists(key - 1)) begin
      longint interval = block_first_cycle - first_egress[key - 1];
      if (interval > antenna_symbol_max)
        antenna_symbol_max = interval;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && eg_valid === 1'b1 && eg_ready) begin
      if (in_block && eg_first) begin
        in_block = 1'b0;
        finish_block(1'b1);
      end
      if (!in_block) begin
        if (!eg_first)
          fail("antenna-symbol starts without eg_first");
        if (expected.size() == 0)
          fail($sformatf("egress on antenna %0d with nothing expected", eg_antenna));
        in_block = 1'b1;
        block_index = 0;
        block_antenna = eg_antenna;
        block_first_cycle = cycle;
        block_pause = 0;
      end else begin
        if (eg_antenna != block_antenna)
          fail($sformatf("eg_antenna changes from %0d to %0d at sample %0d", block_antenna, eg_antenna, block_index));
        if (cycle - last_taken - 1 > block_pause)
          block_pause = cycle - last_taken - 1;
      end
      last_taken = cycle;
      if (eg_last !== (block_index == POINTS - 1))
        fail($sformatf("eg_last %b at sample %0d", eg_last, block_index));
      block_samples[block_index] = eg_data;
      block_index++;
      if (block_index == POINTS) begin
        in_block = 1'b0;
        finish_block(1'b0);
      end
    end
    eg_ready <= ready_now();
  end

  // run helpers

  function automatic int blocks_due();
    int total = 0;
    foreach (expected[k])
      if (!may_skip(expected[k]))
        total++;
    return total;
  endfunction

  // blocks that may be missing and are still queued at the end never came out
  task automatic drain(input int limit);
    longint give_up = cycle + limit;
    while ((blocks_due() > 0 || in_block) && cycle < give_up)
      @(posedge core_clk);
    repeat (200)
      @(posedge core_clk);
    if (in_block) begin
      in_block = 1'b0;
      finish_block(1'b1);
    end
    while (expected.size() > 0 && may_skip(expected[0]))
      lose_block(expected.pop_front(), 1'b0);
    if (expected.size() > 0)
      fail($sformatf("%0d antenna-symbols never came out, first symbol %0d antenna %0d", expected.size(),
                     expected[0].symbol_id, expected[0].antenna));
  endtask

  task automatic final_checks();
    check_counters("end of run");
    $display("FIGURE %s %0d", loss_figure, lost_blocks);
    if (losses_intended && lost_blocks != intended_losses)
      fail($sformatf("%0d antenna-symbols not sent in full, expected %0d", lost_blocks, intended_losses));
    if (!losses_intended && lost_blocks > 0)
      fail($sformatf("%0d antenna-symbols not sent in full", lost_blocks));
  endtask

  // for runs with sections on time and egress never held: one latency for every symbol
  task automatic report_figures();
    if (latency_symbols == 0 || !latency_constant) begin
      fail($sformatf("latency not constant over %0d symbols (first %0d cycles)", latency_symbols, latency_seen));
    end else begin
      $display("FIGURE latency_cycles %0d", latency_seen);
      if (latency_seen != LATENCY_EXPECTED)
        fail($sformatf("latency %0d cycles, expected %0d", latency_seen, LATENCY_EXPECTED));
      if (latency_seen > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles above %0d", latency_seen, LATENCY_LIMIT));
    end
    $display("FIGURE antenna_symbol_cycles %0d", antenna_symbol_max);
    if (antenna_symbol_max > ANTENNA_SYMBOL_LIMIT)
      fail($sformatf("antenna-symbol interval %0d cycles above %0d", antenna_symbol_max, ANTENNA_SYMBOL_LIMIT));
  endtask

  function automatic config_t make_config(input int shift, input int cell_number, input int ports, input int control,
                                          input int mbsfn, input int threshold);
    config_t settings;
    settings.nr_shift = 4'(shift);
    settings.cell_id = 9'(cell_number);
    settings.crs_ports = 2'(ports);
    settings.control_symbols = 2'(control);
    settings.mbsfn_subframes = 10'(mbsfn);
    settings.threshold = 16'(threshold);
    return settings;
  endfunction

  // runs

  task automatic run_workload();
    symbol_plan plans [$];
    longint base;
    start_up(make_config(3, 13, 1, 2, 0, 200));
    base = cycle + 200;
    for (int k = 0; k < 6; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k % 2, -12.0);
      plan.frame = (k % 2) == 0;
      plan.min_sections = 1;
      plans.push_back(plan);
    end
    foreach (plans[k])
      send_symbol(plans[k]);
    drain(20000);
    report_figures();
    final_checks();
  endtask

  task automatic run_config_change();
    config_t settings [8];
    longint base;
    settings[0] = make_config(0, 0, 0, 1, 0, 0);
    settings[1] = make_config(4, 10, 2, 2, 10'h001, 50);
    settings[2] = make_config(2, 301, 1, 3, 10'h000, 7);
    settings[3] = make_config(2, 301, 1, 3, 10'h000, 7);
    settings[4] = make_config(6, 77, 3, 0, 10'h001, 0);
    settings[5] = make_config(1, 5, 2, 1, 10'h3FE, 30000);
    settings[6] = make_config(1, 5, 2, 1, 10'h3FE, 30000);
    settings[7] = make_config(9, 404, 0, 2, 10'h001, 1);
    start_up(settings[0]);
    base = cycle + 200;
    for (int k = 0; k < 8; k++) begin
      symbol_plan plan;
      // committed a few hundred cycles ahead of the strobe
      if (k > 0 && settings[k] != settings[k - 1]) begin
        wait_until(base + k * SYMBOL_SPACING - 900);
        commit_config(settings[k]);
        if (cycle >= base + k * SYMBOL_SPACING)
          fail("commit did not finish ahead of the strobe");
      end
      plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
      plan.frame = k == 0;
      plan.min_sections = 1;
      send_symbol(plan);
    end
    drain(20000);
    report_figures();
    final_checks();
  endtask

  task automatic run_collisions();
    int thresholds [4] = '{0, 0, 6, 12};
    longint base;
    start_up(make_config(2, 42, 1, 1, 0, 0));
    base = cycle + 200;
    for (int k = 0; k < 4; k++) begin
      int cp = cp_for(k);
      longint start = base + k * SYMBOL_SPACING;
      symbol_plan plan = new(k, start, cp);
      config_t settings = committed;
      context_t context_value;
      nr_message message;
      logic [49:0] map;
      if (thresholds[k] != committed.threshold) begin
        settings.threshold = 16'(thresholds[k]);
        wait_until(base + k * SYMBOL_SPACING - 900);
        commit_config(settings);
      end
      context_value = make_context(committed, k, 0);
      map = random_map();
      message = new(0, map);
      // NR fills exactly the PRBs it owns, with zeros where LTE keeps reserved REs
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int prb = 0; prb < PRBS; prb++) begin
          if (message.map[prb]) begin
            nr_section section = new(a, prb, 1);
            section.fill_random(2, 7);
            for (int element = 0; element < 12; element++) begin
              logic [6:0] flags = model_owner_flags(context_value, model_re_offset(prb * 12 + element));
              if (flags[6] || (k == 1 && a == 1 && element == 5))
                section.elements[element] = (k == 1 && a == 1 && element == 5) ? 18'h00001 : 18'h0;
            end
            message.sections.push_back(section);
          end
        end
        confined_frame(context_value, message.map, 5000 + 1000 * a, plan.samples[a]);
      end
      plan.message = message;
      plan.frame = k == 0;
      send_symbol(plan);
    end
    drain(20000);
    report_figures();
    final_checks();
  endtask

  // the earlier symbol ends as late as the stream allows, 5,200 cycles before the next first useful sample
  function automatic void delay_t0(input symbol_plan plan, input symbol_plan next);
    plan.pause_turn = 600;
    plan.pause_cycles = SYMBOL_SPACING + ANTENNAS * next.cp - 5200 - ANTENNAS * (plan.cp + POINTS) + 1;
    plan.junk = 1'b0;
    next.junk = 1'b0;
  endfunction

  function automatic void check_gap(input int id);
    longint gap = symbol_first_useful[id + 1] - symbol_t0[id];
    if (gap != 5200)
      fail($sformatf("symbol %0d starts its useful samples %0d cycles after t0 of symbol %0d, not 5,200", id + 1, gap,
                     id));
  endfunction

  task automatic run_compressed();
    longint base;
    symbol_plan plans [$];
    start_up(make_config(3, 1, 1, 1, 0, 100));
    base = cycle + 200;
    for (int k = 0; k < 6; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
      plan.frame = k == 0;
      plan.min_sections = 1;
      plans.push_back(plan);
    end

    // symbol 2 follows at full rate, the closest t0 the stream allows, and symbol 3 comes 13,000
    // cycles after symbol 2's strobe; every antenna-symbol goes out at the same latency
    delay_t0(plans[1], plans[2]);

    // symbol 5 follows at one turn in 16 cycles
    delay_t0(plans[4], plans[5]);
    plans[5].slow_turn = plans[5].cp;
    plans[5].turn_cycles = 16;

    foreach (plans[k])
      send_symbol(plans[k]);
    drain(30000);
    report_figures();
    final_checks();
    if (symbol_t0[2] - symbol_t0[1] != COMPRESSED_SPACING)
      fail($sformatf("t0 spacing %0d cycles, not %0d", symbol_t0[2] - symbol_t0[1], COMPRESSED_SPACING));
    check_gap(1);
    check_gap(4);
    $display("symbol 5 reached t0 %0d cycles after symbol 4", symbol_t0[5] - symbol_t0[4]);
  endtask

  // egress held for the given cycles once the symbol's output has sent some samples
  task automatic hold_output(input int symbol, input int antenna, input int sent, input int cycles);
    wait (symbol_t0.exists(symbol));
    while (!(in_block && block_antenna == antenna && expected.size() > 0 && expected[0].symbol_id == symbol
             && block_index >= sent))
      @(posedge core_clk);
    hold_from.push_back(cycle);
    hold_to.push_back(cycle + cycles);
  endtask

  // Holds of 60 and 128 cycles in output 0, within the D + 2 cycles that the flush before I2 allows.
  // Symbol 1's last output is then held until the next symbol has written the other half of its
  // memory. Writes win, so it waits, and at four and five antennas the next grid write to its own
  // half cuts it. Random stalls follow in symbol 2, then three symbols at full rate with holds
  // in output 0 (output 1 at five antennas) and a hold from a third into symbol 9's output 0 until
  // 1,500 cycles after the next t0.
  task automatic run_backpressure();
    longint base;
    symbol_plan plans [$];
    int last_resume = 3 * 1024 + 300;
    int late_resume = 1500;
    int sent_before = POINTS / 3;
    int held_output = (ANTENNAS == 5) ? 1 : 0;
    int full_rate_holds [3] = (ANTENNAS == 5) ? '{50, 60, 100} : '{100, 60, 128};
    int cuts = 0;
    start_up(make_config(5, 99, 2, 1, 0, 300));
    losses_intended = 1'b1;
    loss_figure = "held_lost_antenna_symbols";
    base = cycle + 200;
    for (int k = 0; k < 11; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
      plan.frame = k == 0;
      plan.min_sections = 1;
      plans.push_back(plan);
    end
    foreach (plans[0].gap_limit[a]) begin
      plans[0].gap_limit[a] = 60 + 8;
      plans[1].gap_limit[a] = 128 + 8;
    end
    plans[1].gap_limit[ANTENNAS - 1] = -1;
    if (ANTENNAS > 3) begin
      plans[1].must_abandon[ANTENNAS - 1] = 1'b1;
      cuts++;
    end
    for (int k = 0; k < 3; k++) begin
      delay_t0(plans[3 + 2 * k], plans[4 + 2 * k]);
      foreach (plans[3 + 2 * k].gap_limit[a])
        plans[3 + 2 * k].gap_limit[a] = full_rate_holds[k] + 8;
    end

    // At five antennas output 2 of a symbol followed at full rate comes up 24 cycles before the next
    // forward start, and a hold in output 1 delays it by the length of the hold. With a hold of 60
    // it comes up 36 cycles after that start, which is not fewer than L = 36 on Q, so from 60 cycles
    // on it is abandoned unsent.
    if (ANTENNAS == 5) begin
      plans[5].must_abandon[2] = full_rate_holds[1] >= 60;
      plans[7].must_abandon[2] = full_rate_holds[2] >= 60;
    end

    // Symbol 9's output 0 is cut by grid 0 of symbol 10 at three and four antennas, and output 1 is
    // then past L on Q. At five antennas output 0 (Z hi) finishes, and grids 0 and 1 abandon outputs 1
    // and 2, and outputs 3 and 4 come up past L on P.
    if (ANTENNAS == 5) begin
      plans[9].must_abandon = 5'b11110;
    end else begin
      plans[9].must_abandon[0] = 1'b1;
      plans[9].must_abandon[1] = 1'b1;
      plans[9].must_abandon[2] = 1'b1;
      cuts++;
    end
    foreach (plans[k])
      intended_losses += $countones(plans[k].must_abandon);
    fork
      begin
        foreach (plans[k])
          send_symbol(plans[k]);
      end
      begin
        hold_output(0, 0, 100, 60);
        hold_output(1, 0, 100, 128);
        hold_output(1, ANTENNAS - 1, 2 * POINTS / 3, 100000);
        wait (symbol_t0.exists(2));
        hold_to[$] = symbol_t0[2] + last_resume;
        wait (latency_of.exists(2));
        random_stalls = 1'b1;
        while (expected.size() > 0 && expected[0].symbol_id <= 2)
          @(posedge core_clk);
        random_stalls = 1'b0;
        for (int k = 0; k < 3; k++)
          hold_output(3 + 2 * k, held_output, 100, full_rate_holds[k]);
        hold_output(9, 0, sent_before, 100000);
        wait (symbol_t0.exists(10));
        hold_to[$] = symbol_t0[10] + late_resume;
      end
    join
    drain(30000);
    final_checks();
    for (int k = 0; k < 3; k++)
      check_gap(3 + 2 * k);
    if (cut_blocks != cuts)
      fail($sformatf("%0d antenna-symbols cut, expected %0d", cut_blocks, cuts));
  endtask

  task automatic run_core_reset();
    config_t settings = make_config(3, 211, 2, 2, 10'h001, 150);
    longint base;
    logic [31:0] data;
    bit error;
    symbol_plan plans [$];
    start_up(settings);
    base = cycle + 200;
    for (int k = 0; k < 3; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
      plan.frame = k == 0;
      plans.push_back(plan);
    end
    // Symbol 2 has sections on antenna 0 only, so its message has ended when its output 0 goes out.
    // A stale message queued then is taken beat by beat, and a beat and a sample move in every cycle
    // when the reset comes in the middle of the output.
    plans[2].section_antennas = 1;
    fork
      begin
        foreach (plans[k])
          send_symbol(plans[k]);
      end
      begin
        ahb_op_t ops [$];
        longint waited = 0;
        wait (symbol_t0.exists(2));
        while (!(in_block && block_antenna == 0 && block_index >= POINTS / 4))
          @(posedge core_clk);
        if (nr_queue.size() > 0)
          fail("symbol 2's message still queued while its output 0 goes out");
        queue_message(stale_message(2), -1, 0);
        while (!(nr_valid && nr_ready === 1'b1 && eg_valid === 1'b1 && eg_ready) && waited < 400) begin
          @(posedge core_clk);
          waited++;
        end
        if (waited == 400)
          fail("NR and egress transfers never meet before the core reset");
        // a counter read waits for its snapshot while the core enters reset
        ops.push_back(ahb_op(1'b0, ADDR_SYMBOLS, '0));
        fork
          ahb_sequence(ops);
          begin
            int edges = 0;
            @(posedge fab_clk);
            @(posedge fab_clk);
            while (ahb_hreadyout && edges < 20) begin
              @(posedge fab_clk);
              edges++;
            end
            if (edges == 20)
              fail("counter read has no wait state");
            assert_core_reset();
          end
        join
        if (!ops[0].done || !ops[0].error)
          fail("counter read waiting as the core enters reset does not end with ERROR");
      end
    join
    repeat (100)
      @(posedge fab_clk);
    ahb_read_response(ADDR_NR_STALE, data, error);
    if (!error)
      fail("counter read during core reset does not get ERROR");
    ahb_read_response(ADDR_STATUS, data, error);
    if (error || !data[0])
      fail($sformatf("STATUS during core reset reads 0x%08h", data));
    ahb_check(ADDR_CELL_ID, 32'(settings.cell_id), "CELL_ID during core reset");
    ahb_read_response(ADDR_EGRESS_ABANDONED, data, error);
    if (!error)
      fail("EGRESS_ABANDONED read during core reset does not get ERROR");
    ahb_check(ADDR_UNMAPPED, 32'h0, "unmapped address during core reset");
    if (reset_lost != ANTENNAS)
      fail($sformatf("%0d antenna-symbols in flight at the core reset, expected symbol 2's %0d", reset_lost, ANTENNAS));
    ahb_check(ADDR_ID, ID_VALUE, "ID during core reset");

    // every port is used in the first cycle after the reset ends
    begin
      logic [49:0] map = random_map();
      nr_message message = new(0, map);
      nr_beat_t header;
      add_random_sections(message, 0, 2, 1, 6);
      add_random_sections(message, 2, 2, 1, 6);
      nr_queue.delete();
      queue_message(message, -1, 0);
      header = nr_queue[0];
      @(posedge core_clk);
      #(period_ns * 0.4);
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      lte_valid = 1'b1;
      lte_antenna = 3'd0;
      lte_data = $urandom();
      sym_strobe = 1'b1;
      sym_frame = 1'b1;
      nr_valid = 1'b1;
      nr_first = header[65];
      nr_last = header[64];
      nr_data = header[63:0];
      fork
        begin
          @(posedge core_clk);
          @(negedge core_clk);
          drive_idle_lte();
        end
        begin
          ahb_read_response(ADDR_SYMBOLS, data, error);
          if (!error && data != 0)
            fail($sformatf("SYMBOLS reads %0d just after core reset", data));
        end
      join
      enable_ingress_later();
      repeat (400)
        @(posedge core_clk);
      ahb_read_response(ADDR_STATUS, data, error);
      if (error || data[0] || !data[3])
        fail($sformatf("STATUS after core reset reads 0x%08h", data));
      check_counters("after core reset");
      // the message already waiting serves the first symbol after reset
      plans.delete();
      base = cycle + 100;
      for (int k = 0; k < 3; k++) begin
        symbol_plan plan = gaussian_plan(20 + k, base + k * SYMBOL_SPACING, k, -12.0);
        plan.frame = k == 0;
        plans.push_back(plan);
      end
      plans[0].message = message;
      plans[0].message_queued = 1'b1;
      foreach (plans[k])
        send_symbol(plans[k]);
    end
    drain(20000);
    report_figures();
    final_checks();
  endtask

  task automatic run_bus_reset();
    config_t settings = make_config(2, 333, 1, 3, 10'h001, 80);
    config_t second = make_config(5, 17, 3, 1, 10'h000, 0);
    longint base;
    symbol_plan plans [$];
    start_up(settings);
    wait_state_checks();
    base = cycle + 200;
    for (int k = 0; k < 4; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
      plan.frame = k == 0;
      plan.min_sections = 1;
      plans.push_back(plan);
    end
    fork
      begin
        foreach (plans[k]) begin
          send_symbol(plans[k]);
          if (k == 2)
            wait (committed == second);
        end
      end
      begin
        ahb_op_t ops [$];
        logic [31:0] data;
        bit error;
        // bus reset while a counter snapshot is in flight
        wait_until(base + SYMBOL_SPACING + 2000);
        ops.push_back(ahb_op(1'b0, ADDR_COLLISIONS0, '0));
        fork
          ahb_sequence(ops);
          begin
            int edges = 0;
            @(posedge fab_clk);
            @(posedge fab_clk);
            while (ahb_hreadyout && edges < 20) begin
              @(posedge fab_clk);
              edges++;
            end
            if (edges == 20)
              fail("counter read has no wait state");
            bus_reset(3);
          end
        join
        // first cycle after the reset: write, then read back
        ops.delete();
        ops.push_back(ahb_op(1'b1, ADDR_CELL_ID, 32'h1A5));
        ops.push_back(ahb_op(1'b0, ADDR_CELL_ID, '0));
        ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0));
        ops.push_back(ahb_op(1'b0, ADDR_NR_SHIFT, '0));
        ops.push_back(ahb_op(1'b0, ADDR_CONTROL_SYMBOLS, '0));
        ops.push_back(ahb_op(1'b0, ADDR_MBSFN_SUBFRAMES, '0));
        ops.push_back(ahb_op(1'b0, ADDR_COLLISION_THRESHOLD, '0));
        ops.push_back(ahb_op(1'b0, ADDR_CRS_PORTS, '0));
        ahb_sequence(ops, 1'b1);
        if (ops[0].error || ops[1].error || ops[1].rdata !== 32'h1A5)
          fail($sformatf("first access after bus reset: CELL_ID reads 0x%08h", ops[1].rdata));
        if (ops[2].rdata !== 32'h0000_000C)
          fail($sformatf("STATUS after bus reset reads 0x%08h", ops[2].rdata));
        if (ops[3].rdata !== 0 || ops[4].rdata !== 1 || ops[5].rdata !== 0 || ops[6].rdata !== 0 || ops[7].rdata !== 0)
          fail("register storage not at reset values after bus reset");
        ahb_write(ADDR_STATUS, 32'h4);
        ahb_check(ADDR_STATUS, 32'h8, "STATUS after clearing BUS_RESET");
        // a bus reset right behind a commit, in mid-handshake; the set is committed again before the next strobe
        wait_until(base + 2 * SYMBOL_SPACING + 7000);
        program_config(second);
        ahb_write(ADDR_COMMIT, 32'h1);
        bus_reset(2);
        ahb_check(ADDR_ID, ID_VALUE, "ID after bus reset");
        repeat (40)
          @(posedge fab_clk);
        ahb_check(ADDR_STATUS, 32'h0000_000C, "STATUS after bus reset in a commit");
        ahb_check(ADDR_CONTROL_SYMBOLS, 32'h1, "CONTROL_SYMBOLS after bus reset in a commit");
        ahb_write(ADDR_STATUS, 32'h4);
        wait_until(base + 3 * SYMBOL_SPACING - 900);
        commit_config(second);
      end
    join
    drain(20000);
    report_figures();
    final_checks();
  endtask

  task automatic run_strobe_errors();
    longint base;
    symbol_plan plans [$];
    symbol_plan last;
    start_up(make_config(1, 6, 1, 0, 0, 60));
    base = cycle + 200;
    for (int k = 0; k < 5; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, (k >= 3) ? k - 3 : k, -12.0);
      plan.frame = k == 0 || k == 3;
      plan.min_sections = 1;
      plans.push_back(plan);
    end
    // symbol 1 loses its strobe, symbol 2's comes eight turns late
    plans[1].strobe = 1'b0;
    plans[2].strobe_turn = 8;
    // once the pipeline is idle, 96 bare strobes move the numbering on to subframe 7, symbol 0
    for (int k = 0; k < 96; k++) begin
      symbol_plan plan = new(100 + k, base + 5 * SYMBOL_SPACING + 4 * k, 72);
      plan.turns = 1;
      plans.push_back(plan);
    end
    last = gaussian_plan(5, base + 6 * SYMBOL_SPACING, 0, -12.0);
    last.min_sections = 2;
    plans.push_back(last);
    foreach (plans[k])
      send_symbol(plans[k]);
    drain(20000);
    report_figures();
    final_checks();
    if (expected_strobe_errors != 98 || expected_symbols != 4)
      fail($sformatf("stimulus gives %0d strobe errors and %0d symbols, not 98 and 4", expected_strobe_errors,
                     expected_symbols));
    if (ingress_subframe != 7 || ingress_symbol != 0)
      fail($sformatf("last symbol is in subframe %0d symbol %0d, not subframe 7 symbol 0", ingress_subframe,
                     ingress_symbol));
  endtask

  task automatic run_full_scale();
    longint base;
    symbol_plan plans [$];
    start_up(make_config(0, 3, 2, 1, 0, 0));
    base = cycle + 200;
    for (int k = 0; k < 4; k++) begin
      int cp = cp_for(k);
      longint start = base + k * SYMBOL_SPACING;
      symbol_plan plan = new(k, start, cp);
      plan.frame = k == 0;
      plans.push_back(plan);
    end
    foreach (plans[0].samples[a])
      full_range_frame(plans[0].samples[a]);
    plans[0].exponent_low = 0;
    plans[0].exponent_high = 15;
    constant_frame(32'h8000_8000, plans[1].samples[0]);
    constant_frame(32'h7FFF_7FFF, plans[1].samples[1]);
    for (int n = 0; n < POINTS; n++)
      plans[1].samples[2][n] = n[0] ? 32'h7FFF_8000 : 32'h8000_7FFF;
    tone_frame(32767.0, 100.0, plans[1].samples[3]);
    for (int a = 4; a < ANTENNAS; a++)
      tone_frame(32767.0, 411.0, plans[1].samples[a]);
    plans[1].exponent_low = 12;
    plans[1].exponent_high = 15;
    plans[1].max_sections = 4;
    foreach (plans[2].samples[a])
      gaussian_frame(-3.0, plans[2].samples[a]);
    plans[2].exponent_low = 8;
    plans[2].exponent_high = 15;
    // NR owns every PRB at the most negative value, so the inverse saturates
    begin
      nr_message message = new(0, '1);
      for (int a = 0; a < ANTENNAS; a++) begin
        nr_section section = new(a, 0, PRBS);
        section.fill_constant(4'd15, (a % 2) ? 18'h20100 : {9'h0FF, 9'h100});
        message.sections.push_back(section);
      end
      plans[3].message = message;
      foreach (plans[3].samples[a])
        full_range_frame(plans[3].samples[a]);
    end
    foreach (plans[k])
      send_symbol(plans[k]);
    drain(20000);
    report_figures();
    final_checks();
  endtask

  // the antenna before the first output whose egress waits for inverse frame h
  function automatic int held_delay_index(input int h);
    return (ANTENNAS == 5 && h >= 3) ? h - 3 : h - 2;
  endfunction

  // from antenna's first egress sample to the next antenna's
  function automatic longint egress_interval(input int symbol, input int antenna);
    int key = symbol * 8 + antenna;
    if (!first_egress.exists(key) || !first_egress.exists(key + 1))
      return 0;
    return first_egress[key + 1] - first_egress[key];
  endfunction

  // hold tag released a given number of cycles after a symbol's t0
  task automatic release_after(input int tag, input int symbol, input int offset);
    wait (symbol_t0.exists(symbol));
    wait_until(symbol_t0[symbol] + offset);
    nr_released[tag] = 1'b1;
  endtask

  // NR deadline of frame h waiting at PRB 0 (position 212) for a held section header, in cycles after
  // t0, with the next t0 a symbol spacing later. The E counter falls one a cycle from 1024 A + 5,201
  // until t0 + 5,201 and then waits for the next symbol's samples, so a deadline with a reserve above
  // 1024 A + 212 falls in that lead.
  function automatic int deadline_offset(input int h);
    int bubbles = (ANTENNAS == 3) ? 512 : 0;
    int reserve = 1024 + bubbles + 24 + 3 + 12 + (ANTENNAS - 1 - h) * (1024 + bubbles + 8)
                  + ((ANTENNAS < 5 && h < 2) ? 126 : 0) - 212;
    if (reserve >= 1024 * ANTENNAS)
      return 1024 * ANTENNAS + 5201 - reserve;
    return SYMBOL_SPACING + 3 - reserve;
  endfunction

  task automatic run_nr_late();
    longint base;
    symbol_plan plans [$];
    int last = ANTENNAS - 1;
    int single = (ANTENNAS == 5) ? 2 : 0;
    int late_frames;
    start_up(make_config(4, 21, 1, 1, 0, 500));
    losses_intended = 1'b1;
    loss_figure = "late_lost_antenna_symbols";
    base = cycle + 200;
    for (int k = 0; k < 13; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
      plan.frame = k == 0;
      plan.min_sections = 1;
      plans.push_back(plan);
    end
    // format errors, one of them a section for an antenna the block does not have, and a stale message
    plans[0].format_errors = 3;
    plans[0].foreign_section = 1'b1;
    plans[0].stale_before = 1'b1;
    // the last antenna's section header held past the symbol, the one before ends below PRB 49: both late
    plans[1].held_antenna = last;
    plans[1].hold_tag = 1;
    plans[1].tail_at_end = 0;
    // a repeated old message, one numbered above 139, then sections for antenna 0 only
    plans[2].stale_before = 1'b1;
    plans[2].bad_sequence_before = 1'b1;
    plans[2].section_antennas = 1;
    plans[2].format_errors = 1;
    // Antenna 1's first data beat held until frame 1 has passed its deadline, the later REs then on
    // time. The frame waits at its first section's first RE, up to 72 positions after PRB 0, which
    // moves the deadline by as much.
    plans[3].held_antenna = 1;
    plans[3].hold_tag = 2;
    plans[3].hold_from_data = 1'b1;
    plans[3].later_in_time = 1'b1;
    // the last antenna's section header held, the one before ends at PRB 49: the last frame late
    plans[4].held_antenna = last;
    plans[4].hold_tag = 3;
    plans[4].tail_at_end = 1;
    // antenna 1's data late within the deadline, so that I1 stalls for a few hundred cycles
    plans[5].held_antenna = 1;
    plans[5].hold_tag = 6;
    plans[5].hold_from_data = 1'b1;
    plans[5].held_in_time = 1'b1;

    // Symbol 6's message comes 300 cycles after I0 first needs it, and symbol 7 follows at full rate from
    // t0 + 5,200. At five antennas I0's reserve for the four later frames leaves it only a few cycles,
    // so it takes zeros and no map, and the header then waits for frame 1.
    delay_t0(plans[6], plans[7]);
    plans[6].held_antenna = 0;
    plans[6].hold_tag = 4;
    plans[6].hold_header = 1'b1;
    plans[6].held_in_time = ANTENNAS < 5;
    plans[6].later_in_time = 1'b1;

    // Symbol 8's message is held until symbol 9's t0, so every frame of symbol 8 reaches its deadline
    // with no map, and the message is then discarded whole.
    plans[8].held_antenna = 0;
    plans[8].hold_tag = 5;
    plans[8].hold_header = 1'b1;
    plans[8].message_stale = 1'b1;

    // antenna 2's and the last antenna's data late within the deadline, stalling I2 and the last inverse
    plans[9].held_antenna = 2;
    plans[9].hold_tag = 7;
    plans[9].hold_from_data = 1'b1;
    plans[9].held_in_time = 1'b1;
    plans[10].held_antenna = last;
    plans[10].hold_tag = 8;
    plans[10].hold_from_data = 1'b1;
    plans[10].held_in_time = 1'b1;

    // one antenna's sections held past its deadline and released while its frame takes zeros; symbol 12
    // brings the deadline, which falls after t0 + 5,201
    plans[11].held_antenna = single;
    plans[11].hold_tag = 9;
    plans[11].tail_at_end = 1;
    plans[11].later_in_time = 1'b1;

    // At three antennas a frame from I1 on passes its deadline only once the next symbol's samples have
    // brought E down, so I2 ends just ahead of E and output 2 completes about 1,000 cycles after the
    // next forward start. That is past L = 36 on P, and output 2 is abandoned unsent.
    if (ANTENNAS == 3) begin
      plans[1].must_abandon[2] = 1'b1;
      plans[3].must_abandon[2] = 1'b1;
      plans[4].must_abandon[2] = 1'b1;
      plans[8].must_abandon[2] = 1'b1;
    end
    foreach (plans[k])
      intended_losses += $countones(plans[k].must_abandon);
    late_frames = 2 + 1 + 1 + (ANTENNAS == 5) + ANTENNAS + 1;
    fork
      begin
        foreach (plans[k]) begin
          // spaced from symbol 7's t0 as after a symbol at full rate
          if (k == 8)
            plans[8].start = symbol_t0[7] + SYMBOL_SPACING - ANTENNAS * (plans[7].cp + POINTS);
          if (k > 8)
            plans[k].start = plans[k - 1].start + SYMBOL_SPACING;
          send_symbol(plans[k]);
        end
      end
      begin
        release_after(1, 2, 1000);
        release_after(2, 3, deadline_offset(1) + 500);
        release_after(3, 5, 1000);
        release_after(6, 5, 1024 * (ANTENNAS + 1) + 700);
        release_after(4, 6, 1024 * ANTENNAS + 300);
        release_after(5, 9, 500);
        release_after(7, 9, 1024 * (ANTENNAS + 2) + 700);
        release_after(8, 10, 1024 * (2 * ANTENNAS - 1) + 700);
        release_after(9, 11, deadline_offset(single) + 500);
      end
    join
    drain(20000);
    final_checks();
    check_gap(6);
    if (symbol_t0[7] - symbol_t0[6] != COMPRESSED_SPACING)
      fail($sformatf("symbol 7 reaches t0 %0d cycles after symbol 6, not %0d", symbol_t0[7] - symbol_t0[6],
                     COMPRESSED_SPACING));
    $display("FIGURE late_frames %0d", expected_late);
    if (expected_late != late_frames)
      fail($sformatf("%0d late frames seen, expected %0d", expected_late, late_frames));

    // A stalled inverse holds back the output of the frame before it, which it pushes out of the
    // pipeline, and at five antennas also the output before that, which waits for it. Symbol 7 is the
    // clean reference. At five antennas symbol 6's I0 waits only the 12 cycles before its reserve counts.
    if (ANTENNAS < 5 && latency_of[6] < latency_of[7] + 200)
      fail($sformatf("I0 held within the deadline gives latency %0d against %0d", latency_of[6], latency_of[7]));
    if (ANTENNAS == 5 && (latency_of[6] < latency_of[7] || latency_of[6] > latency_of[7] + 20))
      fail($sformatf("I0 past its deadline gives latency %0d against %0d", latency_of[6], latency_of[7]));
    if (latency_of[5] < latency_of[7] + 100)
      fail($sformatf("I1 held within the deadline gives latency %0d against %0d", latency_of[5], latency_of[7]));
    if (egress_interval(9, held_delay_index(2)) < egress_interval(7, held_delay_index(2)) + 100
        || egress_interval(10, held_delay_index(last)) < egress_interval(7, held_delay_index(last)) + 100)
      fail("I2 or the last inverse held within the deadline does not delay the output before it");
  endtask

  // three breaches of the stream contract, each followed by a clean gap; the timing of the first two is
  // set for four antennas
  task automatic run_contract_breach();
    longint base;
    longint t0;
    int early;
    symbol_plan plans [$];
    start_up(make_config(2, 58, 1, 1, 0, 100));
    losses_intended = 1'b1;
    loss_figure = "breach_lost_antenna_symbols";
    base = cycle + 200;
    for (int k = 0; k < 8; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -12.0);
      plan.frame = k == 0;
      plan.min_sections = 1;
      plans.push_back(plan);
    end

    // Symbol 2 strobes 50 cycles after symbol 1's t0 and sends antenna 3 in bursts once F3 has read it.
    // Ingress writes only the sample memories, so no grid is damaged and no grid write is lost. The
    // drop rule holds I3 to its start at t0 + s + 7,168 + D, 1,328 - s - D cycles ahead of the next
    // forward start, and every frame runs.
    plans[2].junk = 1'b0;
    send_symbol(plans[0]);
    send_symbol(plans[1]);
    t0 = symbol_t0[1];
    plans[2].start = t0 + 50;
    plans[2].add_burst(3, 850, t0 + 4220);
    plans[2].add_burst(1, POINTS, t0 + 5250);
    plans[2].add_burst(3, POINTS - 850);
    plans[2].add_burst(0, POINTS);
    plans[2].add_burst(2, POINTS);
    send_symbol(plans[2]);

    // Symbol 4 sends antenna 1 last in one burst, with its first useful sample 4,096 cycles before
    // its t0. I1 of symbol 3 waits on its held NR section header until its deadline, and I2 and I3,
    // whose REs queue behind it, run to theirs with zeros. The reserve keeps room for both, so
    // nothing is dropped.
    plans[3].start = plans[2].start + SYMBOL_SPACING + 4000;
    plans[3].held_antenna = 1;
    plans[3].hold_tag = 1;
    plans[3].tail_at_end = 1;
    plans[4].start = plans[3].start + SYMBOL_SPACING;
    plans[4].junk = 1'b0;
    plans[4].add_burst(0, POINTS);
    plans[4].add_burst(2, POINTS);
    plans[4].add_burst(3, POINTS);
    plans[4].add_burst(1, POINTS);
    fork
      begin
        send_symbol(plans[3]);
        send_symbol(plans[4]);
      end
      release_after(1, 4, 1200);
    join

    // Symbol 6 sends its first useful sample 4,000 cycles after symbol 5's t0, once F3 has read most
    // of antenna 3, and far inside the 5,200 cycles the stream contract gives. That write ends the
    // lead of the E counter, which leaves I2 about 700 cycles to spare and I3 about 350 short, so the
    // start rule drops I3. Output 2 is then complete about 370 cycles after the next forward start,
    // past L = 36 on P, and is abandoned unsent.
    plans[5].start = plans[4].start + 2 * SYMBOL_SPACING;
    plans[5].must_drop[3] = 1'b1;
    plans[5].must_abandon[2] = 1'b1;
    send_symbol(plans[5]);
    early = 4000 - ANTENNAS * plans[6].cp;
    plans[6].start = symbol_t0[5] + early;
    plans[6].junk = 1'b0;
    plans[7].start = plans[6].start + SYMBOL_SPACING;
    send_symbol(plans[6]);
    send_symbol(plans[7]);
    intended_losses = 2;
    drain(40000);
    final_checks();
    if (expected_late != ANTENNAS - 1)
      fail($sformatf("%0d late frames seen, expected %0d (symbol 3 antennas 1 up)", expected_late, ANTENNAS - 1));
    if (symbol_t0[2] - symbol_t0[1] > COMPRESSED_SPACING)
      fail($sformatf("symbol 2 reaches t0 %0d cycles after symbol 1, not closer than the stream allows",
                     symbol_t0[2] - symbol_t0[1]));
    if (symbol_t0[6] - symbol_t0[5] != early + ANTENNAS * (plans[6].cp + POINTS))
      fail($sformatf("symbol 6 reaches t0 %0d cycles after symbol 5", symbol_t0[6] - symbol_t0[5]));
  endtask

  // random configuration, levels and sections, from the seed
  task automatic run_random();
    longint base;
    symbol_plan plans [$];
    start_up(make_config($urandom_range(15), $urandom_range(503), $urandom_range(3), $urandom_range(3),
                         $urandom_range(1023), $urandom_range(2000)));
    base = cycle + 200;
    for (int k = 0; k < 4; k++) begin
      symbol_plan plan = gaussian_plan(k, base + k * SYMBOL_SPACING, k, -6.0 - real'($urandom_range(20)));
      plan.frame = k == 0;
      plan.max_sections = $urandom_range(6, 1);
      plans.push_back(plan);
    end
    foreach (plans[k])
      send_symbol(plans[k]);
    drain(20000);
    report_figures();
    final_checks();
  endtask

  // watchdog
  longint watchdog_cycles = 400000;

  initial begin
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: run %s still going at cycle %0d", test_name, cycle));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    $display("test %s, core_clk period %0.4f ns", test_name, period_ns);
    foreach (expected_collisions[a])
      expected_collisions[a] = 0;
    case (test_name)
      "workload": run_workload();
      "config_change": run_config_change();
      "collisions": run_collisions();
      "compressed": run_compressed();
      "backpressure": run_backpressure();
      "core_reset": run_core_reset();
      "bus_reset": run_bus_reset();
      "strobe_errors": run_strobe_errors();
      "full_scale": run_full_scale();
      "nr_late": run_nr_late();
      "random": run_random();
      "contract_breach": run_contract_breach();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
