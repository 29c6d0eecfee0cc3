`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.8888;
  localparam real FAB_PERIOD_NS = 2.5;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_clk = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic lte_valid = 1'b0;
  logic [2:0] lte_antenna = 'x;
  logic [31:0] lte_data = 'x;
  logic sym_strobe = 1'bx;
  logic sym_frame = 1'bx;
  logic nr_valid = 1'b0;
  logic nr_ready;
  logic [63:0] nr_data = 'x;
  logic nr_first = 1'bx;
  logic nr_last = 1'bx;
  logic eg_valid;
  logic eg_ready = 1'b1;
  logic [31:0] eg_data;
  logic [2:0] eg_antenna;
  logic eg_first;
  logic eg_last;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'bx;
  logic [2:0] ahb_hsize = 'x;
  logic [31:0] ahb_hwdata = 'x;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = 'x;
  logic [7:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  dssm dut (.*);

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(FAB_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  int errors = 0;
  bit checking = 1'b0;
  int check_from_start = 0;
  int unknown_count [string];
  realtime first_unknown [string];

  task automatic unknown(input string name, input string detail);
    if (errors < 20)
      $display("t=%0t: %s is unknown%s", $time, name, detail);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      first_unknown[name] = $realtime;
    end
    unknown_count[name]++;
    errors++;
  endtask

  // unqualified data inputs stay unknown on purpose, so that no control output may depend on them
  always @(negedge core_clk) begin
    if (checking) begin
      if ($isunknown(nr_ready))
        unknown("nr_ready", "");
      if ($isunknown(eg_valid))
        unknown("eg_valid", "");
      if (eg_valid === 1'b1 && $isunknown({eg_first, eg_last, eg_antenna, eg_data}))
        unknown("egress beat", $sformatf(" (first %b last %b antenna %b)", eg_first, eg_last, eg_antenna));
      if (eg_valid !== 1'b1 && $isunknown({eg_first, eg_last, eg_antenna}))
        unknown("egress control", $sformatf(" (first %b last %b antenna %b)", eg_first, eg_last, eg_antenna));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf(" (%b)", scan_out));
    end
  end

  always @(negedge fab_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout))
        unknown("ahb_hreadyout", "");
      if ($isunknown(ahb_hresp))
        unknown("ahb_hresp", "");
    end
  end

  // one read on the bus, its data checked in the data phase that completes it
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int wait_cycles = 0;
    @(posedge fab_clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    do
      @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && ++wait_cycles < 200);
    @(posedge fab_clk);
    ahb_hsel <= 1'b0;
    ahb_haddr <= 'x;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'bx;
    ahb_hsize <= 'x;
    do
      @(negedge fab_clk);
    while (ahb_hreadyout !== 1'b1 && ++wait_cycles < 200);
    data = ahb_hrdata;
    error = ahb_hresp;
    if (ahb_hreadyout !== 1'b1)
      unknown("read data phase", $sformatf(" at 0x%03h: no ready within 200 cycles", address));
    else if ($isunknown(data) || $isunknown(error))
      unknown("ahb_hrdata", $sformatf(" at 0x%03h (%h, hresp %b)", address, data, error));
    @(posedge fab_clk);
  endtask

  initial begin
    logic [31:0] data;
    logic error;
    void'($value$plusargs("check_from_start=%d", check_from_start));
    if (check_from_start != 0)
      checking = 1'b1;

    repeat (RESET_CYCLES) @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fab_clk);
    ahb_hresetn = 1'b1;
    checking = 1'b1;
    $display("t=%0t: both resets released, checking outputs", $time);

    repeat (RUN_CYCLES) @(posedge core_clk);
    ahb_read(12'h000, data, error);
    $display("read 0x000: %h, hresp %b", data, error);
    ahb_read(12'h004, data, error);
    $display("read 0x004: %h, hresp %b", data, error);
    ahb_read(12'h068, data, error);
    $display("read 0x068: %h, hresp %b", data, error);
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (errors == 0) begin
      $display("PASS: no control output unknown after reset");
    end else begin
      foreach (unknown_count[name])
        $display("FAIL: %s unknown %0d times, first at %0.3f ns", name, unknown_count[name], first_unknown[name]);
      $display("FAIL: %0d unknown values on control outputs after reset", errors);
      $error("reset check failed");
    end
    $finish;
  end

endmodule
