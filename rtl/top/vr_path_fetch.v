// -----------------------------------------------------------------------------
// vr_path_fetch.v
// Path fetch, band walk and command sequencing
// -----------------------------------------------------------------------------

module vr_path_fetch (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         swap,
  input  wire [2:0]   start_tile,
  output wire         fetch_idle,
  output reg  [2:0]   running_tile,

  input  wire [255:0] path_valid,
  output wire         valid_clear,
  output wire [7:0]   valid_clear_order,

  output wire         path_read,
  output wire [7:0]   path_read_order,
  input  wire         path_reads_pending,
  input  wire         path_return_valid,
  input  wire [21:0]  path_return_data,

  output wire         edge_read,
  output wire [8:0]   edge_index,
  output wire         edge_read_tag,
  input  wire [1:0]   edge_reads_pending,
  input  wire         edge_return_valid,
  input  wire         edge_return_tag,
  input  wire [63:0]  edge_return_data,

  input  wire         stop,
  input  wire         stall,

  output reg  [1:0]   band,
  output wire         list_clear,
  output wire         band_advance,
  output reg          add_valid,
  output reg  [63:0]  add_edge,
  output reg  [1:0]   add_last_band,
  output wire         select_enable,
  input  wire         select_valid,
  input  wire         pending_any,

  output wire         command_valid,
  output wire [1:0]   command_kind,
  output reg  [7:0]   path_order,
  output reg          path_fill,
  output reg          path_opaque
);

  localparam KIND_BAND_END   = 2'd1;
  localparam KIND_TILE_START = 2'd2;
  localparam KIND_TILE_END   = 2'd3;

  localparam STATE_IDLE   = 3'd0;
  localparam STATE_START  = 3'd1;
  localparam STATE_WALK   = 3'd2;
  localparam STATE_STOP   = 3'd3;
  localparam STATE_FINISH = 3'd4;
  localparam STATE_DRAIN  = 3'd5;

  reg [2:0] state;

  wire in_walk  = (state == STATE_WALK) & ~stop;
  wire stop_now = (state == STATE_WALK) & stop;

  assign fetch_idle = (state == STATE_IDLE);

  // ===========================================================================
  // Path record prefetch
  // ===========================================================================

  reg       next_valid;
  reg [7:0] next_order;
  reg       next_fill;
  reg       next_opaque;
  reg [9:0] next_first;
  reg [9:0] next_end;
  reg [7:0] record_order;

  // Lowest valid order, from the lowest order of each group of 16 and the
  // lowest group that has one
  function [3:0] lowest_index;
    input [15:0] bits;
    integer position;
    begin
      lowest_index = 4'd0;
      for (position = 15; position >= 0; position = position - 1) begin
        if (bits[position]) begin
          lowest_index = position[3:0];
        end
      end
    end
  endfunction

  wire [15:0] group_any;
  wire [63:0] group_lowest;

  genvar group;
  generate
    for (group = 0; group < 16; group = group + 1) begin : g_group
      assign group_any[group]           = |path_valid[group*16 +: 16];
      assign group_lowest[group*4 +: 4] = lowest_index(path_valid[group*16 +: 16]);
    end
  endgenerate

  wire [3:0] first_group = lowest_index(group_any);
  wire [7:0] first_order = {first_group, group_lowest[first_group*4 +: 4]};
  wire       any_path    = |group_any;

  wire record_issue = ((state == STATE_START) | in_walk) & ~next_valid & ~path_reads_pending & any_path;

  assign path_read         = record_issue;
  assign path_read_order   = first_order;
  assign valid_clear       = record_issue;
  assign valid_clear_order = first_order;

  wire [9:0] record_first = path_return_data[9:0];
  wire [9:0] record_count = path_return_data[19:10];

  // ===========================================================================
  // Walk state
  // ===========================================================================

  reg       path_active;
  reg [9:0] cursor;
  reg [9:0] path_end;
  reg       band_broadcast;
  reg       epoch;

  wire path_start = in_walk & ~path_active & next_valid;
  wire walk_done  = in_walk & ~path_active & ~next_valid & ~any_path & ~path_reads_pending;

  // ===========================================================================
  // Edge prefetch queue
  // ===========================================================================

  // The head entry is a register of its own so that the band compare, the
  // take and the read request start from flops. At most three entries wait
  // behind it, and an entry waits only while the head is valid.
  reg  [63:0] queue_edge [0:2];
  reg  [1:0]  queue_write_pointer;
  reg  [1:0]  queue_read_pointer;
  reg  [1:0]  queue_waiting;
  reg  [2:0]  queue_count;
  wire        queue_clk;

  reg  [63:0] head;
  reg         head_valid;
  reg  [2:0]  head_start_band;
  reg  [2:0]  head_end_band;
  reg         head_end_aligned;
  reg         head_no_extent;

  // Reads still in flight at a flush carry the previous epoch and are dropped
  wire queue_push = edge_return_valid & (edge_return_tag == epoch) & path_active;

  // Head decode
  wire head_in_band = (head_start_band <= {1'b0, band});
  wire head_empty   = head_no_extent | (head_end_band < {1'b0, band}) | ((head_end_band == {1'b0, band}) & head_end_aligned);
  wire head_take    = in_walk & path_active & head_valid & head_in_band;

  // Last band the edge covers, clamped so that band 3 retires every edge
  wire [2:0] head_final_band = head_end_band - {2'd0, head_end_aligned};
  wire [1:0] head_last       = (head_final_band > 3'd3) ? 2'd3 : head_final_band[1:0];

  // Head refill
  wire        head_open    = ~head_valid | head_take;
  wire        queue_pop    = head_open & (queue_waiting != 2'd0);
  wire        queue_store  = queue_push & ~(head_open & (queue_waiting == 2'd0));
  wire [63:0] head_next    = (queue_waiting != 2'd0) ? queue_edge[queue_read_pointer] : edge_return_data;
  wire        head_loaded  = head_open & ((queue_waiting != 2'd0) | queue_push);
  wire [13:0] head_next_ys = head_next[29:16];
  wire [13:0] head_next_ye = head_next[43:30];

  // Band end
  wire reads_finished = (cursor == path_end) & ~head_valid & (edge_reads_pending == 2'd0);
  wire read_done      = (head_valid & ~head_in_band) | reads_finished;
  wire band_done      = in_walk & path_active & read_done & ~add_valid & ~pending_any;

  assign band_advance = band_done & ~stall;

  wire path_done = band_advance & (band == 2'd3);
  wire flush     = path_done | stop_now;

  // Edge reads keep queue entries plus reads in flight within the queue depth
  wire [2:0] queue_claimed = queue_count + {1'b0, edge_reads_pending} - {2'd0, head_take};

  assign edge_read     = in_walk & path_active & (cursor != path_end) & (queue_claimed < 3'd4);
  assign edge_index    = cursor[8:0];
  assign edge_read_tag = epoch;

  vr_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_store | reset),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (queue_store) begin
      queue_edge[queue_write_pointer] <= edge_return_data;
    end
  end

  always @(posedge clk) begin
    if (reset | flush) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
      queue_waiting       <= 2'd0;
      queue_count         <= 3'd0;
      head_valid          <= 1'b0;
    end else begin
      if (queue_store) begin
        queue_write_pointer <= (queue_write_pointer == 2'd2) ? 2'd0 : queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= (queue_read_pointer == 2'd2) ? 2'd0 : queue_read_pointer + 2'd1;
      end
      queue_waiting <= queue_waiting + {1'b0, queue_store} - {1'b0, queue_pop};
      queue_count   <= queue_count + {2'd0, queue_push} - {2'd0, head_take};
      if (head_open) begin
        head_valid <= head_loaded;
      end
    end
  end

  always @(posedge clk) begin
    if (head_loaded) begin
      head             <= head_next;
      head_start_band  <= head_next_ys[13:11];
      head_end_band    <= head_next_ye[13:11];
      head_end_aligned <= (head_next_ye[10:0] == 11'd0);
      head_no_extent   <= (head_next_ye <= head_next_ys);
    end
  end

  // Add register
  always @(posedge clk) begin
    if (reset | stop_now) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= head_take & ~head_empty;
    end
  end

  always @(posedge clk) begin
    if (head_take) begin
      add_edge      <= head;
      add_last_band <= head_last;
    end
  end

  assign list_clear    = stop_now;
  assign select_enable = in_walk & path_active & ~stall;

  // ===========================================================================
  // Commands
  // ===========================================================================

  wire band_end_due = (band_done | (state == STATE_STOP)) & band_broadcast;

  assign command_valid = ~stall & ((state == STATE_START) | (state == STATE_FINISH) | band_end_due);
  assign command_kind  = (state == STATE_START)  ? KIND_TILE_START :
                         (state == STATE_FINISH) ? KIND_TILE_END : KIND_BAND_END;

  // ===========================================================================
  // Sequencing
  // ===========================================================================

  always @(posedge clk) begin
    if (reset) begin
      state        <= STATE_IDLE;
      running_tile <= 3'd0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (swap) begin
            state        <= STATE_START;
            running_tile <= start_tile;
          end
        end
        STATE_START: begin
          if (~stall) begin
            state <= STATE_WALK;
          end
        end
        STATE_WALK: begin
          if (stop) begin
            state <= STATE_STOP;
          end else if (walk_done) begin
            state <= STATE_FINISH;
          end
        end
        STATE_STOP: begin
          if (~stall | ~band_broadcast) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          if (~stall) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if ((edge_reads_pending == 2'd0) & ~path_reads_pending) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Record prefetch register
  always @(posedge clk) begin
    if (reset | stop_now) begin
      next_valid <= 1'b0;
    end else if (path_start) begin
      next_valid <= 1'b0;
    end else if (path_return_valid & ((state == STATE_START) | (state == STATE_WALK))) begin
      next_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (record_issue) begin
      record_order <= first_order;
    end
    if (path_return_valid) begin
      next_order  <= record_order;
      next_fill   <= path_return_data[20];
      next_opaque <= path_return_data[21];
      next_first  <= record_first;
      next_end    <= record_first + record_count;
    end
  end

  // Current path
  always @(posedge clk) begin
    if (reset | flush) begin
      path_active <= 1'b0;
    end else if (path_start) begin
      path_active <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
    end else if (flush) begin
      epoch <= ~epoch;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      band_broadcast <= 1'b0;
    end else if (path_start | band_advance | (state == STATE_FINISH)) begin
      band_broadcast <= 1'b0;
    end else if (select_valid) begin
      band_broadcast <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset | path_start) begin
      band <= 2'd0;
    end else if (band_advance & (band != 2'd3)) begin
      band <= band + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (path_start) begin
      cursor      <= next_first;
      path_end    <= next_end;
      path_order  <= next_order;
      path_fill   <= next_fill;
      path_opaque <= next_opaque;
    end else if (edge_read) begin
      cursor <= cursor + 10'd1;
    end
  end

endmodule
