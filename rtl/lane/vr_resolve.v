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
  output wire            read_bank,
  output wire [1:0]      read_group,
  output wire            read_clear,
  input  wire [8*22-1:0] read_data,

  output wire            visibility_set,
  output wire [2:0]      visibility_tile,
  output wire [1:0]      visibility_read_band,
  output wire [1:0]      visibility_read_group,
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

  // Visibility is read in R5 and written at the end of R6, so a path-band
  // must not start while an opaque path-band of the same row is still ahead
  // of that write. Path-bands of one row are serialized here.
  wire [6:1] stage_valid = {r6_valid, r5_valid, r4_valid, r3_valid, r2_valid, r1_valid};
  wire [6:1] stage_write;
  wire [6:1] stage_row;

  assign stage_write[1] = r1_valid && !r1_tag[TAG_TOKEN] && r1_tag[TAG_OPAQUE];
  assign stage_write[2] = r2_valid && !r2_tag[TAG_TOKEN] && r2_tag[TAG_OPAQUE];
  assign stage_write[3] = r3_valid && !r3_tag[TAG_TOKEN] && r3_tag[TAG_OPAQUE];
  assign stage_write[4] = r4_valid && !r4_tag[TAG_TOKEN] && r4_tag[TAG_OPAQUE];
  assign stage_write[5] = r5_valid && !r5_tag[TAG_TOKEN] && r5_tag[TAG_OPAQUE];
  assign stage_write[6] = r6_valid && !r6_tag[TAG_TOKEN] && r6_tag[TAG_OPAQUE];

  assign stage_row[1]   = r1_tag[TAG_BAND +: 2] == head_band;
  assign stage_row[2]   = r2_tag[TAG_BAND +: 2] == head_band;
  assign stage_row[3]   = r3_tag[TAG_BAND +: 2] == head_band;
  assign stage_row[4]   = r4_tag[TAG_BAND +: 2] == head_band;
  assign stage_row[5]   = r5_tag[TAG_BAND +: 2] == head_band;
  assign stage_row[6]   = r6_tag[TAG_BAND +: 2] == head_band;

  wire issue_last    = issue_active && issue_group == 2'd3;
  wire issue_idle    = !issue_active || issue_last;
  wire row_pending   = ((stage_write & stage_row) != 6'd0) ||
                       (issue_active && issue_opaque && issue_band == head_band);

  wire start_row     = head_ready && head_kind == KIND_BAND_END && issue_idle && out_space && !row_pending;
  wire start_tile    = head_ready && head_kind == KIND_TILE_START && !issue_active && stage_valid == 6'd0;
  wire start_end     = head_ready && head_kind == KIND_TILE_END && !issue_active && out_space;

  assign queue_pop          = start_row || start_tile || start_end;
  assign out_reserve        = start_row || start_end;

  assign read_bank          = issue_bank;
  assign read_group         = issue_group;
  assign read_clear         = issue_active;
  assign bank_release       = issue_last;
  assign bank_release_index = issue_bank;

  // A tile start sets the visibility only once every earlier group has
  // passed its visibility write
  assign visibility_set     = start_tile;
  assign visibility_tile    = head_payload[14:12];

  always @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      issue_group  <= 2'd0;
    end else if (start_row) begin
      issue_active <= 1'b1;
      issue_group  <= 2'd0;
    end else if (issue_active) begin
      issue_active <= !issue_last;
      issue_group  <= issue_group + 2'd1;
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
  // R1: prefix within each half group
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

  wire [8*22-1:0] r1_prefix;

  genvar h;
  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      wire [21:0] a0  = r1_values[(4*h+0)*22 +: 22];
      wire [21:0] a1  = r1_values[(4*h+1)*22 +: 22];
      wire [21:0] a2  = r1_values[(4*h+2)*22 +: 22];
      wire [21:0] a3  = r1_values[(4*h+3)*22 +: 22];
      wire [21:0] s01 = a0 + a1;
      wire [21:0] s23 = a2 + a3;

      assign r1_prefix[(4*h+0)*22 +: 22] = a0;
      assign r1_prefix[(4*h+1)*22 +: 22] = s01;
      assign r1_prefix[(4*h+2)*22 +: 22] = s01 + a2;
      assign r1_prefix[(4*h+3)*22 +: 22] = s01 + s23;
    end
  endgenerate

  // =============================================================================
  // R2: running cover sum
  // =============================================================================

  reg [8*22-1:0] r2_prefix;
  reg [21:0]     running;

  always @(posedge clk) begin
    if (reset) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always @(posedge clk) begin
    r2_tag    <= r1_tag;
    r2_prefix <= r1_prefix;
  end

  wire        r2_row        = r2_valid && !r2_tag[TAG_TOKEN];
  wire [21:0] running_base  = (r2_tag[TAG_GROUP +: 2] == 2'd0) ? 22'd0 : running;
  wire [21:0] lower_total   = r2_prefix[3*22 +: 22];
  wire [21:0] upper_total   = r2_prefix[7*22 +: 22];

  wire [8*22-1:0] r2_sums;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_sum
      assign r2_sums[i*22 +: 22]     = running_base + r2_prefix[i*22 +: 22];
      assign r2_sums[(i+4)*22 +: 22] = running_base + lower_total + r2_prefix[(i+4)*22 +: 22];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      running <= 22'd0;
    end else if (r2_row) begin
      running <= running_base + lower_total + upper_total;
    end
  end

  // =============================================================================
  // R3: fill rule
  // =============================================================================

  reg [8*22-1:0] r3_sums;

  always @(posedge clk) begin
    if (reset) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always @(posedge clk) begin
    r3_tag  <= r2_tag;
    r3_sums <= r2_sums;
  end

  // |A| mod 131072 folded to [0, 65536] equals the fold of A mod 131072, so
  // the even-odd rule needs no absolute value
  wire [8*17-1:0] r3_areas;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_rule
      wire [21:0] sum        = r3_sums[i*22 +: 22];
      wire [16:0] low        = sum[16:0];
      wire [16:0] negated    = 17'd0 - low;
      wire        past_half  = low[16] && (low[15:0] != 16'd0);
      wire        above      = !sum[21] && (sum[20:16] != 5'd0);
      wire        below      = sum[21] && !((sum[20:16] == 5'b11111) && (sum[15:0] != 16'd0));
      wire [16:0] even_odd   = past_half ? negated : low;
      wire [16:0] magnitude  = sum[21] ? negated : low;
      wire [16:0] nonzero    = (above || below) ? 17'd65536 : magnitude;

      assign r3_areas[i*17 +: 17] = r3_tag[TAG_FILL] ? even_odd : nonzero;
    end
  endgenerate

  // =============================================================================
  // R4: 8-bit coverage
  // =============================================================================

  // An area of at most 65536 rounds to at most 255, so no saturation is built

  reg [8*17-1:0] r4_areas;

  always @(posedge clk) begin
    if (reset) begin
      r4_valid <= 1'b0;
    end else begin
      r4_valid <= r3_valid;
    end
  end

  always @(posedge clk) begin
    r4_tag   <= r3_tag;
    r4_areas <= r3_areas;
  end

  wire [63:0] r4_cover;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_cover
      wire [16:0] area    = r4_areas[i*17 +: 17];
      wire [24:0] rounded = {area, 8'd0} - {8'd0, area} + 25'd32768;
      wire        unused  = ^{rounded[24], rounded[15:0]};

      assign r4_cover[i*8 +: 8] = rounded[23:16];
    end
  endgenerate

  // =============================================================================
  // R5: visibility read
  // =============================================================================

  reg [63:0] r5_cover;

  always @(posedge clk) begin
    if (reset) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always @(posedge clk) begin
    r5_tag   <= r4_tag;
    r5_cover <= r4_cover;
  end

  assign visibility_read_band  = r5_tag[TAG_BAND +: 2];
  assign visibility_read_group = r5_tag[TAG_GROUP +: 2];

  // =============================================================================
  // R6: clip and visibility write
  // =============================================================================

  reg [63:0] r6_cover;
  reg [63:0] r6_visible;

  always @(posedge clk) begin
    if (reset) begin
      r6_valid <= 1'b0;
    end else begin
      r6_valid <= r5_valid;
    end
  end

  always @(posedge clk) begin
    r6_tag     <= r5_tag;
    r6_cover   <= r5_cover;
    r6_visible <= visibility_read_data;
  end

  wire [63:0] r6_out;
  wire [63:0] r6_remaining;

  generate
    for (i = 0; i < 8; i = i + 1) begin : g_clip
      wire [7:0] coverage = r6_cover[i*8 +: 8];
      wire [7:0] visible  = r6_visible[i*8 +: 8];
      wire [7:0] out      = (coverage < visible) ? coverage : visible;

      assign r6_out[i*8 +: 8]       = out;
      assign r6_remaining[i*8 +: 8] = visible - out;
    end
  endgenerate

  assign visibility_write       = r6_valid && !r6_tag[TAG_TOKEN] && r6_tag[TAG_OPAQUE];
  assign visibility_write_band  = r6_tag[TAG_BAND +: 2];
  assign visibility_write_group = r6_tag[TAG_GROUP +: 2];
  assign visibility_write_data  = r6_remaining;

  // =============================================================================
  // R7: output buffer write
  // =============================================================================

  reg [63:0] r7_out;
  reg        r7_nonzero;
  reg        row_nonzero;

  always @(posedge clk) begin
    if (reset) begin
      r7_valid <= 1'b0;
    end else begin
      r7_valid <= r6_valid;
    end
  end

  always @(posedge clk) begin
    r7_tag     <= r6_tag;
    r7_out     <= r6_out;
    r7_nonzero <= (r6_out != 64'd0);
  end

  wire r7_row      = r7_valid && !r7_tag[TAG_TOKEN];
  wire r7_first    = r7_tag[TAG_GROUP +: 2] == 2'd0;
  wire r7_last     = r7_tag[TAG_GROUP +: 2] == 2'd3;
  wire row_visible = (row_nonzero && !r7_first) || r7_nonzero;

  always @(posedge clk) begin
    if (reset) begin
      row_nonzero <= 1'b0;
    end else if (r7_row) begin
      row_nonzero <= row_visible;
    end
  end

  assign out_write  = r7_row;
  assign out_group  = r7_tag[TAG_GROUP +: 2];
  assign out_pixels = r7_out;
  assign out_commit = r7_valid && (r7_tag[TAG_TOKEN] || (r7_last && row_visible));
  assign out_drop   = r7_row && r7_last && !row_visible;
  assign out_token  = r7_tag[TAG_TOKEN];
  assign out_flag   = hidden;
  assign out_order  = r7_tag[TAG_ORDER +: 8];
  assign out_band   = r7_tag[TAG_BAND +: 2];

endmodule
