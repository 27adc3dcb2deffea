// -----------------------------------------------------------------------------
// extra_cells.v
// Cell models that the Liberty views do not give
// -----------------------------------------------------------------------------

// =============================================================================
// Clock gate
// =============================================================================

module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// =============================================================================
// Physical cells
// =============================================================================

// Taps and fillers have supply pins only, which the netlists leave out

module TAPCELL_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_R;
endmodule

module FILLERxp5_ASAP7_75t_R;
endmodule

module FILLER_ASAP7_75t_L;
endmodule

module FILLERxp5_ASAP7_75t_L;
endmodule

module FILLER_ASAP7_75t_SL;
endmodule

module FILLERxp5_ASAP7_75t_SL;
endmodule
