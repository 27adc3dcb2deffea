// -----------------------------------------------------------------------------
// vr_active_edges.v
// Active-edge list of 24 slots
// -----------------------------------------------------------------------------

module vr_active_edges (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        clear,
  input  wire [1:0]  band,
  input  wire        band_advance,

  input  wire        add_valid,
  input  wire [63:0] add_edge,
  input  wire [1:0]  add_last_band,
  output wire        add_dropped,

  input  wire        select_enable,
  output wire        select_valid,
  output reg  [63:0] select_edge,
  output wire        pending_any
);

  localparam SLOTS = 24;

  reg  [SLOTS-1:0]   valid;
  reg  [SLOTS-1:0]   pending;
  reg  [2*SLOTS-1:0] last_band;
  reg  [4:0]         band_count;
  reg  [4:0]         active_count;
  reg  [63:0]        slot_edge [0:SLOTS-1];
  wire               slot_clk;

  // ===========================================================================
  // One-cycle loop
  // ===========================================================================

  // The band count keeps edges retired earlier in the band, so the limit of
  // 24 applies to every edge active in the band
  wire band_full = (band_count == 5'd24);
  wire add       = add_valid & ~band_full;

  assign add_dropped = add_valid & band_full;

  wire [SLOTS-1:0] free_slot     = ~valid & (valid + 24'd1);
  wire [SLOTS-1:0] add_slot      = add ? free_slot : {SLOTS{1'b0}};
  wire [SLOTS-1:0] first_pending = pending & (~pending + 24'd1);

  assign pending_any  = |pending;
  assign select_valid = select_enable & pending_any;

  wire [SLOTS-1:0] select_slot = select_valid ? first_pending : {SLOTS{1'b0}};

  reg [SLOTS-1:0] retire_mask;

  always @(*) begin : retire_decode
    integer slot;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      retire_mask[slot] = (last_band[2*slot +: 2] == band);
    end
  end

  wire [SLOTS-1:0] retire_slot = select_slot & retire_mask;
  wire             retire      = |retire_slot;

  always @(posedge clk) begin
    if (reset | clear) begin
      valid        <= {SLOTS{1'b0}};
      pending      <= {SLOTS{1'b0}};
      band_count   <= 5'd0;
      active_count <= 5'd0;
    end else begin
      valid        <= (valid & ~retire_slot) | add_slot;
      pending      <= band_advance ? valid : ((pending & ~select_slot) | add_slot);
      active_count <= active_count + {4'd0, add} - {4'd0, retire};
      band_count   <= band_advance ? active_count : band_count + {4'd0, add};
    end
  end

  // ===========================================================================
  // Slot contents
  // ===========================================================================

  always @(posedge clk) begin : band_record
    integer slot;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (add_slot[slot]) begin
        last_band[2*slot +: 2] <= add_last_band;
      end
    end
  end

  vr_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (add | reset),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always @(posedge slot_clk) begin : slot_write
    integer slot;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      if (add_slot[slot]) begin
        slot_edge[slot] <= add_edge;
      end
    end
  end

  // Selected edge
  always @(*) begin : select_mux
    integer slot;
    select_edge = 64'd0;
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin
      select_edge = select_edge | ({64{select_slot[slot]}} & slot_edge[slot]);
    end
  end

endmodule
