// -----------------------------------------------------------------------------
// vr_edge_setup.v
// Edge setup pipeline after selection
// -----------------------------------------------------------------------------

module vr_edge_setup (
  input  wire        clk,
  input  wire        reset,
  input  wire [3:0]  stall,

  input  wire        select_valid,
  input  wire [63:0] select_edge,
  input  wire        command_valid,
  input  wire [1:0]  command_kind,
  input  wire [7:0]  command_order,
  input  wire        command_fill,
  input  wire        command_opaque,
  input  wire [1:0]  band,
  input  wire [2:0]  tile,

  output wire        setup_valid,
  output wire        setup_valid_early,
  output wire [1:0]  setup_kind,
  output wire [1:0]  setup_band,
  output wire [2:0]  setup_tile,
  output wire [7:0]  setup_order,
  output wire        setup_fill,
  output wire        setup_opaque,
  output wire [23:0] setup_x,
  output wire [18:0] setup_slope,
  output wire [19:0] setup_inverse,
  output wire [11:0] setup_y0,
  output wire [11:0] setup_y1,
  output wire        setup_winding
);

  localparam KIND_EDGE = 2'd0;
  localparam LAST      = 11;

  // Stage s advances on stall copy s / 3
  wire [LAST:0] advance;

  genvar stage_index;
  generate
    for (stage_index = 0; stage_index <= LAST; stage_index = stage_index + 1) begin : g_advance
      assign advance[stage_index] = ~stall[stage_index / 3];
    end
  endgenerate

  // ===========================================================================
  // Fields carried through every stage
  // ===========================================================================

  reg [LAST:0] stage_valid;
  reg [1:0]    stage_kind    [0:LAST];
  reg [1:0]    stage_band    [0:LAST];
  reg [2:0]    stage_tile    [0:LAST];
  reg [7:0]    stage_order   [0:LAST];
  reg          stage_fill    [0:LAST];
  reg          stage_opaque  [0:LAST];
  reg [18:0]   stage_slope   [1:LAST];
  reg          stage_winding [1:LAST];
  reg [11:0]   stage_y0      [1:LAST];
  reg [11:0]   stage_y1      [1:LAST];
  reg          stage_small   [1:LAST];
  reg [23:0]   stage_x       [3:LAST];

  always @(posedge clk) begin : valid_shift
    integer stage;
    if (reset) begin
      stage_valid <= {(LAST+1){1'b0}};
    end else begin
      for (stage = 0; stage <= LAST; stage = stage + 1) begin
        if (advance[stage]) begin
          stage_valid[stage] <= (stage == 0) ? (select_valid | command_valid) : stage_valid[stage-1];
        end
      end
    end
  end

  // ===========================================================================
  // Stage 0, selected edge
  // ===========================================================================

  reg [63:0] edge_0;

  always @(posedge clk) begin
    if (advance[0]) begin
      edge_0 <= select_edge;
    end
  end

  wire [15:0] x0_0      = edge_0[15:0];
  wire [13:0] ys_0      = edge_0[29:16];
  wire [13:0] ye_0      = edge_0[43:30];
  wire [18:0] slope_0   = edge_0[62:44];
  wire        winding_0 = edge_0[63];

  // ===========================================================================
  // Stage 1, band extent, distance and divisor
  // ===========================================================================

  // An edge is read in a band no earlier than its start band, so T - ys lies
  // in (-2048, 6144] and fits 14 signed bits
  wire [13:0] distance_0  = {1'b0, stage_band[0], 11'd0} - ys_0;
  wire [11:0] y0_0        = (ys_0[13:11] == {1'b0, stage_band[0]}) ? {1'b0, ys_0[10:0]} : 12'd0;
  wire [11:0] y1_0        = (ye_0[13:11] == {1'b0, stage_band[0]}) ? {1'b0, ye_0[10:0]} : 12'd2048;

  // |slope| and 3 |slope| from one carry-propagate add each
  wire        negative_0  = slope_0[18];
  wire [18:0] magnitude_0 = negative_0 ? ~slope_0 : slope_0;
  wire [18:0] divisor_0   = magnitude_0 + {18'd0, negative_0};
  wire [20:0] triple_0    = {2'b00, magnitude_0} + {1'b0, magnitude_0, 1'b0} + {19'd0, negative_0, negative_0};
  wire [19:0] negated_0   = ~{slope_0[18], slope_0} + 20'd1;

  // Below 17 the quotient exceeds 20 bits and is clamped
  wire        small_0     = (slope_0[18:4] == 15'd0) | (slope_0[18:4] == 15'h7fff) | (slope_0 == 19'd16);

  reg  [15:0] x0_1;
  reg  [13:0] distance_1;
  reg  [19:0] negated_1;
  reg  [18:0] divisor_1;
  reg  [20:0] triple_1;

  always @(posedge clk) begin
    if (advance[1]) begin
      x0_1             <= x0_0;
      distance_1       <= distance_0;
      negated_1        <= negated_0;
      divisor_1        <= divisor_0;
      triple_1         <= triple_0;
    end
  end

  // ===========================================================================
  // Stage 2, product of slope and distance in carry-save form
  // ===========================================================================

  // x * 256 = (x0 << 12) + slope * (T - ys), formed modulo 2^32. The true
  // value is below 2^31 in magnitude, so bits [31:8] are x exactly.
  function [63:0] carry_save;
    input [31:0] a;
    input [31:0] b;
    input [31:0] c;
    begin
      carry_save[31:0]  = a ^ b ^ c;
      carry_save[63:32] = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  wire [31:0] slope_wide   = {{13{stage_slope[1][18]}}, stage_slope[1]};
  wire [31:0] negated_wide = {{12{negated_1[19]}}, negated_1};

  reg [31:0] product_row [0:14];

  always @(*) begin : product_rows
    integer row;
    for (row = 0; row < 13; row = row + 1) begin
      product_row[row] = distance_1[row] ? (slope_wide << row) : 32'd0;
    end
    product_row[13] = distance_1[13] ? (negated_wide << 13) : 32'd0;
    product_row[14] = {{4{x0_1[15]}}, x0_1, 12'd0};
  end

  // Wallace tree, 15 rows to 2
  wire [63:0] level1_a = carry_save(product_row[0], product_row[1], product_row[2]);
  wire [63:0] level1_b = carry_save(product_row[3], product_row[4], product_row[5]);
  wire [63:0] level1_c = carry_save(product_row[6], product_row[7], product_row[8]);
  wire [63:0] level1_d = carry_save(product_row[9], product_row[10], product_row[11]);
  wire [63:0] level1_e = carry_save(product_row[12], product_row[13], product_row[14]);
  wire [63:0] level2_a = carry_save(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
  wire [63:0] level2_b = carry_save(level1_b[63:32], level1_c[31:0], level1_c[63:32]);
  wire [63:0] level2_c = carry_save(level1_d[31:0], level1_d[63:32], level1_e[31:0]);
  wire [63:0] level3_a = carry_save(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
  wire [63:0] level3_b = carry_save(level2_b[63:32], level2_c[31:0], level2_c[63:32]);
  wire [63:0] level4_a = carry_save(level3_a[31:0], level3_a[63:32], level3_b[31:0]);
  wire [63:0] level5_a = carry_save(level4_a[31:0], level4_a[63:32], level3_b[63:32]);
  wire [63:0] level6_a = carry_save(level5_a[31:0], level5_a[63:32], level1_e[63:32]);

  reg [31:0] product_sum_2;
  reg [31:0] product_carry_2;

  always @(posedge clk) begin
    if (advance[2]) begin
      product_sum_2   <= level6_a[31:0];
      product_carry_2 <= level6_a[63:32];
    end
  end

  // ===========================================================================
  // Stage 3, x at the band top
  // ===========================================================================

  // Bits [7:0] only feed the carry into x
  /* verilator lint_off UNUSEDSIGNAL */
  wire [31:0] product_total = product_sum_2 + product_carry_2;
  /* verilator lint_on UNUSEDSIGNAL */

  // ===========================================================================
  // Stages 2 to 11, inverse slope
  // ===========================================================================

  // floor(2^24 / d) for d >= 17 is below 2^20, and 2^24 = 16 * 4^10, so ten
  // radix-4 digits start from a remainder of 16
  // Slice k of each bus holds stage k + 1. The last stage keeps only its
  // quotient.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [19*LAST-1:0] divide_remainder;
  wire [19*LAST-1:0] divide_divisor;
  wire [21*LAST-1:0] divide_triple;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [20*LAST-1:0] divide_quotient;

  assign divide_remainder[18:0] = 19'd16;
  assign divide_divisor[18:0]   = divisor_1;
  assign divide_triple[20:0]    = triple_1;
  assign divide_quotient[19:0]  = 20'd0;

  genvar step;
  generate
    for (step = 2; step <= LAST; step = step + 1) begin : g_divide
      vr_inverse_step u_step (
        .clk           (clk),
        .advance       (advance[step]),
        .remainder_in  (divide_remainder[19*(step-2) +: 19]),
        .divisor_in    (divide_divisor[19*(step-2) +: 19]),
        .triple_in     (divide_triple[21*(step-2) +: 21]),
        .quotient_in   (divide_quotient[20*(step-2) +: 20]),
        .remainder_out (divide_remainder[19*(step-1) +: 19]),
        .divisor_out   (divide_divisor[19*(step-1) +: 19]),
        .triple_out    (divide_triple[21*(step-1) +: 21]),
        .quotient_out  (divide_quotient[20*(step-1) +: 20])
      );
    end
  endgenerate

  // ===========================================================================
  // Pipeline registers
  // ===========================================================================

  always @(posedge clk) begin : pipeline
    integer stage;
    if (advance[0]) begin
      stage_kind[0]   <= select_valid ? KIND_EDGE : command_kind;
      stage_band[0]   <= band;
      stage_tile[0]   <= tile;
      stage_order[0]  <= command_order;
      stage_fill[0]   <= command_fill;
      stage_opaque[0] <= command_opaque;
    end

    if (advance[1]) begin
      stage_slope[1]   <= slope_0;
      stage_winding[1] <= winding_0;
      stage_y0[1]      <= y0_0;
      stage_y1[1]      <= y1_0;
      stage_small[1]   <= small_0;
    end

    if (advance[3]) begin
      stage_x[3] <= product_total[31:8];
    end

    for (stage = 1; stage <= LAST; stage = stage + 1) begin
      if (advance[stage]) begin
        stage_kind[stage]   <= stage_kind[stage-1];
        stage_band[stage]   <= stage_band[stage-1];
        stage_tile[stage]   <= stage_tile[stage-1];
        stage_order[stage]  <= stage_order[stage-1];
        stage_fill[stage]   <= stage_fill[stage-1];
        stage_opaque[stage] <= stage_opaque[stage-1];
      end
    end

    for (stage = 2; stage <= LAST; stage = stage + 1) begin
      if (advance[stage]) begin
        stage_slope[stage]   <= stage_slope[stage-1];
        stage_winding[stage] <= stage_winding[stage-1];
        stage_y0[stage]      <= stage_y0[stage-1];
        stage_y1[stage]      <= stage_y1[stage-1];
        stage_small[stage]   <= stage_small[stage-1];
      end
    end

    for (stage = 4; stage <= LAST; stage = stage + 1) begin
      if (advance[stage]) begin
        stage_x[stage] <= stage_x[stage-1];
      end
    end
  end

  // ===========================================================================
  // Output
  // ===========================================================================

  assign setup_valid       = stage_valid[LAST];
  assign setup_valid_early = stage_valid[LAST-1];
  assign setup_kind        = stage_kind[LAST];
  assign setup_band        = stage_band[LAST];
  assign setup_tile        = stage_tile[LAST];
  assign setup_order       = stage_order[LAST];
  assign setup_fill        = stage_fill[LAST];
  assign setup_opaque      = stage_opaque[LAST];
  assign setup_x           = stage_x[LAST];
  assign setup_slope       = stage_slope[LAST];
  assign setup_inverse     = stage_small[LAST] ? 20'hfffff : divide_quotient[20*(LAST-1) +: 20];
  assign setup_y0          = stage_y0[LAST];
  assign setup_y1          = stage_y1[LAST];
  assign setup_winding     = stage_winding[LAST];

endmodule
