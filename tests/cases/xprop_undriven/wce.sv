// ----------------------------------------------------------------------------
// wce.sv  Register port stub with faulty outputs
// ----------------------------------------------------------------------------

// lite_irq is left undriven and cen_tlast comes from a register without
// reset, so both are unknown after reset.

module wce (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,
  output logic        cen_tvalid,
  input  logic        cen_tready,
  output logic [63:0] cen_tdata,
  output logic        cen_tlast,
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
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Record port
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cen_tvalid <= 1'b0;
      cen_tdata  <= '0;
    end else begin
      cen_tvalid <= cen_tvalid && !cen_tready;
    end
  end

  always_ff @(posedge core_clk) begin
    cen_tlast <= cen_tlast && !(cen_tvalid && cen_tready);
  end

  // Register port, which never accepts a request
  always_ff @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      lite_awready <= 1'b0;
      lite_wready  <= 1'b0;
      lite_bvalid  <= 1'b0;
      lite_bresp   <= '0;
      lite_arready <= 1'b0;
      lite_rvalid  <= 1'b0;
      lite_rresp   <= '0;
      lite_rdata   <= '0;
    end
  end

  assign scan_out = '0;

endmodule
