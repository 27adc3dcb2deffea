// -----------------------------------------------------------------------------
// vr_lane.v
// Lane partition resolving one row of the band
// -----------------------------------------------------------------------------

module vr_lane #(
  parameter PIXELS_PER_CROSSING = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,

  input  wire [2:0]   lane_index,

  input  wire         bc_valid,
  input  wire [1:0]   bc_kind,
  input  wire [1:0]   bc_band,
  input  wire [2:0]   bc_tile,
  input  wire [7:0]   bc_order,
  input  wire         bc_fill,
  input  wire         bc_opaque,
  input  wire [23:0]  bc_x,
  input  wire [18:0]  bc_slope,
  input  wire [19:0]  bc_inverse,
  input  wire [11:0]  bc_y0,
  input  wire [11:0]  bc_y1,
  input  wire         bc_winding,
  output wire         bc_credit,

  output wire         out_valid,
  output wire [127:0] out_data,
  output wire [13:0]  out_tag,
  output wire         out_end,
  input  wire         out_credit,

  output wire         full,
  output wire [2:0]   full_tile
);

  localparam P           = PIXELS_PER_CROSSING;
  localparam QUEUE_DEPTH = 4;

  // Chains are stitched in the netlist
  assign scan_out = 4'd0;

  wire unused_test = ^{test_mode, scan_in};

  // =============================================================================
  // Boundary registers
  // =============================================================================

  reg         reset;
  reg [2:0]   lane;
  reg         in_valid;
  reg [1:0]   in_kind;
  reg [1:0]   in_band;
  reg [2:0]   in_tile;
  reg [7:0]   in_order;
  reg         in_fill;
  reg         in_opaque;
  reg [23:0]  in_x;
  reg [18:0]  in_slope;
  reg [19:0]  in_inverse;
  reg [11:0]  in_y0;
  reg [11:0]  in_y1;
  reg         in_winding;
  reg         in_credit;

  always @(posedge clk) begin
    reset <= !rst_n;
  end

  always @(posedge clk) begin
    if (reset) begin
      in_valid  <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      in_valid  <= bc_valid;
      in_credit <= out_credit;
    end
  end

  always @(posedge clk) begin
    lane       <= lane_index;
    in_kind    <= bc_kind;
    in_band    <= bc_band;
    in_tile    <= bc_tile;
    in_order   <= bc_order;
    in_fill    <= bc_fill;
    in_opaque  <= bc_opaque;
    in_x       <= bc_x;
    in_slope   <= bc_slope;
    in_inverse <= bc_inverse;
    in_y0      <= bc_y0;
    in_y1      <= bc_y1;
    in_winding <= bc_winding;
  end

  // =============================================================================
  // Input FIFO
  // =============================================================================

  // Commands carry their fields in the low bits of x, which they do not use
  wire [14:0] in_command = {in_tile, in_band, in_opaque, in_fill, in_order};
  wire [14:0] in_low     = (in_kind == 2'd0) ? in_x[14:0] : in_command;
  wire [89:0] in_entry   = {in_kind, in_winding, in_y1, in_y0, in_inverse, in_slope, in_x[23:15], in_low};

  wire        advance;
  wire        fifo_empty;
  wire [89:0] fifo_head;
  wire        fifo_pop = advance && !fifo_empty;

  vr_lane_fifo #(
    .WIDTH (90)
  ) u_fifo (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (in_valid),
    .push_data (in_entry),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .credit    (bc_credit)
  );

  // =============================================================================
  // Crossing and segments
  // =============================================================================

  wire         x6_valid;
  wire [1:0]   x6_kind;
  wire [14:0]  x6_payload;
  wire         x6_hit;
  wire         x6_starts_inside;
  wire         x6_left_clip;
  wire         x6_left_of_tile;
  wire         x6_right_inside;
  wire         x6_winding;
  wire [8:0]   x6_dy;
  wire [7:0]   x6_left_fraction;
  wire [8:0]   x6_right_fraction;
  wire [4:0]   x6_cs;
  wire [4:0]   x6_remaining;
  wire [25:0]  x6_product_low;
  wire [25:0]  x6_product_high;
  wire [19:0]  x6_inverse;
  wire [22:0]  x6_inverse_step;

  vr_crossing #(
    .PIXELS_PER_CROSSING (P)
  ) u_crossing (
    .clk               (clk),
    .reset             (reset),
    .advance           (advance),
    .take              (fifo_pop),
    .entry             (fifo_head),
    .lane              (lane),
    .x6_valid          (x6_valid),
    .x6_kind           (x6_kind),
    .x6_payload        (x6_payload),
    .x6_hit            (x6_hit),
    .x6_starts_inside  (x6_starts_inside),
    .x6_left_clip      (x6_left_clip),
    .x6_left_of_tile   (x6_left_of_tile),
    .x6_right_inside   (x6_right_inside),
    .x6_winding        (x6_winding),
    .x6_dy             (x6_dy),
    .x6_left_fraction  (x6_left_fraction),
    .x6_right_fraction (x6_right_fraction),
    .x6_cs             (x6_cs),
    .x6_remaining      (x6_remaining),
    .x6_product_low    (x6_product_low),
    .x6_product_high   (x6_product_high),
    .x6_inverse        (x6_inverse),
    .x6_inverse_step   (x6_inverse_step)
  );

  wire             bank_release;
  wire             bank_release_index;
  wire             queue_pop;
  wire             add_valid;
  wire             add_bank;
  wire [4:0]       add_column;
  wire [(P+1)*18-1:0] add_values;
  wire             command_valid;
  wire [1:0]       command_kind;
  wire [14:0]      command_payload;
  wire             command_bank;

  vr_segment #(
    .PIXELS_PER_CROSSING (P),
    .QUEUE_DEPTH         (QUEUE_DEPTH)
  ) u_segment (
    .clk                (clk),
    .reset              (reset),
    .x6_valid           (x6_valid),
    .x6_kind            (x6_kind),
    .x6_payload         (x6_payload),
    .x6_hit             (x6_hit),
    .x6_starts_inside   (x6_starts_inside),
    .x6_left_clip       (x6_left_clip),
    .x6_left_of_tile    (x6_left_of_tile),
    .x6_right_inside    (x6_right_inside),
    .x6_winding         (x6_winding),
    .x6_dy              (x6_dy),
    .x6_left_fraction   (x6_left_fraction),
    .x6_right_fraction  (x6_right_fraction),
    .x6_cs              (x6_cs),
    .x6_remaining       (x6_remaining),
    .x6_product_low     (x6_product_low),
    .x6_product_high    (x6_product_high),
    .x6_inverse         (x6_inverse),
    .x6_inverse_step    (x6_inverse_step),
    .advance            (advance),
    .bank_release       (bank_release),
    .bank_release_index (bank_release_index),
    .queue_pop          (queue_pop),
    .add_valid          (add_valid),
    .add_bank           (add_bank),
    .add_column         (add_column),
    .add_values         (add_values),
    .command_valid      (command_valid),
    .command_kind       (command_kind),
    .command_payload    (command_payload),
    .command_bank       (command_bank)
  );

  // =============================================================================
  // Accumulator banks
  // =============================================================================

  wire [7:0]       read_select;
  wire [8*22-1:0]  read_data;

  vr_accumulator #(
    .PIXELS_PER_CROSSING (P)
  ) u_accumulator (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .add_valid    (add_valid),
    .add_bank     (add_bank),
    .add_column   (add_column),
    .add_values   (add_values),
    .read_select  (read_select),
    .read_data    (read_data)
  );

  // =============================================================================
  // Resolve and visibility
  // =============================================================================

  wire         visibility_set;
  wire [2:0]   visibility_tile;
  wire [15:0]  visibility_read_select;
  wire [63:0]  visibility_read_data;
  wire         visibility_write;
  wire [1:0]   visibility_write_band;
  wire [1:0]   visibility_write_group;
  wire [63:0]  visibility_write_data;
  wire         hidden;

  wire         out_space;
  wire         out_reserve;
  wire         out_write;
  wire [1:0]   out_group;
  wire [63:0]  out_pixels;
  wire         out_commit;
  wire         out_drop;
  wire         out_token;
  wire         out_flag;
  wire [7:0]   out_order;
  wire [1:0]   out_band;

  vr_resolve #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_resolve (
    .clk                    (clk),
    .reset                  (reset),
    .command_valid          (command_valid),
    .command_kind           (command_kind),
    .command_payload        (command_payload),
    .command_bank           (command_bank),
    .queue_pop              (queue_pop),
    .bank_release           (bank_release),
    .bank_release_index     (bank_release_index),
    .read_select            (read_select),
    .read_data              (read_data),
    .visibility_set         (visibility_set),
    .visibility_tile        (visibility_tile),
    .visibility_read_select (visibility_read_select),
    .visibility_read_data   (visibility_read_data),
    .visibility_write       (visibility_write),
    .visibility_write_band  (visibility_write_band),
    .visibility_write_group (visibility_write_group),
    .visibility_write_data  (visibility_write_data),
    .hidden                 (hidden),
    .out_space              (out_space),
    .out_reserve            (out_reserve),
    .out_write              (out_write),
    .out_group              (out_group),
    .out_pixels             (out_pixels),
    .out_commit             (out_commit),
    .out_drop               (out_drop),
    .out_token              (out_token),
    .out_flag               (out_flag),
    .out_order              (out_order),
    .out_band               (out_band)
  );

  vr_visibility u_visibility (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .set_all      (visibility_set),
    .set_tile     (visibility_tile),
    .read_select  (visibility_read_select),
    .read_data    (visibility_read_data),
    .write_enable (visibility_write),
    .write_band   (visibility_write_band),
    .write_group  (visibility_write_group),
    .write_data   (visibility_write_data),
    .hidden       (hidden),
    .full         (full),
    .full_tile    (full_tile)
  );

  // =============================================================================
  // Output buffer
  // =============================================================================

  vr_out_buffer u_out_buffer (
    .clk       (clk),
    .reset     (reset),
    .lane      (lane),
    .reserve   (out_reserve),
    .space     (out_space),
    .write     (out_write),
    .group     (out_group),
    .pixels    (out_pixels),
    .commit    (out_commit),
    .drop      (out_drop),
    .token     (out_token),
    .flag      (out_flag),
    .order     (out_order),
    .band      (out_band),
    .credit_in (in_credit),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_tag   (out_tag),
    .out_end   (out_end)
  );

endmodule
