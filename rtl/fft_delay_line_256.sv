module fft_delay_line_256 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        advance,
  input  logic [31:0] push_data,
  output logic [31:0] head_data
);

  localparam int ADDRESS_BITS = 7;
  localparam int ENTRIES = 3;
  localparam int SELECT_COPIES = 4;

  // words are read three ahead of use, because a read takes three cycles and the
  // stage can use a word every two cycles
  localparam logic [ADDRESS_BITS-1:0] READ_AHEAD = ADDRESS_BITS'(3);

  logic                    control_clock;
  logic                    control_enable;
  logic                    lane_q;
  logic [ADDRESS_BITS-1:0] write_address_q;
  logic [ADDRESS_BITS-1:0] read_address_q;
  logic [5:0]              head_select_q [SELECT_COPIES];
  logic [1:0]              entry_write_q;
  logic                    word_done;

  // lane and word counters
  assign control_enable = advance | ~rst_n;
  assign word_done = advance & lane_q;

  clock_gate u_control_clock_gate (
    .clk         (clk),
    .enable      (control_enable),
    .test_enable (test_enable),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_n) begin
      lane_q <= 1'b0;
      write_address_q <= '0;
      read_address_q <= READ_AHEAD;
      for (int part = 0; part < SELECT_COPIES; part++) begin
        head_select_q[part] <= 6'b000010;
      end
    end else begin
      lane_q <= ~lane_q;
      if (lane_q) begin
        write_address_q <= write_address_q + 1'b1;
        read_address_q <= read_address_q + 1'b1;
      end
      for (int part = 0; part < SELECT_COPIES; part++) begin
        head_select_q[part] <= {head_select_q[part][4:0], head_select_q[part][5]};
      end
    end
  end

  // write lanes, also the macro data pins
  logic [31:0] write_lanes [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_write_lane
    logic lane_clock;

    clock_gate u_lane_clock_gate (
      .clk         (clk),
      .enable      (advance && lane_q == lane[0]),
      .test_enable (test_enable),
      .gated_clk   (lane_clock)
    );

    logic [31:0] lane_data_q;

    always_ff @(posedge lane_clock) begin
      lane_data_q <= push_data;
    end

    assign write_lanes[lane] = lane_data_q;
  end

  // macro pin registers
  logic                    write_enable_q;
  logic [7:0]              write_mask_q;
  logic [ADDRESS_BITS-1:0] write_pin_address_q;
  logic                    read_enable_q;
  logic [ADDRESS_BITS-1:0] read_pin_address_q;
  logic                    read_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_mask_q <= '0;
      read_enable_q <= 1'b0;
      read_done_q <= 1'b0;
      entry_write_q <= '0;
    end else begin
      write_enable_q <= word_done;
      write_mask_q <= {8{word_done}};
      read_enable_q <= word_done;
      read_done_q <= read_enable_q;
      if (read_done_q && entry_write_q == 2'(ENTRIES - 1)) begin
        entry_write_q <= '0;
      end else if (read_done_q) begin
        entry_write_q <= entry_write_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_pin_address_q <= write_address_q;
    read_pin_address_q <= read_address_q;
  end

  // macro
  logic        read_clock;
  logic        write_clock;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  // one mask copy per byte, because a copy per lane drove 32 pins and set the worst path
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      write_mask[8*part+:8] = {8{write_mask_q[part]}};
    end
  end

  clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (read_enable_q),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  clock_gate u_write_clock_gate (
    .clk         (clk),
    .enable      (write_enable_q),
    .test_enable (test_enable),
    .gated_clk   (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable_q),
    .wen_in    (write_enable_q),
    .raddr_in  (read_pin_address_q),
    .waddr_in  (write_pin_address_q),
    .wdata_in  ({write_lanes[1], write_lanes[0]}),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

  // read-ahead entries, loaded only after a real read
  logic [63:0] entries [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clock;

    clock_gate u_entry_clock_gate (
      .clk         (clk),
      .enable      (read_done_q && entry_write_q == 2'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clock)
    );

    logic [63:0] entry_q;

    always_ff @(posedge entry_clock) begin
      entry_q <= read_data;
    end

    assign entries[entry] = entry_q;
  end

  // head, picked by a one-hot ring
  logic        head_clock;
  logic [31:0] head_q;
  logic [31:0] next_head;

  // the ring is kept in one copy per head byte, so that no select bit drives more than 32 loads
  always_comb begin
    next_head = '0;
    for (int position = 0; position < 6; position++) begin
      for (int part = 0; part < SELECT_COPIES; part++) begin
        next_head[8*part+:8] = next_head[8*part+:8] | ({8{head_select_q[part][position]}} & entries[position/2][(position%2)*32+8*part+:8]);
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
