package dssm_plan_pkg;

  import dssm_model_pkg::*;
  import dssm_bench_pkg::*;

  // one symbol as the deframer sends it
  class symbol_plan;
    int id;
    longint start;
    frame_t samples [ANTENNAS];
    int cp = 72;
    bit strobe = 1'b1;
    bit frame = 1'b0;
    int strobe_turn = 0;
    int turns = -1;
    int pause_turn = -1;
    int pause_cycles = 0;
    int slow_turn = -1;
    int turn_cycles = ANTENNAS;
    bit junk = 1'b1;

    // useful samples sent antenna by antenna after a round-robin cyclic prefix
    int burst_antenna [$];
    int burst_count [$];
    longint burst_start [$];

    // antenna-symbols whose schedule is left open, that the drop rule removes, or whose output is
    // rewritten before egress has sent it
    bit [ANTENNAS-1:0] may_drop = '0;
    bit [ANTENNAS-1:0] must_drop = '0;
    bit [ANTENNAS-1:0] must_abandon = '0;

    // longest pause between two samples taken inside an antenna-symbol, unchecked below 0
    int gap_limit [ANTENNAS] = '{default: -1};

    // NR content for the symbol that this plan's strobe opens
    nr_message message;
    int min_sections = 0;
    int max_sections = 3;
    int section_antennas = ANTENNAS;
    int exponent_low = 0;
    int exponent_high = 15;
    int format_errors = 0;
    bit foreign_section = 1'b0;
    int held_antenna = -1;
    int hold_tag = 0;
    bit hold_from_data = 1'b0;
    bit hold_header = 1'b0;
    bit held_in_time = 1'b0;
    bit later_in_time = 1'b0;
    bit message_stale = 1'b0;
    int tail_at_end = -1;
    bit stale_before = 1'b0;
    bit bad_sequence_before = 1'b0;
    bit message_queued = 1'b0;

    function new(input int id_value, input longint start_value, input int cp_value);
      id = id_value;
      start = start_value;
      cp = cp_value;
    endfunction

    function int total_turns();
      return (turns < 0) ? cp + POINTS : turns;
    endfunction

    // the sample sent on a turn: cyclic prefix copied from the end of the symbol
    function logic [31:0] sample(input int antenna, input int turn);
      if (turn < cp)
        return samples[antenna][POINTS - cp + turn];
      if (turn - cp < POINTS)
        return samples[antenna][turn - cp];
      return $urandom();
    endfunction
    function void add_burst(input int antenna, input int count, input longint start_cycle = -1);
      burst_antenna.push_back(antenna);
      burst_count.push_back(count);
      burst_start.push_back(start_cycle);
    endfunction
  endclass

  // one antenna-symbol that egress must deliver
  class expected_block;
    int symbol_id;
    int antenna;
    int sections;
    int collisions;
    bit late;
    int held_sections;
    bit must_drop;
    bit may_drop;
    bit must_abandon;
    int gap_limit;
    frame_t samples;
  endclass

endpackage
