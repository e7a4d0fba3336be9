// ----------------------------------------------------------------------------
// replay_records.sv  Records taken on the centroid port
// ----------------------------------------------------------------------------

module replay_records;

  always @(posedge wce_tb.core_clk) begin
    if (wce_tb.cen_tvalid === 1'b1 && wce_tb.cen_tready === 1'b1) begin
      $display("RECORD %0t %h", $time, wce_tb.cen_tdata);
    end
  end

endmodule
