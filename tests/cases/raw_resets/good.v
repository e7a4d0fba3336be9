// ----------------------------------------------------------------------------
// good.v  Status register on the synchronous reset, read on lite_clk
// ----------------------------------------------------------------------------

module raw_resets_case(core_clk, core_rst_n, lite_clk, test_mode, sweep_done, lite_read, lite_rdata);
  input core_clk;
  input core_rst_n;
  input lite_clk;
  input test_mode;
  input sweep_done;
  input lite_read;
  output [0:0] lite_rdata;
  wire \u_core._001_ ;
  wire \u_core._002_ ;
  wire \u_core._003_ ;
  wire \u_core._004_ ;
  wire \u_core._005_ ;
  wire \u_core._006_ ;
  wire \u_core._007_ ;
  wire \u_core.u_core_rst.async_stages[0] ;
  wire \u_core.u_core_rst.async_stages[1] ;
  wire \u_core.u_core_rst.sync_stages[0] ;
  wire \u_core.u_core_rst.sync_stages[1] ;
  wire \u_core.u_acc.swept ;
  wire \u_core.u_acc.count ;
  sg13g2_tiehi \u_core._010_  (
    .L_HI(\u_core._001_ )
  );
  sg13g2_dfrbp_1 \u_core.u_core_rst.async_stages[0]$_DFF_PN0_  (
    .Q(\u_core.u_core_rst.async_stages[0] ),
    .CLK(core_clk),
    .D(\u_core._001_ ),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbp_1 \u_core.u_core_rst.async_stages[1]$_DFF_PN0_  (
    .Q(\u_core.u_core_rst.async_stages[1] ),
    .CLK(core_clk),
    .D(\u_core.u_core_rst.async_stages[0] ),
    .RESET_B(core_rst_n)
  );
  sg13g2_dfrbp_1 \u_core.u_core_rst.sync_stages[0]$_DFF_P_  (
    .Q(\u_core.u_core_rst.sync_stages[0] ),
    .CLK(core_clk),
    .D(\u_core.u_core_rst.async_stages[1] ),
    .RESET_B(\u_core._001_ )
  );
  sg13g2_dfrbp_1 \u_core.u_core_rst.sync_stages[1]$_DFF_P_  (
    .Q(\u_core.u_core_rst.sync_stages[1] ),
    .CLK(core_clk),
    .D(\u_core.u_core_rst.sync_stages[0] ),
    .RESET_B(\u_core._001_ )
  );
  sg13g2_mux2_1 \u_core._011_  (
    .X(\u_core._002_ ),
    .A0(\u_core.u_core_rst.async_stages[1] ),
    .A1(core_rst_n),
    .S(test_mode)
  );
  sg13g2_mux2_1 \u_core._012_  (
    .X(\u_core._003_ ),
    .A0(\u_core.u_core_rst.sync_stages[1] ),
    .A1(core_rst_n),
    .S(test_mode)
  );
  sg13g2_buf_1 \u_core._013_  (
    .X(\u_core._004_ ),
    .A(core_clk)
  );
  sg13g2_dfrbp_1 \u_core.u_acc.count$_DFF_PN0_  (
    .Q(\u_core.u_acc.count ),
    .Q_N(\u_core._005_ ),
    .CLK(\u_core._004_ ),
    .D(\u_core._005_ ),
    .RESET_B(\u_core._002_ )
  );
  sg13g2_dfrbp_1 \u_core.u_acc.swept$_DFF_PN0_  (
    .Q(\u_core.u_acc.swept ),
    .CLK(\u_core._004_ ),
    .D(\u_core._007_ ),
    .RESET_B(\u_core._001_ )
  );
  sg13g2_and2_1 \u_core._014_  (
    .X(\u_core._007_ ),
    .A(sweep_done),
    .B(\u_core._003_ )
  );
  sg13g2_slgcp_1 \u_core.u_lite.u_gate_read_response.u_cell  (
    .GCLK(\u_core._006_ ),
    .GATE(lite_read),
    .CLK(lite_clk),
    .SCE(test_mode)
  );
  sg13g2_dfrbp_1 \u_core.u_lite.rdata[0]$_DFF_PN0_  (
    .Q(lite_rdata[0]),
    .CLK(\u_core._006_ ),
    .D(\u_core.u_acc.swept ),
    .RESET_B(\u_core._001_ )
  );
endmodule
