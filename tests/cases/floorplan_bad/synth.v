// ----------------------------------------------------------------------------
// synth.v  Netlist of the broken floorplan case
// ----------------------------------------------------------------------------

module wce (pix_valid, scan_out);
  input pix_valid;
  output scan_out;
  sg13g2_dfrbp_1 \u_cut.beat_reg  (.D(pix_valid), .Q(scan_out));
  RM_IHPSG13_2P_1024x32_c2_bm_bist \u_acc.u_sum_s0_g0_even.u_mem  ();
endmodule
