module nr_ingest_parser #(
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

  // frame being served
  input  logic        target_valid,
  input  logic [7:0]  target_seq,
  input  logic [2:0]  target_antenna,
  input  logic        frame_active,
  input  logic        frame_late,
  input  logic        flush,

  output logic        map_loaded,
  output logic [49:0] map_bits,
  output logic        target_closed,
  output logic [1:0]  held_sections,

  // sections of the target antenna, in order
  output logic        section_valid,
  output logic [5:0]  section_start,
  output logic [5:0]  section_end,
  input  logic        section_pop,
  output logic        beat_valid,
  output logic [57:0] beat_data,
  input  logic        beat_pop,

  output logic        inc_nr_stale,
  output logic        inc_nr_format
);

  localparam int BEATS = 4;
  localparam int SECTIONS = 2;

  // input capture: every beat passes these flops, taken or not
  logic        hold_valid;
  logic        hold_taken;
  logic [63:0] hold_data;
  logic        hold_first;
  logic        hold_last;
  logic        hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_taken <= 1'b0;
    end else begin
      hold_valid <= nr_valid;
      hold_taken <= nr_valid && nr_ready;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (nr_valid),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= nr_data;
    hold_first <= nr_first;
    hold_last <= nr_last;
  end

  // header fields
  logic [7:0] tag;
  logic [2:0] antenna;
  logic [5:0] start_prb;
  logic [5:0] prb_count;
  logic [6:0] prb_limit;

  assign tag = hold_data[57:50];
  assign antenna = hold_data[58:56];
  assign start_prb = hold_data[55:50];
  assign prb_count = hold_data[49:44];
  assign prb_limit = {1'b0, start_prb} + {1'b0, prb_count};

  // parse state
  logic       message_open;
  logic       message_discard;
  logic       message_done;
  logic       header_loaded;
  logic [7:0] header_seq;
  logic [7:0] data_left;
  logic       section_keep;
  logic       previous_valid;
  logic [2:0] previous_antenna;
  logic [5:0] previous_last_prb;
  logic       closed;

  logic [$clog2(BEATS):0]    beat_count;
  logic [$clog2(SECTIONS):0] section_count;

  assign map_loaded = header_loaded && header_seq == target_seq;

  // sequence number against the wanted one, modulo 140
  logic [8:0] tag_difference;
  logic [8:0] tag_distance;
  logic       tag_stale;

  assign tag_difference = {1'b0, tag} - {1'b0, target_seq};

  always_comb begin
    if (tag_difference[8])
      tag_distance = tag_difference + 9'd140;
    else
      tag_distance = tag_difference;
  end

  assign tag_stale = tag > 8'd139 || tag_distance >= 9'd70;

  // classification of the beat in the hold register as a header
  logic is_message;
  logic message_keep;
  logic message_stale;
  logic format_error;
  logic section_for_target;
  logic section_accept;
  logic section_drop;
  logic section_space;

  assign is_message = !message_open || hold_first;
  assign message_keep = target_valid && frame_active && !frame_late && tag == target_seq && !map_loaded;
  assign message_stale = target_valid && tag_stale;

  assign format_error = antenna >= 3'(ANTENNAS) || prb_count == 6'd0 || prb_limit > 7'd50
                      || (previous_valid && previous_antenna == antenna && start_prb <= previous_last_prb);

  assign section_for_target = map_loaded && antenna == target_antenna;
  assign section_accept = section_for_target && frame_active && !frame_late;
  assign section_drop = message_discard || format_error || !map_loaded || antenna < target_antenna
                      || (antenna == target_antenna && (!frame_active || frame_late));
  assign section_space = section_count < ($clog2(SECTIONS)+1)'(SECTIONS);

  // processing of a taken beat
  logic       take_message;
  logic       take_section;
  logic       take_data;
  logic       keep_now;
  logic       section_push;
  logic       data_push;
  logic [7:0] data_left_next;
  logic       section_keep_next;

  assign take_message = hold_taken && is_message;
  assign take_section = hold_taken && !is_message && data_left == 8'd0;
  assign take_data = hold_taken && !is_message && data_left != 8'd0;
  assign keep_now = !message_discard && !format_error && section_accept && !flush;
  assign section_push = take_section && keep_now;
  assign data_push = take_data && section_keep && !flush;

  always_comb begin
    data_left_next = data_left;
    section_keep_next = section_keep && !flush;
    if (take_message) begin
      data_left_next = 8'd0;
      section_keep_next = 1'b0;
    end else if (take_section) begin
      data_left_next = {prb_count, 2'b00};
      section_keep_next = keep_now;
    end else if (take_data) begin
      data_left_next = data_left - 8'd1;
    end
    if (hold_taken && hold_last)
      data_left_next = 8'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      message_open <= 1'b0;
      message_discard <= 1'b0;
      message_done <= 1'b0;
      header_loaded <= 1'b0;
      header_seq <= 8'd0;
      previous_valid <= 1'b0;
      previous_antenna <= 3'd0;
      previous_last_prb <= 6'd0;
      inc_nr_stale <= 1'b0;
      inc_nr_format <= 1'b0;
    end else begin
      inc_nr_stale <= 1'b0;
      inc_nr_format <= 1'b0;
      // sequence numbers repeat after a resync, so the header is bound to one symbol
      if (!target_valid)
        header_loaded <= 1'b0;
      if (take_message) begin
        previous_valid <= 1'b0;
        if (message_keep) begin
          header_loaded <= 1'b1;
          header_seq <= tag;
          message_discard <= 1'b0;
          message_done <= hold_last;
        end else begin
          message_discard <= 1'b1;
          if (tag > 8'd139)
            inc_nr_format <= 1'b1;
          else
            inc_nr_stale <= 1'b1;
          if (message_open)
            message_done <= 1'b1;
        end
      end else if (take_section) begin
        if (!message_discard && format_error)
          inc_nr_format <= 1'b1;
        if (!message_discard && !format_error && !keep_now)
          inc_nr_stale <= 1'b1;
        if (!format_error) begin
          previous_valid <= 1'b1;
          previous_antenna <= antenna;
          previous_last_prb <= 6'(prb_limit - 7'd1);
        end
      end
      if (hold_taken) begin
        message_open <= !hold_last;
        if (hold_last && !take_message)
          message_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_left <= 8'd0;
      section_keep <= 1'b0;
    end else begin
      data_left <= data_left_next;
      section_keep <= section_keep_next;
    end
  end

  // map of the loaded message
  logic map_clk;

  clock_gate u_map_gate (
    .clk         (clk),
    .enable      (take_message),
    .test_enable (test_enable),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    if (message_keep)
      map_bits <= hold_data[49:0];
  end

  // no later section of the loaded message can cover the target antenna
  logic peek;
  logic closed_set;

  assign peek = hold_valid && !hold_taken;
  assign closed_set = peek && frame_active && message_open && !message_discard && map_loaded
                    && data_left == 8'd0
                    && (hold_first || (antenna > target_antenna && antenna < 3'(ANTENNAS)));

  always_ff @(posedge clk) begin
    if (!rst_n)
      closed <= 1'b0;
    else if (flush)
      closed <= closed_set;
    else if (closed_set)
      closed <= 1'b1;
  end

  assign target_closed = closed || (map_loaded && message_done);

  // ready is registered: data beats stream while counting says so,
  // header beats are looked at in the hold register before they are taken
  logic       ready_next;
  logic       data_certain;
  logic       header_accept;
  logic [$clog2(BEATS):0] beat_count_next;

  always_comb begin
    if (is_message)
      header_accept = message_keep || message_stale;
    else
      header_accept = section_drop || (section_accept && section_space);
  end

  assign data_certain = data_left_next >= 8'd2 || (data_left_next == 8'd1 && !nr_ready);

  always_comb begin
    ready_next = 1'b0;
    if (data_certain) begin
      if (!section_keep_next)
        ready_next = 1'b1;
      else if (nr_ready)
        ready_next = beat_count_next <= ($clog2(BEATS)+1)'(BEATS - 2);
      else
        ready_next = beat_count_next <= ($clog2(BEATS)+1)'(BEATS - 1);
    end else if (data_left_next == 8'd0 && peek && !nr_ready) begin
      ready_next = header_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      nr_ready <= 1'b0;
    else
      nr_ready <= ready_next;
  end

  // section queue
  logic [11:0] sections [SECTIONS];
  logic [$clog2(SECTIONS)-1:0] section_write;
  logic [$clog2(SECTIONS)-1:0] section_read;
  logic section_clk;

  clock_gate u_section_gate (
    .clk         (clk),
    .enable      (section_push),
    .test_enable (test_enable),
    .gated_clk   (section_clk)
  );

  always_ff @(posedge section_clk) begin
    sections[section_write] <= {start_prb, 6'(prb_limit - 7'd1)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      section_write <= '0;
      section_read <= '0;
      section_count <= '0;
    end else begin
      if (section_push)
        section_write <= section_write + 1'b1;
      if (section_pop)
        section_read <= section_read + 1'b1;
      section_count <= section_count + ($clog2(SECTIONS)+1)'(section_push) - ($clog2(SECTIONS)+1)'(section_pop);
    end
  end

  assign section_valid = section_count != '0;
  assign held_sections = section_count;
  assign section_start = sections[section_read][11:6];
  assign section_end = sections[section_read][5:0];

  // data beat queue
  logic [57:0] beats [BEATS];
  logic [$clog2(BEATS)-1:0] beat_write;
  logic [$clog2(BEATS)-1:0] beat_read;
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (data_push),
    .test_enable (test_enable),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beats[beat_write] <= {hold_data[63:60], hold_data[53:0]};
  end

  always_comb begin
    beat_count_next = beat_count + ($clog2(BEATS)+1)'(data_push) - ($clog2(BEATS)+1)'(beat_pop);
    if (flush)
      beat_count_next = '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      beat_write <= '0;
      beat_read <= '0;
      beat_count <= '0;
    end else begin
      if (data_push)
        beat_write <= beat_write + 1'b1;
      if (beat_pop)
        beat_read <= beat_read + 1'b1;
      beat_count <= beat_count_next;
    end
  end

  assign beat_valid = beat_count != '0;
  assign beat_data = beats[beat_read];

endmodule
