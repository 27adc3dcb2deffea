// -----------------------------------------------------------------------------
// vr_tb_blender.sv
// Blender ready pattern and output stream rules
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module vr_tb_blender (
  input  logic            clk,
  input  longint unsigned cycle,
  input  logic            check,
  input  int unsigned     ready_percent,
  input  int unsigned     burst_cycles,
  input  logic [127:0]    m_axis_tdata,
  input  logic [15:0]     m_axis_tuser,
  input  logic            m_axis_tlast,
  input  logic            m_axis_tvalid,
  output logic            m_axis_tready
);

  int unsigned  errors;
  int unsigned  burst_left;
  logic         waiting;
  logic [144:0] waiting_beat;

  initial begin
    errors        = 0;
    burst_left    = 0;
    waiting       = 1'b0;
    waiting_beat  = '0;
    m_axis_tready = 1'b0;
  end

  // ===========================================================================
  // Valid held and data stable until the transfer
  // ===========================================================================

  always @(posedge clk) begin
    if (check && waiting) begin
      if (!m_axis_tvalid) begin
        errors = errors + 1;
        if (errors <= 4)
          $display("ERROR cycle %0d: m_axis_tvalid fell before its beat was taken", cycle);
      end else if ({m_axis_tlast, m_axis_tuser, m_axis_tdata} != waiting_beat) begin
        errors = errors + 1;
        if (errors <= 4)
          $display("ERROR cycle %0d: m_axis beat changed while waiting, was %h, now %h",
                   cycle, waiting_beat, {m_axis_tlast, m_axis_tuser, m_axis_tdata});
      end
    end

    waiting      = check && m_axis_tvalid && !m_axis_tready;
    waiting_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};
  end

  // ===========================================================================
  // Ready pattern
  // ===========================================================================

  // With burst_cycles set, ready alternates between stalls and open windows
  // of random length, which lets the lanes drain unevenly.
  always @(posedge clk) begin
    if (burst_cycles != 0) begin
      if (burst_left == 0) begin
        m_axis_tready <= !m_axis_tready;
        burst_left = $urandom_range(burst_cycles, 1);
      end else begin
        burst_left = burst_left - 1;
      end
    end else if (ready_percent >= 100) begin
      m_axis_tready <= 1'b1;
    end else begin
      m_axis_tready <= ($urandom_range(99, 0) < ready_percent);
    end
  end

endmodule
