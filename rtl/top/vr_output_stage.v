// -----------------------------------------------------------------------------
// vr_output_stage.v
// Output prefetch queue and blender stream registers
// -----------------------------------------------------------------------------

module vr_output_stage (
  input  wire         clk,
  input  wire         port_reset,
  input  wire         reset,
  input  wire         ports_closed,
  input  wire         scan_en,

  input  wire         beat_available,
  output wire         read_request,
  input  wire         read_valid,
  input  wire [127:0] read_data,
  input  wire [13:0]  read_tag,
  input  wire         read_half,

  output reg  [127:0] m_axis_tdata,
  output reg  [15:0]  m_axis_tuser,
  output reg          m_axis_tlast,
  output reg          m_axis_tvalid,
  input  wire         m_axis_tready
);

  // Read requests do not look at m_axis_tready, to keep the port input off
  // the buffer pointers. Four entries cover the three cycles from a request
  // to its beat in the queue plus the pop seen one cycle late, so a ready
  // blender still gets one beat every cycle.
  localparam DEPTH = 3'd4;

  // An entry holds {last, user[15:0], data[127:0]}
  reg  [144:0] queue_entry [0:3];
  reg  [1:0]   queue_write_pointer;
  reg  [1:0]   queue_read_pointer;
  reg  [2:0]   queue_count;
  reg  [2:0]   reserved;
  wire         queue_clk;

  wire [15:0]  arriving_user = {1'b0, read_tag[13], read_half, read_tag[12:0]};
  wire [144:0] head          = queue_entry[queue_read_pointer];

  // ===========================================================================
  // Queue
  // ===========================================================================

  wire queue_ready = (queue_count != 3'd0) & ~ports_closed;
  wire load        = ~m_axis_tvalid | m_axis_tready;
  wire pop         = load & queue_ready;

  // Reserved counts queue entries and reads in flight
  assign read_request = beat_available & (reserved != DEPTH);

  vr_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (read_valid | reset),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always @(posedge queue_clk) begin
    if (read_valid) begin
      queue_entry[queue_write_pointer] <= {read_tag[13], arriving_user, read_data};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 2'd0;
      queue_read_pointer  <= 2'd0;
      queue_count         <= 3'd0;
      reserved            <= 3'd0;
    end else begin
      if (read_valid) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + {2'b0, read_valid} - {2'b0, pop};
      reserved    <= reserved + {2'b0, read_request} - {2'b0, pop};
    end
  end

  // ===========================================================================
  // Stream registers
  // ===========================================================================

  always @(posedge clk) begin
    if (port_reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 16'd0;
    end else if (ports_closed) begin
      m_axis_tvalid <= 1'b0;
    end else if (load) begin
      m_axis_tvalid <= (queue_count != 3'd0);
      if (pop) begin
        m_axis_tlast <= head[144];
        m_axis_tuser <= head[143:128];
      end
    end
  end

  always @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head[127:0];
    end
  end

endmodule
