// -----------------------------------------------------------------------------
// icg_model.v
// Four-state model of the kit clock gate
// -----------------------------------------------------------------------------

// The kit's own Verilog for this cell has specify paths that Icarus rejects
// ("ifnone with an edge-sensitive path"), so the function is modelled here.
// An unknown enable gives an unknown gated clock while clk is high.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
