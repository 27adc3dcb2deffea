// -----------------------------------------------------------------------------
// vr_resolve.v
// Command queue, row resolve and visibility update
// -----------------------------------------------------------------------------

module vr_resolve #(
  parameter QUEUE_DEPTH = 4
) (
  input  wire            clk,
  input  wire            reset,

  input  wire            command_valid,
  input  wire [1:0]      command_kind,
  input  wire [14:0]     command_payload,
  input  wire            command_bank,
  output wire            queue_pop,

  output wire            bank_release,
  output wire            bank_release_index,
  output wire [7:0]      read_select,
  input  wire [8*22-1:0] read_data,

  output wire            visibility_set,
  output wire [2:0]      visibility_tile,
  output wire [15:0]     visibility_read_select,
  input  wire [63:0]     visibility_read_data,
  output wire            visibility_write,
  output wire [1:0]      visibility_write_band,
  output wire [1:0]      visibility_write_group,
  output wire [63:0]     visibility_write_data,
  input  wire            hidden,

  input  wire            out_space,
  output wire            out_reserve,
  output wire            out_write,
  output wire [1:0]      out_group,
  output wire [63:0]     out_pixels,
  output wire            out_commit,
  output wire            out_drop,
  output wire            out_token,
  output wire            out_flag,
  output wire [7:0]      out_order,
  output wire [1:0]      out_band
);

  localparam KIND_BAND_END   = 2'd1;
  localparam KIND_TILE_START = 2'd2;
  localparam KIND_TILE_END   = 2'd3;

  // Stage tag fields
  localparam TAG_GROUP  = 0;
  localparam TAG_ORDER  = 2;
  localparam TAG_BAND   = 10;
  localparam TAG_FILL   = 12;
  localparam TAG_OPAQUE = 13;
  localparam TAG_TOKEN  = 14;

  // =============================================================================
  // Command queue
  // =============================================================================

  reg  [17:0] queue [0:QUEUE_DEPTH-1];
  reg  [1:0]  queue_write_ptr;
  reg  [1:0]  queue_read_ptr;
  reg  [2:0]  queue_count;

  wire [17:0] head         = queue[queue_read_ptr];
  wire [14:0] head_payload = head[14:0];
  wire [1:0]  head_kind    = head[16:15];
  wire        head_bank    = head[17];
  wire [1:0]  head_band    = head_payload[11:10];
  wire        head_ready   = (queue_count != 3'd0);

  always @(posedge clk) begin
    if (command_valid) begin
      queue[queue_write_ptr] <= {command_bank, command_kind, command_payload};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr  <= 2'd0;
      queue_count     <= 3'd0;
    end else begin
      if (command_valid) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (queue_pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end
      queue_count <= queue_count + {2'd0, command_valid} - {2'd0, queue_pop};
    end
  end

  // =============================================================================
  // R0: issue
  // =============================================================================

  reg        issue_active;
  reg [1:0]  issue_group;
  reg [7:0]  issue_select;
  reg        issue_bank;
  reg [1:0]  issue_band;
  reg [7:0]  issue_order;
  reg        issue_fill;
  reg        issue_opaque;

  reg        r1_valid;
  reg [14:0] r1_tag;
  reg        r2_valid;
  reg [14:0] r2_tag;
  reg        r3_valid;
  reg [14:0] r3_tag;
  reg        r4_valid;
  reg [14:0] r4_tag;
  reg        r5_valid;
  reg [14:0] r5_tag;
  reg        r6_valid;
  reg [14:0] r6_tag;
  reg        r7_valid;
  reg [14:0] r7_tag;
  reg        r8_valid;
  reg [14:0] r8_tag;

  // Visibility is read in R6 and written at the end of R7, so a path-band
  // must not start while an opaque path-band of the same row is still ahead
  // of that write. Path-bands of one row are serialized here. Each stage
  // carries its pending row write as a one-hot so the check stays shallow.
  reg  [3:0] r1_writes;
  reg  [3:0] r2_writes;
  reg  [3:0] r3_writes;
  reg  [3:0] r4_writes;
  reg  [3:0] r5_writes;
  reg  [3:0] r6_writes;
  reg  [3:0] r7_writes;

  wire [3:0] issue_writes  = (issue_active && issue_opaque) ? (4'd1 << issue_band) : 4'd0;
  wire [3:0] pending_rows  = issue_writes | r1_writes | r2_writes | r3_writes | r4_writes | r5_writes | r6_writes | r7_writes;
  wire [7:1] stage_valid   = {r7_valid, r6_valid, r5_valid, r4_valid, r3_valid, r2_valid, r1_valid};

  always @(posedge clk) begin
    if (reset) begin
      r1_writes <= 4'd0;
      r2_writes <= 4'd0;
      r3_writes <= 4'd0;
      r4_writes <= 4'd0;
      r5_writes <= 4'd0;
      r6_writes <= 4'd0;
      r7_writes <= 4'd0;
    end else begin
      r1_writes <= issue_writes;
      r2_writes <= r1_writes;
      r3_writes <= r2_writes;
      r4_writes <= r3_writes;
      r5_writes <= r4_writes;
      r6_writes <= r5_writes;
      r7_writes <= r6_writes;
    end
  end

  wire issue_last    = issue_active && issue_group == 2'd3;
  wire issue_idle    = !issue_active || issue_last;
  wire row_pending   = pending_rows[head_band];

  wire start_row     = head_ready && head_kind == KIND_BAND_END && issue_idle && out_space && !row_pending;
  wire start_tile    = head_ready && head_kind == KIND_TILE_START && !issue_active && stage_valid == 7'd0;
  wire start_end     = head_ready && head_kind == KIND_TILE_END && !issue_active && out_space;

  assign queue_pop          = start_row || start_tile || start_end;
  assign out_reserve        = start_row || start_end;

  assign read_select        = issue_select;
  assign bank_release       = issue_last;
  assign bank_release_index = issue_bank;

  // A tile start sets the visibility only once every earlier group has
  // passed its visibility write
  assign visibility_set     = start_tile;
  assign visibility_tile    = head_payload[14:12];

  // The bank group being read is also kept one-hot, for the read select and
  // the group clears
  always @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      issue_group  <= 2'd0;
      issue_select <= 8'd0;
    end else if (start_row) begin
      issue_active <= 1'b1;
      issue_group  <= 2'd0;
      issue_select <= head_bank ? 8'b0001_0000 : 8'b0000_0001;
    end else if (issue_active) begin
      issue_active <= !issue_last;
      issue_group  <= issue_group + 2'd1;
      issue_select <= issue_last ? 8'd0 : {issue_select[6:0], 1'b0};
    end
  end

  always @(posedge clk) begin
    if (start_row) begin
      issue_bank   <= head_bank;
      issue_band   <= head_band;
      issue_order  <= head_payload[7:0];
      issue_fill   <= head_payload[8];
      issue_opaque <= head_payload[9];
    end
  end

  // =============================================================================
  // R1: prefix within each pair
  // =============================================================================

  reg [8*22-1:0] r1_values;

  always @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= issue_active || start_end;
    end
  end

  always @(posedge clk) begin
    r1_tag    <= {start_end, issue_opaque, issue_fill, issue_band, issue_order, issue_group};
    r1_values <= read_data;
  end

  wire [8*22-1:0] r1_pairs;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_pair
      wire [21:0] first  = r1_values[(2*i)*22 +: 22];
      wire [21:0] second = r1_values[(2*i+1)*22 +: 22];

      assign r1_pairs[(2*i)*22 +: 22]   = first;
      assign r1_pairs[(2*i+1)*22 +: 22] = first + second;
    end
  endgenerate

  // =============================================================================
  // R2: prefix within each half group
  // =============================================================================

  reg [8*22-1:0] r2_pairs;

  always @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always @(posedge clk) begin
    r2_tag   <= r1_tag;
    r2_pairs <= r1_pairs;
  end

  wire [8*22-1:0] r2_prefix;

  generate
    for (i = 0; i < 2; i = i + 1) begin : g_half
      wire [21:0] low_total = r2_pairs[(4*i+1)*22 +: 22];

      assign r2_prefix[(4*i)*22 +: 44]   = r2_pairs[(4*i)*22 +: 44];
      assign r2_prefix[(4*i+2)*22 +: 22] = low_total + r2_pairs[(4*i+2)*22 +: 22];
      assign r2_prefix[(4*i+3)*22 +: 22] = low_total + r2_pairs[(4*i+3)*22 +: 22];
    end
  endgenerate

  // =============================================================================
  // R3: running cover sum
  // =============================================================================

  reg [8*22-1:0] r3_prefix;
  reg [21:0]     running;

  always @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always @(posedge clk) begin
    r3_tag    <= r2_tag;
    r3_prefix <= r2_prefix;
  end

  wire        r3_row        = r3_valid && !r3_tag[TAG_TOKEN];
  wire [21:0] running_base  = (r3_tag[TAG_GROUP +: 2] == 2'd0) ? 22'd0 : running;
  wire [21:0] lower_total   = r3_prefix[3*22 +: 22];
  wire [21:0] upper_total   = r3_prefix[7*22 +: 22];

  wire [8*22-1:0] r3_sums;

  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sum
      assign r3_sums[i*22 +: 22]     = running_base + r3_prefix[i*22 +: 22];
      assign r3_sums[(i+4)*22 +: 22] = running_base + lower_total + r3_prefix[(i+4)*22 +: 22];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      running <= 22'd0;
    end else if (r3_row) begin
      running <= running_base + lower_total + upper_total;
    end
  end

  // =============================================================================
  // R4: fill rule
  // =============================================================================

  reg [8*22-1:0] r4_sums;

  always @(posedge clk) begin
    if (reset) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always @(posedge clk) begin
    r4_tag  <= r3_tag;
    r4_sums <= r3_sums;
  end

  // |A| mod 131072 folded to [0, 65536] equals the fold of A mod 131072, so
  // the even-odd rule needs no absolute value
  wire [8*17-1:0] r4_areas;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_rule
      wire [21:0] sum        = r4_sums[i*22 +: 22];
      wire [16:0] low        = sum[16:0];
      wire [16:0] negated    = 17'd0 - low;
      wire        past_half  = low[16] && (low[15:0] != 16'd0);
      wire        above      = !sum[21] && (sum[20:16] != 5'd0);
      wire        below      = sum[21] && !((sum[20:16] == 5'b11111) && (sum[15:0] != 16'd0));
      wire [16:0] even_odd   = past_half ? negated : low;
      wire [16:0] magnitude  = sum[21] ? negated : low;
      wire [16:0] nonzero    = (above || below) ? 17'd65536 : magnitude;

      assign r4_areas[i*17 +: 17] = r4_tag[TAG_FILL] ? even_odd : nonzero;
    end
  endgenerate

  // =============================================================================
  // R5: 8-bit coverage
  // =============================================================================

  // An area of at most 65536 rounds to at most 255, so no saturation is built

  reg [8*17-1:0] r5_areas;

  always @(posedge clk) begin
    if (reset) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always @(posedge clk) begin
    r5_tag   <= r4_tag;
    r5_areas <= r4_areas;
  end

  wire [63:0] r5_cover;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_cover
      wire [16:0] area    = r5_areas[i*17 +: 17];
      wire [24:0] rounded = {area, 8'd0} - {8'd0, area} + 25'd32768;
      wire        unused  = ^{rounded[24], rounded[15:0]};

      assign r5_cover[i*8 +: 8] = rounded[23:16];
    end
  endgenerate

  // =============================================================================
  // R6: visibility read
  // =============================================================================

  reg [63:0] r6_cover;
  reg [15:0] r6_select;

  always @(posedge clk) begin
    if (reset) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
    end
  end

  always @(posedge clk) begin
    r6_tag    <= r5_tag;
    r6_cover  <= r5_cover;
    r6_select <= 16'd1 << {r5_tag[TAG_BAND +: 2], r5_tag[TAG_GROUP +: 2]};
  end

  assign visibility_read_select = r6_select;

  // =============================================================================
  // R7: clip and visibility write
  // =============================================================================

  reg [63:0] r7_cover;
  reg [63:0] r7_visible;

  always @(posedge clk) begin
    if (reset) begin
      r7_valid <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
    end
  end

  always @(posedge clk) begin
    r7_tag     <= r6_tag;
    r7_cover   <= r6_cover;
    r7_visible <= visibility_read_data;
  end

  wire [63:0] r7_out;
  wire [63:0] r7_remaining;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_clip
      wire [7:0] coverage = r7_cover[i*8 +: 8];
      wire [7:0] visible  = r7_visible[i*8 +: 8];
      wire [7:0] out      = (coverage < visible) ? coverage : visible;

      assign r7_out[i*8 +: 8]       = out;
      assign r7_remaining[i*8 +: 8] = visible - out;
    end
  endgenerate

  assign visibility_write       = r7_valid && !r7_tag[TAG_TOKEN] && r7_tag[TAG_OPAQUE];
  assign visibility_write_band  = r7_tag[TAG_BAND +: 2];
  assign visibility_write_group = r7_tag[TAG_GROUP +: 2];
  assign visibility_write_data  = r7_remaining;

  // =============================================================================
  // R8: output buffer write
  // =============================================================================

  reg [63:0] r8_out;
  reg        r8_nonzero;
  reg        row_nonzero;

  always @(posedge clk) begin
    if (reset) begin
      r8_valid <= 1'b0;
    end else begin
      r8_valid <= r7_valid;
    end
  end

  always @(posedge clk) begin
    r8_tag     <= r7_tag;
    r8_out     <= r7_out;
    r8_nonzero <= (r7_out != 64'd0);
  end

  wire r8_row      = r8_valid && !r8_tag[TAG_TOKEN];
  wire r8_first    = r8_tag[TAG_GROUP +: 2] == 2'd0;
  wire r8_last     = r8_tag[TAG_GROUP +: 2] == 2'd3;
  wire row_visible = (row_nonzero && !r8_first) || r8_nonzero;

  always @(posedge clk) begin
    if (reset) begin
      row_nonzero <= 1'b0;
    end else if (r8_row) begin
      row_nonzero <= row_visible;
    end
  end

  assign out_write  = r8_row;
  assign out_group  = r8_tag[TAG_GROUP +: 2];
  assign out_pixels = r8_out;
  assign out_commit = r8_valid && (r8_tag[TAG_TOKEN] || (r8_last && row_visible));
  assign out_drop   = r8_row && r8_last && !row_visible;
  assign out_token  = r8_tag[TAG_TOKEN];
  assign out_flag   = hidden;
  assign out_order  = r8_tag[TAG_ORDER +: 8];
  assign out_band   = r8_tag[TAG_BAND +: 2];

endmodule
