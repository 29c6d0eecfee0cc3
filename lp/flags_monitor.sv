module flags_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       lookup,
  input logic       write_valid,
  input logic       write_output,
  input logic       write_last,
  input logic [2:0] write_antenna
);

  // A lookup's flags go out with the grid word one cycle after the four cycles of the owner
  // flags, so a lookup in cycle t belongs to the grid write in cycle t + 5.
  localparam int LOOKUP_TO_WRITE = dssm_pkg::OWNER_FLAGS_CYCLES + 1;
  localparam int WORDS = 1024;

  logic [LOOKUP_TO_WRITE-1:0] pending;
  int settled;
  int words;
  int lookups;
  int symbols;
  int cut_symbols;
  int grid_words;
  int matched;
  int stray;
  int missing;
  int unknown;
  int short_symbols;

  initial begin
    pending = '0;
    settled = 0;
    words = 0;
    lookups = 0;
    symbols = 0;
    cut_symbols = 0;
    grid_words = 0;
    matched = 0;
    stray = 0;
    missing = 0;
    unknown = 0;
    short_symbols = 0;
  end

  always @(posedge clk) begin
    logic grid_write;
    logic looked_up;

    // lookups and writes in flight across a core reset are not judged
    if (rst_n !== 1'b1) begin
      pending = '0;
      settled = 0;
      if (words > 0)
        cut_symbols++;
      words = 0;
      lookups = 0;
    end else begin
      if ($isunknown(lookup) || $isunknown(write_valid) || (write_valid === 1'b1 && $isunknown(write_output)))
        unknown++;

      grid_write = (write_valid === 1'b1) && (write_output === 1'b0);
      looked_up = pending[LOOKUP_TO_WRITE-1];

      if (settled >= LOOKUP_TO_WRITE) begin
        if (grid_write && looked_up)
          matched++;
        else if (looked_up)
          stray++;
        else if (grid_write)
          missing++;
        if (looked_up)
          lookups++;
      end

      if (grid_write) begin
        grid_words++;
        words++;
        if (write_last === 1'b1) begin
          symbols++;
          if (words != WORDS || lookups != WORDS) begin
            short_symbols++;
            $display("FAIL: owner flags: forward antenna-symbol of antenna %0d with %0d grid words and %0d lookups, %0d each expected",
                     write_antenna, words, lookups, WORDS);
          end
          words = 0;
          lookups = 0;
        end
      end

      pending = {pending[LOOKUP_TO_WRITE-2:0], lookup === 1'b1};
      settled++;
    end
  end

  final begin
    $display("owner flags: %0d forward antenna-symbols judged, %0d cut by a reset, %0d grid words, %0d lookups with their grid word, %0d without, %0d grid words without a lookup, %0d cycles unknown",
             symbols, cut_symbols, grid_words, matched, stray, missing, unknown);
    if (stray == 0 && missing == 0 && unknown == 0 && short_symbols == 0 && symbols > 0)
      $display("PASS: owner flags looked up once for each grid word and at no other time");
    else
      $display("FAIL: owner flags: %0d lookups without a grid word, %0d grid words without a lookup, %0d antenna-symbols off the count, %0d cycles unknown",
               stray, missing, short_symbols, unknown);
  end

endmodule

bind dssm flags_monitor u_flags_monitor (
  .clk           (core_clk),
  .rst_n         (core_reset_n),
  .lookup        (flags_valid),
  .write_valid   (write_valid),
  .write_output  (write_output),
  .write_last    (write_last),
  .write_antenna (write_antenna)
);
