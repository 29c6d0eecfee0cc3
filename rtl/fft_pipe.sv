module fft_pipe
  import dssm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic [DESC_W-1:0] in_desc,
  input  logic [31:0]       in_data,
  output logic              out_valid,
  output logic              out_first,
  output logic [DESC_W-1:0] out_desc,
  output logic [31:0]       out_data
);

  // output position p of a frame leaves PIPE_CYCLES cycles after the input of position
  // p + 1023 is taken (one register per stage, four per twiddle multiplier, one at the output)
  localparam int PIPE_CYCLES = 27;

  // links: index 0 is the input, link k leaves unit k
  logic              link_valid [15];
  logic              link_first [15];
  logic [DESC_W-1:0] link_desc [15];
  logic [31:0]       link_data [15];

  assign link_valid[0] = in_valid;
  assign link_first[0] = in_first;
  assign link_desc[0] = in_desc;
  assign link_data[0] = in_data;

  // delay line ports, index s-1 for stage s
  logic        delay_advance [10];
  logic [31:0] delay_push [10];
  logic [31:0] delay_head [10];

  // stage 1, delay 512
  fft_stage_odd #(
    .DELAY (512)
  ) u_stage1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[0]),
    .in_first      (link_first[0]),
    .in_desc       (link_desc[0]),
    .in_data       (link_data[0]),
    .out_valid     (link_valid[1]),
    .out_first     (link_first[1]),
    .out_desc      (link_desc[1]),
    .out_data      (link_data[1]),
    .delay_advance (delay_advance[0]),
    .delay_push    (delay_push[0]),
    .delay_head    (delay_head[0])
  );

  fft_delay_line_512 u_dl512 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .advance     (delay_advance[0]),
    .push_data   (delay_push[0]),
    .head_data   (delay_head[0])
  );

  // stage 2, delay 256
  fft_stage_even #(
    .DELAY (256)
  ) u_stage2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[1]),
    .in_first      (link_first[1]),
    .in_desc       (link_desc[1]),
    .in_data       (link_data[1]),
    .out_valid     (link_valid[2]),
    .out_first     (link_first[2]),
    .out_desc      (link_desc[2]),
    .out_data      (link_data[2]),
    .delay_advance (delay_advance[1]),
    .delay_push    (delay_push[1]),
    .delay_head    (delay_head[1])
  );

  fft_delay_line_256 u_dl256 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .advance     (delay_advance[1]),
    .push_data   (delay_push[1]),
    .head_data   (delay_head[1])
  );

  // twiddle multiplier after pair 0
  fft_twiddle_multiplier #(
    .PAIR (0)
  ) u_twiddle1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (link_valid[2]),
    .in_first    (link_first[2]),
    .in_desc     (link_desc[2]),
    .in_data     (link_data[2]),
    .out_valid   (link_valid[3]),
    .out_first   (link_first[3]),
    .out_desc    (link_desc[3]),
    .out_data    (link_data[3])
  );

  // stage 3, delay 128
  fft_stage_odd #(
    .DELAY (128)
  ) u_stage3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[3]),
    .in_first      (link_first[3]),
    .in_desc       (link_desc[3]),
    .in_data       (link_data[3]),
    .out_valid     (link_valid[4]),
    .out_first     (link_first[4]),
    .out_desc      (link_desc[4]),
    .out_data      (link_data[4]),
    .delay_advance (delay_advance[2]),
    .delay_push    (delay_push[2]),
    .delay_head    (delay_head[2])
  );

  fft_delay_line_128 u_dl128 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .advance     (delay_advance[2]),
    .push_data   (delay_push[2]),
    .head_data   (delay_head[2])
  );

  // stage 4, delay 64
  fft_stage_even #(
    .DELAY (64)
  ) u_stage4 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[4]),
    .in_first      (link_first[4]),
    .in_desc       (link_desc[4]),
    .in_data       (link_data[4]),
    .out_valid     (link_valid[5]),
    .out_first     (link_first[5]),
    .out_desc      (link_desc[5]),
    .out_data      (link_data[5]),
    .delay_advance (delay_advance[3]),
    .delay_push    (delay_push[3]),
    .delay_head    (delay_head[3])
  );

  fft_delay_line_64 u_dl64 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .advance     (delay_advance[3]),
    .push_data   (delay_push[3]),
    .head_data   (delay_head[3])
  );

  // twiddle multiplier after pair 1
  fft_twiddle_multiplier #(
    .PAIR (1)
  ) u_twiddle2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (link_valid[5]),
    .in_first    (link_first[5]),
    .in_desc     (link_desc[5]),
    .in_data     (link_data[5]),
    .out_valid   (link_valid[6]),
    .out_first   (link_first[6]),
    .out_desc    (link_desc[6]),
    .out_data    (link_data[6])
  );

  // stage 5, delay 32
  fft_stage_odd #(
    .DELAY (32)
  ) u_stage5 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[6]),
    .in_first      (link_first[6]),
    .in_desc       (link_desc[6]),
    .in_data       (link_data[6]),
    .out_valid     (link_valid[7]),
    .out_first     (link_first[7]),
    .out_desc      (link_desc[7]),
    .out_data      (link_data[7]),
    .delay_advance (delay_advance[4]),
    .delay_push    (delay_push[4]),
    .delay_head    (delay_head[4])
  );

  fft_delay_line_flops #(
    .LENGTH (32)
  ) u_dl32 (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (delay_advance[4]),
    .push_data   (delay_push[4]),
    .head_data   (delay_head[4])
  );

  // stage 6, delay 16
  fft_stage_even #(
    .DELAY (16)
  ) u_stage6 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[7]),
    .in_first      (link_first[7]),
    .in_desc       (link_desc[7]),
    .in_data       (link_data[7]),
    .out_valid     (link_valid[8]),
    .out_first     (link_first[8]),
    .out_desc      (link_desc[8]),
    .out_data      (link_data[8]),
    .delay_advance (delay_advance[5]),
    .delay_push    (delay_push[5]),
    .delay_head    (delay_head[5])
  );

  fft_delay_line_flops #(
    .LENGTH (16)
  ) u_dl16 (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (delay_advance[5]),
    .push_data   (delay_push[5]),
    .head_data   (delay_head[5])
  );

  // twiddle multiplier after pair 2
  fft_twiddle_multiplier #(
    .PAIR (2)
  ) u_twiddle3 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (link_valid[8]),
    .in_first    (link_first[8]),
    .in_desc     (link_desc[8]),
    .in_data     (link_data[8]),
    .out_valid   (link_valid[9]),
    .out_first   (link_first[9]),
    .out_desc    (link_desc[9]),
    .out_data    (link_data[9])
  );

  // stage 7, delay 8
  fft_stage_odd #(
    .DELAY (8)
  ) u_stage7 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[9]),
    .in_first      (link_first[9]),
    .in_desc       (link_desc[9]),
    .in_data       (link_data[9]),
    .out_valid     (link_valid[10]),
    .out_first     (link_first[10]),
    .out_desc      (link_desc[10]),
    .out_data      (link_data[10]),
    .delay_advance (delay_advance[6]),
    .delay_push    (delay_push[6]),
    .delay_head    (delay_head[6])
  );

  fft_delay_line_flops #(
    .LENGTH (8)
  ) u_dl8 (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (delay_advance[6]),
    .push_data   (delay_push[6]),
    .head_data   (delay_head[6])
  );

  // stage 8, delay 4
  fft_stage_even #(
    .DELAY (4)
  ) u_stage8 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[10]),
    .in_first      (link_first[10]),
    .in_desc       (link_desc[10]),
    .in_data       (link_data[10]),
    .out_valid     (link_valid[11]),
    .out_first     (link_first[11]),
    .out_desc      (link_desc[11]),
    .out_data      (link_data[11]),
    .delay_advance (delay_advance[7]),
    .delay_push    (delay_push[7]),
    .delay_head    (delay_head[7])
  );

  fft_delay_line_flops #(
    .LENGTH (4)
  ) u_dl4 (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (delay_advance[7]),
    .push_data   (delay_push[7]),
    .head_data   (delay_head[7])
  );

  // twiddle multiplier after pair 3
  fft_twiddle_multiplier #(
    .PAIR (3)
  ) u_twiddle4 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .in_valid    (link_valid[11]),
    .in_first    (link_first[11]),
    .in_desc     (link_desc[11]),
    .in_data     (link_data[11]),
    .out_valid   (link_valid[12]),
    .out_first   (link_first[12]),
    .out_desc    (link_desc[12]),
    .out_data    (link_data[12])
  );

  // stage 9, delay 2
  fft_stage_odd #(
    .DELAY (2)
  ) u_stage9 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[12]),
    .in_first      (link_first[12]),
    .in_desc       (link_desc[12]),
    .in_data       (link_data[12]),
    .out_valid     (link_valid[13]),
    .out_first     (link_first[13]),
    .out_desc      (link_desc[13]),
    .out_data      (link_data[13]),
    .delay_advance (delay_advance[8]),
    .delay_push    (delay_push[8]),
    .delay_head    (delay_head[8])
  );

  fft_delay_line_flops #(
    .LENGTH (2)
  ) u_dl2 (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (delay_advance[8]),
    .push_data   (delay_push[8]),
    .head_data   (delay_head[8])
  );

  // stage 10, delay 1
  fft_stage_even #(
    .DELAY (1)
  ) u_stage10 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .in_valid      (link_valid[13]),
    .in_first      (link_first[13]),
    .in_desc       (link_desc[13]),
    .in_data       (link_data[13]),
    .out_valid     (link_valid[14]),
    .out_first     (link_first[14]),
    .out_desc      (link_desc[14]),
    .out_data      (link_data[14]),
    .delay_advance (delay_advance[9]),
    .delay_push    (delay_push[9]),
    .delay_head    (delay_head[9])
  );

  fft_delay_line_flops #(
    .LENGTH (1)
  ) u_dl1 (
    .clk         (clk),
    .test_enable (test_enable),
    .advance     (delay_advance[9]),
    .push_data   (delay_push[9]),
    .head_data   (delay_head[9])
  );

  // output register
  logic output_clock;
  logic output_enable;

  assign output_enable = link_valid[14] | ~rst_n;

  clock_gate u_output_clock_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= link_valid[14];
      out_first <= link_valid[14] & link_first[14];
    end
  end

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      out_desc <= '0;
    end else if (link_valid[14] && link_first[14]) begin
      out_desc <= link_desc[14];
    end
  end

  always_ff @(posedge output_clock) begin
    out_data <= link_data[14];
  end

endmodule
