package dssm_bench_pkg;

  import dssm_model_pkg::*;

`ifdef BENCH_ANTENNAS
  localparam int ANTENNAS = `BENCH_ANTENNAS;
`else
  localparam int ANTENNAS = 4;
`endif
  localparam real FULL_SCALE = 32768.0;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_NR_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_CELL_ID = 12'h014;
  localparam logic [11:0] ADDR_CRS_PORTS = 12'h018;
  localparam logic [11:0] ADDR_CONTROL_SYMBOLS = 12'h01C;
  localparam logic [11:0] ADDR_MBSFN_SUBFRAMES = 12'h020;
  localparam logic [11:0] ADDR_COLLISION_THRESHOLD = 12'h024;
  localparam logic [11:0] ADDR_COLLISIONS0 = 12'h040;
  localparam logic [11:0] ADDR_NR_LATE = 12'h050;
  localparam logic [11:0] ADDR_NR_STALE = 12'h054;
  localparam logic [11:0] ADDR_INVERSE_DROPS = 12'h058;
  localparam logic [11:0] ADDR_STROBE_ERRORS = 12'h05C;
  localparam logic [11:0] ADDR_GRID_WRITES_LOST = 12'h060;
  localparam logic [11:0] ADDR_NR_FORMAT = 12'h064;
  localparam logic [11:0] ADDR_SYMBOLS = 12'h068;
  localparam logic [11:0] ADDR_EGRESS_SYMBOLS = 12'h06C;
  localparam logic [11:0] ADDR_EGRESS_ABANDONED = 12'h070;
  localparam logic [11:0] ADDR_COLLISIONS4 = 12'h074;
  localparam logic [11:0] ADDR_UNMAPPED = 12'h078;
  localparam logic [31:0] ID_VALUE = 32'h4453_534D;

  typedef struct packed {
    logic [3:0] nr_shift;
    logic [8:0] cell_id;
    logic [1:0] crs_ports;
    logic [1:0] control_symbols;
    logic [9:0] mbsfn_subframes;
    logic [15:0] threshold;
  } config_t;

  localparam config_t RESET_CONFIG = '{
    nr_shift: 4'd0,
    cell_id: 9'd0,
    crs_ports: 2'd0,
    control_symbols: 2'd1,
    mbsfn_subframes: 10'd0,
    threshold: 16'd0
  };

  function automatic context_t make_context(input config_t settings, input int symbol, input int subframe);
    context_t result;
    result.symbol = 4'(symbol);
    result.subframe = 4'(subframe);
    result.cell_id = settings.cell_id;
    result.crs_ports = settings.crs_ports;
    result.control_symbols = settings.control_symbols;
    result.mbsfn_subframes = settings.mbsfn_subframes;
    return result;
  endfunction

  // stimulus values

  function automatic real gaussian(input real sigma);
    real u1 = (real'($urandom_range(1000000, 1)) - 0.5) / 1000000.0;
    real u2 = real'($urandom_range(999999, 0)) / 1000000.0;
    return sigma * $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265358979 * u2);
  endfunction

  function automatic logic [31:0] clipped_sample(input real re, input real im);
    return pack_sample(sat16(longint'(re)), sat16(longint'(im)));
  endfunction

  // complex Gaussian at the given level relative to full scale
  function automatic void gaussian_frame(input real level_dbfs, output frame_t samples);
    real sigma = FULL_SCALE * 10.0 ** (level_dbfs / 20.0) / $sqrt(2.0);
    for (int n = 0; n < POINTS; n++)
      samples[n] = clipped_sample(gaussian(sigma), gaussian(sigma));
  endfunction

  function automatic void full_range_frame(output frame_t samples);
    for (int n = 0; n < POINTS; n++)
      samples[n] = $urandom();
  endfunction

  function automatic void constant_frame(input logic [31:0] value, output frame_t samples);
    for (int n = 0; n < POINTS; n++)
      samples[n] = value;
  endfunction

  function automatic void tone_frame(input real amplitude, input real bin, output frame_t samples);
    for (int n = 0; n < POINTS; n++) begin
      real angle = 2.0 * 3.14159265358979 * bin * real'(n) / real'(POINTS);
      samples[n] = clipped_sample(amplitude * $cos(angle), amplitude * $sin(angle));
    end
  endfunction

  // LTE on its own REs only: QPSK on every RE that NR does not own, taken to time by the model
  function automatic void confined_frame(input context_t context_value, input logic [49:0] map, input int amplitude,
                                         output frame_t samples);
    frame_t grid;
    for (int offset = 0; offset < POINTS; offset++) begin
      logic [6:0] flags = model_owner_flags(context_value, offset);
      bit guard = flags[5:0] == 6'(PRB_NONE);
      bit nr_owns = !flags[6] && !guard && map[flags[5:0]];
      if (guard || nr_owns)
        grid[offset] = '0;
      else
        grid[offset] = pack_sample($urandom_range(1) ? amplitude : -amplitude, $urandom_range(1) ? amplitude : -amplitude);
    end
    model_inverse(grid, samples);
  endfunction

  // NR messages

  // queued beat {hold tag, first, last, data}, where a tag other than 0 waits for its release
  localparam int HOLD_TAGS = 16;
  typedef logic [69:0] nr_beat_t;

  class nr_section;
    int antenna;
    int start;
    int count;
    logic [3:0] exponent [$];
    logic [17:0] elements [$];
    bit valid;
    bit format_error;
    bit held;

    function new(input int antenna_value, input int start_value, input int count_value);
      antenna = antenna_value;
      start = start_value;
      count = count_value;
    endfunction

    function void fill_random(input int exponent_low, input int exponent_high);
      for (int prb = 0; prb < count; prb++) begin
        exponent.push_back(4'($urandom_range(exponent_high, exponent_low)));
        for (int k = 0; k < 12; k++)
          elements.push_back(18'($urandom()));
      end
    endfunction

    function void refill(input int count_value, input int exponent_low, input int exponent_high);
      count = count_value;
      exponent.delete();
      elements.delete();
      fill_random(exponent_low, exponent_high);
    endfunction

    function void fill_constant(input logic [3:0] exponent_value, input logic [17:0] element);
      for (int prb = 0; prb < count; prb++) begin
        exponent.push_back(exponent_value);
        for (int k = 0; k < 12; k++)
          elements.push_back(element);
      end
    endfunction
  endclass

  class nr_message;
    int sequence_number;
    logic [49:0] map;
    nr_section sections [$];
    int format_errors;

    function new(input int number_value, input logic [49:0] map_value);
      sequence_number = number_value;
      map = map_value;
    endfunction

    // sections that break the format rules are discarded by the block
    function void check_format();
      int last_prb [ANTENNAS];
      foreach (last_prb[a])
        last_prb[a] = -1;
      format_errors = 0;
      foreach (sections[k]) begin
        nr_section section = sections[k];
        section.valid = section.antenna < ANTENNAS && section.start + section.count <= PRBS
                        && section.start > last_prb[section.antenna];
        if (section.valid)
          last_prb[section.antenna] = section.start + section.count - 1;
        else
          format_errors++;
      end
    endfunction

    function int valid_sections(input int antenna);
      int total = 0;
      foreach (sections[k])
        if (sections[k].valid && sections[k].antenna == antenna)
          total++;
      return total;
    endfunction

    function int held_sections(input int antenna);
      int total = 0;
      foreach (sections[k])
        if (sections[k].valid && sections[k].held && sections[k].antenna == antenna)
          total++;
      return total;
    endfunction

    function int last_prb(input int antenna);
      int result = -1;
      foreach (sections[k])
        if (sections[k].valid && sections[k].antenna == antenna)
          result = sections[k].start + sections[k].count - 1;
      return result;
    endfunction

    // last valid section of the antenna made to end at PRB 49, or kept below it
    function void set_tail(input int antenna, input bit at_end, input int exponent_low, input int exponent_high);
      int last = -1;
      int earlier = 0;
      nr_section section;
      foreach (sections[k])
        if (sections[k].antenna == antenna && !sections[k].format_error)
          last = k;
      if (last < 0)
        return;
      section = sections[last];
      foreach (sections[k])
        if (k < last && sections[k].antenna == antenna && !sections[k].format_error)
          earlier++;
      if (at_end)
        section.refill(PRBS - section.start, exponent_low, exponent_high);
      else if (section.start + section.count == PRBS && section.count > 1)
        section.refill(section.count - 1, exponent_low, exponent_high);
      else if (section.start + section.count == PRBS && earlier > 0)
        sections.delete(last);
      else if (section.start + section.count == PRBS) begin
        section.start = 40;
        section.refill(5, exponent_low, exponent_high);
      end
    endfunction

    // held sections, the held antenna's and every later one's, have not arrived by the deadline
    function void nr_grid(input int antenna, input logic [3:0] shift, input bit arrived_only, output frame_t grid);
      foreach (grid[offset])
        grid[offset] = '0;
      foreach (sections[k]) begin
        nr_section section = sections[k];
        if (!section.valid || section.antenna != antenna || (arrived_only && section.held))
          continue;
        for (int prb = 0; prb < section.count; prb++)
          for (int element = 0; element < 12; element++) begin
            int re_index = (section.start + prb) * 12 + element;
            grid[model_re_offset(re_index)] = model_expand_re(section.elements[12 * prb + element],
                                                              section.exponent[prb], shift);
          end
      end
    endfunction

    // beats held back until released: from the held antenna's first section header on, or from its
    // first data beat on, and with hold_header the message header as well
    function void add_beats(ref nr_beat_t beats [$], input int held_antenna, input int hold_tag,
                            input bit hold_from_data = 1'b0, input bit hold_header = 1'b0);
      logic [63:0] data;
      int total;
      int index = 0;
      bit first_held = 1'b0;
      total = 1;
      foreach (sections[k])
        total += 1 + 4 * sections[k].count;
      data = {6'd0, 8'(sequence_number), map};
      beats.push_back({(hold_header && hold_tag != 0) ? 4'(hold_tag) : 4'd0, 1'b1, total == 1, data});
      index++;
      foreach (sections[k]) begin
        nr_section section = sections[k];
        bit holding = hold_tag != 0 && section.antenna >= held_antenna;
        logic [3:0] hold = holding ? 4'(hold_tag) : 4'd0;
        logic [3:0] header_hold = (holding && !(hold_from_data && section.antenna == held_antenna && !first_held))
                                  ? 4'(hold_tag) : 4'd0;
        section.held = holding;
        if (holding)
          first_held = 1'b1;
        data = {5'd0, 3'(section.antenna), 6'(section.start), 6'(section.count), 44'd0};
        index++;
        beats.push_back({header_hold, 1'b0, index == total, data});
        for (int prb = 0; prb < section.count; prb++)
          for (int beat = 0; beat < 4; beat++) begin
            data = {section.exponent[prb], 6'd0, section.elements[12 * prb + 3 * beat + 2],
                    section.elements[12 * prb + 3 * beat + 1], section.elements[12 * prb + 3 * beat]};
            index++;
            beats.push_back({hold, 1'b0, index == total, data});
          end
      end
    endfunction
  endclass

  // random ascending sections for one antenna, some below and some above DC
  function automatic void add_random_sections(input nr_message message, input int antenna, input int sections,
                                              input int exponent_low, input int exponent_high);
    int prb = $urandom_range(6, 0);
    for (int k = 0; k < sections && prb < PRBS; k++) begin
      int count = $urandom_range(14, 1);
      nr_section section;
      if (k == sections - 1 && prb < 25)
        count = $urandom_range(PRBS - prb, 26 - prb);
      if (prb + count > PRBS)
        count = PRBS - prb;
      section = new(antenna, prb, count);
      section.fill_random(exponent_low, exponent_high);
      message.sections.push_back(section);
      prb += count + $urandom_range(8, 1);
    end
  endfunction

  function automatic logic [49:0] random_map();
    return {$urandom(), $urandom()};
  endfunction

endpackage
