module advance_monitor (
  input logic clk,
  input logic rst_n,
  input logic link_valid [15],
  input logic delay_advance [10]
);

  localparam int STAGES = 10;
  localparam int SYMBOLS = 6;
  localparam int MAX_SYMBOLS = 16;
  localparam int WORKLOAD_SAMPLES = 56046;

  // A symbol at a stage ends after this many cycles without a valid sample there. Symbols of
  // the workload start 13,000 cycles apart and feed about 9,400 cycles each.
  localparam int SYMBOL_GAP = 1024;

  // link into each stage, index s-1 for stage s
  localparam int STAGE_LINK [STAGES] = '{0, 1, 3, 4, 6, 7, 9, 10, 12, 13};
  localparam int STAGE_DELAY [STAGES] = '{512, 256, 128, 64, 32, 16, 8, 4, 2, 1};

  // advances removed per symbol in the workload
  localparam int REMOVED [STAGES] = '{511, 767, 895, 1021, 1085, 1117, 1133, 1141, 0, 0};

  int samples [STAGES][MAX_SYMBOLS];
  int advances [STAGES][MAX_SYMBOLS];
  int symbols [STAGES];
  int idle [STAGES];
  int longest_idle [STAGES];
  int shortest_gap [STAGES];
  int stray_advances [STAGES];
  int unknown [STAGES];

  initial begin
    for (int stage = 0; stage < STAGES; stage++) begin
      symbols[stage] = 0;
      idle[stage] = 0;
      longest_idle[stage] = 0;
      shortest_gap[stage] = 0;
      stray_advances[stage] = 0;
      unknown[stage] = 0;
      for (int symbol = 0; symbol < MAX_SYMBOLS; symbol++) begin
        samples[stage][symbol] = 0;
        advances[stage][symbol] = 0;
      end
    end
  end

  // counts
  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        logic valid;
        logic advance;
        valid = link_valid[STAGE_LINK[stage]];
        advance = delay_advance[stage];

        if ($isunknown(valid) || $isunknown(advance))
          unknown[stage]++;

        if (valid === 1'b1) begin
          if (symbols[stage] == 0 || idle[stage] >= SYMBOL_GAP) begin
            if (symbols[stage] > 0 && (shortest_gap[stage] == 0 || idle[stage] < shortest_gap[stage]))
              shortest_gap[stage] = idle[stage];
            symbols[stage]++;
          end else if (idle[stage] > longest_idle[stage]) begin
            longest_idle[stage] = idle[stage];
          end
          if (symbols[stage] <= MAX_SYMBOLS)
            samples[stage][symbols[stage]-1]++;
          idle[stage] = 0;
        end else begin
          idle[stage]++;
        end

        if (advance === 1'b1) begin
          if (symbols[stage] == 0 || symbols[stage] > MAX_SYMBOLS)
            stray_advances[stage]++;
          else
            advances[stage][symbols[stage]-1]++;
        end
      end
    end
  end

  // verdict at the end of the run
  final begin
    int misses;
    misses = 0;
    for (int stage = 0; stage < STAGES; stage++) begin
      string removed_list;
      int sample_total;
      int advance_total;
      removed_list = "";
      sample_total = 0;
      advance_total = 0;
      for (int symbol = 0; symbol < symbols[stage] && symbol < MAX_SYMBOLS; symbol++) begin
        sample_total += samples[stage][symbol];
        advance_total += advances[stage][symbol];
        removed_list = {removed_list, $sformatf(" %0d", samples[stage][symbol] - advances[stage][symbol])};
      end
      $display("advance stage %0d delay %0d: %0d symbols, %0d samples, %0d advances, removed per symbol%s, table %0d, idle at most %0d cycles in a symbol and at least %0d between",
               stage + 1, STAGE_DELAY[stage], symbols[stage], sample_total, advance_total, removed_list, REMOVED[stage],
               longest_idle[stage], shortest_gap[stage]);

      if (symbols[stage] != SYMBOLS) begin
        $display("FAIL: stage %0d: %0d symbols, %0d expected", stage + 1, symbols[stage], SYMBOLS);
        misses++;
      end
      if (sample_total != WORKLOAD_SAMPLES) begin
        $display("FAIL: stage %0d: %0d valid samples, %0d expected", stage + 1, sample_total, WORKLOAD_SAMPLES);
        misses++;
      end
      if (stray_advances[stage] > 0) begin
        $display("FAIL: stage %0d: %0d advances outside every symbol", stage + 1, stray_advances[stage]);
        misses++;
      end
      if (unknown[stage] > 0) begin
        $display("FAIL: stage %0d: valid or advance unknown in %0d cycles out of reset", stage + 1, unknown[stage]);
        misses++;
      end
      for (int symbol = 0; symbol < symbols[stage] && symbol < MAX_SYMBOLS; symbol++) begin
        int removed;
        removed = samples[stage][symbol] - advances[stage][symbol];
        if (removed != REMOVED[stage]) begin
          $display("FAIL: stage %0d symbol %0d: %0d advances for %0d valid samples, %0d removed, %0d expected",
                   stage + 1, symbol, advances[stage][symbol], samples[stage][symbol], removed, REMOVED[stage]);
          misses++;
        end
      end
    end

    if (misses == 0)
      $display("PASS: delay-line advances of stages 1 to 10 in %0d symbols as the frame window gives", SYMBOLS);
    else
      $display("advance check: %0d misses", misses);
  end

endmodule

bind fft_pipe advance_monitor u_advance_monitor (
  .clk           (clk),
  .rst_n         (rst_n),
  .link_valid    (link_valid),
  .delay_advance (delay_advance)
);
