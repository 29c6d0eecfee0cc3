module reorder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write_valid,
  input  logic [10:0] write_address,
  input  logic [31:0] write_data,
  input  logic        half_written,
  input  logic [1:0]  half_written_antenna,

  output logic        egress_start,
  output logic        half_sent,
  output logic        sent_half,

  output logic        eg_valid,
  input  logic        eg_ready,
  output logic [31:0] eg_data,
  output logic [2:0]  eg_antenna,
  output logic        eg_first,
  output logic        eg_last,

  output logic        inc_egress_symbol
);

  localparam int READ_CYCLES = 3;
  localparam int DEPTH = 8;

  logic [1:0]  record_valid;
  logic [1:0]  record_half;
  logic [1:0]  record_antenna [2];
  logic        record_write_pointer;
  logic        record_read_pointer;
  logic        record_take;

  logic        reading;
  logic        read_half;
  logic [1:0]  read_antenna;
  logic [9:0]  read_position;
  logic        read_fire;
  logic        read_end;
  logic        read_at_last;
  logic        read_clk;
  logic        read_enable;
  logic [3:0]  credit;
  logic        credit_ok;

  logic        access;
  logic [10:0] address;
  logic        memory_read_valid;
  logic [38:0] memory_read_data;

  logic [READ_CYCLES-2:0] tag_valid;
  logic [4:0]  tag_delay [READ_CYCLES];
  logic        tag_clk;
  logic        tag_enable;
  logic [4:0]  return_tag;
  logic        push;

  logic [31:0] fifo_data [DEPTH];
  logic [4:0]  fifo_tag [DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fill;
  logic        empty;
  logic        pop;
  logic        output_clk;
  logic [4:0]  output_tag;
  logic        accept;

  // written halves in frame order
  assign record_take = record_valid[record_read_pointer] & (~reading | read_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
      record_write_pointer <= 1'b0;
      record_read_pointer <= 1'b0;
    end else begin
      if (half_written) begin
        record_valid[record_write_pointer] <= 1'b1;
        record_write_pointer <= ~record_write_pointer;
      end
      if (record_take) begin
        record_valid[record_read_pointer] <= 1'b0;
        record_read_pointer <= ~record_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (half_written) begin
      record_half[record_write_pointer] <= write_address[10];
      record_antenna[record_write_pointer] <= half_written_antenna;
    end
  end

  // egress reads, natural order
  assign credit_ok = credit < 4'(DEPTH);
  assign read_fire = reading & ~write_valid & credit_ok;
  assign read_end = read_fire & read_at_last;
  assign read_enable = record_take | read_fire | ~rst_n;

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
    end else if (record_take) begin
      reading <= 1'b1;
      read_position <= '0;
      read_at_last <= 1'b0;
    end else begin
      reading <= ~read_end;
      read_position <= read_position + 10'd1;
      read_at_last <= read_position == 10'd1022;
    end
  end

  always_ff @(posedge read_clk) begin
    if (record_take) begin
      read_half <= record_half[record_read_pointer];
      read_antenna <= record_antenna[record_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
      egress_start <= 1'b0;
    end else begin
      credit <= credit + {3'd0, read_fire} - {3'd0, pop};
      egress_start <= read_fire & (read_position == 10'd0);
    end
  end

  // writes always win the port
  assign access = write_valid | read_fire;
  assign address = write_valid ? write_address : {read_half, read_position};

  sram_2048x39 u_reorder (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access),
    .write       (write_valid),
    .address     (address),
    .write_data  ({7'd0, write_data}),
    .read_valid  (memory_read_valid),
    .read_data   (memory_read_data)
  );

  // read tags
  assign tag_enable = read_fire | (|tag_valid[READ_CYCLES-2:0]);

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
    tag_delay[0] <= {read_half, read_antenna, read_position == 10'd1023, read_position == 10'd0};
    for (int i = 1; i < READ_CYCLES; i++) begin
      tag_delay[i] <= tag_delay[i-1];
    end
  end

  assign return_tag = tag_delay[READ_CYCLES-1];
  assign push = memory_read_valid;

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
      entry_data <= memory_read_data[31:0];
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
  assign eg_antenna = {1'b0, output_tag[3:2]};

  // sent halves
  assign accept = eg_valid & eg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_sent <= 1'b0;
      sent_half <= 1'b0;
      inc_egress_symbol <= 1'b0;
    end else begin
      half_sent <= accept & eg_last;
      sent_half <= output_tag[4];
      inc_egress_symbol <= accept & eg_last;
    end
  end

endmodule
