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

  wire [7:0]             head_valid;
  wire [8*SLOT_BITS-1:0] head_slot;
  wire [7:0]             pop;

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
      wire [1:0]           drain    = pop[index] ? (read_pointer ? 2'b10 : 2'b01) : 2'b00;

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
          if (pop[index]) begin
            read_pointer <= ~read_pointer;
          end
        end
      end

      assign head_valid[index]                        = read_pointer ? slot_valid[1] : slot_valid[0];
      assign head_slot[SLOT_BITS*index +: SLOT_BITS]  = read_pointer ? slot1 : slot0;
    end
  endgenerate

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  reg [7:0] lane_done;
  reg [7:0] token_full;
  reg       row_locked;
  reg [2:0] lock_lane;
  reg [2:0] last_grant;

  reg [7:0] head_end;

  always @(*) begin : head_decode
    integer lane;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      head_end[lane] = head_slot[SLOT_BITS*lane + SLOT_END];
    end
  end

  // A row is started only with room for both halves, and its second half
  // is taken in the next cycle
  wire [7:0] ready   = head_valid & ~lane_done & (head_end | {8{room_row}});
  wire [7:0] request = row_locked ? 8'd0 : ready;

  // Round robin, starting after the last lane granted
  wire [7:0] request_high = request & (8'hfe << last_grant);
  wire [7:0] candidates   = (request_high != 8'd0) ? request_high : request;
  wire [7:0] pick         = candidates & (~candidates + 8'd1);
  wire [7:0] lock_select  = row_locked ? ((8'd1 << lock_lane) & head_valid) : 8'd0;
  wire [7:0] grant        = row_locked ? lock_select : pick;
  wire       granted      = |grant;

  assign pop = grant;

  reg [2:0]           grant_index;
  reg [SLOT_BITS-1:0] grant_slot;

  always @(*) begin : grant_mux
    integer lane;
    grant_index = 3'd0;
    grant_slot  = {SLOT_BITS{1'b0}};
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (grant[lane]) begin
        grant_index = lane[2:0];
      end
      grant_slot = grant_slot | ({SLOT_BITS{grant[lane]}} & head_slot[SLOT_BITS*lane +: SLOT_BITS]);
    end
  end

  wire grant_token = granted & grant_slot[SLOT_END];
  wire grant_row   = granted & ~grant_slot[SLOT_END];
  wire grant_half  = grant_slot[TAG_HALF];

  // Status beat once every lane has sent its end token
  wire status_go = (&lane_done) & ~row_locked & room_status;

  assign status_written = status_go;

  wire [127:0] status_data = {16'd0,
                              status_tile_cycles,
                              status_broadcast_cycles,
                              status_edges,
                              status_tag,
                              23'd0,
                              &token_full,
                              status_flags};

  assign write_valid = grant_row | status_go;
  assign write_data  = status_go ? status_data : grant_slot[127:0];
  assign tag_push    = (grant_row & ~grant_half) | status_go;
  assign tag_value   = status_go ? {1'b1, 13'd0} : {1'b0, grant_slot[140:128]};

  // ===========================================================================
  // Collector state
  // ===========================================================================

  always @(posedge clk) begin
    if (reset) begin
      lane_out_credit <= 8'd0;
      lane_done       <= 8'd0;
      row_locked      <= 1'b0;
      lock_lane       <= 3'd0;
      last_grant      <= 3'd7;
      status_entry    <= 2'd0;
    end else begin
      lane_out_credit <= grant;
      if (status_go) begin
        lane_done   <= 8'd0;
        status_entry <= status_entry + 2'd1;
      end else if (grant_token) begin
        lane_done <= lane_done | grant;
      end
      if (grant_row & ~grant_half) begin
        row_locked <= 1'b1;
        lock_lane  <= grant_index;
      end else if (grant_row) begin
        row_locked <= 1'b0;
      end
      if (granted & ~row_locked) begin
        last_grant <= grant_index;
      end
    end
  end

  always @(posedge clk) begin : token_record
    integer lane;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      if (grant_token & grant[lane]) begin
        token_full[lane] <= grant_slot[0];
      end
    end
  end

  // ===========================================================================
  // Row pairing check
  // ===========================================================================

  always @(posedge clk) begin
    if (~reset & row_locked) begin
      assert (granted && grant_half && !grant_slot[SLOT_END])
        else $error("lane %0d did not follow half 0 of a row with half 1", lock_lane);
    end
  end

endmodule
