// ----------------------------------------------------------------------------
// handover_tb.sv  Table completed at a period boundary's hand-over
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module handover_tb;

  import wce_pkg::*;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_CMD          = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_LINES  = 12'h014;
  localparam logic [11:0] ADDR_COADD_FRAMES = 12'h018;
  localparam logic [11:0] ADDR_CAT_COUNT    = 12'h01C;
  localparam logic [11:0] ADDR_CAT_ADDR     = 12'h080;
  localparam logic [11:0] ADDR_CAT_DATA_LO  = 12'h084;
  localparam logic [11:0] ADDR_CAT_DATA_HI  = 12'h088;

  localparam int READY       = 0;
  localparam int SCAN_BUSY   = 1;
  localparam int PERIOD_DONE = 8;
  localparam int TABLE_LATE  = 9;
  localparam int COMMIT_LOST = 13;

  localparam logic [31:0] CMD_COMMIT     = 32'h1;
  localparam logic [31:0] CMD_CAT_LOADED = 32'h4;

  // --------------------------------------------------------------------------
  // Scene
  // --------------------------------------------------------------------------

  // Two frames a period. Every line but the last ends after two beats, a
  // stream error whose outcome is defined, so that a frame is short enough
  // to end while one scan of the catalog is still running.
  localparam int FRAME_LINES  = 32;
  localparam int COADD_FRAMES = 2;
  localparam int SHORT_BEATS  = 2;
  localparam int FRAME_BEATS  = (FRAME_LINES - 1) * SHORT_BEATS + LINE_BEATS;
  localparam int VBLANK       = 16;
  localparam int ENTRIES      = 64;
  localparam int Q17_NEAR_ONE = 131071;

  // Offsets of the boundary frame's last beat from the end of the commit
  // write. The scan ends between them, so the earliest offset leaves the
  // table late at the boundary and the latest does not.
  localparam int OFFSET_FIRST = 2600;
  localparam int OFFSET_LAST  = 6700;

  // Bench limits
  localparam int LITE_TIMEOUT    = 2000;
  localparam int STATUS_TIMEOUT  = 20000;
  localparam int WATCHDOG_CYCLES = 600000;
  localparam int RESET_CYCLES    = 16;
  localparam int SETTLE_CYCLES   = 8;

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

  int     errors = 0;
  int     trials = 0;
  longint core_cycle;
  string  phase  = "reset";

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0d ns %s: %s", $time, phase, text);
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

  // Poll STATUS until the bit reads as value
  task automatic status_wait(input int bit_index, input logic value, input string what);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] === value)
        return;
      if (core_cycle - start > longint'(STATUS_TIMEOUT)) begin
        fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, STATUS_TIMEOUT));
        return;
      end
    end
  endtask

  // Read TABLE_LATE and clear every sticky bit
  task automatic table_late_take(output logic late);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    late = status[TABLE_LATE];
    if (late !== 1'b0 && late !== 1'b1)
      fail($sformatf("STATUS reads %08h", status));
    reg_write(ADDR_STATUS, 32'h0000_FF00);
  endtask

  // --------------------------------------------------------------------------
  // Catalog
  // --------------------------------------------------------------------------

  // Every entry points along the boresight, so each one runs the whole
  // projection and the scan takes the same time in every trial.
  task automatic catalog_load();
    logic [63:0] entry;
    entry = {10'd20, 18'(Q17_NEAR_ONE), 18'd0, 18'd0};
    reg_write(ADDR_CAT_ADDR, 32'h0);
    for (int i = 0; i < ENTRIES; i++) begin
      reg_write(ADDR_CAT_DATA_LO, entry[31:0]);
      reg_write(ADDR_CAT_DATA_HI, entry[63:32]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sensor stream
  // --------------------------------------------------------------------------

  task automatic send_frame();
    for (int line = 0; line < FRAME_LINES; line++) begin
      int beats;
      beats = (line == FRAME_LINES - 1) ? LINE_BEATS : SHORT_BEATS;
      for (int beat = 0; beat < beats; beat++) begin
        pix_valid = 1'b1;
        pix_data  = {12'd100, 12'd100};
        pix_sof   = (line == 0) && (beat == 0);
        pix_eol   = (beat == beats - 1);
        @(negedge core_clk);
      end
    end
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    pix_data  = '0;
    core_wait(VBLANK);
  endtask

  // --------------------------------------------------------------------------
  // Trial
  // --------------------------------------------------------------------------

  // An ordinary scan is committed in the first frame of a period, and the
  // boundary frame's last beat falls offset cycles after the commit write.
  // The scan's table is taken at exactly one of the boundary and the next
  // frame end, whichever comes first after it is completed.
  task automatic trial(input int offset, output logic late_boundary);
    logic [31:0] status;
    logic        late_next;
    logic        late_first;
    longint      commit_end;
    longint      boundary_start;
    string       outcome;

    trials++;
    phase = $sformatf("offset %0d", offset);

    reg_write(ADDR_CMD, CMD_COMMIT);
    commit_end = core_cycle;

    // First frame, ended while the scan runs
    send_frame();
    reg_read(ADDR_STATUS, status);
    if (status[COMMIT_LOST] !== 1'b0)
      fail($sformatf("commit lost, STATUS %08h", status));
    if (status[SCAN_BUSY] !== 1'b1)
      fail($sformatf("scan over before the boundary frame, STATUS %08h", status));
    table_late_take(late_first);

    // Boundary frame, timed from the commit
    boundary_start = commit_end + longint'(offset) - longint'(FRAME_BEATS - 1);
    if (core_cycle > boundary_start) begin
      fail($sformatf("boundary frame due at cycle %0d, now %0d", boundary_start, core_cycle));
      late_boundary = 1'b1;
      return;
    end
    while (core_cycle < boundary_start)
      @(negedge core_clk);
    send_frame();
    core_wait(SETTLE_CYCLES);
    table_late_take(late_boundary);
    status_wait(PERIOD_DONE, 1'b1, "readout after the boundary");
    status_wait(SCAN_BUSY, 1'b0, "end of the scan");
    reg_write(ADDR_STATUS, 32'h0000_FF00);

    // Next frame end, in mid-period
    send_frame();
    core_wait(SETTLE_CYCLES);
    table_late_take(late_next);

    if (late_boundary + late_next != 1) begin
      if (late_boundary)
        outcome = "so the completed table was lost";
      else
        outcome = "although no table was completed after the boundary";
      fail($sformatf("TABLE_LATE %0d at the boundary and %0d at the next frame end, %s",
                     late_boundary, late_next, outcome));
    end

    // Last frame of the period, then its readout
    send_frame();
    status_wait(PERIOD_DONE, 1'b1, "readout of the second period");
    reg_write(ADDR_STATUS, 32'h0000_FF00);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    logic late;
    int   early;
    int   taken;
    int   middle;

    // Both resets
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
    status_wait(READY, 1'b1, "READY after reset");

    // Settings and catalog
    phase = "set-up";
    reg_write(ADDR_FRAME_LINES, FRAME_LINES);
    reg_write(ADDR_COADD_FRAMES, COADD_FRAMES);
    reg_write(ADDR_CAT_COUNT, ENTRIES);
    catalog_load();
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_write(ADDR_CTRL, 1);

    // Bracket the offset at which the table is first ready at the boundary
    early = OFFSET_FIRST;
    taken = OFFSET_LAST;
    trial(early, late);
    if (late !== 1'b1)
      fail($sformatf("table ready at the boundary already at offset %0d", early));
    trial(taken, late);
    if (late !== 1'b0)
      fail($sformatf("table still late at the boundary at offset %0d", taken));

    // Halve the bracket down to one cycle. The last trial that is late at
    // the boundary then completes its table in the cycle of the hand-over.
    while (errors == 0 && taken - early > 1) begin
      middle = (early + taken) / 2;
      trial(middle, late);
      if (late)
        early = middle;
      else
        taken = middle;
    end

    phase = "end";
    $display("handover: %0d trials, table late at the boundary up to offset %0d, taken there from %0d",
             trials, early, taken);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
