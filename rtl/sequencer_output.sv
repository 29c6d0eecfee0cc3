module sequencer_output #(
  parameter int ANTENNAS = 4,
  parameter int FLAGS_CYCLES = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        fft_valid,
  input  logic        fft_first,
  input  logic [7:0]  fft_desc,
  input  logic [31:0] fft_data,

  output logic        flags_valid,
  output logic [9:0]  flags_offset,
  output logic        flags_slot,
  input  logic [6:0]  flags,

  output logic        write_valid,
  output logic        write_output,
  output logic        write_last,
  output logic [2:0]  write_antenna,
  output logic        write_slot,
  output logic [2:0]  write_memory,
  output logic [10:0] write_address,
  output logic [38:0] write_word
);

  import dssm_pkg::*;

  logic        accept;
  logic        more;
  logic [9:0]  next_position;
  logic        stage_valid;
  logic [9:0]  stage_position;
  logic [7:0]  stage_desc;
  logic [31:0] stage_data;
  logic        stage_clk;
  logic        stage_enable;
  logic        desc_clk;
  logic        desc_enable;

  logic [9:0]  bin;
  logic        inverse;
  logic [15:0] real_part;
  logic [15:0] imaginary_part;
  logic [15:0] real_negated;
  logic [15:0] imaginary_negated;
  logic [2:0]  antenna;
  logic [3:0]  place;
  logic [31:0] routed_data;
  logic [9:0]  routed_offset;

  logic [FLAGS_CYCLES-1:0] delay_valid;
  logic        delay_inverse [FLAGS_CYCLES];
  logic        delay_last [FLAGS_CYCLES];
  logic [2:0]  delay_antenna [FLAGS_CYCLES];
  logic        delay_slot [FLAGS_CYCLES];
  logic [2:0]  delay_memory [FLAGS_CYCLES];
  logic [10:0] delay_address [FLAGS_CYCLES];
  logic [31:0] delay_data [FLAGS_CYCLES];
  logic        delay_clk;
  logic        delay_enable;
  logic        final_valid;
  logic        write_clk;
  logic        write_enable;
  logic [31:0] write_data;
  logic [6:0]  write_flags;

  // output position
  assign accept = fft_valid & (fft_first | more);
  assign next_position = fft_first ? 10'd0 : stage_position + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      if (accept) begin
        more <= next_position != 10'd1023;
      end
      stage_valid <= accept;
    end
  end

  assign stage_enable = accept | ~rst_n;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      stage_position <= 10'd1023;
    end else begin
      stage_position <= next_position;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_data <= fft_data;
  end

  assign desc_enable = fft_valid & fft_first;

  clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (desc_enable),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    stage_desc <= fft_desc;
  end

  // bit-reversed position to bin
  always_comb begin
    for (int i = 0; i < 10; i++) begin
      bin[i] = stage_position[9-i];
    end
  end

  assign inverse = stage_desc[DESC_INVERSE];
  assign antenna = stage_desc[DESC_ANTENNA_LSB +: 3];

  // owner flags for grid words
  assign flags_valid = stage_valid & ~inverse;
  assign flags_offset = bin ^ 10'd512;
  assign flags_slot = stage_desc[DESC_SLOT];

  // odd time samples negated
  assign real_part = stage_data[31:16];
  assign imaginary_part = stage_data[15:0];
  assign real_negated = (real_part == 16'h8000) ? 16'h7fff : 16'd0 - real_part;
  assign imaginary_negated = (imaginary_part == 16'h8000) ? 16'h7fff : 16'd0 - imaginary_part;

  // outputs go to a grid half already read, grids to their own half
  assign place = inverse ? output_place(ANTENNAS, antenna) : grid_place(ANTENNAS, antenna);

  always_comb begin
    if (inverse) begin
      routed_offset = bin;
      if (stage_position[9]) begin
        routed_data = {real_negated, imaginary_negated};
      end else begin
        routed_data = stage_data;
      end
    end else begin
      routed_offset = bin ^ 10'd512;
      routed_data = stage_data;
    end
  end

  // data waits beside the flags pipeline
  assign delay_enable = stage_valid | (|delay_valid);

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (delay_enable),
    .test_enable (test_enable),
    .gated_clk   (delay_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid[0] <= stage_valid;
      for (int i = 1; i < FLAGS_CYCLES; i++) begin
        delay_valid[i] <= delay_valid[i-1];
      end
    end
  end

  always_ff @(posedge delay_clk) begin
    delay_inverse[0] <= inverse;
    delay_last[0] <= stage_position == 10'd1023;
    delay_antenna[0] <= antenna;
    delay_slot[0] <= stage_desc[DESC_SLOT];
    delay_memory[0] <= place[3:1];
    delay_address[0] <= {place[0], routed_offset};
    delay_data[0] <= routed_data;
    for (int i = 1; i < FLAGS_CYCLES; i++) begin
      delay_inverse[i] <= delay_inverse[i-1];
      delay_last[i] <= delay_last[i-1];
      delay_antenna[i] <= delay_antenna[i-1];
      delay_slot[i] <= delay_slot[i-1];
      delay_memory[i] <= delay_memory[i-1];
      delay_address[i] <= delay_address[i-1];
      delay_data[i] <= delay_data[i-1];
    end
  end

  assign final_valid = delay_valid[FLAGS_CYCLES-1];

  // write request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= final_valid;
    end
  end

  assign write_enable = final_valid;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_output <= delay_inverse[FLAGS_CYCLES-1];
    write_last <= delay_last[FLAGS_CYCLES-1];
    write_antenna <= delay_antenna[FLAGS_CYCLES-1];
    write_slot <= delay_slot[FLAGS_CYCLES-1];
    write_memory <= delay_memory[FLAGS_CYCLES-1];
    write_address <= delay_address[FLAGS_CYCLES-1];
    write_data <= delay_data[FLAGS_CYCLES-1];
    write_flags <= flags;
  end

  assign write_word = {write_flags, write_data};

endmodule
