module sequencer #(
  parameter int ANTENNAS = 4,
  parameter int MERGE_CYCLES = 3,
  parameter int FLAGS_CYCLES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_enable,

  input  logic [3:0]          cfg_nr_shift,
  input  logic [8:0]          cfg_cell_id,
  input  logic [1:0]          cfg_crs_ports,
  input  logic [1:0]          cfg_control_symbols,
  input  logic [9:0]          cfg_mbsfn_subframes,
  input  logic [15:0]         cfg_threshold,

  input  logic                strobe,
  input  logic [3:0]          strobe_symbol,
  input  logic [3:0]          strobe_subframe,
  input  logic [7:0]          strobe_sequence,
  input  logic                symbol_done,
  input  logic                ingress_write,

  output logic                read_valid,
  output logic [2:0]          read_memory,
  output logic [10:0]         read_address,
  output logic [6:0]          read_tag,
  input  logic                read_grant,
  input  logic                grid_backlog,
  input  logic                data_valid,
  input  logic [38:0]         data,
  input  logic [6:0]          data_tag,

  output logic                write_valid,
  output logic                write_output,
  output logic                write_last,
  output logic [2:0]          write_antenna,
  output logic                write_slot,
  output logic [2:0]          write_memory,
  output logic [10:0]         write_address,
  output logic [38:0]         write_word,

  output logic                target_valid,
  output logic [7:0]          target_seq,
  output logic [2:0]          target_antenna,
  output logic [3:0]          target_nr_shift,
  output logic                nr_drop,
  output logic                nr_deadline,
  input  logic                map_valid,
  input  logic [49:0]         map,
  input  logic                re_valid,
  input  logic [31:0]         re,
  output logic                re_ready,

  output logic                merge_valid,
  output logic [38:0]         merge_word,
  output logic [31:0]         merge_re,
  output logic [49:0]         merge_map,
  output logic [15:0]         merge_threshold,
  output logic [2:0]          merge_antenna,
  input  logic [31:0]         merge_value,
  input  logic                merge_collision,
  input  logic [2:0]          merge_collision_antenna,

  output logic                flags_valid,
  output logic [9:0]          flags_offset,
  output logic [3:0]          flags_symbol,
  output logic [3:0]          flags_subframe,
  output logic [8:0]          flags_cell_id,
  output logic [1:0]          flags_crs_ports,
  output logic [1:0]          flags_control_symbols,
  output logic [9:0]          flags_mbsfn_subframes,
  input  logic [6:0]          flags,

  output logic                fft_in_valid,
  output logic                fft_in_first,
  output logic [7:0]          fft_in_desc,
  output logic [31:0]         fft_in_data,
  input  logic                fft_out_valid,
  input  logic                fft_out_first,
  input  logic [7:0]          fft_out_desc,
  input  logic [31:0]         fft_out_data,

  output logic                symbol_start,
  output logic                symbol_parity,

  output logic                inc_inverse_drop,
  output logic [ANTENNAS-1:0] inc_collision
);

  // the earliest counter holds E minus the current cycle, 1024 * ANTENNAS less the
  // useful samples written since t0. A write reaches it three cycles after its sample
  // was at the port, and s is 3, so the count needs no other offset.
  localparam int EARLIEST_LOAD = 1024 * ANTENNAS;

  // The next symbol's first useful write comes no earlier than 5,200 cycles after t0,
  // which is 5,199 after symbol_done. The counter counts those cycles down ahead of the
  // samples, because the deadline reserve of I0 is larger than 1024 * ANTENNAS. An
  // earlier write ends the lead at once.
  localparam int EARLIEST_LEAD = 5199;
  localparam int START_DELAY = 3;

  // Only at three antennas does an inverse read meet ingress (I2 on u_sample1, which
  // ingress takes one cycle in three), so only there does the margin count read bubbles.
  localparam int BUBBLE_MARGIN = (ANTENNAS == 3) ? 1024 / (ANTENNAS - 1) : 0;
  localparam int STEP_MODULUS = ANTENNAS - 1;

  // Frame tail beyond its 1,024 reads: 5 cycles from read issue to pop, 8 at the frame
  // boundary (the NR restart of 6 and 2 of read credit), 3 of merge and 8 of allowance.
  localparam int MERGE_MARGIN = 24;
  localparam int START_MARGIN = 1024 + BUBBLE_MARGIN + MERGE_MARGIN + START_DELAY;

  // Flush samples between I1 and I2 at three and four antennas, where outputs 0 and 2
  // share P. Output 2's first write on P then comes GAP_SAMPLES cycles after output 0's
  // last egress read, so a hold of up to GAP_SAMPLES + 2 cycles in output 0 does not
  // make its tail wait behind output 2's writes.
  localparam int GAP_SAMPLES = (ANTENNAS == 5) ? 0 : 126;

  // Each frame's NR deadline keeps room for the later frames of the symbol, so that
  // late REs give zeros on their own antenna and never make the start rule drop a
  // later one. BOUNDARY_CYCLES is the NR restart of 6 idle cycles at an inverse-to-inverse
  // boundary and 2 of allowance.
  localparam int BOUNDARY_CYCLES = 8;
  localparam int FRAME_RESERVE = 1024 + BUBBLE_MARGIN + BOUNDARY_CYCLES;

  // The reserve counts only once the frame has waited WAIT_CYCLES for REs, longer than
  // the NR restart at a frame boundary, so that REs on time are never cut by it (an
  // early next symbol can shrink E below the reserve). The wait is added to the budget.
  localparam int WAIT_CYCLES = 12;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_FORWARD,
    STATE_WAIT,
    STATE_FEED,
    STATE_DROP,
    STATE_DROP_NEXT
  } state_t;

  typedef struct packed {
    logic [3:0]  nr_shift;
    logic [8:0]  cell_id;
    logic [1:0]  crs_ports;
    logic [1:0]  control_symbols;
    logic [9:0]  mbsfn_subframes;
    logic [15:0] threshold;
    logic [3:0]  symbol;
    logic [3:0]  subframe;
    logic [7:0]  sequence_number;
  } context_t;

  context_t    slot [2];
  context_t    fresh;
  context_t    current;
  context_t    flags_context;
  logic        symbol_slot;
  logic        flags_slot;

  state_t      state;
  logic [2:0]  antenna;
  logic        symbol_pending;
  logic [13:0] earliest_remaining;
  logic        earliest_lead;
  logic        earliest_clk;
  logic        earliest_enable;
  logic        start_ok;
  logic        start_gap_ok;
  logic        start_allowed;
  logic [2:0]  inverse_antenna;
  logic        zero_mode;
  logic [10:0] budget;
  logic [12:0] budget_reserve;
  logic [12:0] reserve_start;
  logic        nr_wait;
  logic [3:0]  wait_count;
  logic        waited;
  logic        budget_extra;
  logic        budget_load;
  logic [2:0]  budget_antenna;
  logic        next_started;
  logic        start_early;
  logic        start_waiting;

  logic        engine_idle;
  logic        inverse_pop;
  logic        inverse_done;
  logic        waiting;
  logic        inverse_ready;
  logic        drop_now;
  logic        start_forward;
  logic        start_inverse;
  logic        begin_drop;
  logic        feed_start;
  logic [2:0]  feed_antenna;
  logic        feed_slot;
  logic        deadline_hit;
  logic        budget_clk;
  logic        budget_enable;

  // symbol contexts
  assign fresh.nr_shift = cfg_nr_shift;
  assign fresh.cell_id = cfg_cell_id;
  assign fresh.crs_ports = cfg_crs_ports;
  assign fresh.control_symbols = cfg_control_symbols;
  assign fresh.mbsfn_subframes = cfg_mbsfn_subframes;
  assign fresh.threshold = cfg_threshold;
  assign fresh.symbol = strobe_symbol;
  assign fresh.subframe = strobe_subframe;
  assign fresh.sequence_number = strobe_sequence;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic     slot_clk;
    logic     slot_enable;
    context_t slot_content;

    assign slot_enable = strobe & (symbol_slot != 1'(i));

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_content <= fresh;
    end

    assign slot[i] = slot_content;
  end

  assign current = slot[symbol_slot];
  assign flags_context = slot[flags_slot];

  // frame schedule
  assign waiting = (state == STATE_WAIT) | ((state == STATE_FORWARD) & engine_idle);
  assign inverse_ready = engine_idle;
  assign drop_now = ~start_allowed;
  assign start_forward = (state == STATE_IDLE) & (symbol_done | symbol_pending) & engine_idle;
  assign start_waiting = waiting & ~drop_now & inverse_ready;
  assign begin_drop = waiting & drop_now;

  // The next inverse starts its reads as soon as this one has issued its last, while
  // the last words still wait for their REs. NR ingest keeps the present antenna until
  // its last pop, so the next frame's REs are taken only after that.
  assign start_early = (state == STATE_FEED) & engine_idle & ~next_started & ~drop_now
                     & (antenna != 3'(ANTENNAS - 1));
  assign start_inverse = start_waiting | start_early;
  assign budget_load = start_waiting | (inverse_done & next_started);
  // a hit on the last position would land on the next frame
  assign deadline_hit = (state == STATE_FEED) & ~zero_mode & ~inverse_done
                      & ((earliest_remaining <= 14'(budget))
                         | (waited & (earliest_remaining <= 14'(budget_reserve))));

  assign feed_start = start_forward | start_inverse;
  assign feed_antenna = start_forward ? 3'd0 : inverse_antenna;
  assign feed_slot = start_forward ? ~symbol_slot : symbol_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      antenna <= '0;
      symbol_pending <= 1'b0;
      symbol_slot <= 1'b0;
      zero_mode <= 1'b0;
      next_started <= 1'b0;
      nr_drop <= 1'b0;
      nr_deadline <= 1'b0;
      inc_inverse_drop <= 1'b0;
    end else begin
      nr_drop <= 1'b0;
      nr_deadline <= 1'b0;
      inc_inverse_drop <= 1'b0;

      if (start_forward) begin
        symbol_pending <= 1'b0;
      end else if (symbol_done) begin
        symbol_pending <= 1'b1;
      end

      if (deadline_hit) begin
        zero_mode <= 1'b1;
        nr_deadline <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start_forward) begin
            state <= STATE_FORWARD;
            antenna <= 3'd0;
            symbol_slot <= ~symbol_slot;
          end
        end
        STATE_FORWARD, STATE_WAIT: begin
          if (begin_drop) begin
            state <= STATE_DROP;
          end else if (start_waiting) begin
            state <= STATE_FEED;
            zero_mode <= 1'b0;
          end else if (state == STATE_FORWARD && engine_idle) begin
            state <= STATE_WAIT;
          end
        end
        STATE_FEED: begin
          if (start_early) begin
            next_started <= 1'b1;
          end
          if (inverse_done) begin
            next_started <= 1'b0;
            if (antenna == 3'(ANTENNAS - 1)) begin
              state <= STATE_IDLE;
            end else begin
              antenna <= antenna + 3'd1;
              if (next_started) begin
                zero_mode <= 1'b0;
              end else begin
                state <= STATE_WAIT;
              end
            end
          end
        end
        STATE_DROP: begin
          nr_drop <= 1'b1;
          inc_inverse_drop <= 1'b1;
          state <= STATE_DROP_NEXT;
        end
        STATE_DROP_NEXT: begin
          if (antenna == 3'(ANTENNAS - 1)) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_DROP;
            antenna <= antenna + 3'd1;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // earliest next forward start, also reloaded at a strobe because a symbol lost at
  // ingress leaves writes that the next t0 does not need
  assign earliest_lead = earliest_remaining > 14'(EARLIEST_LOAD);
  assign earliest_enable = symbol_done | strobe | ingress_write | earliest_lead | ~rst_n;

  clock_gate u_earliest_gate (
    .clk         (clk),
    .enable      (earliest_enable),
    .test_enable (test_enable),
    .gated_clk   (earliest_clk)
  );

  always_ff @(posedge earliest_clk) begin
    if (!rst_n) begin
      earliest_remaining <= 14'(EARLIEST_LOAD);
    end else if (symbol_done) begin
      earliest_remaining <= 14'(EARLIEST_LOAD + EARLIEST_LEAD);
    end else if (ingress_write & earliest_lead) begin
      earliest_remaining <= 14'(EARLIEST_LOAD - 1);
    end else if (strobe & ~earliest_lead) begin
      earliest_remaining <= 14'(EARLIEST_LOAD);
    end else begin
      earliest_remaining <= earliest_remaining - 14'd1;
    end
  end

  // I2 at three and four antennas starts its reads ahead of the flush gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ok <= 1'b1;
      start_gap_ok <= 1'b1;
    end else begin
      start_ok <= earliest_remaining >= 14'(START_MARGIN + 2);
      start_gap_ok <= earliest_remaining >= 14'(START_MARGIN + GAP_SAMPLES + 2);
    end
  end

  assign inverse_antenna = (state == STATE_FEED) ? antenna + 3'd1 : antenna;
  assign start_allowed = ((GAP_SAMPLES > 0) & (inverse_antenna == 3'd2)) ? start_gap_ok : start_ok;

  assign budget_antenna = next_started ? antenna + 3'd1 : antenna;

  // deadline budget: remaining + MERGE_MARGIN + s, remaining / (ANTENNAS - 1) more at three
  // antennas, and beside it the same with the reserve of the later frames
  always_comb begin
    reserve_start = 13'(START_MARGIN + WAIT_CYCLES + (ANTENNAS - 1) * FRAME_RESERVE + GAP_SAMPLES);
    for (int a = 1; a < ANTENNAS; a++) begin
      if (budget_antenna == 3'(a)) begin
        reserve_start = 13'(START_MARGIN + WAIT_CYCLES + (ANTENNAS - 1 - a) * FRAME_RESERVE
                            + ((a < 2) ? GAP_SAMPLES : 0));
      end
    end
  end

  assign budget_enable = budget_load | ((state == STATE_FEED) & inverse_pop) | ~rst_n;

  clock_gate u_budget_gate (
    .clk         (clk),
    .enable      (budget_enable),
    .test_enable (test_enable),
    .gated_clk   (budget_clk)
  );

  always_ff @(posedge budget_clk) begin
    if (!rst_n) begin
      budget <= '0;
      budget_reserve <= '0;
    end else if (budget_load) begin
      budget <= 11'(START_MARGIN);
      budget_reserve <= reserve_start;
    end else begin
      budget <= budget - 11'd1 - {10'd0, budget_extra};
      budget_reserve <= budget_reserve - 13'd1 - {12'd0, budget_extra};
    end
  end

  // consecutive cycles the merge input waits for REs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
    end else if (~nr_wait) begin
      wait_count <= '0;
    end else if (~waited) begin
      wait_count <= wait_count + 4'd1;
    end
  end

  assign waited = wait_count == 4'(WAIT_CYCLES);

  if (BUBBLE_MARGIN > 0) begin : g_bubble_budget
    logic [1:0] budget_phase;

    always_ff @(posedge budget_clk) begin
      if (!rst_n) begin
        budget_phase <= '0;
      end else if (budget_load) begin
        budget_phase <= 2'(1024 % STEP_MODULUS);
      end else if (budget_phase == 2'd0) begin
        budget_phase <= 2'(STEP_MODULUS - 1);
      end else begin
        budget_phase <= budget_phase - 2'd1;
      end
    end

    assign budget_extra = budget_phase == 2'd0;
  end else begin : g_no_bubble_budget
    assign budget_extra = 1'b0;
  end

  // symbol timing for egress
  assign symbol_start = start_forward;
  assign symbol_parity = symbol_slot;

  // nr target
  assign target_valid = state != STATE_IDLE;
  assign target_seq = current.sequence_number;
  assign target_antenna = antenna;
  assign target_nr_shift = current.nr_shift;

  // owner flags context
  assign flags_symbol = flags_context.symbol;
  assign flags_subframe = flags_context.subframe;
  assign flags_cell_id = flags_context.cell_id;
  assign flags_crs_ports = flags_context.crs_ports;
  assign flags_control_symbols = flags_context.control_symbols;
  assign flags_mbsfn_subframes = flags_context.mbsfn_subframes;

  sequencer_feed #(
    .ANTENNAS     (ANTENNAS),
    .MERGE_CYCLES (MERGE_CYCLES),
    .GAP_SAMPLES  (GAP_SAMPLES)
  ) u_feed (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .test_enable             (test_enable),
    .start                   (feed_start),
    .start_inverse           (start_inverse),
    .start_antenna           (feed_antenna),
    .start_slot              (feed_slot),
    .engine_idle             (engine_idle),
    .zero_mode               (zero_mode),
    .inverse_pop             (inverse_pop),
    .inverse_done            (inverse_done),
    .nr_wait                 (nr_wait),
    .read_valid              (read_valid),
    .read_memory             (read_memory),
    .read_address            (read_address),
    .read_tag                (read_tag),
    .read_grant              (read_grant),
    .hold                    (grid_backlog),
    .data_valid              (data_valid),
    .data                    (data),
    .data_tag                (data_tag),
    .re_valid                (re_valid),
    .re                      (re),
    .re_ready                (re_ready),
    .map_valid               (map_valid),
    .map                     (map),
    .threshold0              (slot[0].threshold),
    .threshold1              (slot[1].threshold),
    .merge_valid             (merge_valid),
    .merge_word              (merge_word),
    .merge_re                (merge_re),
    .merge_map               (merge_map),
    .merge_threshold         (merge_threshold),
    .merge_antenna           (merge_antenna),
    .merge_value             (merge_value),
    .merge_collision         (merge_collision),
    .merge_collision_antenna (merge_collision_antenna),
    .fft_valid               (fft_in_valid),
    .fft_first               (fft_in_first),
    .fft_desc                (fft_in_desc),
    .fft_data                (fft_in_data),
    .inc_collision           (inc_collision)
  );

  sequencer_output #(
    .ANTENNAS     (ANTENNAS),
    .FLAGS_CYCLES (FLAGS_CYCLES)
  ) u_output (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_enable          (test_enable),
    .fft_valid            (fft_out_valid),
    .fft_first            (fft_out_first),
    .fft_desc             (fft_out_desc),
    .fft_data             (fft_out_data),
    .flags_valid          (flags_valid),
    .flags_offset         (flags_offset),
    .flags_slot           (flags_slot),
    .flags                (flags),
    .write_valid          (write_valid),
    .write_output         (write_output),
    .write_last           (write_last),
    .write_antenna        (write_antenna),
    .write_slot           (write_slot),
    .write_memory         (write_memory),
    .write_address        (write_address),
    .write_word           (write_word)
  );

endmodule
