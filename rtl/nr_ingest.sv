module nr_ingest #(
  parameter int ANTENNAS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        nr_valid,
  output logic        nr_ready,
  input  logic [63:0] nr_data,
  input  logic        nr_first,
  input  logic        nr_last,

  input  logic [3:0]  cfg_nr_shift,
  input  logic        target_valid,
  input  logic [7:0]  target_seq,
  input  logic [2:0]  target_antenna,
  input  logic        drop,
  input  logic        deadline,

  output logic        map_valid,
  output logic [49:0] map,
  output logic        re_valid,
  output logic [31:0] re,
  input  logic        re_ready,

  output logic        inc_nr_stale,
  output logic        inc_nr_format,
  output logic        inc_nr_late
);

  // frame bookkeeping; flush is built twice to share its load
  logic       target_valid_q;
  logic [7:0] target_seq_q;
  logic [2:0] target_antenna_q;
  logic       target_change;
  logic       done_valid;
  logic [7:0] done_seq;
  logic [2:0] done_antenna;
  logic       frame_active;
  logic       late;
  logic       flush;
  logic       flush_stream;
  logic [9:0] position;
  logic       pop;
  logic       feed_pop;
  logic       frame_end;

  assign target_change = target_valid != target_valid_q || target_seq != target_seq_q
                       || target_antenna != target_antenna_q;
  assign frame_active = target_valid && !(done_valid && done_seq == target_seq && done_antenna == target_antenna);
  assign frame_end = frame_active && ((feed_pop && position == 10'd1023) || drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target_valid_q <= 1'b0;
      target_seq_q <= 8'd0;
      target_antenna_q <= 3'd0;
      done_valid <= 1'b0;
      done_seq <= 8'd0;
      done_antenna <= 3'd0;
      late <= 1'b0;
      flush <= 1'b1;
      flush_stream <= 1'b1;
      position <= 10'd0;
      inc_nr_late <= 1'b0;
    end else begin
      target_valid_q <= target_valid;
      target_seq_q <= target_seq;
      target_antenna_q <= target_antenna;
      flush <= frame_end || target_change;
      flush_stream <= frame_end || target_change;
      inc_nr_late <= deadline && frame_active && !late;
      if (!target_valid)
        done_valid <= 1'b0;
      if (frame_end) begin
        done_valid <= 1'b1;
        done_seq <= target_seq;
        done_antenna <= target_antenna;
      end
      if (frame_end || target_change)
        late <= 1'b0;
      else if (deadline && frame_active)
        late <= 1'b1;
      if (frame_end || target_change)
        position <= 10'd0;
      else if (feed_pop)
        position <= position + 10'd1;
    end
  end

  logic        map_loaded;
  logic [49:0] map_bits;
  logic        closed;
  logic [1:0]  held_sections;
  logic        parser_stale;
  logic        section_valid;
  logic [5:0]  section_start;
  logic [5:0]  section_end;
  logic        section_pop;
  logic        beat_valid;
  logic [57:0] beat_data;
  logic        beat_pop;

  nr_ingest_parser #(
    .ANTENNAS (ANTENNAS)
  ) u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .nr_valid       (nr_valid),
    .nr_ready       (nr_ready),
    .nr_data        (nr_data),
    .nr_first       (nr_first),
    .nr_last        (nr_last),
    .target_valid   (target_valid),
    .target_seq     (target_seq),
    .target_antenna (target_antenna),
    .frame_active   (frame_active),
    .frame_late     (late),
    .flush          (flush),
    .map_loaded     (map_loaded),
    .map_bits       (map_bits),
    .target_closed  (closed),
    .held_sections  (held_sections),
    .section_valid  (section_valid),
    .section_start  (section_start),
    .section_end    (section_end),
    .section_pop    (section_pop),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop),
    .inc_nr_stale   (parser_stale),
    .inc_nr_format  (inc_nr_format)
  );

  logic        stream_enable;
  logic        stream_valid;
  logic [31:0] stream_data;
  logic        tail_open;

  assign stream_enable = frame_active && !late && map_loaded && !flush && !target_change;

  nr_ingest_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .shift         (cfg_nr_shift),
    .enable        (stream_enable),
    .flush         (flush_stream),
    .closed        (closed),
    .section_valid (section_valid),
    .section_start (section_start),
    .section_end   (section_end),
    .section_pop   (section_pop),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .out_valid     (stream_valid),
    .out_data      (stream_data),
    .out_pop       (pop && !late),
    .tail_open     (tail_open)
  );

  // after the deadline every remaining position is zero
  logic frame_open;

  assign frame_open = frame_active && !flush && !target_change;
  assign re_valid = frame_open && (late || stream_valid);
  assign pop = re_valid && re_ready;

  // in the deadline cycle the feed already pops with re_valid low, so count re_ready itself
  assign feed_pop = frame_open && re_ready;

  always_comb begin
    if (late)
      re = 32'd0;
    else
      re = stream_data;
  end

  assign map_valid = frame_open && (map_loaded || late);

  always_comb begin
    if (map_loaded)
      map = map_bits;
    else
      map = 50'd0;
  end

  // sections left over when a frame is dropped or ends late
  logic       discard_end;
  logic [2:0] discard_count;
  logic [2:0] stale_owed;
  logic [2:0] stale_owed_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      discard_end <= 1'b0;
    else
      discard_end <= frame_end && (drop || late || deadline);
  end

  // the queue is read in the flush cycle, when it still holds what the frame left
  always_comb begin
    discard_count = 3'd0;
    if (discard_end)
      discard_count = 3'(held_sections) + 3'(tail_open);
  end

  // the counter takes one a cycle, so the discarded sections queue behind the parser
  always_comb begin
    stale_owed_next = stale_owed + discard_count;
    if (stale_owed != 3'd0 && !parser_stale)
      stale_owed_next = stale_owed_next - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stale_owed <= 3'd0;
    else
      stale_owed <= stale_owed_next;
  end

  assign inc_nr_stale = parser_stale || stale_owed != 3'd0;

endmodule
