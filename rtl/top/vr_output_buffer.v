// -----------------------------------------------------------------------------
// vr_output_buffer.v
// Output beat buffer and tag queue
// -----------------------------------------------------------------------------

module vr_output_buffer (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,

  input  wire         write_valid,
  input  wire [127:0] write_data,
  input  wire         tag_push,
  input  wire [13:0]  tag_value,
  output wire         room_row,
  output wire         room_status,

  input  wire         read_request,
  output wire         beat_available,
  output wire         read_valid,
  output wire [127:0] read_data,
  output wire [13:0]  read_tag,
  output wire         read_half
);

  // ===========================================================================
  // Write port
  // ===========================================================================

  reg         write_enable_q;
  reg [6:0]   write_address_q;
  reg [127:0] write_data_q;
  reg [6:0]   write_pointer;
  reg [7:0]   beat_count;

  always @(posedge clk) begin
    if (reset) begin
      write_enable_q <= 1'b0;
      write_pointer  <= 7'd0;
    end else begin
      write_enable_q <= write_valid;
      if (write_valid) begin
        write_pointer <= write_pointer + 7'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (write_valid) begin
      write_address_q <= write_pointer;
      write_data_q    <= write_data;
    end
  end

  // ===========================================================================
  // Tag queue, one entry per row or status beat
  // ===========================================================================

  reg  [13:0] tag_entry [0:63];
  reg  [5:0]  tag_write_pointer;
  reg  [5:0]  tag_read_pointer;
  reg  [6:0]  tag_count;
  reg         head_half;
  wire        tag_clk;

  wire [13:0] head_tag = tag_entry[tag_read_pointer];
  wire        tag_pop  = read_request & (head_tag[13] | head_half);

  vr_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    (tag_push | reset),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  always @(posedge tag_clk) begin
    if (tag_push) begin
      tag_entry[tag_write_pointer] <= tag_value;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tag_write_pointer <= 6'd0;
      tag_read_pointer  <= 6'd0;
      tag_count         <= 7'd0;
      head_half         <= 1'b0;
    end else begin
      if (tag_push) begin
        tag_write_pointer <= tag_write_pointer + 6'd1;
      end
      if (tag_pop) begin
        tag_read_pointer <= tag_read_pointer + 6'd1;
      end
      tag_count <= tag_count + {6'd0, tag_push} - {6'd0, tag_pop};
      if (read_request) begin
        head_half <= ~tag_pop;
      end
    end
  end

  // A beat counts as soon as its write is at the macro pins, because a read
  // issued then reaches the macro one cycle after the write. Room leaves one
  // more beat and tag free for the write in the collector's select register.
  assign room_row       = (beat_count <= 8'd125) & (tag_count <= 7'd62);
  assign room_status    = (beat_count <= 8'd126) & (tag_count <= 7'd62);
  assign beat_available = (beat_count != 8'd0);

  // ===========================================================================
  // Read port
  // ===========================================================================

  reg        read_enable_q;
  reg [6:0]  read_address_q;
  reg [6:0]  read_pointer;
  reg [1:0]  read_stage_valid;
  reg [13:0] read_stage_tag [0:1];
  reg [1:0]  read_stage_half;

  always @(posedge clk) begin
    if (reset) begin
      read_enable_q    <= 1'b0;
      read_pointer     <= 7'd0;
      read_stage_valid <= 2'd0;
      beat_count       <= 8'd0;
    end else begin
      read_enable_q    <= read_request;
      read_stage_valid <= {read_stage_valid[0], read_request};
      if (read_request) begin
        read_pointer <= read_pointer + 7'd1;
      end
      beat_count <= beat_count + {7'd0, write_valid} - {7'd0, read_request};
    end
  end

  always @(posedge clk) begin
    if (read_request) begin
      read_address_q <= read_pointer;
    end
    read_stage_tag[0]  <= head_tag;
    read_stage_tag[1]  <= read_stage_tag[0];
    read_stage_half    <= {read_stage_half[0], head_half};
  end

  // ===========================================================================
  // Macros, low and high half of every beat
  // ===========================================================================

  vr_sram_128x64 u_buffer_low (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data[63:0]),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q[63:0])
  );

  vr_sram_128x64 u_buffer_high (
    .clk           (clk),
    .read_enable   (read_enable_q),
    .read_address  (read_address_q),
    .read_data     (read_data[127:64]),
    .write_enable  (write_enable_q),
    .write_address (write_address_q),
    .write_data    (write_data_q[127:64])
  );

  assign read_valid = read_stage_valid[1];
  assign read_tag   = read_stage_tag[1];
  assign read_half  = read_stage_half[1];

endmodule
