// -----------------------------------------------------------------------------
// vr_reset_ctrl.v
// Port, logic and lane reset sequencing
// -----------------------------------------------------------------------------

module vr_reset_ctrl (
  input  wire       clk,
  input  wire       sync_rst_n,
  output wire       port_reset,
  output reg        reset,
  output wire       ports_closed,
  output reg  [7:0] lane_rst_n
);

  reg reset_delayed;

  // Port handshake registers see the synchronized reset first
  assign port_reset = ~sync_rst_n;

  // Top logic one cycle later, lanes one more cycle plus their own register.
  // The eight lane copies are equal in logic, and synthesis must keep them
  // apart so that each can be placed at its lane.
  always @(posedge clk) begin
    reset         <= port_reset;
    reset_delayed <= reset;
    lane_rst_n    <= {8{~reset}};
  end

  // The ports open two cycles after the top logic, when the lanes are out
  // of reset too, because the handshake registers load one cycle after
  // ports_closed falls.
  assign ports_closed = reset | reset_delayed;

endmodule
