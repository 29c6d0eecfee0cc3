module memory_bank #(
  parameter int ANTENNAS = 4,
  parameter int TAG_W = 7
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             ingress_valid,
  input  logic [2:0]       ingress_antenna,
  input  logic [9:0]       ingress_address,
  input  logic [31:0]      ingress_data,

  input  logic             write_valid,
  input  logic [2:0]       write_memory,
  input  logic [10:0]      write_address,
  input  logic [38:0]      write_word,

  input  logic             read_valid,
  input  logic [2:0]       read_memory,
  input  logic [10:0]      read_address,
  input  logic [TAG_W-1:0] read_tag,
  output logic             read_grant,
  output logic             backlog,

  output logic             data_valid,
  output logic [38:0]      data,
  output logic [TAG_W-1:0] data_tag,

  input  logic             egress_valid,
  input  logic [2:0]       egress_memory,
  input  logic [10:0]      egress_address,
  output logic             egress_grant,
  output logic             egress_data_valid,
  output logic [31:0]      egress_data,

  output logic             inc_grid_write_lost
);

  import dssm_pkg::*;

  // request cycle to data, equal to the wrapper's own latency
  localparam int READ_CYCLES = 3;

  logic [MEMORIES-1:0] ingress_hit;
  logic [MEMORIES-1:0] write_request;
  logic [MEMORIES-1:0] write_hit;
  logic [MEMORIES-1:0] read_request;
  logic [MEMORIES-1:0] read_hit;
  logic [MEMORIES-1:0] egress_request;
  logic [MEMORIES-1:0] egress_hit;
  logic [MEMORIES-1:0] access;
  logic [MEMORIES-1:0] write;
  logic [10:0]         address [MEMORIES];
  logic [38:0]         write_data [MEMORIES];
  logic [38:0]         memory_read_data [MEMORIES];
  logic [MEMORIES-1:0] memory_read_valid;

  logic [2:0]          ingress_memory;
  logic                direct_valid;
  logic                queue_valid;
  logic                queue_write;
  logic                queue_pending;
  logic [10:0]         queue_address;
  logic [38:0]         queue_word;

  logic [MEMORIES-1:0] egress_owner [READ_CYCLES];
  logic [MEMORIES-1:0] feed_take;
  logic [READ_CYCLES-1:0] valid_delay;
  logic                owner_clk;
  logic                owner_enable;
  logic                tag_clk;
  logic                tag_enable;
  logic [TAG_W-1:0]    tag_delay [READ_CYCLES];
  logic [38:0]         feed_data;
  logic [38:0]         egress_word;

  // ingress writes the sample memory of its antenna pair
  assign ingress_memory = {1'b0, ingress_antenna[2:1]};

  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      ingress_hit[m] = ingress_valid & (ingress_memory == 3'(m));
    end
  end

  // at three antennas grid 2 lives in u_sample1, where ingress can take the port, so
  // its writes go through the queue; every other write goes straight to its memory
  assign queue_valid = (ANTENNAS == 3) & write_valid & (write_memory == MEMORY_SAMPLE1);
  assign direct_valid = write_valid & ~queue_valid;

  if (ANTENNAS == 3) begin : g_queue
    localparam int QUEUE_DEPTH = 24;
    localparam int QUEUE_THRESHOLD = 8;
    localparam int FILL_W = $clog2(QUEUE_DEPTH + 1);

    typedef struct packed {
      logic [10:0] address;
      logic [38:0] word;
    } grid_write_t;

    grid_write_t       incoming;
    grid_write_t       queue [QUEUE_DEPTH];
    grid_write_t       pending;
    logic [FILL_W-1:0] fill;
    logic [FILL_W-1:0] fill_next;
    logic [FILL_W-1:0] tail;
    logic              queued;
    logic              blocked;
    logic              pop;
    logic              store;
    logic              push;
    logic              lost;
    logic              fill_clk;
    logic              fill_enable;

    // entry 0 holds the oldest write and every entry moves down when it leaves. A new
    // write goes straight to the port only when nothing is queued.
    assign incoming.address = write_address;
    assign incoming.word = write_word;

    assign queued = fill != '0;
    assign pending = queued ? queue[0] : incoming;
    assign queue_pending = queued | queue_valid;
    assign blocked = ingress_hit[MEMORY_SAMPLE1];
    assign queue_write = queue_pending & ~blocked;
    assign queue_address = pending.address;
    assign queue_word = pending.word;
    assign pop = queued & ~blocked;
    assign store = queue_valid & (queued | blocked);
    assign lost = store & ~pop & (fill == FILL_W'(QUEUE_DEPTH));
    assign push = store & ~lost;
    assign tail = pop ? fill - 1'b1 : fill;
    assign fill_next = fill + FILL_W'(push) - FILL_W'(pop);

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic        entry_clk;
      logic        entry_enable;
      logic        shift;
      grid_write_t entry;
      grid_write_t entry_next;

      assign shift = pop & (FILL_W'(i + 1) < fill);
      assign entry_enable = shift | (push & (tail == FILL_W'(i)));

      if (i + 1 < QUEUE_DEPTH) begin : g_shift
        assign entry_next = shift ? queue[i + 1] : incoming;
      end else begin : g_last
        assign entry_next = incoming;
      end

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= entry_next;
      end

      assign queue[i] = entry;
    end

    // reads and flush samples stop at the threshold, so that the words already in
    // flight still fit
    assign fill_enable = push | pop | ~rst_n;

    clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (fill_enable),
      .test_enable (test_enable),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (!rst_n) begin
        fill <= '0;
        backlog <= 1'b0;
      end else begin
        fill <= fill_next;
        backlog <= fill_next >= FILL_W'(QUEUE_THRESHOLD);
      end
    end

    // grid writes that found the queue full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inc_grid_write_lost <= 1'b0;
      end else begin
        inc_grid_write_lost <= lost;
      end
    end
  end else begin : g_no_queue
    assign queue_pending = 1'b0;
    assign queue_write = 1'b0;
    assign queue_address = '0;
    assign queue_word = '0;
    assign backlog = 1'b0;
    assign inc_grid_write_lost = 1'b0;
  end

  // port priority: ingress, pipeline write, feed read, egress read
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      write_request[m] = direct_valid & (write_memory == 3'(m));
      write_hit[m] = write_request[m];
      if (m == int'(MEMORY_SAMPLE1)) begin
        write_request[m] = write_request[m] | queue_pending;
        write_hit[m] = write_hit[m] | queue_write;
      end
      read_request[m] = read_valid & (read_memory == 3'(m));
      read_hit[m] = read_request[m] & ~ingress_hit[m] & ~write_request[m];
      egress_request[m] = egress_valid & (egress_memory == 3'(m));
      egress_hit[m] = egress_request[m] & ~ingress_hit[m] & ~write_request[m] & ~read_request[m];
      access[m] = ingress_hit[m] | write_hit[m] | read_hit[m] | egress_hit[m];
      write[m] = ingress_hit[m] | write_hit[m];
      if (ingress_hit[m]) begin
        address[m] = {ingress_antenna[0], ingress_address};
        write_data[m] = {7'd0, ingress_data};
      end else if (write_hit[m] & queue_write & (m == int'(MEMORY_SAMPLE1))) begin
        address[m] = queue_address;
        write_data[m] = queue_word;
      end else if (write_hit[m]) begin
        address[m] = write_address;
        write_data[m] = write_word;
      end else if (read_request[m]) begin
        address[m] = read_address;
        write_data[m] = write_word;
      end else begin
        address[m] = egress_address;
        write_data[m] = write_word;
      end
    end
  end

  assign read_grant = ~|(read_request & ~read_hit);
  assign egress_grant = ~|(egress_request & ~egress_hit);

  // sample memories
  sram_2048x39 u_sample0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access[MEMORY_SAMPLE0]),
    .write       (write[MEMORY_SAMPLE0]),
    .address     (address[MEMORY_SAMPLE0]),
    .write_data  (write_data[MEMORY_SAMPLE0]),
    .read_valid  (memory_read_valid[MEMORY_SAMPLE0]),
    .read_data   (memory_read_data[MEMORY_SAMPLE0])
  );

  sram_2048x39 u_sample1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access[MEMORY_SAMPLE1]),
    .write       (write[MEMORY_SAMPLE1]),
    .address     (address[MEMORY_SAMPLE1]),
    .write_data  (write_data[MEMORY_SAMPLE1]),
    .read_valid  (memory_read_valid[MEMORY_SAMPLE1]),
    .read_data   (memory_read_data[MEMORY_SAMPLE1])
  );

  if (ANTENNAS == 5) begin : g_sample2
    sram_2048x39 u_sample2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .access      (access[MEMORY_SAMPLE2]),
      .write       (write[MEMORY_SAMPLE2]),
      .address     (address[MEMORY_SAMPLE2]),
      .write_data  (write_data[MEMORY_SAMPLE2]),
      .read_valid  (memory_read_valid[MEMORY_SAMPLE2]),
      .read_data   (memory_read_data[MEMORY_SAMPLE2])
    );
  end else begin : g_no_sample2
    assign memory_read_valid[MEMORY_SAMPLE2] = 1'b0;
    assign memory_read_data[MEMORY_SAMPLE2] = '0;
  end

  // grid memories P, Q and Z
  sram_2048x39 u_grid0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access[MEMORY_GRID0]),
    .write       (write[MEMORY_GRID0]),
    .address     (address[MEMORY_GRID0]),
    .write_data  (write_data[MEMORY_GRID0]),
    .read_valid  (memory_read_valid[MEMORY_GRID0]),
    .read_data   (memory_read_data[MEMORY_GRID0])
  );

  sram_2048x39 u_grid1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access[MEMORY_GRID1]),
    .write       (write[MEMORY_GRID1]),
    .address     (address[MEMORY_GRID1]),
    .write_data  (write_data[MEMORY_GRID1]),
    .read_valid  (memory_read_valid[MEMORY_GRID1]),
    .read_data   (memory_read_data[MEMORY_GRID1])
  );

  if (ANTENNAS >= 4) begin : g_grid2
    sram_2048x39 u_grid2 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .access      (access[MEMORY_GRID2]),
      .write       (write[MEMORY_GRID2]),
      .address     (address[MEMORY_GRID2]),
      .write_data  (write_data[MEMORY_GRID2]),
      .read_valid  (memory_read_valid[MEMORY_GRID2]),
      .read_data   (memory_read_data[MEMORY_GRID2])
    );
  end else begin : g_no_grid2
    assign memory_read_valid[MEMORY_GRID2] = 1'b0;
    assign memory_read_data[MEMORY_GRID2] = '0;
  end

  // egress reads, marked until their data returns
  assign owner_enable = (|egress_hit) | (|egress_owner[0]) | (|egress_owner[1]) | (|egress_owner[2]) | ~rst_n;

  clock_gate u_owner_gate (
    .clk         (clk),
    .enable      (owner_enable),
    .test_enable (test_enable),
    .gated_clk   (owner_clk)
  );

  always_ff @(posedge owner_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < READ_CYCLES; i++) begin
        egress_owner[i] <= '0;
      end
    end else begin
      egress_owner[0] <= egress_hit;
      for (int i = 1; i < READ_CYCLES; i++) begin
        egress_owner[i] <= egress_owner[i-1];
      end
    end
  end

  // read return
  always_comb begin
    feed_data = '0;
    egress_word = '0;
    for (int m = 0; m < MEMORIES; m++) begin
      feed_take[m] = memory_read_valid[m] & ~egress_owner[READ_CYCLES-1][m];
      feed_data = feed_data | (memory_read_data[m] & {39{feed_take[m]}});
      egress_word = egress_word | (memory_read_data[m] & {39{egress_owner[READ_CYCLES-1][m]}});
    end
  end

  assign data = feed_data;
  assign egress_data_valid = |egress_owner[READ_CYCLES-1];
  assign egress_data = egress_word[31:0];

  // feed tags
  assign tag_enable = (|read_hit) | (|valid_delay[READ_CYCLES-2:0]);

  clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[READ_CYCLES-2:0], |read_hit};
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_delay[0] <= read_tag;
    for (int i = 1; i < READ_CYCLES; i++) begin
      tag_delay[i] <= tag_delay[i-1];
    end
  end

  assign data_valid = valid_delay[READ_CYCLES-1];
  assign data_tag = tag_delay[READ_CYCLES-1];

endmodule
