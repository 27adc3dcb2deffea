// -----------------------------------------------------------------------------
// vr_visibility.v
// Remaining visibility of four rows and full flag
// -----------------------------------------------------------------------------

module vr_visibility (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        set_all,
  input  wire [2:0]  set_tile,

  input  wire [15:0] read_select,
  output wire [63:0] read_data,

  input  wire        write_enable,
  input  wire [1:0]  write_band,
  input  wire [1:0]  write_group,
  input  wire [63:0] write_data,

  output wire        hidden,
  output reg         full,
  output reg  [2:0]  full_tile
);

  reg        live;
  reg [2:0]  tile;
  wire [1023:0] store;

  // =============================================================================
  // Store
  // =============================================================================

  // Sixteen groups of eight pixels, each behind its own gate. The store has
  // no reset. Its contents count only once a tile start has set them, which
  // the live flag records.
  genvar g;
  generate
    for (g = 0; g < 16; g = g + 1) begin : g_group
      wire        gated_clk;
      reg  [63:0] data;

      vr_clock_gate u_gate (
        .clk       (clk),
        .enable    ((write_enable && {write_band, write_group} == g) || set_all || reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        data <= set_all ? {64{1'b1}} : write_data;
      end

      assign store[g*64 +: 64] = data;
    end
  endgenerate

  wire [17*64-1:0] read_merged;

  assign read_merged[63:0] = 64'd0;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_read
      assign read_merged[(g+1)*64 +: 64] = read_merged[g*64 +: 64] | (read_select[g] ? store[g*64 +: 64] : 64'd0);
    end
  endgenerate

  assign read_data = read_merged[16*64 +: 64];
  assign hidden    = live && (store == 1024'd0);

  // =============================================================================
  // Full flag
  // =============================================================================

  always @(posedge clk) begin
    if (reset) begin
      live      <= 1'b0;
      tile      <= 3'd0;
      full      <= 1'b0;
      full_tile <= 3'd0;
    end else begin
      if (set_all) begin
        live <= 1'b1;
        tile <= set_tile;
      end
      full      <= hidden;
      full_tile <= tile;
    end
  end

  // Full-coverage bound
  reg written;
  reg check_full;

  always @(posedge clk) begin
    if (reset) begin
      written    <= 1'b0;
      check_full <= 1'b0;
    end else begin
      written    <= write_enable;
      check_full <= written && hidden;
    end
  end

  always @(posedge clk) begin
    if (!reset && check_full) begin
      assert (full);
    end
  end

endmodule
