// ----------------------------------------------------------------------------
// mbist_force_tb.sv  Memory BIST against forced read data bits
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module mbist_force_tb;

  import wce_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CMD        = 12'h008;
  localparam logic [11:0] ADDR_STATUS     = 12'h00C;
  localparam logic [11:0] ADDR_MBIST_FAIL = 12'h034;

  localparam int READY      = 0;
  localparam int MBIST_BUSY = 3;
  localparam int MBIST_PASS = 4;
  localparam int MBIST_DONE = 12;

  localparam logic [31:0] CMD_MBIST_START = 32'h2;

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

  // Memory BIST takes 10 x 1024 x 2 cycles plus at most 40, and the sum
  // clear 1024 more. The limits below leave about twice that.
  localparam int LITE_TIMEOUT    = 2000;
  localparam int START_TIMEOUT   = 64;
  localparam int MBIST_TIMEOUT   = 2 * (10 * 1024 * 2 + 40);
  localparam int CLEAR_TIMEOUT   = 2 * 1024;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int RESET_CYCLES    = 16;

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
  // Run state
  // --------------------------------------------------------------------------

  // The fault at each macro reads fault_path and fault_on, and counts
  // itself in faults_placed while its force holds.
  int     errors        = 0;
  int     faults_placed = 0;
  bit     fault_on      = 1'b0;
  string  fault_path    = "";
  string  run_name      = "reset";
  longint core_cycle;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0d ns %s: %s", $time, run_name, text);
  endfunction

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
  // Clocks
  // --------------------------------------------------------------------------

  // lite_clk is core_clk divided by 2 and rises with it. Inputs change only
  // at falling edges of core_clk.
  real period_ns;

  initial begin : clock_generator
    period_ns = 9.708;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk   = 1'b0;
    lite_clk   = 1'b0;
    core_cycle = 0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
      core_cycle++;
    end
  end

  initial begin : watchdog
    wait (core_cycle == longint'(WATCHDOG_CYCLES));
    $display("BENCH FAIL watchdog after %0d cycles", WATCHDOG_CYCLES);
    $finish;
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Falling edge of core_clk just before a rising edge of lite_clk
  task automatic lite_step();
    do
      @(negedge core_clk);
    while (lite_clk !== 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int count;
    lite_step();
    lite_awaddr  = address;
    lite_wdata   = data;
    lite_wstrb   = 4'hF;
    lite_awvalid = 1'b1;
    lite_wvalid  = 1'b1;

    count = 0;
    while (!(lite_awready === 1'b1 && lite_wready === 1'b1) && count < LITE_TIMEOUT) begin
      lite_step();
      count++;
    end
    lite_step();
    lite_awvalid = 1'b0;
    lite_wvalid  = 1'b0;
    if (count >= LITE_TIMEOUT) begin
      fail($sformatf("write to %03h not accepted", address));
      return;
    end

    count = 0;
    while (lite_bvalid !== 1'b1 && count < LITE_TIMEOUT) begin
      lite_step();
      count++;
    end
    if (count >= LITE_TIMEOUT)
      fail($sformatf("no write response from %03h", address));
    else if (lite_bresp !== 2'b00)
      fail($sformatf("write to %03h answered %b", address, lite_bresp));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int count;
    lite_step();
    lite_araddr  = address;
    lite_arvalid = 1'b1;

    count = 0;
    while (lite_arready !== 1'b1 && count < LITE_TIMEOUT) begin
      lite_step();
      count++;
    end
    lite_step();
    lite_arvalid = 1'b0;
    data = '0;
    if (count >= LITE_TIMEOUT) begin
      fail($sformatf("read of %03h not accepted", address));
      return;
    end

    count = 0;
    while (lite_rvalid !== 1'b1 && count < LITE_TIMEOUT) begin
      lite_step();
      count++;
    end
    data = lite_rdata;
    if (count >= LITE_TIMEOUT)
      fail($sformatf("no read response from %03h", address));
    else if (lite_rresp !== 2'b00)
      fail($sformatf("read of %03h answered %b", address, lite_rresp));
  endtask

  // Poll STATUS until the bit reads 1
  task automatic status_wait(input int bit_index, input int max_cycles, input string what);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] === 1'b1)
        return;
      if (core_cycle - start > longint'(max_cycles)) begin
        fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, max_cycles));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // One memory BIST
  // --------------------------------------------------------------------------

  // The fault holds from MBIST_BUSY to MBIST_DONE. flag is the MBIST_FAIL
  // bit that must be set alone, or -1 for a run with no fault.
  task automatic bist_run(input string name, input string macro, input int flag);
    logic [31:0]         status;
    logic [31:0]         data;
    logic [N_MACROS-1:0] flags;
    logic [N_MACROS-1:0] expected;

    run_name      = name;
    fault_path    = (macro == "") ? "" : {"mbist_force_tb.dut.u_core.", macro, ".u_mem.u_fault"};
    faults_placed = 0;
    expected      = (flag < 0) ? '0 : N_MACROS'(1) << flag;

    reg_write(ADDR_STATUS, 32'(1) << MBIST_DONE);
    reg_write(ADDR_CMD, CMD_MBIST_START);
    status_wait(MBIST_BUSY, START_TIMEOUT, "MBIST_BUSY");
    fault_on = (macro != "");
    core_wait(1);
    if (faults_placed != ((macro == "") ? 0 : 1))
      fail($sformatf("fault placed on %0d macros named %s", faults_placed, macro));
    status_wait(MBIST_DONE, MBIST_TIMEOUT, "MBIST_DONE");
    fault_on = 1'b0;

    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_MBIST_FAIL, data);
    flags = data[N_MACROS-1:0];
    $display("mbist_force: %s, STATUS %08h, MBIST_FAIL %08h, flagged %s", name, status, data,
             flag_names(flags));
    if (status[MBIST_BUSY] !== 1'b0)
      fail("MBIST_BUSY is still 1");
    if (status[MBIST_PASS] !== (flag < 0))
      fail($sformatf("MBIST_PASS is %b, expected %b", status[MBIST_PASS], flag < 0));
    if (flags !== expected)
      fail($sformatf("MBIST_FAIL flags %s (0x%03h), expected %s (0x%03h)",
                     flag_names(flags), flags, flag_names(expected), expected));
    if (data[31:N_MACROS] !== '0)
      fail($sformatf("MBIST_FAIL undefined bits read %08h", data));
    status_wait(READY, CLEAR_TIMEOUT, "READY after memory BIST");
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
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
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    core_wait(RESET_CYCLES);
    lite_step();
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    status_wait(READY, CLEAR_TIMEOUT, "READY after reset");

    bist_run("no fault", "", -1);
    bist_run("catalog fault", "u_pred.u_cat_ram", 0);
    bist_run("line buffer fault", "u_shift.u_line_odd", 2);
    bist_run("sum macro fault", "u_acc.u_sum_s1_g0_odd", 8);

    run_name = "end";
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Read data faults
// ----------------------------------------------------------------------------

// One module for each macro kind, bound into its model. The force names the
// macro model as its enclosing scope, so it reaches the read data pins of
// the macro that holds the fault, whether the design is hierarchical or
// flattened.
module mbist_force_cat;

  always @(mbist_force_tb.fault_on) begin
    if ($sformatf("%m") == mbist_force_tb.fault_path) begin
      if (mbist_force_tb.fault_on) begin
        force RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[40] = 1'b1;
        mbist_force_tb.faults_placed++;
      end else begin
        release RM_IHPSG13_1P_512x64_c2_bm_bist.A_DOUT[40];
      end
    end
  end

endmodule

module mbist_force_line;

  always @(mbist_force_tb.fault_on) begin
    if ($sformatf("%m") == mbist_force_tb.fault_path) begin
      if (mbist_force_tb.fault_on) begin
        force RM_IHPSG13_2P_256x16_c2_bm_bist.A_DOUT[12] = 1'b0;
        mbist_force_tb.faults_placed++;
      end else begin
        release RM_IHPSG13_2P_256x16_c2_bm_bist.A_DOUT[12];
      end
    end
  end

endmodule

module mbist_force_sum;

  always @(mbist_force_tb.fault_on) begin
    if ($sformatf("%m") == mbist_force_tb.fault_path) begin
      if (mbist_force_tb.fault_on) begin
        force RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[17] = 1'b1;
        mbist_force_tb.faults_placed++;
      end else begin
        release RM_IHPSG13_2P_1024x32_c2_bm_bist.A_DOUT[17];
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist  mbist_force_cat  u_fault ();
bind RM_IHPSG13_2P_256x16_c2_bm_bist  mbist_force_line u_fault ();
bind RM_IHPSG13_2P_1024x32_c2_bm_bist mbist_force_sum  u_fault ();
