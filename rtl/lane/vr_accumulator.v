// -----------------------------------------------------------------------------
// vr_accumulator.v
// Pixel scatter and two accumulator banks
// -----------------------------------------------------------------------------

module vr_accumulator #(
  parameter PIXELS_PER_CROSSING = 4
) (
  input  wire                                  clk,
  input  wire                                  reset,
  input  wire                                  scan_en,

  input  wire                                  add_valid,
  input  wire                                  add_bank,
  input  wire [4:0]                            add_column,
  input  wire [(PIXELS_PER_CROSSING+1)*18-1:0] add_values,

  input  wire [7:0]                            read_select,
  output wire [8*22-1:0]                       read_data
);

  localparam P       = PIXELS_PER_CROSSING;
  localparam ENTRIES = 33;

  // =============================================================================
  // SC: scatter
  // =============================================================================

  // Entry e takes position e - column of the segment, so every entry selects
  // among at most P + 1 values. The result is registered because the
  // shifter's delay is mostly wire.
  wire [31:0] column_select;

  genvar e;
  genvar t;
  generate
    for (e = 0; e < 32; e = e + 1) begin : g_select
      assign column_select[e] = add_valid && add_column == e;
    end
  endgenerate

  reg [ENTRIES*18-1:0] scatter_values;
  reg [ENTRIES-1:0]    scatter_target_0;
  reg [ENTRIES-1:0]    scatter_target_1;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_scatter
      wire [P:0]          hit;
      wire [(P+2)*18-1:0] merged;

      assign merged[17:0] = 18'd0;

      for (t = 0; t <= P; t = t + 1) begin : g_source
        if (e - t >= 0 && e - t < 32) begin : g_reach
          assign hit[t] = column_select[e-t];
        end else begin : g_out_of_reach
          assign hit[t] = 1'b0;
        end
        assign merged[(t+1)*18 +: 18] = merged[t*18 +: 18] | (hit[t] ? add_values[t*18 +: 18] : 18'd0);
      end

      // Targets are kept per entry so the bank select of the add has a
      // small fanout
      always @(posedge clk) begin
        if (reset) begin
          scatter_target_0[e] <= 1'b0;
          scatter_target_1[e] <= 1'b0;
        end else begin
          scatter_target_0[e] <= (hit != 0) && !add_bank;
          scatter_target_1[e] <= (hit != 0) && add_bank;
        end
      end

      always @(posedge clk) begin
        scatter_values[e*18 +: 18] <= merged[(P+1)*18 +: 18];
      end
    end
  endgenerate

  // =============================================================================
  // Banks
  // =============================================================================

  // One adder per entry reads the bank that the entry's target names. Resolve
  // owns the other bank and only clears it, a group at a time.
  wire [2*ENTRIES*22-1:0] bank_entries;
  wire [ENTRIES*22-1:0]   sums;

  generate
    for (e = 0; e < ENTRIES; e = e + 1) begin : g_sum
      wire [17:0] value = scatter_values[e*18 +: 18];
      wire [21:0] front = scatter_target_1[e] ? bank_entries[(ENTRIES+e)*22 +: 22] : bank_entries[e*22 +: 22];

      assign sums[e*22 +: 22] = front + {{4{value[17]}}, value};
    end
  endgenerate

  genvar b;
  genvar g;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      wire [ENTRIES-1:0] target = (b == 0) ? scatter_target_0 : scatter_target_1;

      for (g = 0; g < 4; g = g + 1) begin : g_group
        localparam FIRST = 8 * g;
        localparam COUNT = (g == 3) ? 9 : 8;

        wire               clear = read_select[4*b+g] || reset;
        wire [COUNT-1:0]   adding = target[FIRST +: COUNT];
        wire               gated_clk;
        reg [COUNT*22-1:0] data;

        vr_clock_gate u_gate (
          .clk       (clk),
          .enable    ((adding != 0) || clear),
          .scan_en   (scan_en),
          .gated_clk (gated_clk)
        );

        for (e = 0; e < COUNT; e = e + 1) begin : g_entry
          always @(posedge gated_clk) begin
            if (adding[e]) begin
              data[e*22 +: 22] <= sums[(FIRST+e)*22 +: 22];
            end else if (clear) begin
              data[e*22 +: 22] <= 22'd0;
            end
          end
        end

        assign bank_entries[(b*ENTRIES+FIRST)*22 +: COUNT*22] = data;
      end
    end
  endgenerate

  // =============================================================================
  // Resolve read
  // =============================================================================

  // One-hot select over the eight groups of both banks
  wire [9*176-1:0] read_merged;

  assign read_merged[175:0] = 176'd0;

  generate
    for (g = 0; g < 8; g = g + 1) begin : g_read
      localparam BASE = ((g / 4) * ENTRIES + (g % 4) * 8) * 22;

      assign read_merged[(g+1)*176 +: 176] = read_merged[g*176 +: 176] |
                                             (read_select[g] ? bank_entries[BASE +: 176] : 176'd0);
    end
  endgenerate

  assign read_data = read_merged[8*176 +: 176];

endmodule
