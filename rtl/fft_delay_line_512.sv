module fft_delay_line_512 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] head_data
);

  localparam int ENTRIES = 2;
  localparam int SELECT_COPIES = 4;

  // one port serves a write and then a read after every eighth advance, and words are
  // read two ahead of use, so each read has eight cycles to arrive
  localparam logic [5:0] READ_AHEAD = 6'd2;

  logic       control_clock;
  logic       control_enable;
  logic [2:0] lane_q;
  logic [5:0] write_address_q;
  logic [15:0] head_select_q [SELECT_COPIES];
  logic       word_done;

  // lane and word counters
  assign control_enable = advance | ~rst_n;
  assign word_done = advance && lane_q == 3'd7;

  clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      lane_q <= '0;
      write_address_q <= '0;
      for (int part = 0; part < SELECT_COPIES; part++) begin
        head_select_q[part] <= 16'h0002;
      end
    end else begin
      lane_q <= lane_q + 1'b1;
      if (lane_q == 3'd7) begin
        write_address_q <= write_address_q + 1'b1;
      end
      for (int part = 0; part < SELECT_COPIES; part++) begin
        head_select_q[part] <= {head_select_q[part][14:0], head_select_q[part][15]};
      end
    end
  end

  // write lanes, also the macro data pins
  logic [31:0] write_lanes [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_write_lane
    logic lane_clock;

    clock_gate u_lane_clock_gate (
      .clk         (clk),
      .enable      (advance && lane_q == 3'(lane)),
      .test_enable (test_enable),
      .gated_clk   (lane_clock)
    );

    logic [31:0] lane_data_q;

    always_ff @(posedge lane_clock) begin
      lane_data_q <= push_data;
    end

    assign write_lanes[lane] = lane_data_q;
  end

  // port sequence: write the finished word, then read ahead
  logic       read_issue_q;
  logic [5:0] read_address_q;
  logic       chip_enable_q;
  logic       write_enable_q;
  logic [5:0] pin_address_q;
  logic       read_done_q;
  logic       entry_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issue_q <= 1'b0;
      read_address_q <= READ_AHEAD;
      chip_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
      read_done_q <= 1'b0;
      entry_write_q <= 1'b0;
    end else begin
      read_issue_q <= word_done;
      if (read_issue_q) begin
        read_address_q <= read_address_q + 1'b1;
      end
      chip_enable_q <= word_done | read_issue_q;
      write_enable_q <= word_done;
      read_done_q <= chip_enable_q & ~write_enable_q;
      if (read_done_q) begin
        entry_write_q <= ~entry_write_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      pin_address_q <= write_address_q;
    end else begin
      pin_address_q <= read_address_q;
    end
  end

  // macro
  logic         macro_clock;
  logic [255:0] read_data;

  clock_gate u_macro_clock_gate (
    .clk         (clk),
    .enable      (chip_enable_q),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  fakeram7_64x256 u_macro (
    .clk     (macro_clock),
    .ce_in   (chip_enable_q),
    .we_in   (write_enable_q),
    .addr_in (pin_address_q),
    .wd_in   ({write_lanes[7], write_lanes[6], write_lanes[5], write_lanes[4],
               write_lanes[3], write_lanes[2], write_lanes[1], write_lanes[0]}),
    .rd_out  (read_data)
  );

  // read-ahead entries, loaded only after a real read
  logic [255:0] entries [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (read_done_q && entry_write_q == 1'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [255:0] entry_q;

    always_ff @(posedge entry_clock) begin
      entry_q <= read_data;
    end

    assign entries[entry] = entry_q;
  end

  // head, picked by a one-hot ring over entry and lane, kept in one copy per head byte
  // so that no select bit drives more than 32 loads
  logic        head_clock;
  logic [31:0] head_q;
  logic [31:0] next_head;

  always_comb begin
    next_head = '0;
    for (int position = 0; position < 16; position++) begin
      for (int part = 0; part < SELECT_COPIES; part++) begin
        next_head[8*part+:8] = next_head[8*part+:8] | ({8{head_select_q[part][position]}} & entries[position/8][(position%8)*32+8*part+:8]);
      end
    end
  end

  clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_q <= next_head;
  end

  assign head_data = head_q;

endmodule
