// -----------------------------------------------------------------------------
// vr_segment.v
// Crossing segments, boundary heights and pixel areas
// -----------------------------------------------------------------------------

module vr_segment #(
  parameter PIXELS_PER_CROSSING = 4,
  parameter QUEUE_DEPTH         = 4
) (
  input  wire                                clk,
  input  wire                                reset,

  input  wire                                x6_valid,
  input  wire [1:0]                          x6_kind,
  input  wire [14:0]                         x6_payload,
  input  wire                                x6_hit,
  input  wire                                x6_starts_inside,
  input  wire                                x6_left_clip,
  input  wire                                x6_left_of_tile,
  input  wire                                x6_right_inside,
  input  wire                                x6_winding,
  input  wire [8:0]                          x6_dy,
  input  wire [7:0]                          x6_left_fraction,
  input  wire [8:0]                          x6_right_fraction,
  input  wire [4:0]                          x6_cs,
  input  wire [4:0]                          x6_remaining,
  input  wire [25:0]                         x6_product_low,
  input  wire [25:0]                         x6_product_high,
  input  wire [19:0]                         x6_inverse,
  input  wire [22:0]                         x6_inverse_step,
  output wire                                advance,

  input  wire                                bank_release,
  input  wire                                bank_release_index,
  input  wire                                queue_pop,

  output reg                                 add_valid,
  output reg                                 add_bank,
  output reg  [4:0]                          add_column,
  output reg  [(PIXELS_PER_CROSSING+1)*18-1:0] add_values,

  output reg                                 command_valid,
  output reg  [1:0]                          command_kind,
  output reg  [14:0]                         command_payload,
  output wire                                command_bank
);

  localparam        P             = PIXELS_PER_CROSSING;
  localparam [31:0] STEP_WIDE     = PIXELS_PER_CROSSING;
  localparam [31:0] TWO_WIDE      = 2 * PIXELS_PER_CROSSING;
  localparam [4:0]  STEP          = STEP_WIDE[4:0];
  localparam [4:0]  TWO_STEPS     = TWO_WIDE[4:0];
  localparam        KIND_EDGE     = 2'd0;
  localparam        KIND_BAND_END = 2'd1;

  // =============================================================================
  // S: segment sequencer
  // =============================================================================

  reg        seq_valid;
  reg        seq_is_command;
  reg [1:0]  seq_kind;
  reg [14:0] seq_payload;
  reg [4:0]  seq_column;
  reg [4:0]  seq_remaining;
  reg        seq_starts_inside;
  reg        seq_left_clip;
  reg        seq_left_of_tile;
  reg        seq_right_inside;
  reg [35:0] seq_base;
  reg [27:0] seq_step;
  reg [30:0] seq_segment_step;
  reg [8:0]  seq_dy;
  reg [7:0]  seq_left_fraction;
  reg [8:0]  seq_right_fraction;
  reg        seq_negative;
  reg        seq_more;

  reg        front_bank;
  reg [1:0]  bank_busy;
  reg [2:0]  queue_reserved;

  wire seq_edge    = seq_valid && !seq_is_command;
  wire seq_command = seq_valid && seq_is_command;

  // A path-band end hands the front bank over, so the other bank must be free
  wire queue_room  = (queue_reserved != QUEUE_DEPTH);
  wire bank_free   = !bank_busy[!front_bank];
  wire command_ok  = queue_room && (seq_kind != KIND_BAND_END || bank_free);

  wire hold        = (seq_edge && seq_more) || (seq_command && !command_ok);
  wire emit_command = seq_command && command_ok;
  wire emit_end    = emit_command && seq_kind == KIND_BAND_END;

  assign advance   = !hold;

  // First boundary product, (256 cs - xl) x inverse
  wire [35:0] load_base = {{10{x6_product_low[25]}}, x6_product_low} + {x6_product_high, 10'd0};

  wire load_edge   = x6_valid && x6_kind == KIND_EDGE && x6_hit;
  wire load_cmd    = x6_valid && x6_kind != KIND_EDGE;

  always @(posedge clk) begin
    if (reset) begin
      seq_valid <= 1'b0;
      seq_more  <= 1'b0;
    end else if (!hold) begin
      seq_valid <= load_edge || load_cmd;
      seq_more  <= load_edge && !x6_left_of_tile && x6_remaining >= STEP;
    end else if (seq_edge) begin
      seq_more  <= seq_remaining >= TWO_STEPS;
    end
  end

  always @(posedge clk) begin
    if (!hold) begin
      seq_is_command     <= x6_kind != KIND_EDGE;
      seq_kind           <= x6_kind;
      seq_payload        <= x6_payload;
      seq_column         <= x6_cs;
      seq_remaining      <= x6_remaining;
      seq_starts_inside  <= x6_starts_inside;
      seq_left_clip      <= x6_left_clip;
      seq_left_of_tile   <= x6_left_of_tile;
      seq_right_inside   <= x6_right_inside;
      seq_base           <= load_base;
      seq_step           <= {x6_inverse, 8'd0};
      seq_segment_step   <= {x6_inverse_step, 8'd0};
      seq_dy             <= x6_dy;
      seq_left_fraction  <= x6_left_fraction;
      seq_right_fraction <= x6_right_fraction;
      seq_negative       <= x6_winding;
    end else if (seq_edge) begin
      seq_column         <= seq_column + STEP;
      seq_remaining      <= seq_remaining - STEP;
      seq_base           <= seq_base + {5'd0, seq_segment_step};
      seq_starts_inside  <= 1'b0;
      seq_left_clip      <= 1'b0;
    end
  end

  // Bank ownership and command queue room
  always @(posedge clk) begin
    if (reset) begin
      front_bank     <= 1'b0;
      bank_busy      <= 2'b00;
      queue_reserved <= 3'd0;
    end else begin
      if (emit_end) begin
        front_bank            <= !front_bank;
        bank_busy[front_bank] <= 1'b1;
      end
      if (bank_release) begin
        bank_busy[bank_release_index] <= 1'b0;
      end
      queue_reserved <= queue_reserved + {2'd0, emit_command} - {2'd0, queue_pop};
    end
  end

  // =============================================================================
  // H1: boundary heights
  // =============================================================================

  // h at boundary t of the segment is min(dy, (base + t S) >> 12), and
  // boundaries left of xl come out negative and are never used
  wire [(P+1)*9-1:0] seq_heights;
  wire [P-1:0]       seq_column_valid;
  wire [P-1:0]       seq_column_last;

  genvar t;
  generate
    for (t = 0; t <= P; t = t + 1) begin : g_boundary
      wire [35:0] value    = seq_base + {8'd0, seq_step} * t;
      wire        negative = value[35];
      wire        saturate = (value[34:21] != 14'd0) || (value[20:12] >= seq_dy);
      wire        unused   = ^value[11:0];

      assign seq_heights[t*9 +: 9] = negative ? 9'd0 : (saturate ? seq_dy : value[20:12]);
    end

    for (t = 0; t < P; t = t + 1) begin : g_position
      if (t == 0) begin : g_first
        assign seq_column_valid[t] = !seq_left_of_tile;
      end else begin : g_next
        assign seq_column_valid[t] = !seq_left_of_tile && (t <= seq_remaining);
      end
      assign seq_column_last[t]  = !seq_left_of_tile && seq_right_inside && (t == seq_remaining);
    end
  endgenerate

  reg                h1_valid;
  reg [(P+1)*9-1:0]  h1_heights;
  reg [P-1:0]        h1_column_valid;
  reg [P-1:0]        h1_column_last;
  reg                h1_starts_inside;
  reg                h1_left_clip;
  reg                h1_left_of_tile;
  reg [8:0]          h1_dy;
  reg [7:0]          h1_left_fraction;
  reg [8:0]          h1_right_fraction;
  reg                h1_negative;
  reg                h1_bank;
  reg [4:0]          h1_column;
  reg                h1_command_valid;
  reg [1:0]          h1_kind;
  reg [14:0]         h1_payload;

  always @(posedge clk) begin
    if (reset) begin
      h1_valid         <= 1'b0;
      h1_command_valid <= 1'b0;
    end else begin
      h1_valid         <= seq_edge;
      h1_command_valid <= emit_command;
    end
  end

  always @(posedge clk) begin
    h1_heights        <= seq_heights;
    h1_column_valid   <= seq_column_valid;
    h1_column_last    <= seq_column_last;
    h1_starts_inside  <= seq_starts_inside;
    h1_left_clip      <= seq_left_clip;
    h1_left_of_tile   <= seq_left_of_tile;
    h1_dy             <= seq_dy;
    h1_left_fraction  <= seq_left_fraction;
    h1_right_fraction <= seq_right_fraction;
    h1_negative       <= seq_negative;
    h1_bank           <= front_bank;
    h1_column         <= seq_column;
    h1_kind           <= seq_kind;
    h1_payload        <= seq_payload;
  end

  // =============================================================================
  // H2: column heights and area factors
  // =============================================================================

  wire [P*9-1:0]  h1_column_dy;
  wire [P*10-1:0] h1_factors;

  generate
    for (t = 0; t < P; t = t + 1) begin : g_column
      wire       first_column = (t == 0) && h1_starts_inside;
      wire [8:0] height_in    = first_column ? 9'd0 : h1_heights[t*9 +: 9];
      wire [8:0] height_out   = h1_column_last[t] ? h1_dy : h1_heights[(t+1)*9 +: 9];
      wire [9:0] edge_left    = first_column ? {2'd0, h1_left_fraction} : 10'd0;
      wire [9:0] edge_right   = h1_column_last[t] ? {1'b0, h1_right_fraction} : 10'd256;

      assign h1_column_dy[t*9 +: 9]  = h1_column_valid[t] ? height_out - height_in : 9'd0;
      assign h1_factors[t*10 +: 10]  = 10'd512 - edge_left - edge_right;
    end
  endgenerate

  // Cover entering column 0 from the part of the crossing left of the tile
  wire [8:0] h1_left_term = h1_left_of_tile ? h1_dy :
                            h1_left_clip    ? h1_heights[8:0] : 9'd0;

  reg            h2_valid;
  reg [P*9-1:0]  h2_column_dy;
  reg [P*10-1:0] h2_factors;
  reg [8:0]      h2_left_term;
  reg            h2_negative;
  reg            h2_bank;
  reg [4:0]      h2_column;
  reg            h2_command_valid;
  reg [1:0]      h2_kind;
  reg [14:0]     h2_payload;

  always @(posedge clk) begin
    if (reset) begin
      h2_valid         <= 1'b0;
      h2_command_valid <= 1'b0;
    end else begin
      h2_valid         <= h1_valid;
      h2_command_valid <= h1_command_valid;
    end
  end

  always @(posedge clk) begin
    h2_column_dy    <= h1_column_dy;
    h2_factors      <= h1_factors;
    h2_left_term    <= h1_left_term;
    h2_negative     <= h1_negative;
    h2_bank         <= h1_bank;
    h2_column       <= h1_column;
    h2_kind         <= h1_kind;
    h2_payload      <= h1_payload;
  end

  // =============================================================================
  // M1: column areas
  // =============================================================================

  wire [P*17-1:0] h2_areas;

  generate
    for (t = 0; t < P; t = t + 1) begin : g_area
      wire [18:0] product = h2_column_dy[t*9 +: 9] * h2_factors[t*10 +: 10];
      wire        unused  = product[18] ^ product[0];

      assign h2_areas[t*17 +: 17] = product[17:1];
    end
  endgenerate

  reg            m1_valid;
  reg [P*17-1:0] m1_areas;
  reg [P*9-1:0]  m1_column_dy;
  reg [8:0]      m1_left_term;
  reg            m1_negative;
  reg            m1_bank;
  reg [4:0]      m1_column;
  reg            m1_command_valid;
  reg [1:0]      m1_kind;
  reg [14:0]     m1_payload;

  always @(posedge clk) begin
    if (reset) begin
      m1_valid         <= 1'b0;
      m1_command_valid <= 1'b0;
    end else begin
      m1_valid         <= h2_valid;
      m1_command_valid <= h2_command_valid;
    end
  end

  always @(posedge clk) begin
    m1_areas        <= h2_areas;
    m1_column_dy    <= h2_column_dy;
    m1_left_term    <= h2_left_term;
    m1_negative     <= h2_negative;
    m1_bank         <= h2_bank;
    m1_column       <= h2_column;
    m1_kind         <= h2_kind;
    m1_payload      <= h2_payload;
  end

  // =============================================================================
  // M2: entry contributions
  // =============================================================================

  // Position t takes the area of column t and the carry of column t - 1.
  // Both signs are formed side by side so the accumulator sees a plain
  // two's complement value and its add has two operands only.
  wire [(P+1)*18-1:0] m1_values;

  generate
    for (t = 0; t <= P; t = t + 1) begin : g_value
      wire [17:0] area_here;
      wire [17:0] area_left;
      wire [17:0] cover_left;

      if (t < P) begin : g_area_here
        assign area_here = {1'b0, m1_areas[t*17 +: 17]};
      end else begin : g_no_area
        assign area_here = 18'd0;
      end

      if (t == 0) begin : g_left
        assign area_left  = 18'd0;
        assign cover_left = {1'b0, m1_left_term, 8'd0};
      end else begin : g_carry
        assign area_left  = {1'b0, m1_areas[(t-1)*17 +: 17]};
        assign cover_left = {1'b0, m1_column_dy[(t-1)*9 +: 9], 8'd0};
      end

      wire [17:0] positive = area_here + cover_left - area_left;
      wire [17:0] negated  = area_left - area_here - cover_left;

      assign m1_values[t*18 +: 18] = m1_negative ? negated : positive;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      add_valid     <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      add_valid     <= m1_valid;
      command_valid <= m1_command_valid;
    end
  end

  assign command_bank = add_bank;

  always @(posedge clk) begin
    add_values      <= m1_values;
    add_bank        <= m1_bank;
    add_column      <= m1_column;
    command_kind    <= m1_kind;
    command_payload <= m1_payload;
  end

endmodule
