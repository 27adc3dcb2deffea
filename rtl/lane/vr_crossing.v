// -----------------------------------------------------------------------------
// vr_crossing.v
// Row crossing of one broadcast edge
// -----------------------------------------------------------------------------

module vr_crossing #(
  parameter PIXELS_PER_CROSSING = 4
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        advance,
  input  wire        take,
  input  wire [89:0] entry,
  input  wire [2:0]  lane,

  output reg         x6_valid,
  output reg  [1:0]  x6_kind,
  output reg  [14:0] x6_payload,
  output reg         x6_hit,
  output reg         x6_starts_inside,
  output reg         x6_left_clip,
  output reg         x6_left_of_tile,
  output reg         x6_right_inside,
  output reg         x6_winding,
  output reg  [8:0]  x6_dy,
  output reg  [7:0]  x6_left_fraction,
  output reg  [8:0]  x6_right_fraction,
  output reg  [4:0]  x6_cs,
  output reg  [4:0]  x6_remaining,
  output reg  [25:0] x6_product_low,
  output reg  [25:0] x6_product_high,
  output reg  [19:0] x6_inverse,
  output reg  [22:0] x6_inverse_step
);

  localparam [31:0] P_WIDE = PIXELS_PER_CROSSING;
  localparam [3:0]  P      = P_WIDE[3:0];

  // =============================================================================
  // X1: popped entry, row clip
  // =============================================================================

  reg        x1_valid;
  reg [1:0]  x1_kind;
  reg [87:0] x1_body;

  always @(posedge clk) begin
    if (reset) begin
      x1_valid <= 1'b0;
    end else if (advance) begin
      x1_valid <= take;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      x1_kind <= entry[89:88];
      x1_body <= entry[87:0];
    end
  end

  wire [23:0] x1_x       = x1_body[23:0];
  wire [18:0] x1_slope   = x1_body[42:24];
  wire [19:0] x1_inverse = x1_body[62:43];
  wire [11:0] x1_y0      = x1_body[74:63];
  wire [11:0] x1_y1      = x1_body[86:75];
  wire        x1_winding = x1_body[87];

  wire [3:0]  lane_next  = {1'b0, lane} + 4'd1;
  wire [11:0] row_top    = {1'b0, lane, 8'd0};
  wire [11:0] row_bottom = {lane_next, 8'd0};

  wire [8:0]  y0_offset  = x1_y0[8:0] - row_top[8:0];
  wire [8:0]  y1_offset  = x1_y1[8:0] - row_top[8:0];

  // Offsets are only meaningful when the edge meets the row
  wire [8:0]  x1_ya      = (x1_y0 > row_top) ? y0_offset : 9'd0;
  wire [8:0]  x1_yb      = (x1_y1 < row_bottom) ? y1_offset : 9'd256;
  wire        x1_miss    = (x1_y0 >= row_bottom) || (x1_y1 <= row_top) || (x1_y1 <= x1_y0);

  wire signed [18:0] x1_slope_signed = x1_slope;
  wire signed [3:0]  lane_signed     = {1'b0, lane};
  wire signed [21:0] x1_slope_lane   = x1_slope_signed * lane_signed;

  // =============================================================================
  // X2: slope products
  // =============================================================================

  reg        x2_valid;
  reg [1:0]  x2_kind;
  reg [14:0] x2_payload;
  reg [23:0] x2_x;
  reg [18:0] x2_slope;
  reg [21:0] x2_slope_lane;
  reg [8:0]  x2_ya;
  reg [8:0]  x2_yb;
  reg        x2_miss;
  reg [19:0] x2_inverse;
  reg        x2_winding;

  always @(posedge clk) begin
    if (reset) begin
      x2_valid <= 1'b0;
    end else if (advance) begin
      x2_valid <= x1_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      x2_kind       <= x1_kind;
      x2_payload    <= x1_body[14:0];
      x2_x          <= x1_x;
      x2_slope      <= x1_slope;
      x2_slope_lane <= x1_slope_lane;
      x2_ya         <= x1_ya;
      x2_yb         <= x1_yb;
      x2_miss       <= x1_miss;
      x2_inverse    <= x1_inverse;
      x2_winding    <= x1_winding;
    end
  end

  wire signed [18:0] x2_slope_signed = x2_slope;
  wire signed [9:0]  x2_ya_signed    = {1'b0, x2_ya};
  wire signed [9:0]  x2_yb_signed    = {1'b0, x2_yb};
  wire signed [27:0] x2_product_a    = x2_slope_signed * x2_ya_signed;
  wire signed [27:0] x2_product_b    = x2_slope_signed * x2_yb_signed;

  // x at the lane's row top, still in s12.12
  wire signed [24:0] x2_x_signed     = {x2_x[23], x2_x};
  wire signed [24:0] x2_lane_signed  = {{3{x2_slope_lane[21]}}, x2_slope_lane};
  wire signed [24:0] x2_row_x        = x2_x_signed + x2_lane_signed;

  wire [8:0]  x2_dy = x2_yb - x2_ya;

  // =============================================================================
  // X3: crossing ends
  // =============================================================================

  reg        x3_valid;
  reg [1:0]  x3_kind;
  reg [14:0] x3_payload;
  reg [27:0] x3_product_a;
  reg [27:0] x3_product_b;
  reg [24:0] x3_row_x;
  reg        x3_descending;
  reg [8:0]  x3_dy;
  reg        x3_miss;
  reg [19:0] x3_inverse;
  reg        x3_winding;

  always @(posedge clk) begin
    if (reset) begin
      x3_valid <= 1'b0;
    end else if (advance) begin
      x3_valid <= x2_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      x3_kind       <= x2_kind;
      x3_payload    <= x2_payload;
      x3_product_a  <= x2_product_a;
      x3_product_b  <= x2_product_b;
      x3_row_x      <= x2_row_x;
      x3_descending <= x2_slope[18];
      x3_dy         <= x2_dy;
      x3_miss       <= x2_miss;
      x3_inverse    <= x2_inverse;
      x3_winding    <= x2_winding;
    end
  end

  // A negative slope puts xb left of xa, so the ends are picked before the add
  wire [27:0] x3_low_product  = x3_descending ? x3_product_b : x3_product_a;
  wire [27:0] x3_high_product = x3_descending ? x3_product_a : x3_product_b;

  wire [32:0] x3_base         = {x3_row_x, 8'd0};
  wire [32:0] x3_low_full     = x3_base + {{5{x3_low_product[27]}}, x3_low_product};
  wire [32:0] x3_high_full    = x3_base + {{5{x3_high_product[27]}}, x3_high_product};
  wire [32:0] x3_less_full    = x3_base + {{5{x3_high_product[27]}}, x3_high_product} - 33'd4096;

  wire unused_fraction = ^{x3_low_full[11:0], x3_high_full[11:0], x3_less_full[11:0]};

  // =============================================================================
  // X4: columns
  // =============================================================================

  reg        x4_valid;
  reg [1:0]  x4_kind;
  reg [14:0] x4_payload;
  reg [20:0] x4_xl;
  reg [20:0] x4_xr;
  reg [20:0] x4_xr_less;
  reg [8:0]  x4_dy;
  reg        x4_miss;
  reg [19:0] x4_inverse;
  reg        x4_winding;

  always @(posedge clk) begin
    if (reset) begin
      x4_valid <= 1'b0;
    end else if (advance) begin
      x4_valid <= x3_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      x4_kind    <= x3_kind;
      x4_payload <= x3_payload;
      x4_xl      <= x3_low_full[32:12];
      x4_xr      <= x3_high_full[32:12];
      x4_xr_less <= x3_less_full[32:12];
      x4_dy      <= x3_dy;
      x4_miss    <= x3_miss;
      x4_inverse <= x3_inverse;
      x4_winding <= x3_winding;
    end
  end

  wire        x4_flat       = (x4_xr == x4_xl);
  wire [12:0] x4_c0         = x4_xl[20:8];
  wire [12:0] x4_c1         = x4_flat ? x4_c0 : x4_xr_less[20:8];

  wire        c0_negative   = x4_c0[12];
  wire        c0_outside    = !x4_c0[12] && (x4_c0[11:5] != 7'd0);
  wire        c1_negative   = x4_c1[12];
  wire        c1_outside    = !x4_c1[12] && (x4_c1[11:5] != 7'd0);

  wire [4:0]  x4_cs         = c0_negative ? 5'd0 : x4_c0[4:0];
  wire [4:0]  x4_ce         = c1_outside ? 5'd31 : x4_c1[4:0];

  wire [8:0]  x4_right_fraction = x4_flat ? {1'b0, x4_xl[7:0]} : {1'b0, x4_xr_less[7:0]} + 9'd1;

  // Distance from xl to the first boundary the crossing passes inside the
  // tile. It is at most 16383 whenever it is used, because no crossing is
  // wider than 64 pixels, so 16 bits hold it.
  wire [15:0] distance_base = c0_negative ? x4_xl[15:0] : {8'd0, x4_xl[7:0]};
  wire [15:0] x4_distance   = 16'd0 - distance_base;

  // =============================================================================
  // X5: first boundary product
  // =============================================================================

  reg        x5_valid;
  reg [1:0]  x5_kind;
  reg [14:0] x5_payload;
  reg [15:0] x5_distance;
  reg [19:0] x5_inverse;
  reg [8:0]  x5_dy;
  reg [7:0]  x5_left_fraction;
  reg [8:0]  x5_right_fraction;
  reg [4:0]  x5_cs;
  reg [4:0]  x5_remaining;
  reg        x5_hit;
  reg        x5_starts_inside;
  reg        x5_left_clip;
  reg        x5_left_of_tile;
  reg        x5_right_inside;
  reg        x5_winding;

  always @(posedge clk) begin
    if (reset) begin
      x5_valid <= 1'b0;
    end else if (advance) begin
      x5_valid <= x4_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      x5_kind           <= x4_kind;
      x5_payload        <= x4_payload;
      x5_distance       <= x4_distance;
      x5_inverse        <= x4_inverse;
      x5_dy             <= x4_dy;
      x5_left_fraction  <= x4_xl[7:0];
      x5_right_fraction <= x4_right_fraction;
      x5_cs             <= x4_cs;
      x5_remaining      <= x4_ce - x4_cs;
      x5_hit            <= !x4_miss && !c0_outside;
      x5_starts_inside  <= !c0_negative;
      x5_left_clip      <= c0_negative && !c1_negative;
      x5_left_of_tile   <= c1_negative;
      x5_right_inside   <= !c1_outside;
      x5_winding        <= x4_winding;
    end
  end

  // Split in halves of the inverse so each product is 16 x 10
  wire signed [15:0] x5_distance_signed = x5_distance;
  wire signed [10:0] x5_inverse_low     = {1'b0, x5_inverse[9:0]};
  wire signed [10:0] x5_inverse_high    = {1'b0, x5_inverse[19:10]};
  wire signed [25:0] x5_product_low     = x5_distance_signed * x5_inverse_low;
  wire signed [25:0] x5_product_high    = x5_distance_signed * x5_inverse_high;

  wire [22:0] x5_inverse_step = {3'd0, x5_inverse} * P;

  // =============================================================================
  // X6: to the segment sequencer
  // =============================================================================

  always @(posedge clk) begin
    if (reset) begin
      x6_valid <= 1'b0;
    end else if (advance) begin
      x6_valid <= x5_valid;
    end
  end

  always @(posedge clk) begin
    if (advance) begin
      x6_kind           <= x5_kind;
      x6_payload        <= x5_payload;
      x6_hit            <= x5_hit;
      x6_starts_inside  <= x5_starts_inside;
      x6_left_clip      <= x5_left_clip;
      x6_left_of_tile   <= x5_left_of_tile;
      x6_right_inside   <= x5_right_inside;
      x6_winding        <= x5_winding;
      x6_dy             <= x5_dy;
      x6_left_fraction  <= x5_left_fraction;
      x6_right_fraction <= x5_right_fraction;
      x6_cs             <= x5_cs;
      x6_remaining      <= x5_remaining;
      x6_product_low    <= x5_product_low;
      x6_product_high   <= x5_product_high;
      x6_inverse        <= x5_inverse;
      x6_inverse_step   <= x5_inverse_step;
    end
  end

endmodule
