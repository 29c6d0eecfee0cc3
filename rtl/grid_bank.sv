module grid_bank #(
  parameter int ANTENNAS = 4,
  parameter int TAG_W = 6
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             ingress_valid,
  input  logic [1:0]       ingress_antenna,
  input  logic [9:0]       ingress_address,
  input  logic [31:0]      ingress_data,

  input  logic             grid_valid,
  input  logic [1:0]       grid_antenna,
  input  logic [9:0]       grid_offset,
  input  logic [38:0]      grid_word,

  input  logic             read_valid,
  input  logic [1:0]       read_antenna,
  input  logic [10:0]      read_address,
  input  logic [TAG_W-1:0] read_tag,
  output logic             read_grant,
  output logic             backlog,

  output logic             data_valid,
  output logic [38:0]      data,
  output logic [TAG_W-1:0] data_tag,

  output logic             inc_grid_write_lost
);

  // request cycle to data, equal to the wrapper's own latency
  localparam int READ_CYCLES = 3;

  // grid write queue
  localparam int QUEUE_DEPTH = 24;
  localparam int QUEUE_THRESHOLD = 8;
  localparam int FILL_W = $clog2(QUEUE_DEPTH + 1);

  typedef struct packed {
    logic [1:0]  antenna;
    logic [9:0]  offset;
    logic [38:0] word;
  } grid_write_t;

  logic [3:0]       ingress_hit;
  logic [3:0]       grid_hit;
  logic [3:0]       read_hit;
  logic [3:0]       access;
  logic [3:0]       write;
  logic [10:0]      address [4];
  logic [38:0]      write_data [4];
  logic [3:0]       antenna_read_valid;
  logic [38:0]      antenna_read_data [4];
  logic             read_conflict;
  logic             tag_clk;
  logic             tag_enable;
  logic [READ_CYCLES-1:0] valid_delay;
  logic [TAG_W-1:0] tag_delay [READ_CYCLES];

  grid_write_t      incoming;
  grid_write_t      queue [QUEUE_DEPTH];
  grid_write_t      pending;
  logic [FILL_W-1:0] fill;
  logic [FILL_W-1:0] fill_next;
  logic [FILL_W-1:0] tail;
  logic             queued;
  logic             pending_valid;
  logic             pending_blocked;
  logic             grid_write;
  logic             pop;
  logic             store;
  logic             push;
  logic             lost;
  logic             fill_clk;
  logic             fill_enable;

  // entry 0 holds the oldest write and every entry moves down when it leaves. A new
  // write goes straight to the port only when nothing is queued.
  assign incoming.antenna = grid_antenna;
  assign incoming.offset = grid_offset;
  assign incoming.word = grid_word;

  assign queued = fill != '0;
  assign pending = queued ? queue[0] : incoming;
  assign pending_valid = queued | grid_valid;
  assign pending_blocked = ingress_valid & (ingress_antenna == pending.antenna);
  assign grid_write = pending_valid & ~pending_blocked;
  assign pop = queued & ~pending_blocked;
  assign store = grid_valid & (queued | pending_blocked);
  assign lost = store & ~pop & (fill == FILL_W'(QUEUE_DEPTH));
  assign push = store & ~lost;
  assign tail = pop ? fill - 1'b1 : fill;
  assign fill_next = fill + FILL_W'(push) - FILL_W'(pop);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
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

  // arbitration per antenna
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      ingress_hit[a] = ingress_valid & (ingress_antenna == 2'(a));
      grid_hit[a] = grid_write & (pending.antenna == 2'(a));
      read_hit[a] = read_valid & (read_antenna == 2'(a)) & ~ingress_hit[a] & ~grid_hit[a];
      access[a] = ingress_hit[a] | grid_hit[a] | read_hit[a];
      write[a] = ingress_hit[a] | grid_hit[a];
      if (ingress_hit[a]) begin
        address[a] = {1'b0, ingress_address};
        write_data[a] = {7'd0, ingress_data};
      end else if (grid_hit[a]) begin
        address[a] = {1'b1, pending.offset};
        write_data[a] = pending.word;
      end else begin
        address[a] = read_address;
        write_data[a] = pending.word;
      end
    end
  end

  assign read_conflict = (ingress_valid & (ingress_antenna == read_antenna)) | (pending_valid & (pending.antenna == read_antenna));
  assign read_grant = ~read_conflict;

  // antenna memories
  sram_2048x39 u_ant0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access[0]),
    .write       (write[0]),
    .address     (address[0]),
    .write_data  (write_data[0]),
    .read_valid  (antenna_read_valid[0]),
    .read_data   (antenna_read_data[0])
  );

  sram_2048x39 u_ant1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access[1]),
    .write       (write[1]),
    .address     (address[1]),
    .write_data  (write_data[1]),
    .read_valid  (antenna_read_valid[1]),
    .read_data   (antenna_read_data[1])
  );

  sram_2048x39 u_ant2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .access      (access[2]),
    .write       (write[2]),
    .address     (address[2]),
    .write_data  (write_data[2]),
    .read_valid  (antenna_read_valid[2]),
    .read_data   (antenna_read_data[2])
  );

  if (ANTENNAS == 4) begin : g_ant3
    sram_2048x39 u_ant3 (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .access      (access[3]),
      .write       (write[3]),
      .address     (address[3]),
      .write_data  (write_data[3]),
      .read_valid  (antenna_read_valid[3]),
      .read_data   (antenna_read_data[3])
    );
  end else begin : g_no_ant3
    assign antenna_read_valid[3] = 1'b0;
    assign antenna_read_data[3] = '0;
  end

  // read return
  always_comb begin
    data = '0;
    for (int a = 0; a < 4; a++) begin
      data = data | (antenna_read_data[a] & {39{antenna_read_valid[a]}});
    end
  end

  assign tag_enable = (read_valid & read_grant) | (|valid_delay[READ_CYCLES-2:0]);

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
      valid_delay <= {valid_delay[READ_CYCLES-2:0], read_valid & read_grant};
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

  // grid writes that found the queue full
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_grid_write_lost <= 1'b0;
    end else begin
      inc_grid_write_lost <= lost;
    end
  end

endmodule
