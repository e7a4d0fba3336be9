// ----------------------------------------------------------------------------
// xprop_tb.sv  Known control outputs after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD_NS      = 9.708;
  localparam int  RESET_CYCLES   = 8;
  localparam int  SETTLE_CYCLES  = 4;

  // The default run passes the sum clear that follows every core reset
  // (1024 cycles), so that READY rises inside it.
  localparam int  DEFAULT_CYCLES = 1600;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic        core_clk;
  logic        core_rst_n;
  logic        lite_clk;
  logic        lite_rst_n;
  logic        pix_valid;
  logic [23:0] pix_data;
  logic        pix_sof;
  logic        pix_eol;
  logic        cen_tvalid;
  logic        cen_tready;
  logic [63:0] cen_tdata;
  logic        cen_tlast;
  logic [11:0] lite_awaddr;
  logic        lite_awvalid;
  logic        lite_awready;
  logic [31:0] lite_wdata;
  logic [3:0]  lite_wstrb;
  logic        lite_wvalid;
  logic        lite_wready;
  logic [1:0]  lite_bresp;
  logic        lite_bvalid;
  logic        lite_bready;
  logic [11:0] lite_araddr;
  logic        lite_arvalid;
  logic        lite_arready;
  logic [31:0] lite_rdata;
  logic [1:0]  lite_rresp;
  logic        lite_rvalid;
  logic        lite_rready;
  logic        lite_irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Top of the level
`ifdef WCE_S16
  wce_s16 dut (.*);
`else
  wce dut (.*);
`endif

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // lite_clk rises on every second rising edge of core_clk.
  int core_cycle;
  int lite_cycle;

  initial begin
    core_clk   = 1'b0;
    lite_clk   = 1'b0;
    core_cycle = 0;
    lite_cycle = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      if (lite_clk)
        lite_cycle++;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      core_cycle++;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors;
  bit core_checks;
  bit lite_checks;
  int unknown_samples [string];
  int core_unknown_cycles;
  int lite_unknown_cycles;

  // Each output is reported at its first unknown sample and counted after.
  function automatic void expect_known(string name, logic [7:0] value, int width = 1);
    string text;
    bit    unknown;
    text    = "";
    unknown = 1'b0;
    for (int index = width - 1; index >= 0; index--) begin
      text = {text, $sformatf("%b", value[index])};
      unknown |= $isunknown(value[index]);
    end
    if (!unknown)
      return;
    if (!unknown_samples.exists(name)) begin
      unknown_samples[name] = 0;
      errors++;
      $error("XPROP FAIL %0t: %s is %s", $realtime, name, text);
    end
    unknown_samples[name]++;
  endfunction

  // Outputs are sampled at the falling edge of core_clk, halfway between the
  // rising edges that update them.
  always @(negedge core_clk) begin
    if (core_checks) begin
      expect_known("cen_tvalid", cen_tvalid);
      expect_known("cen_tlast", cen_tlast);
      expect_known("scan_out", scan_out, 8);
    end
    if (lite_checks) begin
      expect_known("lite_awready", lite_awready);
      expect_known("lite_wready", lite_wready);
      expect_known("lite_bvalid", lite_bvalid);
      expect_known("lite_arready", lite_arready);
      expect_known("lite_rvalid", lite_rvalid);
      expect_known("lite_irq", lite_irq);
    end
    if (core_checks && $isunknown(cen_tdata))
      core_unknown_cycles++;
    if (lite_checks && ($isunknown(lite_rdata) || $isunknown(lite_rresp) || $isunknown(lite_bresp)))
      lite_unknown_cycles++;
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    int cycles;

    $timeformat(-9, 1, " ns", 0);
    errors              = 0;
    core_checks         = 1'b0;
    lite_checks         = 1'b0;
    core_unknown_cycles = 0;
    lite_unknown_cycles = 0;
    cycles              = DEFAULT_CYCLES;
    void'($value$plusargs("cycles=%d", cycles));

    // Functional mode with quiet inputs, both resets asserted from the start
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    core_rst_n   = 1'b0;
    lite_rst_n   = 1'b0;
    pix_valid    = 1'b0;
    pix_data     = '0;
    pix_sof      = 1'b0;
    pix_eol      = 1'b0;
    cen_tready   = 1'b1;
    lite_awaddr  = '0;
    lite_awvalid = 1'b0;
    lite_wdata   = '0;
    lite_wstrb   = '0;
    lite_wvalid  = 1'b0;
    lite_bready  = 1'b1;
    lite_araddr  = '0;
    lite_arvalid = 1'b0;
    lite_rready  = 1'b1;

    // Outputs must hold their reset values 4 cycles of their clock after the
    // reset is asserted, so the checks begin there, inside the reset.
    wait (core_cycle == SETTLE_CYCLES);
    core_checks = 1'b1;
    wait (lite_cycle == SETTLE_CYCLES);
    @(negedge core_clk);
    lite_checks = 1'b1;

    // Both resets at the minimum length
    wait (core_cycle == RESET_CYCLES);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;

    wait (core_cycle == RESET_CYCLES + cycles);
    foreach (unknown_samples[name])
      $display("xprop: %s unknown in %0d samples", name, unknown_samples[name]);
    $display("xprop: %0d core cycles after reset, data outputs unknown in %0d core and %0d lite samples",
             cycles, core_unknown_cycles, lite_unknown_cycles);
    if (errors == 0)
      $display("XPROP PASS");
    else
      $error("XPROP FAIL %0d errors", errors);
    $finish;
  end

endmodule
