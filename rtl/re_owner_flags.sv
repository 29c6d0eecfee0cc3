module re_owner_flags (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       in_valid,
  input  logic [9:0] in_offset,
  input  logic [3:0] in_symbol,
  input  logic [3:0] in_subframe,
  input  logic [8:0] in_cell_id,
  input  logic [1:0] in_crs_ports,
  input  logic [1:0] in_control_symbols,
  input  logic [9:0] in_mbsfn_subframes,
  output logic       out_valid,
  output logic [6:0] out_flags
);

  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       clk1;
  logic       clk2;
  logic       clk3;
  logic       clk4;

  // stage 1: re index and symbol context
  logic       is_re1;
  logic [9:0] re1;
  logic       control1;
  logic       crs_low1;
  logic       crs_high1;
  logic       mbsfn1;
  logic [3:0] cell_sum1;
  logic       cell_odd1;
  logic [3:0] symbol_in_slot;
  logic       mbsfn_now;
  logic       crs_low;
  logic       crs_high;

  always_comb begin
    if (in_symbol >= 4'd7)
      symbol_in_slot = in_symbol - 4'd7;
    else
      symbol_in_slot = in_symbol;
  end

  always_comb begin
    if (in_subframe <= 4'd9)
      mbsfn_now = in_mbsfn_subframes[in_subframe];
    else
      mbsfn_now = 1'b0;
  end

  // which of the two crs offsets (v = 0 or 3) exist in this symbol
  always_comb begin
    crs_low = 1'b0;
    crs_high = 1'b0;
    if (in_crs_ports == 2'd0) begin
      crs_low = symbol_in_slot == 4'd0;
      crs_high = symbol_in_slot == 4'd4;
    end else if (in_crs_ports == 2'd1) begin
      crs_low = symbol_in_slot == 4'd0 || symbol_in_slot == 4'd4;
      crs_high = crs_low;
    end else begin
      crs_low = symbol_in_slot == 4'd0 || symbol_in_slot == 4'd1 || symbol_in_slot == 4'd4;
      crs_high = crs_low;
    end
  end

  clock_gate u_gate1 (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gated_clk   (clk1)
  );

  always_ff @(posedge clk1) begin
    is_re1 <= (in_offset >= 10'd212) && (in_offset <= 10'd812) && (in_offset != 10'd512);
    if (in_offset > 10'd512)
      re1 <= in_offset - 10'd213;
    else
      re1 <= in_offset - 10'd212;
    control1 <= in_symbol < {2'b00, in_control_symbols};
    crs_low1 <= crs_low;
    crs_high1 <= crs_high;
    mbsfn1 <= mbsfn_now;
    cell_sum1 <= {2'b00, in_cell_id[1:0]} + {2'b00, in_cell_id[3:2]} + {2'b00, in_cell_id[5:4]}
               + {2'b00, in_cell_id[7:6]} + {3'b000, in_cell_id[8]};
    cell_odd1 <= in_cell_id[0];
  end

  // stage 2: prb partial products, residues mod 3
  logic        is_re2;
  logic        control2;
  logic        crs_low2;
  logic        crs_high2;
  logic        mbsfn2;
  logic [15:0] prb_upper2;
  logic [15:0] prb_lower2;
  logic [3:0]  re_sum2;
  logic        re_odd2;
  logic [2:0]  vshift2;
  logic [7:0]  quarter1;
  logic [1:0]  cell_mod3;

  assign quarter1 = re1[9:2];

  // 4^k is 1 mod 3, so the sum of base-4 digits keeps the residue
  function automatic logic [1:0] mod3_of_sum(input logic [3:0] sum);
    logic [1:0] result;
    case (sum)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: result = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13: result = 2'd1;
      default: result = 2'd2;
    endcase
    return result;
  endfunction

  // combine residues mod 3 and mod 2 into mod 6
  function automatic logic [2:0] mod6_of(input logic [1:0] residue3, input logic odd);
    logic [2:0] result;
    if (residue3[0] ^ odd)
      result = {1'b0, residue3} + 3'd3;
    else
      result = {1'b0, residue3};
    return result;
  endfunction

  assign cell_mod3 = mod3_of_sum(cell_sum1);

  clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (test_enable),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk2) begin
    is_re2 <= is_re1;
    control2 <= control1;
    crs_low2 <= crs_low1;
    crs_high2 <= crs_high1;
    mbsfn2 <= mbsfn1;
    prb_upper2 <= {1'b0, quarter1, 7'd0} + {3'b000, quarter1, 5'd0} + {5'b00000, quarter1, 3'd0};
    prb_lower2 <= {7'd0, quarter1, 1'b0} + {8'd0, quarter1};
    re_sum2 <= {2'b00, re1[1:0]} + {2'b00, re1[3:2]} + {2'b00, re1[5:4]}
             + {2'b00, re1[7:6]} + {2'b00, re1[9:8]};
    re_odd2 <= re1[0];
    vshift2 <= mod6_of(cell_mod3, cell_odd1);
  end

  // stage 3: prb = (re / 4) * 171 / 512, re mod 6, crs offsets
  logic        is_re3;
  logic        control3;
  logic        crs_low3;
  logic        crs_high3;
  logic        mbsfn3;
  logic [5:0]  prb3;
  logic [2:0]  re_mod6_3;
  logic [2:0]  offset_low3;
  logic [2:0]  offset_high3;
  logic [15:0] prb_product;

  assign prb_product = prb_upper2 + prb_lower2;

  clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (test_enable),
    .gated_clk   (clk3)
  );

  always_ff @(posedge clk3) begin
    is_re3 <= is_re2;
    control3 <= control2;
    crs_low3 <= crs_low2;
    crs_high3 <= crs_high2;
    mbsfn3 <= mbsfn2;
    prb3 <= prb_product[14:9];
    re_mod6_3 <= mod6_of(mod3_of_sum(re_sum2), re_odd2);
    offset_low3 <= vshift2;
    if (vshift2 >= 3'd3)
      offset_high3 <= vshift2 - 3'd3;
    else
      offset_high3 <= vshift2 + 3'd3;
  end

  // stage 4: reserved flag
  logic crs3;
  logic reserved3;

  assign crs3 = (crs_low3 && re_mod6_3 == offset_low3) || (crs_high3 && re_mod6_3 == offset_high3);
  assign reserved3 = is_re3 && (control3 || (crs3 && !mbsfn3));

  clock_gate u_gate4 (
    .clk         (clk),
    .enable      (valid3),
    .test_enable (test_enable),
    .gated_clk   (clk4)
  );

  always_ff @(posedge clk4) begin
    out_flags[6] <= reserved3;
    if (is_re3)
      out_flags[5:0] <= prb3;
    else
      out_flags[5:0] <= 6'd63;
  end

  // valid chain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid1 <= in_valid;
      valid2 <= valid1;
      valid3 <= valid2;
      out_valid <= valid3;
    end
  end

endmodule
