// ----------------------------------------------------------------------------
// enables_tb.sv  Macro enables low in idle cycles
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module enables_tb;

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
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h020;
  localparam logic [11:0] ADDR_FOCAL        = 12'h024;
  localparam logic [11:0] ADDR_CENTER_X     = 12'h028;
  localparam logic [11:0] ADDR_CENTER_Y     = 12'h02C;
  localparam logic [11:0] ADDR_MISS_LIMIT   = 12'h030;
  localparam logic [11:0] ADDR_ATT0         = 12'h040;
  localparam logic [11:0] ADDR_CAT_ADDR     = 12'h080;
  localparam logic [11:0] ADDR_CAT_DATA_LO  = 12'h084;
  localparam logic [11:0] ADDR_CAT_DATA_HI  = 12'h088;

  localparam int READY       = 0;
  localparam int SCAN_BUSY   = 1;
  localparam int COMMIT_LOST = 13;

  localparam logic [31:0] CMD_COMMIT     = 32'h1;
  localparam logic [31:0] CMD_CAT_LOADED = 32'h4;

  // --------------------------------------------------------------------------
  // Scene
  // --------------------------------------------------------------------------

  // Star slots of the level, one record each a period
`ifdef WCE_S16
  localparam int N_STARS       = 16;
`else
  localparam int N_STARS       = 12;
`endif

  localparam int FRAME_LINES   = 48;
  localparam int FRAMES        = 2;
  localparam int STARS         = 3;
  localparam int CENTER_COLUMN = 1024;
  localparam int CENTER_LINE   = 24;
  localparam int BACKGROUND    = 100;
  localparam int VBLANK        = 16;
  localparam int RECORDS       = FRAMES * N_STARS;
  localparam int N_WATCHED     = 11;

  localparam int Q17_NEAR_ONE  = 131071;

  // Star offsets from the optical centre in pixels, and magnitude classes
  localparam int STAR_DX  [STARS] = '{-300, 40, 400};
  localparam int STAR_DY  [STARS] = '{-2, 0, 2};
  localparam int STAR_MAG [STARS] = '{21, 20, 22};

  // Each star sits on a whole pixel, so its window starts 8 lines above it
  // and its footprint covers 17 lines. Frame 1 is crossed by windows on
  // lines 14 to 34 alone.
  localparam int FIRST_WINDOW_LINE = CENTER_LINE - 2 - 8;
  localparam int LAST_WINDOW_LINE  = CENTER_LINE + 2 - 8 + 16;

  // The readout and clear of period 0 take 1,957 cycles from the swap at
  // the end of frame 0, so they end within line 1 of frame 1, and line 2 is
  // kept as a margin. The last sum writes of line 34 land up to 10 cycles
  // into line 35, which is left unwatched.
  localparam int FIRST_IDLE_LINE   = 3;
  localparam int LAST_SPILL_LINE   = LAST_WINDOW_LINE + 1;

  localparam int ATT_IDENTITY [9] = '{Q17_NEAR_ONE, 0, 0,
                                      0, Q17_NEAR_ONE, 0,
                                      0, 0, Q17_NEAR_ONE};

  // Bench limits
  localparam int LITE_TIMEOUT    = 2000;
  localparam int SCAN_TIMEOUT    = 20000;
  localparam int RECORD_TIMEOUT  = 20000;
  localparam int WATCHDOG_CYCLES = 300000;
  localparam int RESET_CYCLES    = 16;
  localparam int IDLE_CYCLES     = 4096;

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

  // The watches at the macros read watching, phase and core_cycle, and add
  // to errors, watched and accesses. The counts start at their declaration,
  // because every watch counts itself from its own initial block.
  int     errors         = 0;
  int     watched        = 0;
  int     accesses       = 0;
  longint watched_cycles = 0;
  longint core_cycle;
  bit     watching       = 1'b0;
  bit     counting       = 1'b0;
  string  phase          = "reset";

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

  always @(negedge core_clk) begin
    if (watching)
      watched_cycles++;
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
  task automatic status_wait(input int bit_index, input logic value, input int max_cycles,
                             input string what);
    logic [31:0] status;
    longint      start;
    start = core_cycle;
    forever begin
      reg_read(ADDR_STATUS, status);
      if (status[bit_index] === value)
        return;
      if (core_cycle - start > longint'(max_cycles)) begin
        fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, max_cycles));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Catalog
  // --------------------------------------------------------------------------

  // Under the identity attitude an entry with vz = 131071 and lateral
  // components 64 d, plus 1 where d > 0, is predicted exactly d pixels from
  // the optical centre with no fraction.
  function automatic logic [17:0] lateral(int pixels);
    return 18'(64 * pixels + ((pixels > 0) ? 1 : 0));
  endfunction

  function automatic logic [63:0] catalog_entry(int star);
    return {10'(STAR_MAG[star]), 18'(Q17_NEAR_ONE), lateral(STAR_DY[star]),
            lateral(STAR_DX[star])};
  endfunction

  task automatic catalog_load();
    logic [63:0] entry;
    reg_write(ADDR_CAT_ADDR, 32'h0);
    for (int i = 0; i < STARS; i++) begin
      entry = catalog_entry(i);
      reg_write(ADDR_CAT_DATA_LO, entry[31:0]);
      reg_write(ADDR_CAT_DATA_HI, entry[63:32]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sensor stream
  // --------------------------------------------------------------------------

  // Frame 0 has no window, because the first period after ENABLE rises has
  // no occupied slot. In frame 1 the lines away from the windows and from
  // the readout are watched.
  function automatic bit idle_line(int frame, int line);
    if (frame == 0)
      return 1'b1;
    return line >= FIRST_IDLE_LINE
           && (line < FIRST_WINDOW_LINE || line > LAST_SPILL_LINE);
  endfunction

  task automatic send_frame(input int frame);
    for (int line = 0; line < FRAME_LINES; line++) begin
      watching = idle_line(frame, line);
      phase    = $sformatf("frame %0d line %0d", frame, line);
      for (int beat = 0; beat < LINE_BEATS; beat++) begin
        pix_valid = 1'b1;
        pix_data  = {12'(BACKGROUND + beat % 5), 12'(BACKGROUND + line % 3)};
        pix_sof   = (line == 0) && (beat == 0);
        pix_eol   = (beat == LINE_BEATS - 1);
        @(negedge core_clk);
      end
    end
    watching  = 1'b0;
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    pix_data  = '0;
    core_wait(VBLANK);
  endtask

  // --------------------------------------------------------------------------
  // Record sink
  // --------------------------------------------------------------------------

  int records = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && cen_tvalid === 1'b1 && cen_tready === 1'b1)
      records++;
  end

  // --------------------------------------------------------------------------
  // Idle stretch
  // --------------------------------------------------------------------------

  task automatic watch_idle(input string name, input int cycles);
    longint start;
    phase    = name;
    start    = watched_cycles;
    watching = 1'b1;
    core_wait(cycles);
    watching = 1'b0;
    $display("enables: %s, %0d cycles watched", name, watched_cycles - start);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin : main
    longint start;
    longint frame_start;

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

    // Idle once the sum clear is done
    status_wait(READY, 1'b1, 8192, "READY after reset");
    watch_idle("idle after reset", IDLE_CYCLES);

    // Settings, none of which reaches a macro
    phase    = "register writes";
    start    = watched_cycles;
    watching = 1'b1;
    reg_write(ADDR_FRAME_LINES, FRAME_LINES);
    reg_write(ADDR_COADD_FRAMES, 1);
    reg_write(ADDR_CAT_COUNT, STARS);
    reg_write(ADDR_THRESHOLD, 1000);
    reg_write(ADDR_FOCAL, 2048);
    reg_write(ADDR_CENTER_X, 16 * CENTER_COLUMN);
    reg_write(ADDR_CENTER_Y, 16 * CENTER_LINE);
    reg_write(ADDR_MISS_LIMIT, 4);
    for (int i = 0; i < 9; i++)
      reg_write(ADDR_ATT0 + 12'(4 * i), 32'(ATT_IDENTITY[i]) & 32'h0003_FFFF);
    reg_write(ADDR_CTRL, 1);
    watching = 1'b0;
    $display("enables: register writes, %0d cycles watched", watched_cycles - start);

    // Catalog and scan, which use the catalog macro
    phase = "catalog load and scan";
    catalog_load();
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_write(ADDR_CMD, CMD_COMMIT);
    status_wait(SCAN_BUSY, 1'b0, SCAN_TIMEOUT, "end of scan");
    watch_idle("idle after the scan", IDLE_CYCLES);

    // Two frames, the second with windows
    for (int frame = 0; frame < FRAMES; frame++) begin
      counting    = (frame == 1);
      frame_start = watched_cycles;
      send_frame(frame);
      $display("enables: frame %0d, %0d cycles watched", frame, watched_cycles - frame_start);
    end
    counting = 1'b0;

    // Both periods' records, then idle
    phase = "readout";
    start = core_cycle;
    while (records < RECORDS && core_cycle - start < longint'(RECORD_TIMEOUT))
      @(negedge core_clk);
    if (records != RECORDS)
      fail($sformatf("%0d records taken, %0d expected", records, RECORDS));
    core_wait(64);
    watch_idle("idle after the readout", IDLE_CYCLES);

    // The watches must be in place and see the accesses of the windows
    phase = "end";
    $display("enables: %0d macros watched, %0d cycles with an enable high in frame 1",
             watched, accesses);
    if (watched != N_WATCHED)
      fail($sformatf("%0d macros watched, %0d expected", watched, N_WATCHED));
    if (accesses == 0)
      fail("no macro enable was high in frame 1, so no window was formed");

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// Watch at each macro
// ----------------------------------------------------------------------------

// Bound into the macro models, so that the watch takes the macro's own
// instance name in the hierarchical RTL and in a flattened netlist alike.
// The pins come in the order of PIN_NAMES.
module enables_watch #(
  parameter int PINS = 12
) (
  input logic [PINS-1:0] pins
);

  localparam string PIN_NAMES [12] = '{
    "A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN",
    "B_MEN", "B_WEN", "B_REN", "B_BIST_MEN", "B_BIST_WEN", "B_BIST_REN"
  };

  localparam int    REPORT_LIMIT = 4;
  localparam string HEAD         = "enables_tb.dut.u_core.";
  localparam string TAIL         = ".u_mem.u_watch";

  // The path is taken outside any block, because a block that declares a
  // variable adds its own scope to %m in Verilator.
  string path;
  string macro;
  int    reported [PINS];

  initial begin
    path  = $sformatf("%m");
    macro = path;
    if (path.len() > HEAD.len() + TAIL.len()
        && path.substr(0, HEAD.len() - 1) == HEAD
        && path.substr(path.len() - TAIL.len(), path.len() - 1) == TAIL)
      macro = path.substr(HEAD.len(), path.len() - TAIL.len() - 1);
    for (int i = 0; i < PINS; i++)
      reported[i] = 0;
    enables_tb.watched++;
  end

  always @(negedge enables_tb.core_clk) begin
    if (enables_tb.watching) begin
      for (int i = 0; i < PINS; i++) begin
        if (pins[PINS - 1 - i] !== 1'b0) begin
          enables_tb.errors++;
          if (reported[i] < REPORT_LIMIT)
            $display("BENCH FAIL %0d ns cycle %0d %s: %s %s is %b", $time, enables_tb.core_cycle,
                     enables_tb.phase, macro, PIN_NAMES[i], pins[PINS - 1 - i]);
          reported[i]++;
        end
      end
    end
    if (enables_tb.counting && pins !== '0)
      enables_tb.accesses++;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist enables_watch #(.PINS(6)) u_watch (
  .pins ({A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN})
);

bind RM_IHPSG13_2P_256x16_c2_bm_bist enables_watch #(.PINS(12)) u_watch (
  .pins ({A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
          B_MEN, B_WEN, B_REN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN})
);

bind RM_IHPSG13_2P_1024x32_c2_bm_bist enables_watch #(.PINS(12)) u_watch (
  .pins ({A_MEN, A_WEN, A_REN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
          B_MEN, B_WEN, B_REN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN})
);
