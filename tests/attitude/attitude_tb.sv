// ----------------------------------------------------------------------------
// attitude_tb.sv  Committed attitude held through the next write
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module attitude_tb;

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

  localparam int FRAME_LINES   = 32;
  localparam int FRAMES        = 2;
  localparam int CAT_COUNT     = 64;
  localparam int STARS         = 6;
  localparam int FIRST_STAR    = CAT_COUNT - STARS;
  localparam int CENTER_COLUMN = 1024;
  localparam int CENTER_LINE   = 16;
  localparam int BACKGROUND    = 100;
  localparam int AMPLITUDE     = 3000;
  localparam int VBLANK        = 16;
  localparam int RECORDS       = FRAMES * N_STARS;

  localparam int Q17_NEAR_ONE  = 131071;

  // Star offsets from the optical centre in pixels, and magnitude classes
  localparam int STAR_DX  [STARS] = '{-300, -120, 40, 210, 380, 555};
  localparam int STAR_DY  [STARS] = '{-4, 5, -1, 3, -5, 6};
  localparam int STAR_MAG [STARS] = '{24, 21, 26, 20, 23, 22};

  // Slots fill in brightness order, which gives each slot's star
  localparam int SLOT_STAR [STARS] = '{3, 1, 5, 4, 0, 2};

  // The committed attitude is the nearest identity. The next one is a turn
  // of 2^-9 rad about y and 2^-10 rad about x, which moves every prediction
  // by about +4 pixels in x and -2 in y.
  localparam int ATT_COMMITTED [9] = '{Q17_NEAR_ONE, 0, 0,
                                       0, Q17_NEAR_ONE, 0,
                                       0, 0, Q17_NEAR_ONE};
  localparam int ATT_NEXT      [9] = '{Q17_NEAR_ONE, 0, 256,
                                       0, Q17_NEAR_ONE, -128,
                                       -256, 128, Q17_NEAR_ONE};

  // Bench limits
  localparam int LITE_TIMEOUT     = 2000;
  localparam int SCAN_TIMEOUT     = 20000;
  localparam int RECORD_TIMEOUT   = 200000;
  localparam int WATCHDOG_CYCLES  = 600000;
  localparam int RESET_CYCLES     = 16;
  localparam int CENTRE_TOLERANCE = 24;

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

  int     errors;
  int     lead_cycles;
  longint core_cycle;
  string  run_name;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0d ns %s: %s", $time, run_name, text);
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

  task automatic attitude_write(input int matrix [9]);
    for (int i = 0; i < 9; i++)
      reg_write(ADDR_ATT0 + 12'(4 * i), 32'(matrix[i]) & 32'h0003_FFFF);
  endtask

  // --------------------------------------------------------------------------
  // Catalog
  // --------------------------------------------------------------------------

  // Under the committed attitude an entry with vz = 131071 and lateral
  // components 64 d, plus 1 where d > 0, is predicted exactly d pixels from
  // the optical centre with no fraction. The entries ahead of the stars lie
  // 100 to 131 lines below the centre, out of view. Each takes the whole
  // calculation, so the scan reaches the stars well after the attitude write
  // ends.
  function automatic logic [17:0] lateral(int pixels);
    return 18'(64 * pixels + ((pixels > 0) ? 1 : 0));
  endfunction

  function automatic logic [63:0] catalog_entry(int index);
    int star;
    if (index < FIRST_STAR)
      return {10'(index % 16), 18'(Q17_NEAR_ONE), lateral(100 + index % 32),
              lateral(8 * index - 256)};
    star = index - FIRST_STAR;
    return {10'(STAR_MAG[star]), 18'(Q17_NEAR_ONE), lateral(STAR_DY[star]),
            lateral(STAR_DX[star])};
  endfunction

  task automatic catalog_load();
    logic [63:0] entry;
    reg_write(ADDR_CAT_ADDR, 32'h0);
    for (int i = 0; i < CAT_COUNT; i++) begin
      entry = catalog_entry(i);
      reg_write(ADDR_CAT_DATA_LO, entry[31:0]);
      reg_write(ADDR_CAT_DATA_HI, entry[63:32]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sensor stream
  // --------------------------------------------------------------------------

  localparam int PROFILE [5] = '{16, 96, 256, 96, 16};

  function automatic int pixel_value(int column, int line);
    int value;
    int dx;
    int dy;
    value = BACKGROUND;
    for (int i = 0; i < STARS; i++) begin
      dx = column - (CENTER_COLUMN + STAR_DX[i]);
      dy = line - (CENTER_LINE + STAR_DY[i]);
      if (dx >= -2 && dx <= 2 && dy >= -2 && dy <= 2)
        value += (AMPLITUDE * PROFILE[dx + 2] * PROFILE[dy + 2]) >>> 16;
    end
    return value;
  endfunction

  // Frames back to back, zero horizontal blanking
  task automatic send_frames(input int count);
    for (int frame = 0; frame < count; frame++) begin
      for (int line = 0; line < FRAME_LINES; line++) begin
        for (int beat = 0; beat < LINE_BEATS; beat++) begin
          pix_valid = 1'b1;
          pix_data  = {12'(pixel_value(2 * beat + 1, line)), 12'(pixel_value(2 * beat, line))};
          pix_sof   = (line == 0) && (beat == 0);
          pix_eol   = (beat == LINE_BEATS - 1);
          @(negedge core_clk);
        end
      end
      pix_valid = 1'b0;
      pix_sof   = 1'b0;
      pix_eol   = 1'b0;
      pix_data  = '0;
      core_wait(VBLANK);
    end
  endtask

  // --------------------------------------------------------------------------
  // Record sink
  // --------------------------------------------------------------------------

  // cen_tready stays high, so every cycle with cen_tvalid high takes one
  // record. Sampling at the falling edge sees what the next rising edge takes.
  logic [63:0] records [$];

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && cen_tvalid === 1'b1 && cen_tready === 1'b1)
      records.push_back(cen_tdata);
  end

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (slot %0d index %0d period %0d flags %02h mzero %0d cx %0d cy %0d)",
                     record, record[48:45], record[57:49], record[63:58], record[23:16],
                     record[44:24], record[7:0], record[15:8]);
  endfunction

  // --------------------------------------------------------------------------
  // One run from reset
  // --------------------------------------------------------------------------

  task automatic reset_all();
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
    core_wait(4);
  endtask

  // The second run writes the next attitude right after COMMIT, while the
  // scan of that commit runs. The first run writes the committed attitude
  // again at the same time, so both runs see the same bus traffic.
  task automatic run(input bit write_next, output logic [63:0] taken [$]);
    logic [31:0] status;
    longint      start;

    run_name = write_next ? "next attitude during the scan" : "committed attitude kept";
    records.delete();
    reset_all();
    status_wait(READY, 1'b1, 8192, "READY after reset");

    // Settings
    reg_write(ADDR_FRAME_LINES, FRAME_LINES);
    reg_write(ADDR_COADD_FRAMES, 1);
    reg_write(ADDR_CAT_COUNT, CAT_COUNT);
    reg_write(ADDR_THRESHOLD, 1000);
    reg_write(ADDR_FOCAL, 2048);
    reg_write(ADDR_CENTER_X, 16 * CENTER_COLUMN);
    reg_write(ADDR_CENTER_Y, 16 * CENTER_LINE);
    reg_write(ADDR_MISS_LIMIT, 4);
    attitude_write(ATT_COMMITTED);
    catalog_load();
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_write(ADDR_CTRL, 1);

    // Commit, then the write that must not reach the scan
    reg_write(ADDR_CMD, CMD_COMMIT);
    core_wait(lead_cycles);
    attitude_write(write_next ? ATT_NEXT : ATT_COMMITTED);
    reg_read(ADDR_STATUS, status);
    if (status[SCAN_BUSY] !== 1'b1)
      fail($sformatf("scan already over when the attitude write ended, STATUS %08h", status));
    status_wait(SCAN_BUSY, 1'b0, SCAN_TIMEOUT, "end of scan");
    reg_read(ADDR_STATUS, status);
    if (status[COMMIT_LOST] !== 1'b0)
      fail($sformatf("commit lost, STATUS %08h", status));

    // Period 0 has no slots, period 1 uses the table of the commit
    send_frames(FRAMES);
    start = core_cycle;
    while (records.size() < RECORDS && core_cycle - start < longint'(RECORD_TIMEOUT))
      @(negedge core_clk);
    core_wait(64);
    if (records.size() != RECORDS)
      fail($sformatf("%0d records taken, %0d expected", records.size(), RECORDS));
    taken = records;
  endtask

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every star lies in its window near the centre, so a wrong attitude in the
  // scan shows in CX and CY of the reference run as well as in the comparison.
  task automatic reference_check(input logic [63:0] taken [$]);
    logic [63:0] record;
    int          slot;
    int          star;
    for (int i = 0; i < taken.size() && i < RECORDS; i++) begin
      record = taken[i];
      slot   = i % N_STARS;
      if (record[48:45] != 4'(slot))
        fail($sformatf("record %0d is of slot %0d: %s", i, record[48:45], record_text(record)));
      if (i < N_STARS || slot >= STARS) begin
        if (record[22] !== 1'b1)
          fail($sformatf("record %0d is not EMPTY: %s", i, record_text(record)));
      end else begin
        star = SLOT_STAR[slot];
        if (record[16] !== 1'b1 || record[57:49] != 9'(FIRST_STAR + star)
            || record[44:24] == '0
            || int'(record[7:0]) < 128 - CENTRE_TOLERANCE
            || int'(record[7:0]) > 128 + CENTRE_TOLERANCE
            || int'(record[15:8]) < 128 - CENTRE_TOLERANCE
            || int'(record[15:8]) > 128 + CENTRE_TOLERANCE)
          fail($sformatf("record %0d is %s, expected VALID, index %0d and a centroid near 128",
                         i, record_text(record), FIRST_STAR + star));
      end
    end
  endtask

  logic [63:0] kept [$];
  logic [63:0] moved [$];

  initial begin : main
    errors      = 0;
    lead_cycles = 0;
    void'($value$plusargs("lead_cycles=%d", lead_cycles));

    run(1'b0, kept);
    reference_check(kept);
    for (int i = N_STARS; i < N_STARS + STARS && i < kept.size(); i++)
      $display("reference record %0d: %s", i, record_text(kept[i]));
    run(1'b1, moved);

    for (int i = 0; i < RECORDS && i < kept.size() && i < moved.size(); i++)
      if (moved[i] !== kept[i])
        fail($sformatf("record %0d is %s, without the write %s", i, record_text(moved[i]),
                       record_text(kept[i])));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
