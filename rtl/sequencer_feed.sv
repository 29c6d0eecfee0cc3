module sequencer_feed #(
  parameter int ANTENNAS = 4,
  parameter int MERGE_CYCLES = 3,
  parameter int GAP_SAMPLES = 0
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic                start,
  input  logic                start_inverse,
  input  logic [2:0]          start_antenna,
  input  logic                start_slot,
  output logic                engine_idle,
  input  logic                zero_mode,
  output logic                inverse_pop,
  output logic                inverse_done,
  output logic                nr_wait,

  output logic                read_valid,
  output logic [2:0]          read_memory,
  output logic [10:0]         read_address,
  output logic [6:0]          read_tag,
  input  logic                read_grant,
  input  logic                hold,
  input  logic                data_valid,
  input  logic [38:0]         data,
  input  logic [6:0]          data_tag,

  input  logic                re_valid,
  input  logic [31:0]         re,
  output logic                re_ready,
  input  logic                map_valid,
  input  logic [49:0]         map,
  input  logic [15:0]         threshold0,
  input  logic [15:0]         threshold1,

  output logic                merge_valid,
  output logic [38:0]         merge_word,
  output logic [31:0]         merge_re,
  output logic [49:0]         merge_map,
  output logic [15:0]         merge_threshold,
  output logic [2:0]          merge_antenna,
  input  logic [31:0]         merge_value,
  input  logic                merge_collision,
  input  logic [2:0]          merge_collision_antenna,

  output logic                fft_valid,
  output logic                fft_first,
  output logic [7:0]          fft_desc,
  output logic [31:0]         fft_data,

  output logic [ANTENNAS-1:0] inc_collision
);

  import dssm_pkg::*;

  localparam int DEPTH = 8;

  // tag bits
  localparam int TAG_FIRST = 0;
  localparam int TAG_LAST = 1;
  localparam int TAG_INVERSE = 2;
  localparam int TAG_ANTENNA = 3;
  localparam int TAG_SLOT = 6;

  logic              issue_active;
  logic              issue_inverse;
  logic              issue_slot;
  logic [2:0]        issue_antenna;
  logic [9:0]        issue_position;
  logic              issue_clk;
  logic              issue_enable;

  logic              candidate_valid;
  logic              candidate_inverse;
  logic              candidate_slot;
  logic [2:0]        candidate_antenna;
  logic [3:0]        candidate_place;
  logic [9:0]        candidate_position;
  logic              candidate_end;
  logic              request_free;
  logic              credit_ok;
  logic              load;
  logic [3:0]        credit;
  logic              request_clk;
  logic              request_enable;

  logic [38:0]       fifo_data [DEPTH];
  logic [6:0]        fifo_tag [DEPTH];
  logic [2:0]        write_pointer;
  logic [2:0]        read_pointer;
  logic [3:0]        fill;
  logic              empty;
  logic [38:0]       head_data;
  logic [6:0]        head_tag;
  logic              head_inverse;
  logic              pop;
  logic              flush;
  logic              flush_idle;
  logic [9:0]        flush_needed;
  logic              gap_active;
  logic              gap_load;

  logic [MERGE_CYCLES-1:0] tag_valid;
  logic [5:0]        tag_delay [MERGE_CYCLES];
  logic              tag_clk;
  logic              tag_enable;
  logic [5:0]        merge_tag;
  logic [5:0]        out_tag;

  // read issue
  assign candidate_valid = start | issue_active;
  assign candidate_inverse = start ? start_inverse : issue_inverse;
  assign candidate_slot = start ? start_slot : issue_slot;
  assign candidate_antenna = start ? start_antenna : issue_antenna;
  assign candidate_position = start ? 10'd0 : issue_position;
  assign candidate_end = (candidate_position == 10'd1023) & (candidate_inverse | (candidate_antenna == 3'(ANTENNAS - 1)));
  assign request_free = ~read_valid | read_grant;
  assign credit_ok = credit < 4'(DEPTH);
  assign load = candidate_valid & request_free & credit_ok & ~hold;

  assign issue_enable = start | load | ~rst_n;

  clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_enable),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
    end else if (load) begin
      issue_active <= ~candidate_end;
    end else begin
      issue_active <= 1'b1;
    end
  end

  always_ff @(posedge issue_clk) begin
    issue_inverse <= candidate_inverse;
    issue_slot <= candidate_slot;
    if (load) begin
      issue_position <= candidate_position + 10'd1;
      if (candidate_position == 10'd1023) begin
        issue_antenna <= candidate_antenna + 3'd1;
      end else begin
        issue_antenna <= candidate_antenna;
      end
    end else begin
      issue_position <= candidate_position;
      issue_antenna <= candidate_antenna;
    end
  end

  assign engine_idle = ~issue_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (request_free) begin
      read_valid <= load;
    end
  end

  // forward frames read the antenna's samples, inverse frames its grid
  assign candidate_place = candidate_inverse ? grid_place(ANTENNAS, candidate_antenna) : sample_place(candidate_antenna);
  assign request_enable = load;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_enable),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_memory <= candidate_place[3:1];
    read_address <= {candidate_place[0], candidate_position};
    read_tag[TAG_FIRST] <= candidate_position == 10'd0;
    read_tag[TAG_LAST] <= candidate_position == 10'd1023;
    read_tag[TAG_INVERSE] <= candidate_inverse;
    read_tag[TAG_ANTENNA +: 3] <= candidate_antenna;
    read_tag[TAG_SLOT] <= candidate_slot;
  end

  // reads in flight and queued
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit + {3'd0, load} - {3'd0, pop};
    end
  end

  // return queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [38:0] entry_data;
    logic [6:0]  entry_tag;

    assign entry_enable = data_valid & (write_pointer == 3'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= data;
      entry_tag <= data_tag;
    end

    assign fifo_data[i] = entry_data;
    assign fifo_tag[i] = entry_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (data_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, data_valid} - {3'd0, pop};
    end
  end

  assign empty = fill == 4'd0;
  assign head_data = fifo_data[read_pointer];
  assign head_tag = fifo_tag[read_pointer];
  assign head_inverse = head_tag[TAG_INVERSE];

  // merge input
  assign pop = ~empty & ~gap_active & (~head_inverse | zero_mode | re_valid);
  assign re_ready = pop & head_inverse;
  assign inverse_pop = pop & head_inverse;
  assign inverse_done = pop & head_inverse & head_tag[TAG_LAST];
  assign nr_wait = ~empty & ~gap_active & head_inverse & ~zero_mode & ~re_valid;

  // zeros push out the last frame when nothing else is queued, and fill the gap
  assign flush_idle = engine_idle & ~start & ~read_valid & (credit == 4'd0);
  assign flush = (flush_needed != 10'd0) & (flush_idle | gap_active) & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_needed <= '0;
    end else if (pop & head_tag[TAG_LAST]) begin
      flush_needed <= 10'd1023;
    end else if ((pop | flush) & (flush_needed != 10'd0)) begin
      flush_needed <= flush_needed - 10'd1;
    end
  end

  // Output 2 shares P with output 0 at three and four antennas, so GAP_SAMPLES flush
  // samples can be set to follow I1's last sample, with I2's samples held behind them.
  assign gap_load = pop & head_inverse & head_tag[TAG_LAST] & (head_tag[TAG_ANTENNA +: 3] == 3'd1);

  if (GAP_SAMPLES > 0) begin : g_gap
    localparam int GAP_W = $clog2(GAP_SAMPLES + 1);

    logic [GAP_W-1:0] gap;
    logic             gap_clk;

    clock_gate u_gap_gate (
      .clk         (clk),
      .enable      (gap_load | gap_active | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (gap_clk)
    );

    always_ff @(posedge gap_clk) begin
      if (!rst_n) begin
        gap <= '0;
      end else if (gap_load) begin
        gap <= GAP_W'(GAP_SAMPLES);
      end else if (flush & gap_active) begin
        gap <= gap - 1'b1;
      end
    end

    assign gap_active = gap != '0;
  end else begin : g_no_gap
    assign gap_active = 1'b0;
  end

  assign merge_valid = pop | flush;
  assign merge_word = pop ? head_data : '0;
  assign merge_re = (pop & head_inverse & ~zero_mode) ? re : '0;
  assign merge_map = (pop & head_inverse & map_valid) ? map : '0;
  assign merge_threshold = head_tag[TAG_SLOT] ? threshold1 : threshold0;
  assign merge_antenna = head_tag[TAG_ANTENNA +: 3];
  assign merge_tag = pop ? {head_tag[TAG_SLOT], head_tag[TAG_ANTENNA +: 3], head_inverse, head_tag[TAG_FIRST]} : 6'd0;

  // tags beside the merge pipeline
  assign tag_enable = merge_valid | (|tag_valid[MERGE_CYCLES-1:0]);

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid[0] <= merge_valid;
      for (int i = 1; i < MERGE_CYCLES; i++) begin
        tag_valid[i] <= tag_valid[i-1];
      end
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_delay[0] <= merge_tag;
    for (int i = 1; i < MERGE_CYCLES; i++) begin
      tag_delay[i] <= tag_delay[i-1];
    end
  end

  // transform input
  assign out_tag = tag_delay[MERGE_CYCLES-1];
  assign fft_valid = tag_valid[MERGE_CYCLES-1];
  assign fft_first = out_tag[0];
  assign fft_desc[DESC_INVERSE] = out_tag[1];
  assign fft_desc[DESC_ANTENNA_LSB +: 3] = out_tag[4:2];
  assign fft_desc[DESC_SLOT] = out_tag[5];
  assign fft_desc[7:5] = 3'd0;
  assign fft_data = merge_value;

  // collisions of inverse words only
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_collision <= '0;
    end else begin
      for (int a = 0; a < ANTENNAS; a++) begin
        inc_collision[a] <= fft_valid & out_tag[1] & merge_collision & (merge_collision_antenna == 3'(a));
      end
    end
  end

endmodule
