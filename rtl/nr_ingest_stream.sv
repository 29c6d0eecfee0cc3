module nr_ingest_stream (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [3:0]  shift,
  input  logic        enable,
  input  logic        flush,
  input  logic        closed,

  input  logic        section_valid,
  input  logic [5:0]  section_start,
  input  logic [5:0]  section_end,
  output logic        section_pop,
  input  logic        beat_valid,
  input  logic [57:0] beat_data,
  output logic        beat_pop,

  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_pop,
  output logic        tail_open
);

  localparam int DEPTH = 6;

  // position walk: offset, then prb, beat and slot inside the re region
  logic [9:0] offset;
  logic       walk_done;
  logic [5:0] prb;
  logic [1:0] beat;
  logic [1:0] slot;
  logic [3:0] exponent;
  logic [2:0] outstanding;

  logic is_re;
  logic covered;
  logic emit;
  logic emit_data;
  logic prb_last_re;

  assign is_re = offset >= 10'd212 && offset <= 10'd812 && offset != 10'd512;
  assign covered = section_valid && prb >= section_start;
  assign prb_last_re = beat == 2'd3 && slot == 2'd2;

  always_comb begin
    emit = 1'b0;
    if (enable && !walk_done && outstanding < 3'(DEPTH)) begin
      if (!is_re)
        emit = 1'b1;
      else if (covered)
        emit = beat_valid || closed;
      else
        emit = section_valid || closed;
    end
  end

  // a section cut short by the end of its message gives zeros
  assign emit_data = emit && is_re && covered && beat_valid;
  assign beat_pop = emit_data && slot == 2'd2;
  assign section_pop = emit && is_re && covered && prb_last_re && prb == section_end;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      offset <= 10'd0;
      walk_done <= 1'b0;
      prb <= 6'd0;
      beat <= 2'd0;
      slot <= 2'd0;
    end else if (emit) begin
      offset <= offset + 10'd1;
      if (offset == 10'd1023)
        walk_done <= 1'b1;
      if (is_re) begin
        if (slot == 2'd2) begin
          slot <= 2'd0;
          beat <= beat + 2'd1;
          if (beat == 2'd3)
            prb <= prb + 6'd1;
        end else begin
          slot <= slot + 2'd1;
        end
      end
    end
  end

  // exponent of the prb comes with its first beat
  logic       exponent_take;
  logic [3:0] exponent_now;

  assign exponent_take = emit_data && beat == 2'd0 && slot == 2'd0;

  always_comb begin
    if (exponent_take)
      exponent_now = beat_data[57:54];
    else if (emit_data)
      exponent_now = exponent;
    else
      exponent_now = 4'd0;
  end

  always_ff @(posedge clk) begin
    if (exponent_take)
      exponent <= beat_data[57:54];
  end

  logic [17:0] element;
  logic [8:0]  mantissa_i;
  logic [8:0]  mantissa_q;

  always_comb begin
    case (slot)
      2'd0: element = beat_data[17:0];
      2'd1: element = beat_data[35:18];
      default: element = beat_data[53:36];
    endcase
    if (emit_data) begin
      mantissa_i = element[17:9];
      mantissa_q = element[8:0];
    end else begin
      mantissa_i = 9'd0;
      mantissa_q = 9'd0;
    end
  end

  logic        expand_valid;
  logic [31:0] expand_data;

  nr_ingest_expand u_expand (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .flush       (flush),
    .in_valid    (emit),
    .in_i        (mantissa_i),
    .in_q        (mantissa_q),
    .in_exponent (exponent_now),
    .shift       (shift),
    .out_valid   (expand_valid),
    .out_data    (expand_data)
  );

  // output queue; outstanding counts the expander stages too
  logic [31:0]      queue [DEPTH];
  logic [2:0]       queue_write;
  logic [DEPTH-1:0] queue_read;
  logic [2:0]       queue_count;
  logic             queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (expand_valid),
    .test_enable (test_enable),
    .gated_clk   (queue_clk)
  );

  // decoded write, so that no index falls outside the queue
  always_ff @(posedge queue_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (queue_write == 3'(index))
        queue[index] <= expand_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      queue_write <= 3'd0;
      queue_read <= DEPTH'(1);
      queue_count <= 3'd0;
      outstanding <= 3'd0;
    end else begin
      if (expand_valid) begin
        if (queue_write == 3'(DEPTH - 1))
          queue_write <= 3'd0;
        else
          queue_write <= queue_write + 3'd1;
      end
      if (out_pop)
        queue_read <= {queue_read[DEPTH-2:0], queue_read[DEPTH-1]};
      queue_count <= queue_count + 3'(expand_valid) - 3'(out_pop);
      outstanding <= outstanding + 3'(emit) - 3'(out_pop);
    end
  end

  // pops until the last re of the latest finished section is out
  logic [2:0] tail_left;

  always_ff @(posedge clk) begin
    if (!rst_n || flush)
      tail_left <= 3'd0;
    else if (section_pop)
      tail_left <= outstanding + 3'd1 - 3'(out_pop);
    else if (out_pop && tail_left != 3'd0)
      tail_left <= tail_left - 3'd1;
  end

  assign tail_open = tail_left != 3'd0;

  assign out_valid = queue_count != 3'd0;
  // one-hot read select keeps each select flop at 32 loads
  always_comb begin
    out_data = 32'd0;
    for (int index = 0; index < DEPTH; index++)
      out_data = out_data | (queue[index] & {32{queue_read[index]}});
  end

endmodule
