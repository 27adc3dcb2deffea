// -----------------------------------------------------------------------------
// vr_full_stop.v
// Full-coverage capture and fetch stop
// -----------------------------------------------------------------------------

module vr_full_stop (
  input  wire        clk,
  input  wire        reset,
  input  wire        swap,
  input  wire [2:0]  running_tile,
  input  wire [7:0]  lane_full,
  input  wire [23:0] lane_full_tile,
  input  wire        edge_read_active,
  output reg         stop
);

  // Cycles counted from the lane visibility write
  localparam STOP_BOUND    = 8;
  localparam CAPTURE_CYCLE = 2;

  // Capture registers at the lane boundary
  reg [7:0]  full_capture;
  reg [23:0] tile_capture;

  always @(posedge clk) begin
    if (reset) begin
      full_capture <= 8'd0;
    end else begin
      full_capture <= lane_full;
    end
    tile_capture <= lane_full_tile;
  end

  // Eight-way AND of flags that describe the running tile
  reg all_full;

  always @(*) begin : full_and
    integer lane;
    all_full = 1'b1;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      all_full = all_full & full_capture[lane] & (tile_capture[3*lane +: 3] == running_tile);
    end
  end

  // The AND register is cleared at the swap because it was formed with the
  // previous tile number
  always @(posedge clk) begin
    if (reset | swap) begin
      stop <= 1'b0;
    end else begin
      stop <= all_full;
    end
  end

  // ===========================================================================
  // Stop bound check
  // ===========================================================================

  reg [3:0] full_age;

  always @(posedge clk) begin
    if (reset | swap | ~all_full) begin
      full_age <= 4'd0;
    end else if (full_age != 4'd15) begin
      full_age <= full_age + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (~reset) begin
      assert (!(edge_read_active && (full_age >= STOP_BOUND - CAPTURE_CYCLE)))
        else $error("edge read issued %0d cycles after the visibility write that covered the tile", full_age + CAPTURE_CYCLE);
    end
  end

endmodule
