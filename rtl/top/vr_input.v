// -----------------------------------------------------------------------------
// vr_input.v
// Binner stream input registers
// -----------------------------------------------------------------------------

module vr_input (
  input  wire         clk,
  input  wire         port_reset,
  input  wire         reset,
  input  wire         ports_closed,

  input  wire [127:0] s_axis_tdata,
  input  wire [1:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output reg          s_axis_tready,

  input  wire         load_blocked_next,
  output reg          beat_valid,
  output reg  [127:0] beat_data,
  output reg  [1:0]   beat_kind,
  output reg          beat_last,
  input  wire         beat_taken
);

  wire accept = s_axis_tvalid & s_axis_tready;

  // Ready
  always @(posedge clk) begin
    if (port_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= ~ports_closed & ~load_blocked_next;
    end
  end

  // Beat register
  // Ready falls one cycle after the loader sees tlast, so one beat of the
  // next tile can land here. The loader is complete by then and leaves it
  // in place until the banks swap.
  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (beat_taken) begin
      beat_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (accept) begin
      beat_data <= s_axis_tdata;
      beat_kind <= s_axis_tuser;
      beat_last <= s_axis_tlast;
    end
  end

endmodule
