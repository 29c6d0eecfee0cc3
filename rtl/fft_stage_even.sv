module fft_stage_even
  import dssm_pkg::*;
#(
  parameter int DELAY = 256
) (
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
  output logic [31:0]       out_data,
  output logic              delay_advance,
  output logic [31:0]       delay_push,
  input  logic [31:0]       delay_head
);

  localparam int COUNT_BITS = $clog2(2 * DELAY);

  logic                  load_clock;
  logic                  load_enable;
  logic                  valid_q;
  logic [COUNT_BITS-1:0] count_q;
  logic                  pending_q;
  logic [DESC_W-1:0]     desc_q;
  logic [3:0]            half_q;
  logic                  first_q;
  logic [31:0]           sample_q;

  logic [COUNT_BITS-1:0] position;
  logic                  emit_first;

  // input register
  assign load_enable = in_valid | ~rst_n;

  clock_gate u_load_clock_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (test_enable),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
    end
  end

  // position control
  assign position = in_first ? '0 : count_q;
  assign emit_first = pending_q && position == COUNT_BITS'(DELAY);

  always_ff @(posedge load_clock) begin
    if (!rst_n) begin
      count_q <= '0;
      pending_q <= 1'b0;
      desc_q <= '0;
      half_q <= '0;
      first_q <= 1'b0;
    end else begin
      count_q <= position + 1'b1;
      if (in_first) begin
        pending_q <= 1'b1;
        desc_q <= in_desc;
      end else if (emit_first) begin
        pending_q <= 1'b0;
      end
      half_q <= {4{position[COUNT_BITS-1]}};
      first_q <= emit_first;
    end
  end

  always_ff @(posedge load_clock) begin
    sample_q <= in_data;
  end

  // butterfly with saturation
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;
  logic [15:0]        saturated_sum_re;
  logic [15:0]        saturated_sum_im;
  logic [15:0]        saturated_difference_re;
  logic [15:0]        saturated_difference_im;

  assign a_re = delay_head[31:16];
  assign a_im = delay_head[15:0];
  assign b_re = sample_q[31:16];
  assign b_im = sample_q[15:0];

  assign sum_re = 17'(a_re) + 17'(b_re);
  assign sum_im = 17'(a_im) + 17'(b_im);
  assign difference_re = 17'(a_re) - 17'(b_re);
  assign difference_im = 17'(a_im) - 17'(b_im);

  assign saturated_sum_re = (sum_re[16] == sum_re[15]) ? sum_re[15:0] : {sum_re[16], {15{~sum_re[16]}}};
  assign saturated_sum_im = (sum_im[16] == sum_im[15]) ? sum_im[15:0] : {sum_im[16], {15{~sum_im[16]}}};
  assign saturated_difference_re = (difference_re[16] == difference_re[15]) ? difference_re[15:0] : {difference_re[16], {15{~difference_re[16]}}};
  assign saturated_difference_im = (difference_im[16] == difference_im[15]) ? difference_im[15:0] : {difference_im[16], {15{~difference_im[16]}}};

  // output and push select
  always_comb begin
    if (half_q[0]) begin
      delay_push[31:16] = saturated_difference_re;
    end else begin
      delay_push[31:16] = b_re;
    end
    if (half_q[1]) begin
      delay_push[15:0] = saturated_difference_im;
    end else begin
      delay_push[15:0] = b_im;
    end
  end

  always_comb begin
    if (half_q[2]) begin
      out_data[31:16] = saturated_sum_re;
    end else begin
      out_data[31:16] = a_re;
    end
    if (half_q[3]) begin
      out_data[15:0] = saturated_sum_im;
    end else begin
      out_data[15:0] = a_im;
    end
  end

  assign delay_advance = valid_q;
  assign out_valid = valid_q;
  assign out_first = first_q;
  assign out_desc = desc_q;

endmodule
