// -----------------------------------------------------------------------------
// vr_bank_control.v
// Tile store bank swap and tile numbering
// -----------------------------------------------------------------------------

module vr_bank_control (
  input  wire       clk,
  input  wire       reset,
  input  wire       load_done,
  input  wire       fetch_idle,
  input  wire       status_written,
  output wire       swap,
  output reg        load_bank,
  output reg  [2:0] start_tile
);

  // Tiles between their swap and their status beat
  reg [2:0] tiles_open;

  assign swap = load_done & fetch_idle & (tiles_open != 3'd4);

  always @(posedge clk) begin
    if (reset) begin
      load_bank  <= 1'b0;
      start_tile <= 3'd0;
      tiles_open <= 3'd0;
    end else begin
      if (swap) begin
        load_bank  <= ~load_bank;
        start_tile <= start_tile + 3'd1;
      end
      tiles_open <= tiles_open + {2'd0, swap} - {2'd0, status_written};
    end
  end

endmodule
