// -----------------------------------------------------------------------------
// vr_collector.v
// Lane output collection and status beat
// -----------------------------------------------------------------------------

module vr_collector (
  input  wire          clk,
  input  wire          reset,
  input  wire          scan_en,

  input  wire [7:0]    lane_out_valid,
  input  wire [1023:0] lane_out_data,
  input  wire [111:0]  lane_out_tag,
  input  wire [7:0]    lane_out_end,
  output reg  [7:0]    lane_out_credit,

  input  wire          room_row,
  input  wire          room_status,
  output wire          write_valid,
  output wire [127:0]  write_data,
  output wire          tag_push,
  output wire [13:0]   tag_value,

  input  wire [7:0]    status_flags,
  input  wire [31:0]   status_tag,
  input  wire [15:0]   status_edges,
  input  wire [15:0]   status_broadcast_cycles,
  input  wire [15:0]   status_tile_cycles,
  output wire          status_written,
  output reg  [1:0]    status_entry
);

  // A slot holds {end, tag[13:0], data[127:0]}
  localparam SLOT_BITS = 143;
  localparam TAG_HALF  = 141;
  localparam SLOT_END  = 142;

  wire [7:0]              head_valid;
  wire [7:0]              head_end;
  wire [7:0]              head_half;
  wire [7:0]              head_full;
  wire [7:0]              head_pointer;
  wire [16*SLOT_BITS-1:0] slots;
  wire [7:0]              grant;

  // ===========================================================================
  // Beat slots, two per lane
  // ===========================================================================

  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_lane
      reg  [SLOT_BITS-1:0] slot0;
      reg  [SLOT_BITS-1:0] slot1;
      reg  [1:0]           slot_valid;
      reg                  write_pointer;
      reg                  read_pointer;
      wire                 slot_clk;

      wire [SLOT_BITS-1:0] arriving = {lane_out_end[index], lane_out_tag[14*index +: 14], lane_out_data[128*index +: 128]};
      wire [1:0]           fill     = lane_out_valid[index] ? (write_pointer ? 2'b10 : 2'b01) : 2'b00;
      wire [1:0]           drain    = grant[index] ? (read_pointer ? 2'b10 : 2'b01) : 2'b00;

      vr_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (lane_out_valid[index] | reset),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      // Lane outputs land here directly, which registers them on the top side
      always @(posedge slot_clk) begin
        if (lane_out_valid[index] & ~write_pointer) begin
          slot0 <= arriving;
        end
        if (lane_out_valid[index] & write_pointer) begin
          slot1 <= arriving;
        end
      end

      always @(posedge clk) begin
        if (reset) begin
          slot_valid    <= 2'b00;
          write_pointer <= 1'b0;
          read_pointer  <= 1'b0;
        end else begin
          slot_valid <= (slot_valid | fill) & ~drain;
          if (lane_out_valid[index]) begin
            write_pointer <= ~write_pointer;
          end
          if (grant[index]) begin
            read_pointer <= ~read_pointer;
          end
        end
      end

      assign head_valid[index]   = read_pointer ? slot_valid[1] : slot_valid[0];
      assign head_end[index]     = read_pointer ? slot1[SLOT_END] : slot0[SLOT_END];
      assign head_half[index]    = read_pointer ? slot1[TAG_HALF] : slot0[TAG_HALF];
      assign head_full[index]    = read_pointer ? slot1[0] : slot0[0];
      assign head_pointer[index] = read_pointer;

      assign slots[SLOT_BITS*(2*index)     +: SLOT_BITS] = slot0;
      assign slots[SLOT_BITS*(2*index + 1) +: SLOT_BITS] = slot1;
    end
  endgenerate

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  reg [7:0] lane_done;
  reg [7:0] token_full;
  reg       row_locked;
  reg [7:0] lock_lane;
  reg [7:0] after_last;

  // A row is started only with room for both halves, and its second half
  // is taken in the next cycle
  wire [7:0] ready   = head_valid & ~lane_done & (head_end | {8{room_row}});
  wire [7:0] request = row_locked ? 8'd0 : ready;

  // Round robin, starting after the last lane granted
  wire [7:0] request_high = request & after_last;
  wire [7:0] candidates   = (request_high != 8'd0) ? request_high : request;
  wire [7:0] pick         = candidates & (~candidates + 8'd1);

  assign grant = row_locked ? (lock_lane & head_valid) : pick;

  wire granted     = |grant;
  wire grant_token = |(grant & head_end);
  wire grant_row   = granted & ~grant_token;
  wire grant_half  = |(grant & head_half);

  reg [7:0] grant_above;

  always @(*) begin : above_mask
    integer lane;
    grant_above[0] = 1'b0;
    for (lane = 1; lane < 8; lane = lane + 1) begin
      grant_above[lane] = grant_above[lane-1] | grant[lane-1];
    end
  end

  // Status beat once every lane has sent its end token
  wire status_go = (&lane_done) & ~row_locked & room_status;

  // ===========================================================================
  // Collector state
  // ===========================================================================

  always @(posedge clk) begin
    if (reset) begin
      lane_out_credit <= 8'd0;
      lane_done       <= 8'd0;
      row_locked      <= 1'b0;
      lock_lane       <= 8'd0;
      after_last      <= 8'd0;
    end else begin
      lane_out_credit <= grant;
      if (status_go) begin
        lane_done <= 8'd0;
      end else if (grant_token) begin
        lane_done <= lane_done | grant;
      end
      if (grant_row & ~grant_half) begin
        row_locked <= 1'b1;
        lock_lane  <= grant;
      end else if (grant_row) begin
        row_locked <= 1'b0;
      end
      if (granted & ~row_locked) begin
        after_last <= grant_above;
      end
    end
  end

  always @(posedge clk) begin : token_record
    integer lane;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (grant[lane] & head_end[lane]) begin
        token_full[lane] <= head_full[lane];
      end
    end
  end

  // ===========================================================================
  // Beat select registers
  // ===========================================================================

  // The granted slot is read from its register in the next cycle, so the
  // wide beat mux is driven by a registered one-hot select. The slot cannot
  // be refilled before then because its credit returns one cycle after the
  // grant.
  reg        row_write;
  reg        row_first;
  reg        status_write;

  wire [15:0] select_next;

  generate
    for (index = 0; index < 8; index = index + 1) begin : g_select
      assign select_next[2*index]     = grant_row & grant[index] & ~head_pointer[index];
      assign select_next[2*index + 1] = grant_row & grant[index] & head_pointer[index];
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      row_write    <= 1'b0;
      row_first    <= 1'b0;
      status_write <= 1'b0;
      status_entry <= 2'd0;
    end else begin
      row_write    <= grant_row;
      row_first    <= grant_row & ~grant_half;
      status_write <= status_go;
      if (status_write) begin
        status_entry <= status_entry + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Beat mux
  // ===========================================================================

  // The select is held in one copy per 32-bit data slice and one for the
  // tag bits that are written, each next to the logic it drives. The copies are kept apart in
  // synthesis because one register cannot reach all 143 bits of every slot
  // along the spine in time.
  localparam integer SLICES    = 5;
  localparam integer BEAT_BITS = 141;

  wire [BEAT_BITS-1:0] beat;

  genvar slice;
  generate
    for (slice = 0; slice < SLICES; slice = slice + 1) begin : g_slice
      localparam integer LOW   = 32 * slice;
      localparam integer WIDTH = (slice == SLICES - 1) ? BEAT_BITS - LOW : 32;

      reg [15:0] slice_select;

      (* keep *)
      always @(posedge clk) begin
        if (reset) begin
          slice_select <= 16'd0;
        end else begin
          slice_select <= select_next;
        end
      end

      reg [WIDTH-1:0] slice_beat;

      always @(*) begin : slice_mux
        integer slot;
        slice_beat = {WIDTH{1'b0}};
        for (slot = 0; slot < 16; slot = slot + 1) begin
          slice_beat = slice_beat | ({WIDTH{slice_select[slot]}} & slots[SLOT_BITS*slot + LOW +: WIDTH]);
        end
      end

      assign beat[LOW +: WIDTH] = slice_beat;
    end
  endgenerate

  wire [127:0] status_data = {16'd0,
                              status_tile_cycles,
                              status_broadcast_cycles,
                              status_edges,
                              status_tag,
                              23'd0,
                              &token_full,
                              status_flags};

  assign status_written = status_write;
  assign write_valid    = row_write | status_write;
  assign write_data     = beat[127:0] | ({128{status_write}} & status_data);
  assign tag_push       = row_first | status_write;
  assign tag_value      = {status_write, beat[140:128]};

  // ===========================================================================
  // Row pairing check
  // ===========================================================================

  always @(posedge clk) begin
    if (~reset & row_locked) begin
      assert (granted && grant_half && !grant_token)
        else $error("lane select %b did not follow half 0 of a row with half 1", lock_lane);
    end
  end

endmodule
