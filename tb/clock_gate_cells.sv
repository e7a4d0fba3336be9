// ----------------------------------------------------------------------------
// clock_gate_cells.sv  Clock gate cells for Liberty cell models
// ----------------------------------------------------------------------------

// Liberty models carry no clock gating cells, so these two stand in for them
// in netlist simulation. The enable latch is open while CLK is low.

module sg13g2_lgcp_1 (
  input  GATE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE;

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK)
      enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
