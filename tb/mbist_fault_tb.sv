// ----------------------------------------------------------------------------
// mbist_fault_tb.sv  Memory BIST against a faulty macro
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mbist_fault_tb;

  localparam real PERIOD_NS     = 9.708;
  localparam int  RESET_CYCLES  = 16;
  localparam int  LITE_TIMEOUT  = 200;
  localparam int  N_MACROS      = 11;

  // Memory BIST takes 10 x 1024 x 2 core cycles plus at most 40, and the sum
  // clear 1024 more. The limits below leave twice that.
  localparam int  START_CYCLES  = 64;
  localparam int  MBIST_CYCLES  = 2 * (10 * 1024 * 2 + 40);
  localparam int  CLEAR_CYCLES  = 2 * 1024;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CMD        = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h034;

  localparam int READY      = 0;
  localparam int CAT_VALID  = 2;
  localparam int MBIST_BUSY = 3;
  localparam int MBIST_PASS = 4;
  localparam int MBIST_DONE = 12;

  localparam logic [31:0] CMD_MBIST_START = 32'h2;
  localparam logic [31:0] BLOCK_ID        = 32'h5743_4505;

  // Macro instances in the order of the MBIST_FAIL bits
  localparam string MACRO_NAMES [N_MACROS] = '{
    "u_cat_ram",
    "u_line_even",
    "u_line_odd",
    "u_sum_s0_g0_even",
    "u_sum_s0_g0_odd",
    "u_sum_s0_g1_even",
    "u_sum_s0_g1_odd",
    "u_sum_s1_g0_even",
    "u_sum_s1_g0_odd",
    "u_sum_s1_g1_even",
    "u_sum_s1_g1_odd"
  };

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

  // lite_clk rises on every second rising edge of core_clk. The bench drives
  // and samples the register port at the falling edge of core_clk before
  // each rising edge of lite_clk.
  int   core_cycle;
  event lite_step;

  initial begin
    core_clk   = 1'b0;
    lite_clk   = 1'b0;
    core_cycle = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
      core_cycle++;
      if (!lite_clk)
        ->lite_step;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors;

  function automatic void fail(string text);
    errors++;
    $error("MBIST FAULT FAIL %0t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("MBIST FAULT PASS");
    else
      $error("MBIST FAULT FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic string flag_names(logic [N_MACROS-1:0] flags);
    string text;
    text = "";
    for (int m = 0; m < N_MACROS; m++) begin
      if (flags[m] !== 1'b0)
        text = {text, (text == "") ? "" : " ", MACRO_NAMES[m], (flags[m] === 1'b1) ? "" : "(x)"};
    end
    return (text == "") ? "none" : text;
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(lite_step);
    lite_awaddr  = address;
    lite_awvalid = 1'b1;
    lite_wdata   = data;
    lite_wstrb   = 4'hF;
    lite_wvalid  = 1'b1;
    lite_bready  = 1'b1;

    waited = 0;
    do begin
      @(lite_step);
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("write of 0x%03h not accepted", address));
        finish_run();
      end
    end while (!(lite_awready === 1'b1 && lite_wready === 1'b1));
    @(lite_step);
    lite_awvalid = 1'b0;
    lite_wvalid  = 1'b0;

    waited = 0;
    while (lite_bvalid !== 1'b1) begin
      @(lite_step);
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("no write response for 0x%03h", address));
        finish_run();
      end
    end
    if (lite_bresp !== 2'b00)
      fail($sformatf("write of 0x%03h answered with %b", address, lite_bresp));
    @(lite_step);
    lite_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(lite_step);
    lite_araddr  = address;
    lite_arvalid = 1'b1;
    lite_rready  = 1'b1;

    waited = 0;
    do begin
      @(lite_step);
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        finish_run();
      end
    end while (lite_arready !== 1'b1);
    @(lite_step);
    lite_arvalid = 1'b0;

    waited = 0;
    while (lite_rvalid !== 1'b1) begin
      @(lite_step);
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("no read response for 0x%03h", address));
        finish_run();
      end
    end
    data = lite_rdata;
    if (lite_rresp !== 2'b00)
      fail($sformatf("read of 0x%03h answered with %b", address, lite_rresp));
    if ($isunknown(data))
      fail($sformatf("read of 0x%03h returned %h", address, data));
    @(lite_step);
    lite_rready = 1'b0;
  endtask

  task automatic status_wait(input int bit_index, input int cycles, input string what,
                             output logic [31:0] status);
    int start;
    start = core_cycle;
    do begin
      lite_read(ADDR_STATUS, status);
      if (core_cycle - start > cycles) begin
        fail($sformatf("%s not set after %0d core cycles, STATUS 0x%08h", what, cycles, status));
        finish_run();
      end
    end while (status[bit_index] !== 1'b1);
    $display("mbist: %s after %0d core cycles", what, core_cycle - start);
  endtask

  // --------------------------------------------------------------------------
  // Expectation
  // --------------------------------------------------------------------------

  // +expect_fail names the one macro instance that must be flagged, or none.
  // It is given apart from the fault, so a wrong expectation can be tried.
  string                expect_name;
  string                fault_name;
  logic [N_MACROS-1:0]  expect_flags;
  logic                 expect_pass;

  task automatic read_expectation();
    int found;
    if (!$value$plusargs("expect_fail=%s", expect_name)) begin
      fail("no +expect_fail given");
      finish_run();
    end
    if (!$value$plusargs("fault_macro=%s", fault_name))
      fault_name = "";

    expect_flags = '0;
    found        = 0;
    for (int m = 0; m < N_MACROS; m++) begin
      if (MACRO_NAMES[m] == expect_name) begin
        expect_flags[m] = 1'b1;
        found++;
      end
    end
    if (expect_name != "none" && found != 1) begin
      fail($sformatf("+expect_fail=%s names no macro", expect_name));
      finish_run();
    end
    expect_pass = (expect_name == "none");
    $display("mbist: expected flags %s (0x%03h)", flag_names(expect_flags), expect_flags);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] data;
    logic [31:0] status;
    logic [N_MACROS-1:0] flags;

    $timeformat(-9, 1, " ns", 0);
    errors       = 0;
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
    lite_bready  = 1'b0;
    lite_araddr  = '0;
    lite_arvalid = 1'b0;
    lite_rready  = 1'b0;

    read_expectation();

    // Both resets
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;

    // Fault placement
    if (fault_name == "" && faulty_sram_pkg::selected != 0)
      fail("a fault was placed with no +fault_macro");
    if (fault_name != "" && faulty_sram_pkg::selected != 1)
      fail($sformatf("+fault_macro=%s matched %0d macros, not 1", fault_name, faulty_sram_pkg::selected));

    lite_read(ADDR_ID, data);
    if (data !== BLOCK_ID)
      fail($sformatf("ID reads 0x%08h", data));
    lite_read(ADDR_MBIST_FAIL, data);
    if (data !== 32'h0)
      fail($sformatf("MBIST_FAIL reads 0x%08h after reset", data));
    status_wait(READY, CLEAR_CYCLES, "READY", status);

    // Memory BIST on all macros
    lite_write(ADDR_CMD, CMD_MBIST_START);
    status_wait(MBIST_BUSY, START_CYCLES, "MBIST_BUSY", status);
    status_wait(MBIST_DONE, MBIST_CYCLES, "MBIST_DONE", status);
    lite_read(ADDR_STATUS, status);
    lite_read(ADDR_MBIST_FAIL, data);
    flags = data[N_MACROS-1:0];
    $display("mbist: STATUS 0x%08h, MBIST_FAIL 0x%08h", status, data);
    $display("mbist: flagged %s", flag_names(flags));
    if (status[MBIST_BUSY] !== 1'b0)
      fail("MBIST_BUSY is still 1");
    if (status[MBIST_PASS] !== expect_pass)
      fail($sformatf("MBIST_PASS is %b, expected %b", status[MBIST_PASS], expect_pass));
    if (flags !== expect_flags)
      fail($sformatf("MBIST_FAIL flags %s (0x%03h), expected %s (0x%03h)",
                     flag_names(flags), flags, flag_names(expect_flags), expect_flags));
    if (data[31:N_MACROS] !== '0)
      fail($sformatf("MBIST_FAIL undefined bits read 0x%08h", data));

    // Catalog invalid and sums cleared after memory BIST
    status_wait(READY, CLEAR_CYCLES, "READY after memory BIST", status);
    if (status[CAT_VALID] !== 1'b0)
      fail("CAT_VALID is 1 after memory BIST");

    // The fault must have changed at least one BIST access
    if (fault_name != "" && faulty_sram_pkg::selected == 1) begin
      $display("mbist: fault changed %0d BIST accesses of %s",
               faulty_sram_pkg::activations, faulty_sram_pkg::selected_path);
      if (faulty_sram_pkg::activations == 0)
        fail("the fault changed no BIST access");
    end

    finish_run();
  end

endmodule
