// -----------------------------------------------------------------------------
// vr_tile_status.v
// Status of the tiles between start and status beat
// -----------------------------------------------------------------------------

module vr_tile_status (
  input  wire        clk,
  input  wire        reset,

  input  wire        swap,
  input  wire [1:0]  start_entry,
  input  wire [31:0] load_tag,
  input  wire [6:0]  load_flags,

  input  wire        overflow,
  input  wire [1:0]  overflow_entry,

  input  wire        tile_start_sent,
  input  wire        tile_end_sent,
  input  wire [1:0]  sent_entry,
  input  wire [15:0] edge_broadcasts,
  input  wire [15:0] broadcast_cycles,

  input  wire [1:0]  status_entry,
  input  wire        status_written,
  output wire [7:0]  status_flags,
  output wire [31:0] status_tag,
  output wire [15:0] status_edges,
  output wire [15:0] status_broadcast_cycles,
  output wire [15:0] status_tile_cycles
);

  localparam FLAG_ACTIVE_OVERFLOW = 5;

  // At most four tiles are open, so the low two bits of the tile number
  // select an entry
  reg [31:0] entry_tag         [0:3];
  reg [6:0]  entry_flags       [0:3];
  reg [15:0] entry_edges       [0:3];
  reg [15:0] entry_cycles      [0:3];
  reg [15:0] entry_tile_cycles [0:3];
  reg [3:0]  entry_counting;

  always @(posedge clk) begin : entry_write
    integer entry;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (swap & (start_entry == entry[1:0])) begin
        entry_tag[entry]   <= load_tag;
        entry_flags[entry] <= load_flags;
      end else if (overflow & (overflow_entry == entry[1:0])) begin
        entry_flags[entry][FLAG_ACTIVE_OVERFLOW] <= 1'b1;
      end
      if (tile_end_sent & (sent_entry == entry[1:0])) begin
        entry_edges[entry]  <= edge_broadcasts;
        entry_cycles[entry] <= broadcast_cycles;
      end
    end
  end

  // Tile cycles, from the start broadcast to the status beat
  always @(posedge clk) begin : tile_count
    integer entry;
    for (entry = 0; entry < 4; entry = entry + 1) begin
      if (reset) begin
        entry_counting[entry] <= 1'b0;
      end else if (tile_start_sent & (sent_entry == entry[1:0])) begin
        entry_counting[entry] <= 1'b1;
      end else if (status_written & (status_entry == entry[1:0])) begin
        entry_counting[entry] <= 1'b0;
      end
      if (tile_start_sent & (sent_entry == entry[1:0])) begin
        entry_tile_cycles[entry] <= 16'd0;
      end else if (entry_counting[entry] & (entry_tile_cycles[entry] != 16'hffff)) begin
        entry_tile_cycles[entry] <= entry_tile_cycles[entry] + 16'd1;
      end
    end
  end

  assign status_flags            = {1'b0, entry_flags[status_entry]};
  assign status_tag              = entry_tag[status_entry];
  assign status_edges            = entry_edges[status_entry];
  assign status_broadcast_cycles = entry_cycles[status_entry];
  assign status_tile_cycles      = entry_tile_cycles[status_entry];

endmodule
