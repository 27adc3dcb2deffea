// -----------------------------------------------------------------------------
// vr_tb_binner.sv
// Binner stream driver with random valid gaps
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module vr_tb_binner (
  input  logic         clk,
  input  logic         flush,
  input  int unsigned  gap_percent,
  input  logic         s_axis_tready,
  output logic [127:0] s_axis_tdata,
  output logic [1:0]   s_axis_tuser,
  output logic         s_axis_tlast,
  output logic         s_axis_tvalid
);

  // {tlast, tuser, tdata}
  logic [130:0] beats [$];

  longint unsigned accepted;

  initial begin
    accepted      = 0;
    s_axis_tdata  = '0;
    s_axis_tuser  = '0;
    s_axis_tlast  = 1'b0;
    s_axis_tvalid = 1'b0;
  end

  task automatic send(input logic [130:0] beat);
    beats.push_back(beat);
  endtask

  function automatic int pending();
    return beats.size();
  endfunction

  // ===========================================================================
  // Beat sequencing
  // ===========================================================================

  // A flush is only requested while the design is in reset, so dropping a
  // beat that was never accepted does not break the stream rules.
  always @(posedge clk) begin
    if (flush) begin
      beats.delete();
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        void'(beats.pop_front());
        accepted = accepted + 1;
      end

      if (!s_axis_tvalid || s_axis_tready) begin
        if (beats.size() != 0 && $urandom_range(99, 0) >= gap_percent) begin
          {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= beats[0];
          s_axis_tvalid <= 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
