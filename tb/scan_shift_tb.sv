`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 512;
  localparam real SHIFT_PERIOD_NS = 10.0;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_clk = 1'b0;
  logic ahb_hresetn = 1'b1;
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
  logic [2:0] ahb_hsize = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dssm dut (.*);

  // both shift clocks at 100 MHz, in phase
  always #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(SHIFT_PERIOD_NS / 2.0) fab_clk = ~fab_clk;

  int length [CHAINS];
  bit inverts [CHAINS];
  string clock_name [CHAINS];

  task automatic read_chains();
    string path;
    string line;
    int handle;
    int found = 0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no chain table given (+chains=FILE)");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot read %s", path);
    while ($fgets(line, handle) > 0) begin
      int chain;
      int chain_length;
      int parity;
      int input_parity;
      string scan_input;
      string scan_output;
      string clock;
      if ($sscanf(line, "chain %d %s %s %s length %d inverts %d input_inverts %d", chain, scan_input, scan_output,
                  clock, chain_length, parity, input_parity) == 7) begin
        if (chain < 0 || chain >= CHAINS)
          $fatal(1, "chain %0d in %s is out of range", chain, path);
        length[chain] = chain_length;
        inverts[chain] = parity[0];
        clock_name[chain] = clock;
        found++;
      end
    end
    $fclose(handle);
    if (found != CHAINS)
      $fatal(1, "%s lists %0d chains, expected %0d", path, found, CHAINS);
  endtask

  // marker, gap, alternating pairs, walking ones, then pseudo-random bits
  function automatic bit pattern(input int n);
    logic [31:0] state;
    if (n == 0)
      return 1'b1;
    if (n < 16)
      return 1'b0;
    if (n < 80)
      return n[1];
    if (n < 208)
      return (n % 9) == 0;
    state = 32'h1234_5678 ^ n * 32'h9e37_79b9;
    state ^= state >> 15;
    state *= 32'h2c1b_3c6d;
    return state[13] ^ state[29];
  endfunction

  int errors [CHAINS];
  int checked [CHAINS];

  initial begin
    automatic int longest = 0;
    int total_cycles;
    read_chains();
    foreach (length[k]) begin
      if (length[k] > longest)
        longest = length[k];
      errors[k] = 0;
      checked[k] = 0;
    end
    total_cycles = longest + EXTRA_BITS;

    // drive on the falling edge, compare after the rising edge
    for (int n = 0; n < total_cycles; n++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (n >= length[k]) begin
          logic expected;
          expected = pattern(n - length[k]) ^ inverts[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (errors[k] < 5)
              $display("chain %0d: shift %0d, scan_out %b, expected %b", k, n, scan_out[k], expected);
            errors[k]++;
          end
        end
        scan_in[k] = pattern(n);
      end
    end

    begin
      automatic int failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d (%s): %0d flops, %s output, %0d bits checked, %0d errors", k, clock_name[k], length[k],
                 inverts[k] ? "inverted" : "true", checked[k], errors[k]);
        if (errors[k] > 0 || checked[k] == 0)
          failed++;
      end
      if (failed == 0) begin
        $display("PASS: scan shift through %0d chains", CHAINS);
      end else begin
        $display("FAIL: scan shift, %0d of %0d chains wrong", failed, CHAINS);
        $error("scan shift failed");
      end
    end
    $finish;
  end

endmodule
