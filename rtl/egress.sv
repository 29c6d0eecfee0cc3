module egress #(
  parameter int ANTENNAS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write_valid,
  input  logic        write_output,
  input  logic        write_last,
  input  logic [2:0]  write_antenna,
  input  logic [2:0]  write_memory,
  input  logic        write_half,
  input  logic        write_slot,

  input  logic        symbol_start,
  input  logic        symbol_parity,

  input  logic        drop,
  input  logic [2:0]  drop_antenna,

  output logic        read_valid,
  output logic [2:0]  read_memory,
  output logic [10:0] read_address,
  input  logic        read_grant,
  input  logic        data_valid,
  input  logic [31:0] data,

  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [31:0] eg_data,
  output logic [2:0]  eg_antenna,
  output logic        eg_first,
  output logic        eg_last,

  output logic        inc_egress_symbol,
  output logic        inc_egress_abandoned
);

  localparam int READ_CYCLES = 3;
  localparam int DEPTH = 8;
  localparam int RECORDS = 8;
  localparam int POINTER_W = $clog2(RECORDS);

  import dssm_pkg::*;

  // The next symbol first writes a grid memory in the slot after its forward frame has
  // read the first grid placed there, WRITE_LAG cycles after its forward start.
  localparam int WRITE_LAG = 40;

  // An output's reads end READ_SPAN cycles after the cycle its start is decided in:
  // one to take it, 1,024 reads, one for the registered check and a small allowance.
  localparam int READ_SPAN = 1024 + 2 + 2;

  function automatic int first_write(input int memory);
    int cycles;
    cycles = 1024 * (ANTENNAS + 1) + WRITE_LAG;
    for (int k = ANTENNAS - 1; k >= 0; k--) begin
      if (grid_place(ANTENNAS, 3'(k)) >> 1 == 4'(memory)) begin
        cycles = 1024 * (k + 1) + WRITE_LAG;
      end
    end
    return cycles;
  endfunction

  // The count is 0 in the cycle after the forward start and the check is registered, so
  // a take comes two cycles after the count it was decided on. The limits are 3 less than
  // the start window, so that an output is taken fewer than first_write - READ_SPAN cycles
  // after the forward start.
  localparam int NEXT_LIMIT [3] = '{first_write(MEMORY_GRID0) - READ_SPAN - 3,
                                     first_write(MEMORY_GRID1) - READ_SPAN - 3,
                                     first_write(MEMORY_GRID2) - READ_SPAN - 3};

  logic                 complete;
  logic [RECORDS-1:0]   record_valid;
  logic [RECORDS-1:0]   record_hit;
  logic [RECORDS-1:0]   record_final;
  logic [2:0]           record_antenna [RECORDS];
  logic [2:0]           record_memory [RECORDS];
  logic                 record_half [RECORDS];
  logic                 record_slot [RECORDS];
  logic [RECORDS-1:0]   record_fit;
  logic [12:0]          since_start;
  logic                 since_clk;
  logic                 since_enable;
  logic [2:0]           fit_next;
  logic                 skip;
  logic [POINTER_W:0]   record_write_pointer;
  logic [POINTER_W:0]   record_read_pointer;
  logic [POINTER_W:0]   record_next_pointer;
  logic [POINTER_W-1:0] head;
  logic                 records_empty;
  logic                 records_full;
  logic                 head_valid;
  logic                 head_gone;
  logic                 head_ready;
  logic                 successor_seen;
  logic                 take;
  logic                 advance;
  logic                 record_clk;
  logic                 record_enable;

  logic                 reading;
  logic                 read_half;
  logic [2:0]           read_antenna;
  logic [9:0]           read_position;
  logic                 read_fire;
  logic                 read_end;
  logic                 read_at_last;
  logic                 read_free;
  logic                 cut;
  logic                 read_clk;
  logic                 read_enable;
  logic [3:0]           credit;
  logic                 credit_ok;

  logic [READ_CYCLES-2:0] tag_valid;
  logic [4:0]           tag_delay [READ_CYCLES];
  logic                 tag_clk;
  logic                 tag_enable;
  logic [4:0]           return_tag;
  logic                 push;

  logic [31:0]          fifo_data [DEPTH];
  logic [4:0]           fifo_tag [DEPTH];
  logic [2:0]           write_pointer;
  logic [2:0]           read_pointer;
  logic [3:0]           fill;
  logic                 empty;
  logic                 pop;
  logic                 output_clk;
  logic [4:0]           output_tag;
  logic                 accept;

  // completion records, in completion order
  assign complete = write_valid & write_output & write_last;
  assign head = record_read_pointer[POINTER_W-1:0];
  assign record_next_pointer = record_read_pointer + 1'b1;
  assign records_empty = record_write_pointer == record_read_pointer;
  assign records_full = (record_write_pointer[POINTER_W-1:0] == head)
                      & (record_write_pointer[POINTER_W] != record_read_pointer[POINTER_W]);
  assign successor_seen = record_write_pointer != record_next_pointer;

  // a write to the half of a waiting record abandons it
  always_comb begin
    for (int i = 0; i < RECORDS; i++) begin
      record_hit[i] = record_valid[i] & write_valid & (record_memory[i] == write_memory)
                    & (record_half[i] == write_half);
    end
  end

  assign head_valid = ~records_empty & record_valid[head];
  assign head_gone = ~records_empty & ~record_valid[head];
  assign take = head_valid & record_fit[head] & ~record_hit[head] & head_ready & read_free;
  // a skip waits for a cycle without a cut, so that each abandoned output counts once
  assign skip = head_valid & ~record_fit[head] & ~(|record_hit) & head_ready & (~reading | read_end);
  assign advance = take | skip | head_gone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_write_pointer <= '0;
      record_read_pointer <= '0;
    end else begin
      record_valid <= record_valid & ~record_hit;
      if (advance) begin
        record_valid[head] <= 1'b0;
        record_read_pointer <= record_next_pointer;
      end
      if (complete) begin
        record_valid[record_write_pointer[POINTER_W-1:0]] <= 1'b1;
        record_write_pointer <= record_write_pointer + 1'b1;
      end
    end
  end

  assign record_enable = complete;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_antenna[record_write_pointer[POINTER_W-1:0]] <= write_antenna;
    record_memory[record_write_pointer[POINTER_W-1:0]] <= write_memory;
    record_half[record_write_pointer[POINTER_W-1:0]] <= write_half;
    record_slot[record_write_pointer[POINTER_W-1:0]] <= write_slot;
  end

  // cycles since the present symbol's forward start, held at the top
  assign since_enable = symbol_start | ~(&since_start) | ~rst_n;

  clock_gate u_since_gate (
    .clk         (clk),
    .enable      (since_enable),
    .test_enable (test_enable),
    .gated_clk   (since_clk)
  );

  always_ff @(posedge since_clk) begin
    if (!rst_n) begin
      since_start <= '1;
    end else if (symbol_start) begin
      since_start <= '0;
    end else begin
      since_start <= since_start + 13'd1;
    end
  end

  // An output starts only if its reads end before the next symbol first writes its
  // memory, and is abandoned unsent otherwise. Until the next forward start that write
  // is more than READ_SPAN cycles away on every memory, so only records of the symbol
  // before the present one are checked, against the count since the forward start.
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      fit_next[g] = since_start <= 13'(NEXT_LIMIT[g]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < RECORDS; i++) begin
      logic       incoming;
      logic [2:0] memory;
      logic       current;
      incoming = complete & (record_write_pointer[POINTER_W-1:0] == POINTER_W'(i));
      memory = incoming ? write_memory : record_memory[i];
      current = (incoming ? write_slot : record_slot[i]) == symbol_parity;
      record_fit[i] <= current;
      for (int g = 0; g < 3; g++) begin
        if (!current && memory == MEMORY_GRID0 + 3'(g)) begin
          record_fit[i] <= fit_next[g];
        end
      end
    end
  end

  // At five antennas output a + 1 is written to the other half of output a's memory,
  // so outputs 1 to 3 wait until the next output is complete or dropped.
  if (ANTENNAS == 5) begin : g_later_start
    logic successor_dropped;
    logic [2:0] head_antenna;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        successor_dropped <= 1'b0;
      end else if (complete) begin
        successor_dropped <= 1'b0;
      end else if (drop & (drop_antenna != 3'd0)) begin
        successor_dropped <= 1'b1;
      end
    end

    always_ff @(posedge record_clk) begin
      record_final[record_write_pointer[POINTER_W-1:0]] <= successor_dropped;
    end

    assign head_antenna = record_antenna[head];
    assign head_ready = (head_antenna == 3'd0) | (head_antenna == 3'(ANTENNAS - 1))
                      | successor_seen | record_final[head];
  end else begin : g_direct_start
    assign record_final = '0;
    assign head_ready = 1'b1;
  end

  // egress reads, natural order
  assign cut = reading & write_valid & (write_memory == read_memory) & (write_half == read_half);
  assign credit_ok = credit < 4'(DEPTH);
  assign read_valid = reading & credit_ok;
  assign read_fire = read_valid & read_grant;
  assign read_end = read_fire & read_at_last;
  assign read_free = ~reading | read_end | cut;
  assign read_enable = take | read_fire | cut | ~rst_n;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_position <= '0;
      read_at_last <= 1'b0;
    end else if (take) begin
      reading <= 1'b1;
      read_position <= '0;
      read_at_last <= 1'b0;
    end else if (cut) begin
      reading <= 1'b0;
    end else begin
      reading <= ~read_end;
      read_position <= read_position + 10'd1;
      read_at_last <= read_position == 10'd1022;
    end
  end

  always_ff @(posedge read_clk) begin
    if (take) begin
      read_memory <= record_memory[head];
      read_half <= record_half[head];
      read_antenna <= record_antenna[head];
    end
  end

  assign read_address = {read_half, read_position};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      inc_egress_abandoned <= 1'b0;
    end else begin
      credit <= credit + {3'd0, read_fire} - {3'd0, pop};
      inc_egress_abandoned <= (|record_hit) | cut | skip;
    end
  end

  // read tags
  assign tag_enable = read_fire | (|tag_valid);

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
      tag_valid <= {tag_valid[READ_CYCLES-3:0], read_fire};
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_delay[0] <= {read_antenna, read_position == 10'd1023, read_position == 10'd0};
    for (int i = 1; i < READ_CYCLES; i++) begin
      tag_delay[i] <= tag_delay[i-1];
    end
  end

  assign return_tag = tag_delay[READ_CYCLES-1];
  assign push = data_valid;

  // output queue
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_enable;
    logic [31:0] entry_data;
    logic [4:0]  entry_tag;

    assign entry_enable = push & (write_pointer == 3'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= data;
      entry_tag <= return_tag;
    end

    assign fifo_data[i] = entry_data;
    assign fifo_tag[i] = entry_tag;
  end

  assign empty = fill == 4'd0;
  assign pop = ~empty & (~eg_valid | eg_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fill <= fill + {3'd0, push} - {3'd0, pop};
    end
  end

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
    end else if (~eg_valid | eg_ready) begin
      eg_valid <= ~empty;
    end
  end

  // the gate also opens in reset, so the tag outputs are known after it
  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop | ~rst_n),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eg_data <= fifo_data[read_pointer];
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n)
      output_tag <= '0;
    else
      output_tag <= fifo_tag[read_pointer];
  end

  assign eg_first = output_tag[0];
  assign eg_last = output_tag[1];
  assign eg_antenna = {(ANTENNAS == 5) & output_tag[4], output_tag[3:2]};

  // sent antenna-symbols
  assign accept = eg_valid & eg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_egress_symbol <= 1'b0;
    end else begin
      inc_egress_symbol <= accept & eg_last;
    end
  end

  // records never outnumber the output halves
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(complete && records_full));
    end
  end

endmodule
