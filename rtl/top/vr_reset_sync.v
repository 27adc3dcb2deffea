// -----------------------------------------------------------------------------
// vr_reset_sync.v
// Two-flop reset synchronizer with test bypass
// -----------------------------------------------------------------------------

module vr_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire sync_rst_n
);

  reg stage1_n;
  reg stage2_n;

  // Both edges of rst_n are synchronized, so its assertion never lands
  // inside the setup window of the port handshake registers.
  always @(posedge clk) begin
    stage1_n <= rst_n;
    stage2_n <= stage1_n;
  end

  assign sync_rst_n = test_mode ? rst_n : stage2_n;

endmodule
