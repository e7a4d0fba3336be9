// ----------------------------------------------------------------------------
// wce.v  Eight short chains, chain 5 cut
// ----------------------------------------------------------------------------

// Chain 2 passes from core_clk to lite_clk through a lockup latch, and chain 4
// runs behind a clock buffer and a clock gate. The middle flop of chain 5 has
// its scan input tied low.

module wce (core_clk,
    core_rst_n,
    lite_clk,
    lite_rst_n,
    pix_valid,
    pix_data,
    pix_sof,
    pix_eol,
    cen_tready,
    lite_awaddr,
    lite_awvalid,
    lite_wdata,
    lite_wstrb,
    lite_wvalid,
    lite_bready,
    lite_araddr,
    lite_arvalid,
    lite_rready,
    test_mode,
    scan_en,
    scan_in,
    cen_tvalid,
    cen_tdata,
    cen_tlast,
    lite_awready,
    lite_wready,
    lite_bresp,
    lite_bvalid,
    lite_arready,
    lite_rdata,
    lite_rresp,
    lite_rvalid,
    lite_irq,
    scan_out);
 input core_clk;
 input core_rst_n;
 input lite_clk;
 input lite_rst_n;
 input pix_valid;
 input [23:0] pix_data;
 input pix_sof;
 input pix_eol;
 input cen_tready;
 input [11:0] lite_awaddr;
 input lite_awvalid;
 input [31:0] lite_wdata;
 input [3:0] lite_wstrb;
 input lite_wvalid;
 input lite_bready;
 input [11:0] lite_araddr;
 input lite_arvalid;
 input lite_rready;
 input test_mode;
 input scan_en;
 input [7:0] scan_in;
 output cen_tvalid;
 output [63:0] cen_tdata;
 output cen_tlast;
 output lite_awready;
 output lite_wready;
 output [1:0] lite_bresp;
 output lite_bvalid;
 output lite_arready;
 output [31:0] lite_rdata;
 output [1:0] lite_rresp;
 output lite_rvalid;
 output lite_irq;
 output [7:0] scan_out;

 wire core_clk_buffered;
 wire core_clk_gated;
 wire tie_high;
 wire tie_low;
 wire lockup_q;
 wire \chain0_q[0] ;
 wire \chain0_q[1] ;
 wire \chain0_q[2] ;
 wire \chain1_q[0] ;
 wire \chain1_q[1] ;
 wire \chain1_q[2] ;
 wire \chain2_q[0] ;
 wire \chain2_q[1] ;
 wire \chain2_q[2] ;
 wire \chain3_q[0] ;
 wire \chain3_q[1] ;
 wire \chain3_q[2] ;
 wire \chain4_q[0] ;
 wire \chain4_q[1] ;
 wire \chain4_q[2] ;
 wire \chain5_q[0] ;
 wire \chain5_q[1] ;
 wire \chain5_q[2] ;
 wire \chain6_q[0] ;
 wire \chain6_q[1] ;
 wire \chain6_q[2] ;
 wire \chain7_q[0] ;
 wire \chain7_q[1] ;
 wire \chain7_q[2] ;

 sg13g2_tiehi tie_hi_0 (.L_HI(tie_high));
 sg13g2_tielo tie_lo_0 (.L_LO(tie_low));
 sg13g2_buf_1 clkbuf_0_core_clk (.A(core_clk),
    .X(core_clk_buffered));
 sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(tie_low),
    .SCE(scan_en),
    .CLK(core_clk_buffered),
    .GCLK(core_clk_gated));
 sg13g2_sdfrbp_1 \chain0_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[0]),
    .Q(\chain0_q[0] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain0_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain0_q[0] ),
    .Q(\chain0_q[1] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain0_reg[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain0_q[1] ),
    .Q(\chain0_q[2] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain1_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[1]),
    .Q(\chain1_q[0] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain1_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain1_q[0] ),
    .Q(\chain1_q[1] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain1_reg[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain1_q[1] ),
    .Q(\chain1_q[2] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain2_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[2]),
    .Q(\chain2_q[0] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain2_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain2_q[0] ),
    .Q(\chain2_q[1] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_dllrq_1 scan_lockup_0 (.D(\chain2_q[1] ),
    .GATE_N(core_clk),
    .RESET_B(tie_high),
    .Q(lockup_q));
 sg13g2_sdfrbp_1 \chain2_reg[2]$_DFF_PN0_  (.RESET_B(lite_rst_n),
    .SCD(lockup_q),
    .Q(\chain2_q[2] ),
    .CLK(lite_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain3_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[3]),
    .Q(\chain3_q[0] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain3_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain3_q[0] ),
    .Q(\chain3_q[1] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain3_reg[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain3_q[1] ),
    .Q(\chain3_q[2] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain4_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[4]),
    .Q(\chain4_q[0] ),
    .CLK(core_clk_buffered),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain4_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain4_q[0] ),
    .Q(\chain4_q[1] ),
    .CLK(core_clk_gated),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain4_reg[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain4_q[1] ),
    .Q(\chain4_q[2] ),
    .CLK(core_clk_gated),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain5_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[5]),
    .Q(\chain5_q[0] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain5_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(tie_low),
    .Q(\chain5_q[1] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain5_reg[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain5_q[1] ),
    .Q(\chain5_q[2] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain6_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[6]),
    .Q(\chain6_q[0] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain6_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain6_q[0] ),
    .Q(\chain6_q[1] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain6_reg[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain6_q[1] ),
    .Q(\chain6_q[2] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain7_reg[0]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(scan_in[7]),
    .Q(\chain7_q[0] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain7_reg[1]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain7_q[0] ),
    .Q(\chain7_q[1] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 sg13g2_sdfrbp_1 \chain7_reg[2]$_DFF_PN0_  (.RESET_B(core_rst_n),
    .SCD(\chain7_q[1] ),
    .Q(\chain7_q[2] ),
    .CLK(core_clk),
    .D(tie_low),
    .SCE(scan_en));
 assign cen_tvalid = tie_low;
 assign cen_tdata = {64{tie_low}};
 assign cen_tlast = tie_low;
 assign lite_awready = tie_low;
 assign lite_wready = tie_low;
 assign lite_bresp = {2{tie_low}};
 assign lite_bvalid = tie_low;
 assign lite_arready = tie_low;
 assign lite_rdata = {32{tie_low}};
 assign lite_rresp = {2{tie_low}};
 assign lite_rvalid = tie_low;
 assign lite_irq = tie_low;
 assign scan_out[0] = \chain0_q[2] ;
 assign scan_out[1] = \chain1_q[2] ;
 assign scan_out[2] = \chain2_q[2] ;
 assign scan_out[3] = \chain3_q[2] ;
 assign scan_out[4] = \chain4_q[2] ;
 assign scan_out[5] = \chain5_q[2] ;
 assign scan_out[6] = \chain6_q[2] ;
 assign scan_out[7] = \chain7_q[2] ;
endmodule
