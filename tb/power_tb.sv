`timescale 1ns / 1ps

module power_tb;

  dssm_tb bench ();

  longint start_cycle;
  longint window_cycles;
  string vcd;
  string window;

  // the window must look like its name at the ports: idle takes samples with no egress, burst
  // has both the egress and the pipeline busy
  longint samples = 0;
  longint egress = 0;

  always @(posedge bench.core_clk) begin
    if (bench.cycle >= start_cycle && bench.cycle < start_cycle + window_cycles) begin
      if (bench.lte_valid)
        samples++;
      if (bench.eg_valid === 1'b1 && bench.eg_ready)
        egress++;
    end
  end

  initial begin
    if (!$value$plusargs("window=%s", window) || !$value$plusargs("window_start=%d", start_cycle)
        || !$value$plusargs("window_cycles=%d", window_cycles) || !$value$plusargs("vcd=%s", vcd))
      $fatal(1, "give +window=NAME +window_start=CYCLE +window_cycles=N +vcd=FILE");

    wait (bench.cycle == start_cycle);
    @(negedge bench.core_clk);
    $dumpfile(vcd);
    $dumpvars(2, bench.dut);
    $display("window %s: cycles %0d to %0d, from %0t", window, start_cycle, start_cycle + window_cycles, $time);

    wait (bench.cycle == start_cycle + window_cycles);
    @(negedge bench.core_clk);
    $dumpflush;
    $display("window %s: %0d samples in, %0d samples out, until %0t", window, samples, egress, $time);
    if (window == "idle" && (samples == 0 || egress != 0))
      $error("idle window %0d..%0d is not idle", start_cycle, start_cycle + window_cycles);
    if (window == "burst" && egress == 0)
      $error("burst window %0d..%0d has no egress", start_cycle, start_cycle + window_cycles);
    $finish;
  end

endmodule
