// -----------------------------------------------------------------------------
// vr_loader.v
// Tile loader, status flags and path valid bits
// -----------------------------------------------------------------------------

module vr_loader (
  input  wire         clk,
  input  wire         reset,

  input  wire         beat_valid,
  input  wire [127:0] beat_data,
  input  wire [1:0]   beat_kind,
  input  wire         beat_last,
  output wire         beat_taken,
  output wire         load_blocked_next,

  input  wire         swap,
  output wire         load_done,

  input  wire         valid_clear,
  input  wire [7:0]   valid_clear_order,
  output wire [255:0] resolve_valid,

  output wire         even_write,
  output wire [7:0]   even_address,
  output wire [63:0]  even_data,
  output wire         odd_write,
  output wire [7:0]   odd_address,
  output wire [63:0]  odd_data,
  output wire         path_write,
  output wire [7:0]   path_address,
  output wire [31:0]  path_data,

  output reg  [31:0]  tile_tag,
  output wire [6:0]   tile_flags
);

  localparam KIND_CONFIG   = 2'd0;
  localparam KIND_PATH     = 2'd1;
  localparam KIND_EDGES    = 2'd2;
  localparam KIND_RESERVED = 2'd3;

  localparam FLAG_RESERVED_KIND = 0;
  localparam FLAG_DUPLICATE     = 1;
  localparam FLAG_EDGE_STORE    = 3;
  localparam FLAG_COUNT         = 4;
  localparam FLAG_NO_CONFIG     = 6;

  reg         load_complete;
  reg         tile_open;
  reg  [6:0]  flags;
  reg  [9:0]  edge_count;
  reg  [8:0]  path_count;
  reg  [7:0]  highest_order;

  reg         path_open;
  reg         path_drop;
  reg  [7:0]  path_order;
  reg         path_fill;
  reg         path_opaque;
  reg  [9:0]  path_first;
  reg  [9:0]  path_stored;
  reg  [9:0]  path_remaining;

  reg  [255:0] valid_load;
  reg  [255:0] valid_resolve;
  reg          resolve_clear;
  reg  [7:0]   resolve_clear_order;

  // ===========================================================================
  // Beat decode
  // ===========================================================================

  assign beat_taken = beat_valid & ~load_complete;

  wire tile_end    = beat_taken & beat_last;
  wire first_beat  = ~tile_open;
  wire is_config   = beat_taken & (beat_kind == KIND_CONFIG);
  wire is_path     = beat_taken & (beat_kind == KIND_PATH);
  wire is_edges    = beat_taken & (beat_kind == KIND_EDGES);
  wire is_reserved = beat_taken & (beat_kind == KIND_RESERVED);

  // The last path of a tile is closed in the cycle after tlast, while no
  // beat is taken, so that one path table write per cycle is enough.
  wire final_close = load_complete & path_open;

  assign load_blocked_next = (load_complete & ~swap) | tile_end;
  assign load_done         = load_complete & ~path_open;

  // Path record
  wire [7:0]   record_order = beat_data[7:0];
  wire         duplicate    = valid_load[record_order];
  wire         new_path     = is_path & ~duplicate;

  // Edge pair, the pad half of an odd count still counts
  wire       edges_open    = path_open & (path_remaining != 10'd0);
  wire       edges_counted = is_edges & edges_open;
  wire       pair          = (path_remaining != 10'd1);
  wire [1:0] edges_taken   = pair ? 2'd2 : 2'd1;
  wire       store_first   = edges_counted & ~path_drop & (edge_count < 10'd512);
  wire       store_second  = edges_counted & ~path_drop & pair & (edge_count < 10'd511);
  wire [1:0] edges_stored  = {1'b0, store_first} + {1'b0, store_second};

  // ===========================================================================
  // Tile store writes
  // ===========================================================================

  // Edge k lives in the even or odd macro by its low bit, at address k / 2
  wire odd_start = edge_count[0];

  assign even_write   = odd_start ? store_second : store_first;
  assign odd_write    = odd_start ? store_first : store_second;
  assign even_address = odd_start ? edge_count[8:1] + 8'd1 : edge_count[8:1];
  assign odd_address  = edge_count[8:1];
  assign even_data    = odd_start ? beat_data[127:64] : beat_data[63:0];
  assign odd_data     = odd_start ? beat_data[63:0] : beat_data[127:64];

  assign path_write   = (is_path | final_close) & path_open & ~path_drop;
  assign path_address = path_order;
  assign path_data    = {10'd0, path_opaque, path_fill, path_stored, path_first};

  // ===========================================================================
  // Status flags
  // ===========================================================================

  wire count_short = (is_path | final_close) & path_open & (path_remaining != 10'd0);

  wire [6:0] flag_set;

  assign flag_set[FLAG_RESERVED_KIND] = is_reserved;
  assign flag_set[FLAG_DUPLICATE]     = is_path & duplicate;
  assign flag_set[2]                  = 1'b0;
  assign flag_set[FLAG_EDGE_STORE]    = edges_counted & ~path_drop & (edges_stored != edges_taken);
  assign flag_set[FLAG_COUNT]         = (is_config & ~first_beat) | (is_edges & ~edges_open) | count_short;
  assign flag_set[5]                  = 1'b0;
  assign flag_set[FLAG_NO_CONFIG]     = beat_taken & first_beat & (beat_kind != KIND_CONFIG);

  // Missing order, known once the tile is complete
  wire missing_order = (path_count != 9'd0) & (path_count != {1'b0, highest_order} + 9'd1);

  assign tile_flags = {flags[6:3], missing_order, flags[1:0]};

  // ===========================================================================
  // Tile state
  // ===========================================================================

  always @(posedge clk) begin
    if (reset | swap) begin
      load_complete <= 1'b0;
      tile_open     <= 1'b0;
      tile_tag      <= 32'd0;
      flags         <= 7'd0;
      edge_count    <= 10'd0;
      path_count    <= 9'd0;
      highest_order <= 8'd0;
      path_open     <= 1'b0;
    end else begin
      if (tile_end) begin
        load_complete <= 1'b1;
      end
      if (beat_taken) begin
        tile_open <= 1'b1;
      end
      if (is_config & first_beat) begin
        tile_tag <= beat_data[31:0];
      end
      flags      <= flags | flag_set;
      edge_count <= edge_count + {8'd0, edges_stored};
      if (new_path) begin
        path_count <= path_count + 9'd1;
      end
      if (new_path & (record_order > highest_order)) begin
        highest_order <= record_order;
      end
      if (is_path) begin
        path_open <= 1'b1;
      end else if (final_close) begin
        path_open <= 1'b0;
      end
    end
  end

  // Open path
  always @(posedge clk) begin
    if (is_path) begin
      path_drop      <= duplicate;
      path_order     <= record_order;
      path_fill      <= beat_data[8];
      path_opaque    <= beat_data[9];
      path_first     <= edge_count;
      path_stored    <= 10'd0;
      path_remaining <= beat_data[19:10];
    end else if (edges_counted) begin
      path_remaining <= path_remaining - {8'd0, edges_taken};
      path_stored    <= path_stored + {8'd0, edges_stored};
    end
  end

  // ===========================================================================
  // Path valid bits
  // ===========================================================================

  // The bits follow the tile rather than the bank. At the swap the loaded
  // bits move to the resolve side, so neither side needs a bank select.
  // A duplicate record sets a bit that is already set.
  wire [255:0] set_mask   = is_path ? (256'd1 << record_order) : 256'd0;
  wire [255:0] clear_mask = resolve_clear ? (256'd1 << resolve_clear_order) : 256'd0;

  // The fetch clear lands one cycle late. The fetch does not issue again
  // while that record read is in flight, and it is idle at every swap.
  always @(posedge clk) begin
    if (reset) begin
      resolve_clear <= 1'b0;
    end else begin
      resolve_clear <= valid_clear;
    end
    resolve_clear_order <= valid_clear_order;
  end

  always @(posedge clk) begin
    if (reset) begin
      valid_load    <= 256'd0;
      valid_resolve <= 256'd0;
    end else if (swap) begin
      valid_load    <= 256'd0;
      valid_resolve <= valid_load;
    end else begin
      valid_load    <= valid_load | set_mask;
      valid_resolve <= valid_resolve & ~clear_mask;
    end
  end

  assign resolve_valid = valid_resolve;

endmodule
