// ----------------------------------------------------------------------------
// wce_s16.sv  Engine top level with 16 star slots
// ----------------------------------------------------------------------------

module wce_s16 (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  // Sensor stream
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,

  // Centroid records
  output logic        cen_tvalid,
  input  logic        cen_tready,
  output logic [63:0] cen_tdata,
  output logic        cen_tlast,

  // Registers
  input  logic [11:0] lite_awaddr,
  input  logic        lite_awvalid,
  output logic        lite_awready,
  input  logic [31:0] lite_wdata,
  input  logic [3:0]  lite_wstrb,
  input  logic        lite_wvalid,
  output logic        lite_wready,
  output logic [1:0]  lite_bresp,
  output logic        lite_bvalid,
  input  logic        lite_bready,
  input  logic [11:0] lite_araddr,
  input  logic        lite_arvalid,
  output logic        lite_arready,
  output logic [31:0] lite_rdata,
  output logic [1:0]  lite_rresp,
  output logic        lite_rvalid,
  input  logic        lite_rready,
  output logic        lite_irq,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  wce_core #(
    .N_STARS (16)
  ) u_core (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lite_clk     (lite_clk),
    .lite_rst_n   (lite_rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .cen_tvalid   (cen_tvalid),
    .cen_tready   (cen_tready),
    .cen_tdata    (cen_tdata),
    .cen_tlast    (cen_tlast),
    .lite_awaddr  (lite_awaddr),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_bresp   (lite_bresp),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_araddr  (lite_araddr),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_irq     (lite_irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
