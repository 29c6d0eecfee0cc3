module sram_2048x39 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        access,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic        read_valid,
  output logic [38:0] read_data
);

  // request cycle to read_data, both pin and output registers included
  localparam int READ_CYCLES = 3;

  logic        access_q;
  logic        write_q;
  logic [10:0] address_q;
  logic [38:0] write_data_q;
  logic        read_pending_q;
  logic [38:0] macro_read_data;
  logic        pin_clk;
  logic        macro_clk;
  logic        capture_clk;
  logic        pin_enable;
  logic        macro_enable;
  logic        capture_enable;

  // pin registers
  assign pin_enable = access | ~rst_n;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (pin_enable),
    .test_enable (test_enable),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      access_q <= access;
      read_pending_q <= access_q & ~write_q;
      read_valid <= read_pending_q;
    end
  end

  // macro clocked on accesses only
  assign macro_enable = access_q;

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (macro_clk),
    .ce_in   (access_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_read_data)
  );

  // output register
  assign capture_enable = read_pending_q;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_read_data;
  end

endmodule
