// ----------------------------------------------------------------------------
// registers_tb.sv  Register map read through the register port
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module registers_tb;

  localparam real PERIOD_NS    = 9.708;
  localparam int  RESET_CYCLES = 16;
  localparam int  LITE_TIMEOUT = 200;

  // The sum clear takes 1024 core cycles after reset, so STATUS is first
  // read after twice that, when READY must be up.
  localparam int  CLEAR_CYCLES = 2 * 1024;

  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_CMD         = 12'h008;
  localparam logic [11:0] ADDR_CAT_ADDR    = 12'h080;
  localparam logic [11:0] ADDR_CAT_DATA_LO = 12'h084;
  localparam logic [11:0] ADDR_CAT_DATA_HI = 12'h088;

  localparam logic [31:0] CMD_CAT_LOADED   = 32'h4;
  localparam logic [8:0]  CAT_ENTRY        = 9'h1FF;
  localparam logic [31:0] CAT_WORD_LO      = 32'h89AB_CDEF;
  localparam logic [31:0] CAT_WORD_HI      = 32'h0123_4567;

  // CONFIG of the level: 512 catalog entries, 16-pixel windows, and 12 or
  // 16 slots
`ifdef WCE_S16
  localparam logic [31:0] CONFIG_VALUE     = 32'h0200_1010;
`else
  localparam logic [31:0] CONFIG_VALUE     = 32'h0200_100C;
`endif

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  typedef enum int {RO, RW, WO} access_t;

  typedef struct {
    string       name;
    logic [11:0] address;
    access_t     access;
    logic [31:0] reset_value;
    logic [31:0] field;
    bit          signed_q17;
  } register_t;

  // The field holds the bits that a write sets. CAT_DATA_LO is left out,
  // because a read of it fetches from the catalog macro, which holds no
  // defined word after reset. It is read after an entry has been written.
  register_t map [$];

  function automatic void add(string name, logic [11:0] address, access_t access,
                              logic [31:0] reset_value, logic [31:0] field, bit signed_q17 = 1'b0);
    map.push_back('{name, address, access, reset_value, field, signed_q17});
  endfunction

  // STATUS after the sum clear holds READY alone
  function automatic void build_map();
    add("ID",           12'h000, RO, 32'h5743_4505, 32'h0000_0000);
    add("CTRL",         12'h004, RW, 32'h0000_0000, 32'h0000_0001);
    add("CMD",          12'h008, WO, 32'h0000_0000, 32'h0000_0000);
    add("STATUS",       12'h00C, RO, 32'h0000_0001, 32'h0000_0000);
    add("IRQ_EN",       12'h010, RW, 32'h0000_0000, 32'h0000_3F00);
    add("FRAME_LINES",  12'h014, RW, 32'h0000_0800, 32'h0000_0FFF);
    add("COADD_FRAMES", 12'h018, RW, 32'h0000_0001, 32'h0000_00FF);
    add("CAT_COUNT",    12'h01C, RW, 32'h0000_0000, 32'h0000_03FF);
    add("THRESHOLD",    12'h020, RW, 32'h0000_0000, 32'hFFFF_FFFF);
    add("FOCAL",        12'h024, RW, 32'h0000_0800, 32'h0000_0FFF);
    add("CENTER_X",     12'h028, RW, 32'h0000_4000, 32'h0000_FFFF);
    add("CENTER_Y",     12'h02C, RW, 32'h0000_4000, 32'h0000_FFFF);
    add("MISS_LIMIT",   12'h030, RW, 32'h0000_0004, 32'h0000_000F);
    add("MBIST_FAIL",   12'h034, RO, 32'h0000_0000, 32'h0000_0000);
    add("PERIODS",      12'h038, RO, 32'h0000_0000, 32'h0000_0000);
    add("DROPPED",      12'h03C, RO, 32'h0000_0000, 32'h0000_0000);
    for (int i = 0; i < 9; i++)
      add($sformatf("ATT%0d", i), 12'h040 + 12'(4 * i), RW,
          (i % 4 == 0) ? 32'h0001_FFFF : 32'h0000_0000, 32'h0003_FFFF, 1'b1);
    add("BEATS",        12'h070, RO, 32'h0000_0000, 32'h0000_0000);
    add("CONFIG",       12'h074, RO, CONFIG_VALUE,  32'h0000_0000);
    add("CAT_ADDR",     12'h080, RW, 32'h0000_0000, 32'h0000_01FF);
    add("CAT_DATA_HI",  12'h088, RW, 32'h0000_0000, 32'hFFFF_FFFF);
  endfunction

  // Value read back after a write, with the attitude sign-extended
  function automatic logic [31:0] stored(register_t entry, logic [31:0] data);
    logic [31:0] value;
    value = data & entry.field;
    if (entry.signed_q17)
      value = {{14{value[17]}}, value[17:0]};
    return value;
  endfunction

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
  int reads;

  function automatic void fail(string text);
    errors++;
    $error("REGISTERS FAIL %s", text);
  endfunction

  task automatic finish_run();
    $display("registers: %0d reads, %0d errors", reads, errors);
    if (errors == 0)
      $display("REGISTERS PASS");
    else
      $error("REGISTERS FAIL %0d errors", errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  // A handshake completes at the rising edge that follows a sample with both
  // valid and ready high.
  task automatic lite_write(input string name, input logic [11:0] address, input logic [31:0] data);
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
        fail($sformatf("%s write not accepted", name));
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
        fail($sformatf("%s write has no response", name));
        finish_run();
      end
    end
    if (lite_bresp !== 2'b00)
      fail($sformatf("%s write answered with %b", name, lite_bresp));
    @(lite_step);
    lite_bready = 1'b0;
  endtask

  task automatic lite_read(input string name, input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(lite_step);
    lite_araddr  = address;
    lite_arvalid = 1'b1;
    lite_rready  = 1'b1;

    waited = 0;
    do begin
      @(lite_step);
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("%s read not accepted", name));
        finish_run();
      end
    end while (lite_arready !== 1'b1);
    @(lite_step);
    lite_arvalid = 1'b0;

    waited = 0;
    while (lite_rvalid !== 1'b1) begin
      @(lite_step);
      if (++waited > LITE_TIMEOUT) begin
        fail($sformatf("%s read has no response", name));
        finish_run();
      end
    end
    data = lite_rdata;
    reads++;
    if (lite_rresp !== 2'b00)
      fail($sformatf("%s read answered with %b", name, lite_rresp));
    @(lite_step);
    lite_rready = 1'b0;
  endtask

  task automatic expect_read(input string name, input logic [11:0] address,
                             input logic [31:0] expected, input string when);
    logic [31:0] data;
    lite_read(name, address, data);
    if (data !== expected)
      fail($sformatf("%s %s: expected 0x%08h, read 0x%08h", name, when, expected, data));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    errors       = 0;
    reads        = 0;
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
    build_map();

    // Both resets
    repeat (RESET_CYCLES)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (CLEAR_CYCLES)
      @(negedge core_clk);

    // Reset values, CAT_DATA_HI last since its read moves CAT_ADDR
    foreach (map[i])
      expect_read(map[i].name, map[i].address, map[i].reset_value, "after reset");

    // Each read-write register written with the complement of its reset
    // value, so that every field bit is seen at both levels. CTRL comes
    // last, because the core settings change only while ENABLE is 0.
    foreach (map[i]) begin
      if (map[i].access == RW && map[i].address != ADDR_CTRL && map[i].address != ADDR_CAT_DATA_HI) begin
        lite_write(map[i].name, map[i].address, ~map[i].reset_value);
        expect_read(map[i].name, map[i].address, stored(map[i], ~map[i].reset_value), "after a write");
      end
    end

    // One catalog entry through the three catalog registers
    lite_write("CAT_ADDR", ADDR_CAT_ADDR, 32'(CAT_ENTRY));
    lite_write("CAT_DATA_LO", ADDR_CAT_DATA_LO, CAT_WORD_LO);
    lite_write("CAT_DATA_HI", ADDR_CAT_DATA_HI, CAT_WORD_HI);
    lite_write("CAT_ADDR", ADDR_CAT_ADDR, 32'(CAT_ENTRY));
    expect_read("CAT_DATA_LO", ADDR_CAT_DATA_LO, CAT_WORD_LO, "fetched from the catalog");
    expect_read("CAT_DATA_HI", ADDR_CAT_DATA_HI, CAT_WORD_HI, "fetched from the catalog");

    lite_write("CTRL", ADDR_CTRL, 32'hFFFF_FFFF);
    expect_read("CTRL", ADDR_CTRL, 32'h0000_0001, "after a write");

    // A command leaves nothing to read
    lite_write("CMD", ADDR_CMD, CMD_CAT_LOADED);
    expect_read("CMD", ADDR_CMD, 32'h0000_0000, "after a write");

    finish_run();
  end

endmodule
