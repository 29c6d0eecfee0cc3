module fft_stage_odd
  import dssm_pkg::*;
#(
  parameter int DELAY = 512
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
  logic [COUNT_BITS-1:0] out_count_q;
  logic                  pending_q;
  logic                  out_inverse_q;
  logic [DESC_W-1:0]     desc_q;
  logic [5:0]            half_q;
  logic [1:0]            rotate_forward_q;
  logic [1:0]            rotate_inverse_q;
  logic                  first_q;
  logic [31:0]           sample_q;

  logic [COUNT_BITS-1:0] position;
  logic [COUNT_BITS-1:0] out_position;
  logic                  emit_first;
  logic                  rotate;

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
  assign out_position = emit_first ? '0 : out_count_q;
  assign rotate = out_position[COUNT_BITS-1] & out_position[COUNT_BITS-2];

  always_ff @(posedge load_clock) begin
    if (!rst_n) begin
      count_q <= '0;
      out_count_q <= '0;
      pending_q <= 1'b0;
      out_inverse_q <= 1'b0;
      desc_q <= '0;
      half_q <= '0;
      rotate_forward_q <= '0;
      rotate_inverse_q <= '0;
      first_q <= 1'b0;
    end else begin
      count_q <= position + 1'b1;
      out_count_q <= out_position + 1'b1;
      if (in_first) begin
        pending_q <= 1'b1;
        desc_q <= in_desc;
      end else if (emit_first) begin
        pending_q <= 1'b0;
      end
      if (emit_first) begin
        out_inverse_q <= desc_q[DESC_INVERSE];
      end
      half_q <= {6{position[COUNT_BITS-1]}};
      rotate_forward_q <= {2{rotate & ~out_inverse_q}};
      rotate_inverse_q <= {2{rotate & out_inverse_q}};
      first_q <= emit_first;
    end
  end

  always_ff @(posedge load_clock) begin
    sample_q <= in_data;
  end

  // butterfly with halving
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic [15:0]        half_sum_re;
  logic [15:0]        half_sum_im;
  logic [15:0]        half_difference_re;
  logic [15:0]        half_difference_im;

  assign a_re = delay_head[31:16];
  assign a_im = delay_head[15:0];
  assign b_re = sample_q[31:16];
  assign b_im = sample_q[15:0];

  assign sum_re = 17'(a_re) + 17'(b_re) + 17'sd1;
  assign sum_im = 17'(a_im) + 17'(b_im) + 17'sd1;
  assign difference_re = 18'(a_re) - 18'(b_re) + 18'sd1;
  assign difference_im = 18'(a_im) - 18'(b_im) + 18'sd1;

  // the sum cannot overflow, the difference reaches +32768 only
  assign half_sum_re = sum_re[16:1];
  assign half_sum_im = sum_im[16:1];
  assign half_difference_re = (difference_re[16] & ~difference_re[17]) ? 16'h7fff : difference_re[16:1];
  assign half_difference_im = (difference_im[16] & ~difference_im[17]) ? 16'h7fff : difference_im[16:1];

  // the -j or +j of the next stage is applied here to the delayed outputs, by output
  // position and output frame, to keep it out of the feedback loops of the even stages
  logic [15:0] negated_head_re;
  logic [15:0] negated_head_im;

  assign negated_head_re = (a_re == -16'sd32768) ? 16'h7fff : 16'(-a_re);
  assign negated_head_im = (a_im == -16'sd32768) ? 16'h7fff : 16'(-a_im);

  // output and push select
  always_comb begin
    if (half_q[0]) begin
      delay_push[31:16] = half_difference_re;
    end else begin
      delay_push[31:16] = b_re;
    end
    if (half_q[1]) begin
      delay_push[15:0] = half_difference_im;
    end else begin
      delay_push[15:0] = b_im;
    end
  end

  logic [31:0] half_sum;
  logic [31:0] rotated_head;

  assign half_sum = {half_sum_re, half_sum_im};

  always_comb begin
    if (rotate_forward_q[0]) begin
      rotated_head[31:16] = a_im;
    end else if (rotate_inverse_q[0]) begin
      rotated_head[31:16] = negated_head_im;
    end else begin
      rotated_head[31:16] = a_re;
    end
    if (rotate_forward_q[1]) begin
      rotated_head[15:0] = negated_head_re;
    end else if (rotate_inverse_q[1]) begin
      rotated_head[15:0] = a_re;
    end else begin
      rotated_head[15:0] = a_im;
    end
  end

  // half_q keeps one copy per output byte, because a copy per 16 bits reached 37 loads
  always_comb begin
    for (int part = 0; part < 4; part++) begin
      if (half_q[2+part]) begin
        out_data[8*part+:8] = half_sum[8*part+:8];
      end else begin
        out_data[8*part+:8] = rotated_head[8*part+:8];
      end
    end
  end

  assign delay_advance = valid_q;
  assign out_valid = valid_q;
  assign out_first = first_q;
  assign out_desc = desc_q;

endmodule
