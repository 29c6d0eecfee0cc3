module lte_ingress #(
  parameter int ANTENNAS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        config_loaded,

  input  logic        lte_valid,
  input  logic [2:0]  lte_antenna,
  input  logic [31:0] lte_data,
  input  logic        sym_strobe,
  input  logic        sym_frame,

  output logic        write_valid,
  output logic [2:0]  write_antenna,
  output logic [9:0]  write_address,
  output logic [31:0] write_data,

  output logic        strobe,
  output logic [3:0]  strobe_symbol,
  output logic [3:0]  strobe_subframe,
  output logic [7:0]  strobe_sequence,
  output logic        symbol_done,
  output logic        inc_strobe_error
);

  localparam logic [10:0] COUNT_MAX = 11'd2047;
  localparam int INDEX_W = $clog2(ANTENNAS);

  logic              valid_q;
  logic              strobe_q;
  logic              frame_q;
  logic [2:0]        antenna_q;
  logic [31:0]       data_q;
  logic              port_clk;

  logic              synced;
  logic              long_prefix;
  logic [3:0]        symbol;
  logic [3:0]        subframe;
  logic [7:0]        sequence_number;
  logic [10:0]       count [ANTENNAS];
  logic [ANTENNAS-1:0] complete;

  logic              accept;
  logic              take_strobe;
  logic              antenna_ok;
  logic [2:0]        antenna;
  logic              sample;
  logic [10:0]       index;
  logic [10:0]       prefix;
  logic              useful;
  logic [10:0]       offset;
  logic              last_of_symbol;
  logic              others_complete;
  logic              count_mismatch;
  logic [3:0]        next_symbol;
  logic [3:0]        next_subframe;
  logic [7:0]        next_sequence;
  logic              symbol_clk;
  logic              symbol_enable;
  logic              write_clk;
  logic              write_enable;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      strobe_q <= 1'b0;
      frame_q <= 1'b0;
    end else begin
      valid_q <= lte_valid;
      strobe_q <= lte_valid & sym_strobe;
      frame_q <= lte_valid & sym_frame;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (lte_valid),
    .test_enable (test_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    antenna_q <= lte_antenna;
    data_q <= lte_data;
  end

  // sample classification
  assign accept = valid_q & config_loaded & (synced | (strobe_q & frame_q));
  assign take_strobe = accept & strobe_q;
  assign antenna_ok = antenna_q < 3'(ANTENNAS);
  assign antenna = antenna_q;
  assign sample = accept & antenna_ok;
  assign index = count[antenna[INDEX_W-1:0]];
  assign prefix = long_prefix ? 11'd80 : 11'd72;
  assign offset = index - prefix;
  assign useful = sample & ~take_strobe & (index >= prefix) & (offset < 11'd1024);

  always_comb begin
    others_complete = 1'b1;
    for (int a = 0; a < ANTENNAS; a++) begin
      if (3'(a) != antenna) begin
        others_complete = others_complete & complete[a];
      end
    end
  end

  assign last_of_symbol = useful & (offset[9:0] == 10'd1023) & others_complete;

  always_comb begin
    count_mismatch = 1'b0;
    for (int a = 0; a < ANTENNAS; a++) begin
      count_mismatch = count_mismatch | (count[a] != prefix + 11'd1024);
    end
  end

  // per antenna sample counts
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_count
    logic        count_clk;
    logic        count_enable;
    logic        hit;
    logic [10:0] antenna_count;

    assign hit = sample & (antenna == 3'(a));
    assign count_enable = take_strobe | hit | ~rst_n;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        antenna_count <= '0;
      end else if (take_strobe) begin
        antenna_count <= {10'd0, hit};
      end else if (antenna_count != COUNT_MAX) begin
        antenna_count <= antenna_count + 11'd1;
      end
    end

    assign count[a] = antenna_count;
  end

  // symbol numbering
  always_comb begin
    if (frame_q) begin
      next_symbol = 4'd0;
      next_subframe = 4'd0;
      next_sequence = 8'd0;
    end else begin
      next_symbol = (symbol == 4'd13) ? 4'd0 : symbol + 4'd1;
      next_subframe = subframe;
      if (symbol == 4'd13) begin
        next_subframe = (subframe == 4'd9) ? 4'd0 : subframe + 4'd1;
      end
      next_sequence = (sequence_number == 8'd139) ? 8'd0 : sequence_number + 8'd1;
    end
  end

  assign symbol_enable = take_strobe | ~rst_n;

  clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol_enable),
    .test_enable (test_enable),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      long_prefix <= 1'b1;
      symbol <= '0;
      subframe <= '0;
      sequence_number <= '0;
    end else begin
      synced <= 1'b1;
      long_prefix <= (next_symbol == 4'd0) | (next_symbol == 4'd7);
      symbol <= next_symbol;
      subframe <= next_subframe;
      sequence_number <= next_sequence;
    end
  end

  assign strobe_symbol = symbol;
  assign strobe_subframe = subframe;
  assign strobe_sequence = sequence_number;

  // completion and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= '0;
      strobe <= 1'b0;
      symbol_done <= 1'b0;
      inc_strobe_error <= 1'b0;
    end else begin
      if (take_strobe) begin
        complete <= '0;
      end else if (useful & (offset[9:0] == 10'd1023)) begin
        complete[antenna[INDEX_W-1:0]] <= 1'b1;
      end
      strobe <= take_strobe;
      symbol_done <= last_of_symbol;
      inc_strobe_error <= take_strobe & synced & count_mismatch;
    end
  end

  // write request
  assign write_enable = useful;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= useful;
    end
  end

  always_ff @(posedge write_clk) begin
    write_antenna <= antenna;
    write_address <= offset[9:0];
    write_data <= data_q;
  end

endmodule
