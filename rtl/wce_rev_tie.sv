// ----------------------------------------------------------------------------
// wce_rev_tie.sv  Tie cell of one revision bit
// ----------------------------------------------------------------------------

module wce_rev_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (level)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (level)
    );
  end

endmodule
