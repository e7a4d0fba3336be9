// ----------------------------------------------------------------------------
// wce_tb.sv  Self-checking testbench of the engine
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module wce_tb;

  // --------------------------------------------------------------------------
  // Level
  // --------------------------------------------------------------------------

  // The 16-slot level is built with WCE_S16 defined, and its cases carry the
  // suffix _s16.
`ifdef WCE_S16
  localparam int    N_STARS     = 16;
  localparam string CASE_SUFFIX = "_s16";
`else
  localparam int    N_STARS     = 12;
  localparam string CASE_SUFFIX = "";
`endif

  localparam int LINE_BEATS = 1024;

  // Identification
  localparam logic [31:0] ID_VALUE     = 32'h5743_4505;
  localparam logic [31:0] CONFIG_VALUE = {6'd0, 10'd512, 8'd16, 3'd0, 5'(N_STARS)};

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_CMD          = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_EN       = 12'h010;
  localparam logic [11:0] ADDR_FRAME_LINES  = 12'h014;
  localparam logic [11:0] ADDR_COADD_FRAMES = 12'h018;
  localparam logic [11:0] ADDR_CAT_COUNT    = 12'h01C;
  localparam logic [11:0] ADDR_THRESHOLD    = 12'h020;
  localparam logic [11:0] ADDR_FOCAL        = 12'h024;
  localparam logic [11:0] ADDR_CENTER_X     = 12'h028;
  localparam logic [11:0] ADDR_CENTER_Y     = 12'h02C;
  localparam logic [11:0] ADDR_MISS_LIMIT   = 12'h030;
  localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h034;
  localparam logic [11:0] ADDR_PERIODS      = 12'h038;
  localparam logic [11:0] ADDR_DROPPED      = 12'h03C;
  localparam logic [11:0] ADDR_ATT0         = 12'h040;
  localparam logic [11:0] ADDR_BEATS        = 12'h070;
  localparam logic [11:0] ADDR_CONFIG       = 12'h074;
  localparam logic [11:0] ADDR_CAT_ADDR     = 12'h080;
  localparam logic [11:0] ADDR_CAT_DATA_LO  = 12'h084;
  localparam logic [11:0] ADDR_CAT_DATA_HI  = 12'h088;

  // STATUS bits
  localparam int READY        = 0;
  localparam int SCAN_BUSY    = 1;
  localparam int CAT_VALID    = 2;
  localparam int MBIST_BUSY   = 3;
  localparam int MBIST_PASS   = 4;
  localparam int CORE_RESET   = 5;
  localparam int SWAP_PENDING = 6;
  localparam int PERIOD_DONE  = 8;
  localparam int TABLE_LATE   = 9;
  localparam int OVERRUN      = 10;
  localparam int STREAM_ERR   = 11;
  localparam int MBIST_DONE   = 12;
  localparam int COMMIT_LOST  = 13;
  localparam int BIST_CUT     = 14;

  // CMD bits
  localparam logic [31:0] CMD_COMMIT      = 32'h1;
  localparam logic [31:0] CMD_MBIST_START = 32'h2;
  localparam logic [31:0] CMD_CAT_LOADED  = 32'h4;

  // Responses, with ABORTED for an access cut short by the lite reset
  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;

  // Bench limits
  localparam int MAX_FRAMES       = 64;
  localparam int MAX_STARS        = 64;
  localparam int LITE_TIMEOUT     = 4000;
  localparam int CATALOG_LATENCY  = 8;
  localparam int MBIST_CYCLES     = 10 * 1024 * 2;
  localparam int CLEAR_CYCLES     = 1024;
  localparam int MAX_ERRORS       = 20;
  localparam int SLOT_READS       = 128;
  localparam int MAX_BRANCH       = 64;

  // A cut record carries no measurement in CX, CY and MZERO
  localparam logic [63:0] CUT_MASK = 64'hFFFF_E000_00FF_0000;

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

`ifdef WCE_S16
  wce_s16 dut (.*);
`else
  wce dut (.*);
`endif

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         half_ns;
  int          errors;
  bit          checks_on;
  longint      core_cycle;
  longint      lite_cycle;
  realtime     lite_sample_time;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %0d ns %s: %s", $time, test_name, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("%0d ns %s: %s", $time, test_name, text);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks and edge monitors
  // --------------------------------------------------------------------------

  // Checks run in this process just before each rising edge, where every
  // input and registered output holds the value that the edge samples.
  // Drivers change inputs only at falling edges of core_clk.
  initial begin : clock_generator
    period_ns = 9.708;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    core_clk = 1'b0;
    lite_clk = 1'b0;
    core_cycle = 0;
    lite_cycle = 0;
    lite_sample_time = -1.0;
    forever begin
      #(half_ns);
      core_edge_checks();
      if (lite_clk == 1'b0)
        lite_edge_checks();
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      if (lite_clk)
        lite_cycle++;
      #(half_ns);
      core_clk = 1'b0;
      core_cycle++;
      if (lite_clk == 1'b0)
        lite_sample_time = $realtime;
      stream_step();
      sink_step();
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Next falling edge of core_clk before a rising edge of lite_clk
  task automatic lite_sample();
    do
      @(negedge core_clk);
    while (lite_clk !== 1'b0);
  endtask

  task automatic lite_align();
    if ($realtime != lite_sample_time)
      lite_sample();
  endtask

  task automatic lite_wait(input int cycles);
    lite_align();
    repeat (cycles) lite_sample();
  endtask

  // --------------------------------------------------------------------------
  // Pixel model and stream driver
  // --------------------------------------------------------------------------

  int psf [64];
  int stream_lines;

  int frame_lines      [MAX_FRAMES];
  int frame_hblank     [MAX_FRAMES];
  int frame_vblank     [MAX_FRAMES];
  int frame_short      [MAX_FRAMES];
  int frame_no_eol     [MAX_FRAMES];
  int frame_top_beats  [MAX_FRAMES];
  int frame_background [MAX_FRAMES];
  int frame_stars      [MAX_FRAMES];
  int star_x           [MAX_FRAMES][MAX_STARS];
  int star_y           [MAX_FRAMES][MAX_STARS];
  int star_amp         [MAX_FRAMES][MAX_STARS];

  longint frame_first_cycle [MAX_FRAMES];
  longint frame_last_cycle  [MAX_FRAMES];
  int     frame_beats       [MAX_FRAMES];

  int  frames_queued;
  int  frames_started;
  int  frames_sent;
  bit  frame_done_pending;
  bit  in_frame;
  bit  stream_abort;
  int  stream_idle;
  int  stray_beats;
  int  stray_gap;
  longint stray_cycle;
  bit  stray_rising;
  int  current_frame;
  int  current_line;
  int  current_beat;
  int  line_pixels [2048];
  longint beats_sent;

  // Peak window: PEAK_CYCLES cycles from the sum write of the band's first
  // footprint beat, which enters PEAK_FILL cycles earlier. The band of the
  // 12-slot level spans 102 beats, so its pipeline holds footprint beats
  // for 93 cycles at most.
  localparam int PEAK_FILL   = 9;
  localparam int PEAK_CYCLES = 90;

  int     peak_frame;
  int     peak_line;
  int     peak_first;
  int     peak_last;
  longint peak_expected;
  longint band_start_cycle;
  longint band_end_cycle;
  longint peak_start_cycle;
  longint peak_end_cycle;
  int     peak_beats_seen;
  bit     peak_ready_low;
  int     peak_coadd;
  int     peak_count;
  int     peak_slot [N_STARS];
  int     peak_x0   [N_STARS];
  int     peak_y0   [N_STARS];

  function automatic int floor_div16(int value);
    return value >>> 4;
  endfunction

  function automatic void compute_line(int slot, int y);
    int dy;
    int dx;
    int weight_y;
    int low;
    int high;
    for (int x = 0; x < 2048; x++)
      line_pixels[x] = frame_background[slot];
    for (int i = 0; i < frame_stars[slot]; i++) begin
      dy = 16 * y - star_y[slot][i];
      if (dy < 0)
        dy = -dy;
      if (dy < 64) begin
        weight_y = psf[dy];
        low  = floor_div16(star_x[slot][i] - 63);
        high = floor_div16(star_x[slot][i] + 63) + 1;
        if (low < 0)
          low = 0;
        if (high > 2047)
          high = 2047;
        for (int x = low; x <= high; x++) begin
          dx = 16 * x - star_x[slot][i];
          if (dx < 0)
            dx = -dx;
          if (dx < 64)
            line_pixels[x] += (star_amp[slot][i] * psf[dx] * weight_y) >>> 16;
        end
      end
    end
    for (int x = 0; x < 2048; x++)
      if (line_pixels[x] > 4095)
        line_pixels[x] = 4095;
  endfunction

  function automatic int queue_frame(int background, int hblank, int vblank);
    int slot;
    if (frames_queued - frames_sent >= MAX_FRAMES - 2)
      fail("frame queue overflow");
    slot = frames_queued % MAX_FRAMES;
    frame_lines[slot]      = stream_lines;
    frame_hblank[slot]     = hblank;
    frame_vblank[slot]     = vblank;
    frame_short[slot]      = 0;
    frame_no_eol[slot]     = -1;
    frame_top_beats[slot]  = 0;
    frame_background[slot] = background;
    frame_stars[slot]      = 0;
    frames_queued++;
    return slot;
  endfunction

  // Beats of a line. A frame with short lines ends every line but the last
  // early with pix_eol, a stream error whose outcome is defined. A line sent
  // without its pix_eol runs on for a second 1024 beats, every one of them a
  // stream error, and the pix_eol of the last one ends it. A frame_top_beats
  // above 0 ends line 0 after that many beats.
  function automatic int line_beats(int slot, int line);
    if (line == frame_no_eol[slot])
      return 2 * LINE_BEATS;
    if (line == 0 && frame_top_beats[slot] > 0)
      return frame_top_beats[slot];
    if (frame_short[slot] > 0 && line < frame_lines[slot] - 1)
      return frame_short[slot];
    return LINE_BEATS;
  endfunction

  function automatic bit stream_idle_now();
    return !in_frame && !frame_done_pending && frames_started == frames_queued
           && stray_beats == 0;
  endfunction

  // Drop the frame in progress and every queued frame
  task automatic stream_flush();
    @(negedge core_clk);
    stream_abort = 1'b1;
    @(negedge core_clk);
  endtask

  // A beat of the peak line that enters in [start - fill, end) must carry
  // two footprint pixels, one cycle after the beat before it
  function automatic void peak_beat_check(int beat);
    bit covered [2];
    for (int p = 0; p < 2; p++) begin
      covered[p] = 1'b0;
      for (int i = 0; i < peak_count && i < N_STARS; i++)
        if (2 * beat + p >= peak_x0[i] && 2 * beat + p <= peak_x0[i] + 16
            && peak_line >= peak_y0[i] && peak_line <= peak_y0[i] + 16)
          covered[p] = 1'b1;
    end
    if (!covered[0] || !covered[1])
      fail($sformatf("peak window: beat %0d of line %0d in cycle %0d carries a pixel outside every footprint",
                     beat, peak_line, core_cycle));
    if (core_cycle - band_start_cycle != longint'(beat - peak_first))
      fail($sformatf("peak window: beat %0d entered in cycle %0d, %0d cycles after beat %0d",
                     beat, core_cycle, core_cycle - band_start_cycle, peak_first));
    peak_beats_seen++;
  endfunction

  function automatic void stream_step();
    int slot;
    if (frame_done_pending) begin
      frames_sent++;
      frame_done_pending = 1'b0;
    end
    pix_valid = 1'b0;
    pix_sof   = 1'b0;
    pix_eol   = 1'b0;
    pix_data  = '0;

    if (stream_abort) begin
      stream_abort   = 1'b0;
      in_frame       = 1'b0;
      stream_idle    = 4;
      frames_started = frames_queued;
      frames_sent    = frames_queued;
      return;
    end

    if (stream_idle > 0) begin
      stream_idle--;
      return;
    end

    // Stray beat between frames
    if (!in_frame && stray_beats > 0) begin
      stray_beats--;
      pix_valid = 1'b1;
      pix_data  = 24'h123456;
      stream_idle = stray_gap;
      if (stray_cycle == 0) begin
        stray_cycle  = core_cycle;
        stray_rising = (lite_clk == 1'b0);
      end
      return;
    end

    if (!in_frame) begin
      if (frames_started == frames_queued)
        return;
      current_frame = frames_started % MAX_FRAMES;
      frames_started++;
      in_frame     = 1'b1;
      current_line = 0;
      current_beat = 0;
      frame_beats[current_frame] = 0;
      compute_line(current_frame, 0);
      if (frames_started == peak_frame)
        peak_expected = core_cycle + longint'(peak_line * (LINE_BEATS + frame_hblank[current_frame])
                                              + peak_first);
    end

    slot = current_frame;
    pix_valid = 1'b1;
    pix_data  = {line_pixels[2 * (current_beat % LINE_BEATS) + 1][11:0],
                 line_pixels[2 * (current_beat % LINE_BEATS)][11:0]};
    pix_sof   = (current_line == 0) && (current_beat == 0);
    pix_eol   = (current_beat == line_beats(slot, current_line) - 1);
    if (pix_sof)
      frame_first_cycle[slot] = core_cycle;
    frame_beats[slot]++;
    beats_sent++;

    // Band and peak windows, timed at the rising edge that takes the beat
    if (peak_frame == frames_started && current_line == peak_line) begin
      if (current_beat == peak_first) begin
        $display("FIGURE band_start_ns %0d", $rtoi($realtime + half_ns + 0.5));
        band_start_cycle = core_cycle;
      end
      if (current_beat == peak_last) begin
        $display("FIGURE band_end_ns %0d", $rtoi($realtime + half_ns + period_ns + 0.5));
        band_end_cycle = core_cycle + 1;
      end
      if (current_beat == peak_first + PEAK_FILL) begin
        $display("FIGURE peak_start_ns %0d", $rtoi($realtime + half_ns + 0.5));
        $display("FIGURE peak_cycles %0d", PEAK_CYCLES);
        peak_start_cycle = core_cycle;
      end
      if (current_beat == peak_first + PEAK_FILL + PEAK_CYCLES - 1) begin
        $display("FIGURE peak_end_ns %0d", $rtoi($realtime + half_ns + period_ns + 0.5));
        peak_end_cycle = core_cycle + 1;
      end
      if (current_beat >= peak_first && current_beat < peak_first + PEAK_FILL + PEAK_CYCLES)
        peak_beat_check(current_beat);
    end

    current_beat++;
    if (current_beat == line_beats(slot, current_line)) begin
      current_beat = 0;
      current_line++;
      if (current_line == frame_lines[slot]) begin
        in_frame = 1'b0;
        frame_done_pending = 1'b1;
        frame_last_cycle[slot] = core_cycle;
        stream_idle = (frame_vblank[slot] > 4) ? frame_vblank[slot] : 4;
      end else begin
        stream_idle = frame_hblank[slot];
        compute_line(slot, current_line);
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Record sink and scoreboard
  // --------------------------------------------------------------------------

  int          ready_pattern;
  int          ready_hold_at;
  bit          scoreboard_on;
  logic [63:0] expected_records [$];
  logic [63:0] taken_records [$];
  longint      taken_cycles [$];
  longint      taken_shown [$];
  longint      shown_cycle;
  bit          cut_expected;
  int          records_compared;
  int          expected_slot;
  bit          have_period;
  logic [5:0]  record_period;

  function automatic void sink_step();
    case (ready_pattern)
      0:       cen_tready = 1'b1;
      1:       cen_tready = 1'b0;
      default: cen_tready = 1'($urandom_range(1, 0));
    endcase
    if (ready_hold_at >= 0 && taken_records.size() >= ready_hold_at)
      cen_tready = 1'b0;
  endfunction

  function automatic bit cut_code(logic [63:0] record);
    return record[22:16] == 7'h00;
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (slot %0d index %0d period %0d flags %02h mzero %0d cx %0d cy %0d)",
                     record, record[48:45], record[57:49], record[63:58], record[23:16],
                     record[44:24], record[7:0], record[15:8]);
  endfunction

  function automatic void compare_records();
    logic [63:0] mask;
    while (scoreboard_on && records_compared < expected_records.size()
           && records_compared < taken_records.size()) begin
      mask = cut_code(expected_records[records_compared]) ? CUT_MASK : '1;
      if ((taken_records[records_compared] & mask) !== (expected_records[records_compared] & mask))
        fail($sformatf("record %0d is %s, expected %s", records_compared,
                       record_text(taken_records[records_compared]),
                       record_text(expected_records[records_compared])));
      records_compared++;
    end
  endfunction

  function automatic void take_record(logic [63:0] record, logic last);
    int slot;
    bit any_flag;
    slot = int'(record[48:45]);
    if (last !== (slot == N_STARS - 1))
      fail($sformatf("cen_tlast %b on slot %0d", last, slot));
    if (slot != expected_slot)
      fail($sformatf("record of slot %0d where slot %0d was due", slot, expected_slot));
    expected_slot = (slot + 1) % N_STARS;

    // Period count
    if (slot == 0) begin
      if (have_period && record[63:58] != record_period + 6'd1)
        fail($sformatf("period count %0d after %0d", record[63:58], record_period));
      record_period = record[63:58];
      have_period = 1'b1;
    end else if (have_period && record[63:58] != record_period) begin
      fail($sformatf("period count %0d within period %0d", record[63:58], record_period));
    end

    // Field rules, with the cut code (VALID and every flag at 0) only during memory BIST
    any_flag = |record[22:17];
    if (record[16] && any_flag)
      fail($sformatf("VALID with a flag set in %s", record_text(record)));
    if (!record[16] && !any_flag && !cut_expected)
      fail($sformatf("cut record without memory BIST: %s", record_text(record)));
    if (record[22] && (record[7:0] != 0 || record[15:8] != 0 || record[44:24] != 0
                       || record[57:49] != 0 || record[17] || record[18] || record[20]
                       || record[21]))
      fail($sformatf("EMPTY record with fields set: %s", record_text(record)));

    taken_records.push_back(record);
    taken_cycles.push_back(core_cycle);
    taken_shown.push_back(shown_cycle);
    if (scoreboard_on && taken_records.size() > expected_records.size() + 64)
      fail("records far beyond the expected queue");
    compare_records();
  endfunction

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  bit          core_reset_seen;
  bit          stream_held;
  logic [63:0] held_tdata;
  logic        held_tlast;

  function automatic void core_edge_checks();
    if (!checks_on)
      return;

    // Outputs during core reset
    if (core_rst_n !== 1'b1) begin
      if (core_reset_seen && (cen_tvalid !== 1'b0 || cen_tlast !== 1'b0 || cen_tdata !== '0))
        fail("record port not cleared during core reset");
      core_reset_seen = 1'b1;
      stream_held   = 1'b0;
      expected_slot = 0;
      have_period   = 1'b0;
      return;
    end
    core_reset_seen = 1'b0;

    if ($isunknown({cen_tvalid, scan_out}))
      fail("unknown value on cen_tvalid or scan_out");
    if (scan_out !== 8'h00)
      fail("scan_out is not 0 outside test mode");

    // Cycle in which the record on cen_* first appeared
    if (cen_tvalid === 1'b1 && !stream_held)
      shown_cycle = core_cycle;

    // Stability while valid and not ready
    if (stream_held
        && (cen_tvalid !== 1'b1 || cen_tdata !== held_tdata || cen_tlast !== held_tlast))
      fail("record changed or withdrawn before it was taken");
    stream_held = (cen_tvalid === 1'b1) && !cen_tready;
    held_tdata  = cen_tdata;
    held_tlast  = cen_tlast;

    if (peak_start_cycle > 0 && core_cycle >= peak_start_cycle
        && (peak_end_cycle == 0 || core_cycle < peak_end_cycle) && cen_tready !== 1'b1)
      peak_ready_low = 1'b1;

    if (cen_tvalid === 1'b1) begin
      if ($isunknown({cen_tlast, cen_tdata}))
        fail("unknown value on a valid record");
      if (cen_tready)
        take_record(cen_tdata, cen_tlast);
    end
  endfunction

  bit          lite_reset_seen;
  int          writes_open;
  int          reads_open;
  bit          write_held;
  bit          read_held;
  logic [1:0]  held_bresp;
  logic [1:0]  held_rresp;
  logic [31:0] held_rdata;
  bit          write_taken_last;
  longint      mbist_write_cycle;
  longint      write_accept_cycle;
  longint      write_accept_lite;
  longint      read_accept_cycle;
  longint      awready_lite;

  function automatic void lite_edge_checks();
    bit write_accept;
    bit read_accept;
    if (!checks_on)
      return;

    // Outputs during lite reset
    if (lite_rst_n !== 1'b1) begin
      if (lite_reset_seen && {lite_awready, lite_wready, lite_arready, lite_bvalid,
                              lite_rvalid, lite_irq} !== 6'b0)
        fail("register port outputs not cleared during lite reset");
      lite_reset_seen  = 1'b1;
      writes_open      = 0;
      reads_open       = 0;
      write_held       = 1'b0;
      read_held        = 1'b0;
      write_taken_last = 1'b0;
      return;
    end
    lite_reset_seen = 1'b0;

    if ($isunknown({lite_awready, lite_wready, lite_arready, lite_bvalid, lite_rvalid, lite_irq}))
      fail("unknown value on a register port control output");
    if (lite_bvalid === 1'b1 && $isunknown(lite_bresp))
      fail("unknown write response");
    if (lite_rvalid === 1'b1 && $isunknown({lite_rresp, lite_rdata}))
      fail($sformatf("unknown read response %b or data %b", lite_rresp, lite_rdata));

    if (lite_awready !== lite_wready)
      fail("lite_awready and lite_wready differ");
    if (write_taken_last && (lite_awready === 1'b1 || lite_wready === 1'b1))
      fail("write ready held for more than one cycle");

    // Stability of responses
    if (write_held && (lite_bvalid !== 1'b1 || lite_bresp !== held_bresp))
      fail("write response changed before it was taken");
    if (read_held
        && (lite_rvalid !== 1'b1 || lite_rresp !== held_rresp || lite_rdata !== held_rdata))
      fail("read response changed before it was taken");
    write_held = (lite_bvalid === 1'b1) && !lite_bready;
    read_held  = (lite_rvalid === 1'b1) && !lite_rready;
    held_bresp = lite_bresp;
    held_rresp = lite_rresp;
    held_rdata = lite_rdata;

    // Responses only for accepted requests
    if (lite_bvalid === 1'b1 && writes_open == 0)
      fail("write response without an accepted write");
    if (lite_rvalid === 1'b1 && reads_open == 0)
      fail("read response without an accepted read");
    if (lite_bvalid === 1'b1 && lite_bready)
      writes_open--;
    if (lite_rvalid === 1'b1 && lite_rready)
      reads_open--;

    // One transaction at a time, write first
    write_accept = lite_awvalid && lite_wvalid && lite_awready === 1'b1 && lite_wready === 1'b1;
    read_accept  = lite_arvalid && lite_arready === 1'b1;
    if (write_accept && read_accept)
      fail("read and write accepted in one cycle");
    if ((write_accept || read_accept) && (writes_open + reads_open > 0 || lite_bvalid === 1'b1
                                          || lite_rvalid === 1'b1))
      fail("request accepted while a response is waiting");
    if (write_accept && lite_awaddr == ADDR_CMD && lite_wstrb[0] && lite_wdata[1])
      mbist_write_cycle = core_cycle;
    if (write_accept) begin
      writes_open++;
      write_accept_cycle = core_cycle;
      write_accept_lite  = lite_cycle;
    end
    if (awready_lite < 0 && lite_awready === 1'b1)
      awready_lite = lite_cycle;
    if (read_accept) begin
      reads_open++;
      read_accept_cycle = core_cycle;
    end
    write_taken_last = write_accept;
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  bit     lite_busy;
  bit     lite_random_ready;
  int     last_latency;
  longint commit_cycle;

  task automatic lite_acquire();
    lite_align();
    while (lite_busy)
      lite_sample();
    lite_busy = 1'b1;
  endtask

  function automatic logic response_ready();
    return lite_random_ready ? 1'($urandom_range(1, 0)) : 1'b1;
  endfunction

  function automatic void lite_idle();
    lite_awvalid = 1'b0;
    lite_wvalid  = 1'b0;
    lite_arvalid = 1'b0;
    lite_bready  = 1'b1;
    lite_rready  = 1'b1;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int     count;
    bit     seen;
    longint accept_cycle;
    lite_acquire();
    response = ABORTED;
    last_latency = 0;
    if (lite_rst_n !== 1'b1) begin
      lite_busy = 1'b0;
      return;
    end
    lite_awaddr  = address;
    lite_awvalid = 1'b1;
    lite_wdata   = data;
    lite_wstrb   = strobe;
    lite_wvalid  = 1'b1;
    lite_bready  = response_ready();
    if (address == ADDR_CMD && data[0] && strobe[0])
      commit_cycle = core_cycle;

    // Request
    count = 0;
    while (!(lite_awready === 1'b1 && lite_wready === 1'b1)) begin
      lite_sample();
      count++;
      if (lite_rst_n !== 1'b1 || count > LITE_TIMEOUT) begin
        if (lite_rst_n === 1'b1)
          fail($sformatf("write to %03h not accepted", address));
        lite_idle();
        lite_busy = 1'b0;
        return;
      end
    end
    accept_cycle = lite_cycle;
    lite_sample();
    lite_awvalid = 1'b0;
    lite_wvalid  = 1'b0;

    // Response
    count = 0;
    seen  = 1'b0;
    forever begin
      count++;
      if (lite_rst_n !== 1'b1 || count > LITE_TIMEOUT) begin
        if (lite_rst_n === 1'b1)
          fail($sformatf("no write response from %03h", address));
        lite_idle();
        lite_busy = 1'b0;
        return;
      end
      if (lite_bvalid === 1'b1 && !seen) begin
        seen = 1'b1;
        last_latency = int'(lite_cycle - accept_cycle) - 1;
      end
      if (lite_bvalid === 1'b1 && lite_bready)
        break;
      lite_sample();
      lite_bready = response_ready();
    end
    response = lite_bresp;
    lite_sample();
    lite_idle();
    lite_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int     count;
    bit     seen;
    longint accept_cycle;
    lite_acquire();
    response = ABORTED;
    data = '0;
    last_latency = 0;
    if (lite_rst_n !== 1'b1) begin
      lite_busy = 1'b0;
      return;
    end
    lite_araddr  = address;
    lite_arvalid = 1'b1;
    lite_rready  = response_ready();

    // Request
    count = 0;
    while (lite_arready !== 1'b1) begin
      lite_sample();
      count++;
      if (lite_rst_n !== 1'b1 || count > LITE_TIMEOUT) begin
        if (lite_rst_n === 1'b1)
          fail($sformatf("read of %03h not accepted", address));
        lite_idle();
        lite_busy = 1'b0;
        return;
      end
    end
    accept_cycle = lite_cycle;
    lite_sample();
    lite_arvalid = 1'b0;

    // Response
    count = 0;
    seen  = 1'b0;
    forever begin
      count++;
      if (lite_rst_n !== 1'b1 || count > LITE_TIMEOUT) begin
        if (lite_rst_n === 1'b1)
          fail($sformatf("no read response from %03h", address));
        lite_idle();
        lite_busy = 1'b0;
        return;
      end
      if (lite_rvalid === 1'b1 && !seen) begin
        seen = 1'b1;
        last_latency = int'(lite_cycle - accept_cycle) - 1;
      end
      if (lite_rvalid === 1'b1 && lite_rready)
        break;
      lite_sample();
      lite_rready = response_ready();
    end
    response = lite_rresp;
    data = lite_rdata;
    lite_sample();
    lite_idle();
    lite_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== OKAY)
      fail($sformatf("write %08h to %03h answered %b", data, address, response));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY)
      fail($sformatf("read of %03h answered %b", address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = '1, input string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read %03h gives %08h, expected %08h under mask %08h",
                     what, address, data, expected, mask));
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value,
                             input int max_cycles, input string what);
    logic [31:0] status;
    longint start;
    start = core_cycle;
    forever begin
      status_read(status);
      if ((status & mask) == (value & mask))
        return;
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("%s: STATUS %08h after %0d cycles", what, status, max_cycles));
        return;
      end
    end
  endtask

  task automatic wait_ready(input string what = "READY");
    status_wait(32'h1, 32'h1, 4 * CLEAR_CYCLES, what);
  endtask

  task automatic clear_sticky();
    reg_write(ADDR_STATUS, 32'h0000_FF00);
  endtask

  // --------------------------------------------------------------------------
  // Catalog access
  // --------------------------------------------------------------------------

  logic [63:0] catalog_shadow [512];

  function automatic logic [63:0] catalog_entry(int index, int variant = 0);
    logic [17:0] vx;
    logic [17:0] vy;
    logic [17:0] vz;
    logic [9:0]  magnitude;
    int          hash;
    hash = (index + 1) * 40503 + variant * 9973;
    vx = 18'(hash * 7 - 65536);
    vy = 18'(hash * 13 + 4096);
    vz = 18'(18'h10000 + (hash % 4096));
    magnitude = 10'(index % 97 + variant);
    return {magnitude, vz, vy, vx};
  endfunction

  task automatic catalog_write(input int index, input logic [63:0] entry,
                               input string what = "catalog write");
    logic [1:0] response;
    reg_write(ADDR_CAT_ADDR, 32'(index));
    reg_write(ADDR_CAT_DATA_LO, entry[31:0]);
    axi_write(ADDR_CAT_DATA_HI, entry[63:32], 4'hF, response);
    if (response !== OKAY)
      fail($sformatf("%s of entry %0d answered %b", what, index, response));
    else if (last_latency > CATALOG_LATENCY)
      fail($sformatf("%s of entry %0d answered after %0d cycles", what, index, last_latency));
    catalog_shadow[index] = entry;
  endtask

  task automatic catalog_read(input int index, output logic [63:0] entry,
                              input string what = "catalog read");
    logic [1:0] response;
    reg_write(ADDR_CAT_ADDR, 32'(index));
    axi_read(ADDR_CAT_DATA_LO, entry[31:0], response);
    if (response !== OKAY)
      fail($sformatf("%s of entry %0d answered %b", what, index, response));
    else if (last_latency > CATALOG_LATENCY)
      fail($sformatf("%s of entry %0d answered after %0d cycles", what, index, last_latency));
    reg_read(ADDR_CAT_DATA_HI, entry[63:32]);
  endtask

  task automatic catalog_expect(input int index, input string what = "catalog");
    logic [63:0] entry;
    catalog_read(index, entry, what);
    if (entry !== catalog_shadow[index])
      fail($sformatf("%s entry %0d reads %016h, expected %016h", what, index, entry,
                     catalog_shadow[index]));
  endtask

  // Successive entries through the address increment
  task automatic catalog_load(input int count, input int variant = 0);
    logic [1:0] response;
    reg_write(ADDR_CAT_ADDR, 32'h0);
    for (int i = 0; i < count; i++) begin
      catalog_shadow[i] = catalog_entry(i, variant);
      reg_write(ADDR_CAT_DATA_LO, catalog_shadow[i][31:0]);
      axi_write(ADDR_CAT_DATA_HI, catalog_shadow[i][63:32], 4'hF, response);
      if (response !== OKAY)
        fail($sformatf("catalog load of entry %0d answered %b", i, response));
    end
  endtask

  // --------------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------------

  typedef struct {
    logic [11:0] address;
    logic [31:0] reset_value;
    logic [31:0] field;
    bit          attitude;
  } register_t;

  register_t rw_registers [21];

  function automatic void build_register_table();
    rw_registers[0]  = '{ADDR_CTRL,         32'h0000_0000, 32'h0000_0001, 1'b0};
    rw_registers[1]  = '{ADDR_IRQ_EN,       32'h0000_0000, 32'h0000_3F00, 1'b0};
    rw_registers[2]  = '{ADDR_FRAME_LINES,  32'h0000_0800, 32'h0000_0FFF, 1'b0};
    rw_registers[3]  = '{ADDR_COADD_FRAMES, 32'h0000_0001, 32'h0000_00FF, 1'b0};
    rw_registers[4]  = '{ADDR_CAT_COUNT,    32'h0000_0000, 32'h0000_03FF, 1'b0};
    rw_registers[5]  = '{ADDR_THRESHOLD,    32'h0000_0000, 32'hFFFF_FFFF, 1'b0};
    rw_registers[6]  = '{ADDR_FOCAL,        32'h0000_0800, 32'h0000_0FFF, 1'b0};
    rw_registers[7]  = '{ADDR_CENTER_X,     32'h0000_4000, 32'h0000_FFFF, 1'b0};
    rw_registers[8]  = '{ADDR_CENTER_Y,     32'h0000_4000, 32'h0000_FFFF, 1'b0};
    rw_registers[9]  = '{ADDR_MISS_LIMIT,   32'h0000_0004, 32'h0000_000F, 1'b0};
    rw_registers[10] = '{ADDR_CAT_ADDR,     32'h0000_0000, 32'h0000_01FF, 1'b0};
    for (int i = 0; i < 9; i++)
      rw_registers[11 + i] = '{ADDR_ATT0 + 12'(4 * i),
                               (i % 4 == 0) ? 32'h0001_FFFF : 32'h0, 32'h0003_FFFF, 1'b1};
    rw_registers[20] = '{ADDR_CAT_DATA_LO, 32'h0, 32'hFFFF_FFFF, 1'b0};
  endfunction

  // IRQ_EN bits 15 and 14 enable no interrupt and are not checked
  function automatic logic [31:0] read_mask(int i);
    return (rw_registers[i].address == ADDR_IRQ_EN) ? 32'hFFFF_3FFF : 32'hFFFF_FFFF;
  endfunction

  function automatic logic [31:0] read_value(int i, logic [31:0] stored);
    logic [31:0] value;
    value = stored & rw_registers[i].field;
    if (rw_registers[i].attitude)
      value = {{14{value[17]}}, value[17:0]};
    return value;
  endfunction

  // Registers that keep their value through a core reset, with the bench's values
  logic [31:0] kept_values [21];

  task automatic registers_expect(input bit reset_values, input string what);
    for (int i = 0; i < 20; i++)
      if (rw_registers[i].address != ADDR_CAT_ADDR)
        reg_expect(rw_registers[i].address,
                   reset_values ? rw_registers[i].reset_value : read_value(i, kept_values[i]),
                   read_mask(i), what);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic power_on_reset();
    core_rst_n   = 1'b0;
    lite_rst_n   = 1'b0;
    pix_valid    = 1'b0;
    pix_data     = '0;
    pix_sof      = 1'b0;
    pix_eol      = 1'b0;
    cen_tready   = 1'b1;
    lite_awaddr  = '0;
    lite_wdata   = '0;
    lite_wstrb   = '0;
    lite_araddr  = '0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    lite_idle();
    core_wait(4);
    checks_on = 1'b1;
    core_wait(12);
    lite_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_wait(4);
  endtask

  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic lite_reset(input int cycles);
    lite_align();
    lite_rst_n = 1'b0;
    lite_idle();
    lite_wait(cycles);
    lite_rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [31:0] script [65536];
  string       cut_at;
  int          branch_count;
  logic [63:0] branch_records [N_STARS + 1][MAX_BRANCH];
  int          beats_checked;
  longint      beats_counted;
  longint      beat_cycles;
  bit          beats_figure;

  // Block's own beat count of every frame against the beats the bench sent
  task automatic beat_counter();
    logic [31:0] beats;
    int          slot;
    forever begin
      while (frames_sent <= beats_checked)
        @(negedge core_clk);
      slot = beats_checked % MAX_FRAMES;
      while (core_cycle < frame_last_cycle[slot] + 40)
        @(negedge core_clk);
      reg_read(ADDR_BEATS, beats);
      if (beats != 32'(frame_beats[slot]))
        fail($sformatf("BEATS %0d after frame %0d, %0d beats sent", beats, beats_checked + 1,
                       frame_beats[slot]));
      beats_counted += longint'(beats);
      beat_cycles   += frame_last_cycle[slot] - frame_first_cycle[slot] + 1;
      beats_checked++;
    end
  endtask

  task automatic run_case(input string name);
    string       path;
    int          pc;
    logic [7:0]  op;
    logic [23:0] arg;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] word;
    logic [1:0]  response;
    int          slot;
    longint      start;

    path = {"tests/cases/", name, CASE_SUFFIX, ".hex"};
    for (int i = 0; i < 65536; i++)
      script[i] = '1;
    $readmemh(path, script);
    scoreboard_on = 1'b1;
    pc = 0;

    forever begin
      op  = script[pc][31:24];
      arg = script[pc][23:0];
      pc++;
      case (op)
        8'h00: begin
          start = core_cycle;
          while (!stream_idle_now() || taken_records.size() < expected_records.size()
                 || (beats_figure && beats_checked < frames_sent))
            @(negedge core_clk);
          core_wait(256);
          if (taken_records.size() != expected_records.size())
            fail($sformatf("%0d records taken, %0d expected", taken_records.size(),
                           expected_records.size()));
          if (beats_figure && beat_cycles > 0)
            $display("FIGURE beats_per_cycle %0.6f", real'(beats_counted) / real'(beat_cycles));
          return;
        end
        8'h01: begin
          reg_write(arg[11:0], script[pc]);
          pc++;
        end
        8'h02: begin
          data = script[pc];
          mask = script[pc + 1];
          pc += 2;
          reg_expect(arg[11:0], data, mask, "case");
        end
        8'h03: core_wait(int'(arg));
        8'h04, 8'h0E: begin
          word = script[pc];
          pc++;
          slot = queue_frame(int'(word[11:0]), int'(word[23:16]), int'(word[31:24]));
          if (op == 8'h0E) begin
            frame_lines[slot] = int'(script[pc][11:0]);
            pc++;
          end
          frame_stars[slot] = int'(arg);
          if (arg > MAX_STARS)
            fail("too many stars in a frame");
          for (int i = 0; i < int'(arg) && i < MAX_STARS; i++) begin
            star_x[slot][i]   = int'($signed(script[pc][17:0]));
            star_y[slot][i]   = int'($signed(script[pc + 1][17:0]));
            star_amp[slot][i] = int'(script[pc + 1][29:18]);
            pc += 2;
          end
        end
        8'h05: begin
          for (int i = 0; i < 64; i++)
            psf[i] = int'(script[pc + i][7:0]);
          pc += 64;
        end
        8'h06: begin
          expected_records.push_back({script[pc], script[pc + 1]});
          pc += 2;
          compare_records();
        end
        8'h07: stream_lines = int'(arg);
        8'h08: while (taken_records.size() < int'(arg))
                 @(negedge core_clk);
        8'h09: begin
          mask = script[pc];
          data = script[pc + 1];
          pc += 2;
          status_wait(mask, data, 1 << 30, "case WAIT_STATUS");
        end
        8'h0A: begin
          reg_write(ADDR_CAT_ADDR, 32'h0);
          for (int i = 0; i < int'(arg); i++) begin
            reg_write(ADDR_CAT_DATA_LO, script[pc]);
            axi_write(ADDR_CAT_DATA_HI, script[pc + 1], 4'hF, response);
            if (response !== OKAY)
              fail($sformatf("case catalog entry %0d answered %b", i, response));
            pc += 2;
          end
        end
        8'h0B: wait_frames(int'(arg));
        8'h0C: ready_pattern = int'(arg);
        8'h0D: begin
          peak_frame  = int'(arg[7:0]);
          peak_coadd  = int'(arg[15:8]);
          peak_count  = int'(arg[23:16]);
          peak_line   = int'(script[pc][31:20]);
          peak_first  = int'(script[pc][19:10]);
          peak_last   = int'(script[pc][9:0]);
          pc++;
          for (int i = 0; i < peak_count; i++) begin
            if (i < N_STARS) begin
              peak_slot[i] = int'(script[pc][27:24]);
              peak_y0[i]   = int'(script[pc][23:12]);
              peak_x0[i]   = int'(script[pc][11:0]);
            end
            pc++;
          end
          void'($value$plusargs("peak_frame=%d", peak_frame));
          void'($value$plusargs("peak_line=%d", peak_line));
          peak_windows_check();
          fork
            peak_monitor();
          join_none
        end
        8'h0F, 8'h10: begin
          branch_count = int'(arg[23:8]);
          if (branch_count > MAX_BRANCH)
            fail($sformatf("%0d records in a memory BIST branch", branch_count));
          for (int c = 0; c <= N_STARS; c++)
            for (int i = 0; i < branch_count; i++) begin
              if (i < MAX_BRANCH)
                branch_records[c][i] = {script[pc], script[pc + 1]};
              pc += 2;
            end
          if (op == 8'h0F)
            bist_cut_readout(int'(arg[7:0]));
          else
            bist_swap_readout(int'(arg[7:0]));
        end
        default: begin
          fail($sformatf("unknown case operation %08h at word %0d of %s", script[pc - 1],
                         pc - 1, path));
          return;
        end
      endcase
    end
  endtask

  // --------------------------------------------------------------------------
  // Peak window
  // --------------------------------------------------------------------------

  // The case lists the windows of the peak frame from the model. The
  // plusargs peak_frame and peak_line move the window, to see the checks fail.
  localparam int PEAK_LEAD = 80;
  localparam int PEAK_TAIL = 64;

  bit     peak_polled;
  longint peak_poll_before;
  longint peak_poll_after;

  // Every slot has a window whose footprint holds the peak line and the line
  // before it, inside the beats of the window
  function automatic void peak_windows_check();
    bit [N_STARS-1:0] listed;
    listed = '0;
    if (peak_count != N_STARS)
      fail($sformatf("peak window: %0d windows in frame %0d, %0d slots", peak_count, peak_frame,
                     N_STARS));
    for (int i = 0; i < peak_count && i < N_STARS; i++) begin
      if (peak_slot[i] >= N_STARS || listed[peak_slot[i]])
        fail($sformatf("peak window: slot %0d listed twice", peak_slot[i]));
      else
        listed[peak_slot[i]] = 1'b1;
      if (peak_line <= peak_y0[i] || peak_line > peak_y0[i] + 16)
        fail($sformatf("peak window: line %0d is not in rows %0d to %0d of slot %0d's window",
                       peak_line, peak_y0[i] + 1, peak_y0[i] + 16, peak_slot[i]));
      if (peak_x0[i] / 2 < peak_first || (peak_x0[i] + 16) / 2 > peak_last)
        fail($sformatf("peak window: columns %0d to %0d of slot %0d lie outside beats %0d to %0d",
                       peak_x0[i], peak_x0[i] + 16, peak_slot[i], peak_first, peak_last));
    end
    if (peak_first + PEAK_FILL + PEAK_CYCLES - 1 > peak_last)
      fail($sformatf("peak window: %0d cycles after a fill of %0d do not fit in beats %0d to %0d",
                     PEAK_CYCLES, PEAK_FILL, peak_first, peak_last));
  endfunction

  // Slots whose sums the window writes: beats peak_first to
  // peak_first + PEAK_CYCLES - 1 reach the sum write inside it
  function automatic string peak_slots_text();
    string text;
    int    last_column;
    text = "";
    last_column = 2 * (peak_first + PEAK_CYCLES - 1) + 1;
    for (int i = 0; i < peak_count && i < N_STARS; i++)
      if (peak_x0[i] <= last_column)
        text = {text, $sformatf(" %0d", peak_slot[i])};
    return text;
  endfunction

  // STATUS.SCAN_BUSY is read just before the window opens and again after it
  // closes. With no COMMIT between the two reads, one scan spans the window.
  // The second read waits PEAK_TAIL cycles for the status synchronizer.
  task automatic peak_monitor();
    logic [31:0] status;
    longint      first_poll;
    wait (peak_expected > 0);
    while (core_cycle < peak_expected - PEAK_LEAD)
      @(negedge core_clk);
    first_poll = core_cycle;
    status_read(status);
    peak_poll_before = core_cycle;
    if (peak_start_cycle > 0)
      fail($sformatf("peak window: opened at cycle %0d, before the STATUS read ended at cycle %0d",
                     peak_start_cycle, core_cycle));
    if (!status[SCAN_BUSY])
      fail($sformatf("peak window: no catalog scan before the window (STATUS %08h)", status));
    wait (peak_end_cycle > 0);
    while (core_cycle < peak_end_cycle + PEAK_TAIL)
      @(negedge core_clk);
    peak_poll_after = core_cycle;
    status_read(status);
    if (!status[SCAN_BUSY])
      fail($sformatf("peak window: no catalog scan after the window (STATUS %08h)", status));
    if (commit_cycle >= first_poll)
      fail($sformatf("peak window: COMMIT written at cycle %0d, between the STATUS reads",
                     commit_cycle));
    peak_polled = 1'b1;
  endtask

  // At the end of the run: a readout sent its first record before the window
  // and its last after it, and every slot of the peak period had its windows
  function automatic void peak_records_check();
    int          period;
    int          first;
    int          spanned;
    logic [63:0] record;
    if (!peak_polled || peak_start_cycle == 0 || peak_end_cycle == 0) begin
      fail($sformatf("peak window: frame %0d line %0d never streamed or was not polled", peak_frame,
                     peak_line));
      return;
    end
    if (peak_end_cycle - peak_start_cycle != PEAK_CYCLES
        || peak_start_cycle - band_start_cycle != PEAK_FILL
        || peak_beats_seen != PEAK_FILL + PEAK_CYCLES)
      fail($sformatf("peak window: cycles %0d to %0d after a band start at %0d, %0d beats checked",
                     peak_start_cycle, peak_end_cycle, band_start_cycle, peak_beats_seen));
    if (peak_ready_low)
      fail("peak window: cen_tready low inside the window, so the readout may have paused");
    spanned = -1;
    for (int i = 0; i + N_STARS <= taken_records.size(); i++)
      if (taken_records[i][48:45] == 0 && taken_cycles[i] <= peak_start_cycle
          && taken_cycles[i + N_STARS - 1] >= peak_end_cycle)
        spanned = i;
    if (spanned < 0) begin
      fail($sformatf("peak window: no readout sends records over cycles %0d to %0d",
                     peak_start_cycle, peak_end_cycle));
    end else begin
      note($sformatf("peak %0d to %0d: SCAN_BUSY at %0d and %0d, records %0d to %0d at %0d and %0d",
                     peak_start_cycle, peak_end_cycle, peak_poll_before, peak_poll_after, spanned,
                     spanned + N_STARS - 1, taken_cycles[spanned],
                     taken_cycles[spanned + N_STARS - 1]));
      for (int s = 0; s + 1 < N_STARS; s++)
        if (taken_cycles[spanned + s] <= peak_start_cycle
            && taken_cycles[spanned + s + 1] > peak_start_cycle)
          note($sformatf("peak window: records of slots %0d and %0d taken at %0d and %0d",
                         s, s + 1, taken_cycles[spanned + s], taken_cycles[spanned + s + 1]));
    end
    note($sformatf("peak window: band %0d to %0d, sum writes of slots%s", band_start_cycle,
                   band_end_cycle, peak_slots_text()));
    period = (peak_frame - 1) / ((peak_coadd > 0) ? peak_coadd : 1);
    first  = period * N_STARS;
    if (first + N_STARS > taken_records.size()) begin
      fail($sformatf("peak window: no records of period %0d", period));
      return;
    end
    for (int s = 0; s < N_STARS; s++) begin
      record = taken_records[first + s];
      if (record[17] || record[22])
        fail($sformatf("peak window: slot %0d had no window in period %0d: %s", s, period,
                       record_text(record)));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Memory BIST during a readout
  // --------------------------------------------------------------------------

  // Falling edge at which the record of a slot is on cen_*, or any edge after it
  task automatic record_shown(input int first, input int slot);
    while (!(taken_records.size() > first + slot
             || (taken_records.size() == first + slot && cen_tvalid === 1'b1)))
      @(negedge core_clk);
  endtask

  // MBIST_START is written during the readout of a period at the point that
  // cut_at selects: first (slot 0's record appears on cen_*), mid (half a
  // slot after slot 5's record appears), last (slot N_STARS - 1's record
  // appears and is held on cen_* until MBIST_BUSY is seen) or after (the cycle
  // after the last record is taken). The case gives the expected records from
  // this period on for a cut at each slot and for none.
  task automatic bist_cut_readout(input int period);
    int          first;
    int          cut;
    int          forced;
    longint      last_beat;
    longint      busy_cycle;
    logic [31:0] status;

    first = N_STARS * period;
    reg_expect(ADDR_STATUS, 32'h0, 32'(1) << BIST_CUT, "BIST_CUT before memory BIST");
    cut_expected = 1'b1;
    mbist_write_cycle = 0;

    // Trigger
    case (cut_at)
      "first": record_shown(first, 0);
      "mid": begin
        record_shown(first, 5);
        core_wait(SLOT_READS / 2);
      end
      "last": begin
        ready_hold_at = first + N_STARS - 1;
        record_shown(first, N_STARS - 1);
      end
      "after": begin
        while (taken_records.size() < first + N_STARS)
          @(negedge core_clk);
      end
      default: begin
        fail($sformatf("unknown +cut_at=%s", cut_at));
        return;
      end
    endcase
    if (!stream_idle_now() || frames_sent == 0)
      fail("frames streamed during the readout that memory BIST cuts");
    last_beat = frame_last_cycle[(frames_sent - 1) % MAX_FRAMES];
    reg_write(ADDR_CMD, CMD_MBIST_START);

    // First STATUS read that shows MBIST_BUSY
    forever begin
      status_read(status);
      if (status[MBIST_BUSY])
        break;
      if (core_cycle - mbist_write_cycle > 400) begin
        fail($sformatf("no MBIST_BUSY after MBIST_START (STATUS %08h)", status));
        break;
      end
    end
    busy_cycle = core_cycle;
    ready_hold_at = -1;
    wait_records(first + N_STARS, 20000, "records of the readout during memory BIST");
    if (taken_records.size() < first + N_STARS)
      return;

    // Cut records form a suffix of the readout
    cut = N_STARS;
    for (int s = 0; s < N_STARS; s++)
      if (cut_code(taken_records[first + s])) begin
        if (cut == N_STARS)
          cut = s;
      end else if (cut < N_STARS) begin
        fail($sformatf("slot %0d sent as measured after slot %0d was cut: %s", s, cut,
                       record_text(taken_records[first + s])));
      end

    // Slot s reads its 128 words one per cycle after slots 0 to s - 1, so its
    // reads start no earlier than last_beat + 128 s, where last_beat is the
    // cycle that took the period's last beat. MBIST_START took effect before
    // busy_cycle, the end of the first STATUS read with MBIST_BUSY set. A slot
    // with last_beat + 128 s >= busy_cycle had read nothing then and must be
    // cut. A record on cen_* by the cycle that accepted the write must not be.
    forced = 0;
    for (int s = 0; s < N_STARS; s++) begin
      if (last_beat + longint'(SLOT_READS * s) >= busy_cycle) begin
        forced++;
        if (!cut_code(taken_records[first + s]))
          fail($sformatf("slot %0d sent as measured, its reads start in cycle %0d or later, %s %0d",
                         s, last_beat + longint'(SLOT_READS * s), "MBIST_BUSY read by cycle",
                         busy_cycle));
      end
      if (cut_code(taken_records[first + s]) && taken_shown[first + s] <= mbist_write_cycle)
        fail($sformatf("slot %0d cut, its record was on cen_* from cycle %0d, %s %0d", s,
                       taken_shown[first + s], "MBIST_START accepted in cycle", mbist_write_cycle));
    end
    if ((cut_at == "first" || cut_at == "mid") && forced == 0)
      fail($sformatf("MBIST_BUSY read in cycle %0d, too late for the bound to require a cut",
                     busy_cycle));
    note($sformatf("last beat in cycle %0d, MBIST_START accepted %0d, MBIST_BUSY read %0d",
                   last_beat, mbist_write_cycle, busy_cycle));
    note($sformatf("%0d slots cut, %0d of them bound to be", N_STARS - cut, forced));

    // Records from this period on, with offsets and misses as the cut leaves them
    for (int i = 0; i < branch_count && i < MAX_BRANCH; i++)
      expected_records.push_back(branch_records[cut][i]);
    compare_records();

    // BIST_CUT exactly when a record was cut, and its clear
    lite_wait(8);
    reg_expect(ADDR_STATUS, 32'(cut < N_STARS) << BIST_CUT, 32'(1) << BIST_CUT,
               "BIST_CUT after the readout");
    reg_write(ADDR_STATUS, 32'(1) << BIST_CUT);
    reg_expect(ADDR_STATUS, 32'h0, 32'(1) << BIST_CUT, "BIST_CUT after its clear");
    cut_expected = 1'b0;

    // End of memory BIST
    mbist_wait("MBIST_DONE after the cut readout");
    wait_ready("READY after memory BIST");
    reg_expect(ADDR_STATUS, 32'h0000_1011, 32'h0000_501D, "STATUS after memory BIST");
    reg_expect(ADDR_MBIST_FAIL, 32'h0, '1, "fail flags after memory BIST");
    reg_write(ADDR_STATUS, 32'(1) << MBIST_DONE);
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST while a period waits for its swap
  // --------------------------------------------------------------------------

  // The readout of the given period is held from its first record, and the
  // next period ends behind it. MBIST_START is written 500 cycles after the
  // last beat and cen_tready rises 3000 cycles later. Slot 0's record waits
  // on cen_* and is never cut, and the unit reads at most the two slots
  // after it, so the first cut slot is 1 to 3. The waiting period is left
  // to the case, whose records from this period on follow the cut.
  localparam int SWAP_BIST_DELAY   = 500;
  localparam int SWAP_READY_DELAY  = 3000;
  localparam int SWAP_CUT_LAST     = 3;

  task automatic bist_swap_readout(input int period);
    int          first;
    int          cut;
    longint      last_beat;
    longint      start;
    logic [31:0] status;

    first = N_STARS * period;
    ready_hold_at = first;
    cut_expected = 1'b1;

    // Period waiting for its swap
    while (!stream_idle_now())
      @(negedge core_clk);
    last_beat = frame_last_cycle[(frames_sent - 1) % MAX_FRAMES];
    while (core_cycle < last_beat + SWAP_BIST_DELAY)
      @(negedge core_clk);
    status_read(status);
    if ((status & 32'h0000_007F) != 32'h0000_0045)
      fail($sformatf("STATUS %08h before memory BIST, expected READY, CAT_VALID and SWAP_PENDING alone",
                     status));
    if (taken_records.size() != first || cen_tvalid !== 1'b1)
      fail($sformatf("%0d records taken before memory BIST, cen_tvalid %b; slot 0 of period %0d should wait",
                     taken_records.size(), cen_tvalid, period));
    reg_write(ADDR_CMD, CMD_MBIST_START);
    start = core_cycle;
    status_wait(32'(1) << MBIST_BUSY, 32'(1) << MBIST_BUSY, 400, "MBIST_BUSY with a swap pending");

    // Held readout
    while (core_cycle < start + SWAP_READY_DELAY)
      @(negedge core_clk);
    ready_hold_at = -1;
    wait_records(first + N_STARS, 20000, "records of the readout held over memory BIST");
    if (taken_records.size() < first + N_STARS)
      return;
    cut = N_STARS;
    for (int s = 0; s < N_STARS; s++)
      if (cut_code(taken_records[first + s])) begin
        if (cut == N_STARS)
          cut = s;
      end else if (cut < N_STARS) begin
        fail($sformatf("slot %0d sent as measured after slot %0d was cut: %s", s, cut,
                       record_text(taken_records[first + s])));
      end
    note($sformatf("held readout of period %0d: first cut slot %0d", period, cut));
    if (cut < 1 || cut > SWAP_CUT_LAST)
      fail($sformatf("held readout of period %0d cut from slot %0d, expected slot 1 to %0d", period, cut,
                     SWAP_CUT_LAST));
    for (int i = 0; i < branch_count && i < MAX_BRANCH; i++)
      expected_records.push_back(branch_records[cut][i]);
    compare_records();

    // BIST_CUT of the held readout, cleared so the waiting period must set it again
    lite_wait(8);
    reg_expect(ADDR_STATUS, 32'(cut < N_STARS) << BIST_CUT, 32'(1) << BIST_CUT,
               "BIST_CUT after the held readout");
    reg_write(ADDR_STATUS, 32'(1) << BIST_CUT);

    // Swap still pending after the BIST
    mbist_wait("MBIST_DONE with a swap pending");
    wait_ready("READY after memory BIST with a swap pending");
    reg_expect(ADDR_STATUS, 32'h0000_1051, 32'h0000_505F, "STATUS after memory BIST with a swap pending");
    reg_write(ADDR_STATUS, 32'(1) << MBIST_DONE);
  endtask

  // --------------------------------------------------------------------------
  // Directed runs: common set-up
  // --------------------------------------------------------------------------

  task automatic setup_stream(input int lines, input int coadd);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_FRAME_LINES, 32'(lines));
    reg_write(ADDR_COADD_FRAMES, 32'(coadd));
    stream_lines = lines;
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic queue_frames(input int count);
    repeat (count) void'(queue_frame(200, 0, 8));
  endtask

  task automatic wait_frames(input int count);
    while (frames_sent < count)
      @(negedge core_clk);
  endtask

  task automatic wait_idle();
    while (!stream_idle_now())
      @(negedge core_clk);
  endtask

  task automatic wait_records(input int count, input int max_cycles, input string what);
    longint start;
    start = core_cycle;
    while (taken_records.size() < count) begin
      @(negedge core_clk);
      if (core_cycle - start > max_cycles) begin
        fail($sformatf("%s: %0d records after %0d cycles, %0d expected", what,
                       taken_records.size(), max_cycles, count));
        return;
      end
    end
  endtask

  // A frame that must be counted by the block
  task automatic frame_counted(input string what);
    logic [31:0] periods;
    logic [31:0] after;
    int          first;
    reg_read(ADDR_PERIODS, periods);
    first = taken_records.size();
    void'(queue_frame(300, 0, 8));
    wait_idle();
    core_wait(64);
    reg_read(ADDR_PERIODS, after);
    if (after != periods + 1)
      fail($sformatf("%s: PERIODS went from %0d to %0d over one frame", what, periods, after));
    reg_expect(ADDR_BEATS, 32'(stream_lines * LINE_BEATS), '1, what);
    wait_records(first + N_STARS, 20000, what);
  endtask

  // --------------------------------------------------------------------------
  // Run: stream, errors in consecutive cycles
  // --------------------------------------------------------------------------

  // Two beats without pix_sof in consecutive cycles follow each frame after
  // an idle gap, which grows by one cycle from frame to frame. The first two
  // frames also carry a line without its pix_eol. The start delays put the
  // pairs at four cycles modulo 4 and those lines at both phases of lite_clk.
  localparam int ERROR_GAP_FIRST = 40;
  localparam int ERROR_FRAMES    = 4;
  localparam int NO_EOL_LINE     = 5;

  function automatic int error_frame_delay(int frame);
    case (frame)
      1:       return 1;
      2:       return 3;
      default: return 0;
    endcase
  endfunction

  task automatic stream_error_expect(input string what);
    logic [31:0] status;
    lite_wait(4);
    status_read(status);
    if (!status[STREAM_ERR])
      fail($sformatf("%s: STATUS %08h, STREAM_ERR clear", what, status));
    irq_expect(1'b1, what);
    reg_write(ADDR_STATUS, 32'(1) << STREAM_ERR);
    reg_expect(ADDR_STATUS, 32'h0, 32'(1) << STREAM_ERR, {what, ", cleared"});
    irq_expect(1'b0, {what, ", cleared"});
  endtask

  task automatic run_stream_errors();
    int    slot;
    int    gap;
    int    delay;
    string what;

    scoreboard_on = 1'b0;
    setup_stream(32, 1);
    reg_write(ADDR_IRQ_EN, 32'(1) << STREAM_ERR);
    clear_sticky();
    irq_expect(1'b0, "STREAM_ERR enabled alone");

    for (int frame = 0; frame < ERROR_FRAMES; frame++) begin
      gap   = ERROR_GAP_FIRST + frame;
      delay = error_frame_delay(frame);
      lite_align();
      core_wait(delay);
      slot = queue_frame(200, 0, gap);
      if (frame < 2)
        frame_no_eol[slot] = NO_EOL_LINE;
      while (!in_frame)
        @(negedge core_clk);

      // Line without its pix_eol
      if (frame < 2) begin
        while (current_line <= NO_EOL_LINE)
          @(negedge core_clk);
        stream_error_expect($sformatf("line %0d sent without its pix_eol, first beat of the frame at a %s edge of lite_clk",
                                      NO_EOL_LINE, (delay % 2 == 1) ? "rising" : "falling"));
      end

      // Beat pair after the gap
      stray_cycle = 0;
      stray_gap   = 0;
      stray_beats = 2;
      wait_idle();
      stray_gap = 4;
      what = $sformatf("beats without pix_sof in cycles %0d and %0d, %0d cycles after a frame, the %s at a rising edge of lite_clk",
                       stray_cycle, stray_cycle + 1, gap, stray_rising ? "first" : "second");
      note(what);
      stream_error_expect(what);
    end
    reg_write(ADDR_IRQ_EN, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Run: stream, stream error on the first beat after a restart
  // --------------------------------------------------------------------------

  // After each restart the first frame carries pix_sof and pix_eol on one
  // beat. The error then falls in the cycle that begins the period, and every
  // record of that period must carry STREAM.
  localparam int START_LINES  = 32;
  localparam int START_COADD  = 2;
  localparam int START_GAP    = 40;
  localparam int START_STRAYS = 3;
  localparam int START_AMP    = 2400;

  // Star positions in sixteenths of a pixel, one per slot, 120 pixels apart
  function automatic int start_x(int star);
    return 16 * (48 + 120 * star) + 5;
  endfunction

  function automatic int start_y(int star);
    return 16 * (12 + star % 3) + 7;
  endfunction

  // The reset attitude maps each positive component v to v - 1. With vz = 0.5
  // and the optical centre at 0 a star lands at half of vx and vy, so each is
  // twice the position plus one.
  function automatic logic [63:0] start_entry(int star);
    logic [17:0] vx;
    logic [17:0] vy;
    logic [17:0] vz;
    vx = 18'(2 * start_x(star) + 1);
    vy = 18'(2 * start_y(star) + 1);
    vz = 18'h10000;
    return {10'(10 + star), vz, vy, vx};
  endfunction

  task automatic start_catalog(input string what);
    for (int i = 0; i < N_STARS; i++)
      catalog_write(i, start_entry(i), what);
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
  endtask

  function automatic void start_frame(bit top_error);
    int slot;
    slot = queue_frame(200, 0, START_GAP);
    if (top_error)
      frame_top_beats[slot] = 1;
    frame_stars[slot] = N_STARS;
    for (int i = 0; i < N_STARS; i++) begin
      star_x[slot][i]   = start_x(i);
      star_y[slot][i]   = start_y(i);
      star_amp[slot][i] = START_AMP;
    end
  endfunction

  // COMMIT in line 1 of every frame. It runs beside the checks, which can
  // hold the register port past line 1 while a readout drains.
  task automatic start_commits();
    int committed;
    committed = frames_started;
    forever begin
      while (!(in_frame && current_line == 1 && frames_started > committed))
        @(negedge core_clk);
      committed = frames_started;
      reg_write(ADDR_CMD, CMD_COMMIT);
    end
  endtask

  // A flagged period has STREAM 1 and VALID 0 in every slot, a clean one
  // STREAM 0, and VALID 1 as well where its slots hold measured stars. Each
  // field gets one failure that lists its slots, so a run shows every restart.
  task automatic start_records_check(input int first, input bit flagged, input bit measured,
                                     input logic [5:0] period, input string what);
    logic [63:0] record;
    logic [63:0] example [3];
    string       slots [3];
    for (int i = 0; i < N_STARS; i++) begin
      record = taken_records[first + i];
      if (record[63:58] !== period) begin
        if (slots[0] == "")
          example[0] = record;
        slots[0] = {slots[0], $sformatf(" %0d", record[48:45])};
      end
      if (record[19] !== flagged) begin
        if (slots[1] == "")
          example[1] = record;
        slots[1] = {slots[1], $sformatf(" %0d", record[48:45])};
      end
      if ((flagged || measured) && record[16] !== measured) begin
        if (slots[2] == "")
          example[2] = record;
        slots[2] = {slots[2], $sformatf(" %0d", record[48:45])};
      end
    end
    if (slots[0] != "")
      fail($sformatf("%s: PERIOD is not %0d in slots%s, first %s", what, period, slots[0],
                     record_text(example[0])));
    if (slots[1] != "")
      fail($sformatf("%s: STREAM %b in slots%s, first %s", what, !flagged, slots[1],
                     record_text(example[1])));
    if (slots[2] != "")
      fail($sformatf("%s: VALID %b in slots%s, first %s", what, !measured, slots[2],
                     record_text(example[2])));
  endtask

  // Stray beats, then the error frame and clean frames with a COMMIT in each.
  // The error frame and the next one form the flagged period. With
  // next_period set, two more frames close a clean period, otherwise the
  // last frame leaves a period one frame in.
  task automatic start_period(input string restart, input bit next_period);
    logic [31:0] periods;
    int          first;
    int          number;
    int          frames;
    logic [31:0] events;

    // Beats before the first pix_sof
    clear_sticky();
    stray_gap   = 0;
    stray_beats = START_STRAYS;
    wait_idle();
    stray_gap = 4;
    lite_wait(4);
    reg_expect(ADDR_STATUS, 32'h0, 32'(1) << STREAM_ERR, {restart, ", beats before pix_sof"});

    reg_read(ADDR_PERIODS, periods);
    first  = taken_records.size();
    number = frames_queued;
    frames = next_period ? 4 : 3;
    start_frame(1'b1);
    for (int i = 1; i < frames; i++)
      start_frame(1'b0);

    // Error frame
    wait_frames(number + 1);
    lite_wait(4);
    events = (32'(1) << STREAM_ERR) | (32'(1) << COMMIT_LOST);
    reg_expect(ADDR_STATUS, 32'(1) << STREAM_ERR, events,
               {restart, ", frame with pix_sof and pix_eol on beat 0"});
    reg_expect(ADDR_BEATS, 32'(1 + (START_LINES - 1) * LINE_BEATS), '1,
               {restart, ", frame with a one-beat line 0"});
    reg_expect(ADDR_PERIODS, periods, '1, {restart, ", period open after the error frame"});
    reg_write(ADDR_STATUS, 32'(1) << STREAM_ERR);

    // Flagged period
    wait_frames(number + 2);
    lite_wait(4);
    reg_expect(ADDR_PERIODS, periods + 1, '1, {restart, ", period closed by the next frame"});
    wait_records(first + N_STARS, 20000, {restart, ", flagged period"});
    if (taken_records.size() >= first + N_STARS)
      start_records_check(first, 1'b1, 1'b0, periods[5:0], {restart, ", flagged period"});

    // Next period
    wait_frames(number + frames);
    if (!next_period)
      return;
    wait_records(first + 2 * N_STARS, 20000, {restart, ", next period"});
    if (taken_records.size() >= first + 2 * N_STARS)
      start_records_check(first + N_STARS, 1'b0, 1'b1, periods[5:0] + 6'd1,
                          {restart, ", next period"});
    reg_expect(ADDR_STATUS, 32'h0, events, {restart, ", next period"});
  endtask

  task automatic run_stream_start();
    int first;

    // Settings and catalog. MISS_LIMIT 0 keeps every slot through the
    // flagged periods.
    for (int d = 0; d < 64; d++)
      psf[d] = (d < 40) ? $rtoi(255.0 * $exp(-real'(d * d) / (2.0 * 12.8 * 12.8)) + 0.5) : 0;
    reg_write(ADDR_CAT_COUNT, 32'(N_STARS));
    reg_write(ADDR_THRESHOLD, 32'd1000);
    reg_write(ADDR_FOCAL, 32'd2048);
    reg_write(ADDR_CENTER_X, 32'h0);
    reg_write(ADDR_CENTER_Y, 32'h0);
    reg_write(ADDR_MISS_LIMIT, 32'h0);
    start_catalog("catalog");
    setup_stream(START_LINES, START_COADD);
    fork
      start_commits();
    join_none

    // Clean period
    first = taken_records.size();
    start_frame(1'b0);
    start_frame(1'b0);
    wait_frames(2);
    wait_records(first + N_STARS, 20000, "first period");
    if (taken_records.size() >= first + N_STARS)
      start_records_check(first, 1'b0, 1'b0, 6'd0, "first period");
    reg_expect(ADDR_STATUS, 32'h0, 32'(1) << STREAM_ERR, "first period");

    // ENABLE restart
    reg_write(ADDR_CTRL, 32'h0);
    core_wait(100);
    reg_write(ADDR_CTRL, 32'h1);
    start_period("ENABLE restart", 1'b1);

    // Core resets. The register bank keeps CTRL and the settings, and only
    // the catalog valid flag must be set again.
    for (int cycles = 8; cycles <= 11; cycles++) begin
      core_reset(cycles);
      status_wait((32'(1) << CORE_RESET) | (32'(1) << READY), 32'(1) << READY, 4 * CLEAR_CYCLES,
                  $sformatf("READY after a core reset of %0d cycles", cycles));
      reg_write(ADDR_CMD, CMD_CAT_LOADED);
      start_period($sformatf("core reset of %0d cycles", cycles), cycles == 8);
    end

    // Memory BIST, started one frame into a period
    reg_write(ADDR_CMD, CMD_MBIST_START);
    mbist_wait("memory BIST restart");
    wait_ready("READY after memory BIST");
    start_catalog("catalog after memory BIST");
    start_period("memory BIST restart", 1'b1);
  endtask

  // The stream run goes on with these checks from a power-on reset of both
  // domains and a cleared bench, because they count frames and periods from
  // zero and rely on the reset attitude. The error count is kept.
  task automatic restart_stream_start();
    lite_align();
    bench_clear();
    test_name = "stream_start";
    note("power-on reset, then a stream error after each restart");
    power_on_reset();
    wait_ready();
  endtask

  // --------------------------------------------------------------------------
  // Run: registers
  // --------------------------------------------------------------------------

  task automatic sticky_expect(input int bit_index, input string what);
    status_wait(32'(1) << bit_index, 32'(1) << bit_index, 400, what);
  endtask

  task automatic mbist_wait(input string what);
    status_wait(32'(1) << MBIST_DONE, 32'(1) << MBIST_DONE, 2 * MBIST_CYCLES, what);
  endtask

  task automatic irq_expect(input logic level, input string what);
    lite_wait(3);
    if (lite_irq !== level)
      fail($sformatf("%s: lite_irq is %b", what, lite_irq));
  endtask

  task automatic write_read_together(input logic [11:0] write_address, input logic [31:0] data,
                                     input logic [11:0] read_address, input int bready_delay,
                                     output logic [31:0] read_data);
    bit     write_done;
    bit     read_done;
    bit     write_accepted;
    bit     read_accepted;
    longint write_edge;
    longint read_edge;
    longint response_edge;
    int     count;
    lite_acquire();
    lite_awaddr  = write_address;
    lite_wdata   = data;
    lite_wstrb   = 4'hF;
    lite_awvalid = 1'b1;
    lite_wvalid  = 1'b1;
    lite_araddr  = read_address;
    lite_arvalid = 1'b1;
    lite_bready  = 1'b0;
    lite_rready  = 1'b1;
    write_done = 0;
    read_done = 0;
    write_accepted = 0;
    read_accepted = 0;
    read_data = '0;
    count = 0;
    while (!(write_done && read_done) && count < 200) begin
      if (lite_awvalid && lite_awready === 1'b1 && lite_wready === 1'b1) begin
        write_accepted = 1'b1;
        write_edge = lite_cycle;
      end
      if (lite_arvalid && lite_arready === 1'b1) begin
        read_accepted = 1'b1;
        read_edge = lite_cycle;
      end
      if (lite_bready && lite_bvalid === 1'b1) begin
        write_done = 1'b1;
        response_edge = lite_cycle;
        if (lite_bresp !== OKAY)
          fail("write of a simultaneous pair not OKAY");
      end
      if (lite_rready && lite_rvalid === 1'b1) begin
        read_done = 1'b1;
        read_data = lite_rdata;
        if (lite_rresp !== OKAY)
          fail("read of a simultaneous pair not OKAY");
      end
      lite_sample();
      count++;
      if (write_accepted) begin
        lite_awvalid = 1'b0;
        lite_wvalid  = 1'b0;
      end
      if (read_accepted)
        lite_arvalid = 1'b0;
      lite_bready = (count >= bready_delay);
    end
    if (!(write_done && read_done))
      fail("simultaneous read and write did not both complete");
    else if (!(write_edge < read_edge && response_edge < read_edge))
      fail($sformatf("read accepted at %0d, write at %0d, write response at %0d",
                     read_edge, write_edge, response_edge));
    lite_idle();
    lite_busy = 1'b0;
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] expected;
    logic [11:0] unmapped [12];
    logic [11:0] read_only [6];
    int          events [5];

    wait_ready();

    // Reset values
    reg_expect(ADDR_ID,          ID_VALUE,      '1, "reset");
    reg_expect(ADDR_CONFIG,      CONFIG_VALUE,  '1, "reset");
    reg_expect(ADDR_CMD,         32'h0,         '1, "reset");
    reg_expect(ADDR_STATUS,      32'h0000_0001, '1, "reset");
    reg_expect(ADDR_MBIST_FAIL,  32'h0,         '1, "reset");
    reg_expect(ADDR_PERIODS,     32'h0,         '1, "reset");
    reg_expect(ADDR_DROPPED,     32'h0,         '1, "reset");
    reg_expect(ADDR_BEATS,       32'h0,         '1, "reset");
    registers_expect(1'b1, "reset");
    reg_expect(ADDR_CAT_ADDR,    32'h0,         '1, "reset");
    reg_expect(ADDR_CAT_DATA_HI, 32'h0,         '1, "reset");
    reg_expect(ADDR_CAT_ADDR,    32'h1,         '1, "CAT_DATA_HI read increment");

    // Read-write bits
    for (int i = 0; i < 20; i++) begin
      for (int j = 0; j < 5; j++) begin
        case (j)
          0: data = 32'hFFFF_FFFF;
          1: data = 32'hA5A5_A5A5;
          2: data = 32'h5A5A_5A5A;
          3: data = 32'h0002_0000;
          default: data = 32'h0;
        endcase
        reg_write(rw_registers[i].address, data);
        reg_expect(rw_registers[i].address, read_value(i, data), read_mask(i), "read-write");
      end
      reg_write(rw_registers[i].address, rw_registers[i].reset_value);
    end

    // Byte strobes
    for (int i = 0; i < 20; i++) begin
      reg_write(rw_registers[i].address, 32'h0);
      expected = '0;
      for (int lane = 0; lane < 4; lane++) begin
        reg_write(rw_registers[i].address, 32'hFFFF_FFFF, 4'(1 << lane));
        expected[8 * lane +: 8] = 8'hFF;
        reg_expect(rw_registers[i].address, read_value(i, expected), read_mask(i),
                   $sformatf("strobe lane %0d", lane));
      end
      reg_write(rw_registers[i].address, 32'h0, 4'h0);
      reg_expect(rw_registers[i].address, read_value(i, 32'hFFFF_FFFF), read_mask(i),
                 "empty strobe");
      reg_write(rw_registers[i].address, rw_registers[i].reset_value);
    end

    // Read-only and unmapped addresses
    read_only = '{ADDR_ID, ADDR_MBIST_FAIL, ADDR_PERIODS, ADDR_DROPPED, ADDR_BEATS, ADDR_CONFIG};
    foreach (read_only[i]) begin
      reg_read(read_only[i], expected);
      reg_write(read_only[i], ~expected);
      reg_expect(read_only[i], expected, '1, "read-only");
    end
    reg_write(ADDR_THRESHOLD, 32'h1357_9BDF);
    unmapped = '{12'h064, 12'h068, 12'h06C, 12'h078, 12'h07C, 12'h094,
                 12'h08C, 12'h090, 12'h0A0, 12'h420, 12'h820, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], 32'h0, '1, "unmapped");
    end
    reg_expect(ADDR_THRESHOLD, 32'h1357_9BDF, '1, "alias of an unmapped write");
    reg_write(ADDR_STATUS, 32'h0000_00FE);
    reg_expect(ADDR_STATUS, 32'h0000_0001, '1, "STATUS live bits written");

    // CMD reads zero
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_expect(ADDR_CMD, 32'h0, '1, "CMD");
    reg_expect(ADDR_STATUS, 32'h0000_0005, '1, "CAT_LOADED");

    // Read and write in one cycle, write first
    write_read_together(ADDR_THRESHOLD, 32'h0BAD_F00D, ADDR_THRESHOLD, 1, data);
    if (data !== 32'h0BAD_F00D)
      fail($sformatf("read beside a write returned %08h", data));
    write_read_together(ADDR_FOCAL, 32'h0000_0123, ADDR_FOCAL, 6, data);
    if (data !== 32'h0000_0123)
      fail($sformatf("read beside a held write response returned %08h", data));

    // Sticky events: COMMIT_LOST needs an invalid catalog, so memory BIST goes first
    reg_write(ADDR_CMD, CMD_MBIST_START);
    mbist_wait("MBIST_DONE");
    wait_ready("READY after memory BIST");
    reg_write(ADDR_CMD, CMD_COMMIT);
    sticky_expect(COMMIT_LOST, "COMMIT_LOST");
    setup_stream(32, 1);
    queue_frames(1);
    wait_idle();
    sticky_expect(TABLE_LATE, "TABLE_LATE");
    wait_records(N_STARS, 20000, "records of an empty period");
    sticky_expect(PERIOD_DONE, "PERIOD_DONE");
    reg_expect(ADDR_STATUS, 32'h0, 32'(1) << STREAM_ERR, "STREAM_ERR before a stray beat");
    stray_beats = 1;
    sticky_expect(STREAM_ERR, "STREAM_ERR after a stray beat");

    // Interrupt enables and W1C, one event at a time
    events = '{PERIOD_DONE, TABLE_LATE, STREAM_ERR, MBIST_DONE, COMMIT_LOST};
    reg_write(ADDR_IRQ_EN, 32'h0);
    irq_expect(1'b0, "all enables off");
    foreach (events[i]) begin
      reg_write(ADDR_IRQ_EN, 32'(1) << events[i]);
      irq_expect(1'b1, $sformatf("enable of bit %0d", events[i]));
    end
    reg_write(ADDR_IRQ_EN, 32'h0000_4000);
    irq_expect(1'b0, "enable of an event not set");
    reg_write(ADDR_IRQ_EN, 32'h0000_3F00);
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0000_3B00, 32'h0000_3B00, "W1C of zero");
    foreach (events[i]) begin
      irq_expect(1'b1, $sformatf("before clear of bit %0d", events[i]));
      reg_write(ADDR_STATUS, 32'(1) << events[i]);
      expected = '0;
      for (int j = i + 1; j < 5; j++)
        expected[events[j]] = 1'b1;
      reg_expect(ADDR_STATUS, expected, 32'h0000_FF00, $sformatf("W1C of bit %0d", events[i]));
    end
    irq_expect(1'b0, "all events cleared");
    reg_write(ADDR_IRQ_EN, 32'h0);
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Run: catalog
  // --------------------------------------------------------------------------

  task automatic run_catalog();
    logic [63:0] entry;
    logic [31:0] data;
    logic [31:0] high;
    logic [1:0]  response;

    wait_ready();

    // Auto-increment on write and read
    catalog_load(16);
    reg_expect(ADDR_CAT_ADDR, 32'd16, '1, "address after 16 writes");
    reg_write(ADDR_CAT_ADDR, 32'h0);
    for (int i = 0; i < 16; i++) begin
      axi_read(ADDR_CAT_DATA_LO, data, response);
      if (response !== OKAY || data !== catalog_shadow[i][31:0])
        fail($sformatf("entry %0d low word %08h response %b", i, data, response));
      if (last_latency > CATALOG_LATENCY)
        fail($sformatf("catalog fetch answered after %0d cycles", last_latency));
      reg_expect(ADDR_CAT_DATA_HI, catalog_shadow[i][63:32], '1, $sformatf("entry %0d high", i));
    end
    reg_expect(ADDR_CAT_ADDR, 32'd16, '1, "address after 16 reads");
    catalog_expect(7, "random access");

    // Address wraps at the last entry
    catalog_write(511, 64'h0123_4567_89AB_CDEF);
    reg_expect(ADDR_CAT_ADDR, 32'h0, '1, "address after entry 511");
    catalog_expect(511, "last entry");
    catalog_expect(0, "entry 0 after the wrap");

    // Partial strobes on the low word, then on the high word
    reg_write(ADDR_CAT_ADDR, 32'd20);
    reg_write(ADDR_CAT_DATA_LO, 32'hAAAA_AAAA);
    reg_write(ADDR_CAT_DATA_LO, 32'h5555_5555, 4'b0011);
    reg_write(ADDR_CAT_DATA_HI, 32'h0123_4567);
    catalog_shadow[20] = 64'h0123_4567_AAAA_5555;
    catalog_expect(20, "low word strobes");
    catalog_write(21, 64'h1111_2222_3333_4444);
    reg_write(ADDR_CAT_ADDR, 32'd21);
    reg_write(ADDR_CAT_DATA_HI, 32'hFFEE_DDCC, 4'b1000);
    catalog_shadow[21] = 64'hFF11_2222_3333_4444;
    reg_expect(ADDR_CAT_ADDR, 32'd22, '1, "address after a partial high write");
    catalog_expect(21, "high word strobes");
    catalog_write(22, 64'h5555_6666_7777_8888);
    reg_write(ADDR_CAT_ADDR, 32'd22);
    reg_write(ADDR_CAT_DATA_HI, 32'h0000_0000, 4'b0000);
    catalog_expect(22, "empty strobes on the high word");

    // Accesses during a running scan
    catalog_load(128, 3);
    reg_write(ADDR_CAT_COUNT, 32'd128);
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_write(ADDR_CMD, CMD_COMMIT);
    status_wait(32'h2, 32'h2, 200, "SCAN_BUSY after COMMIT");
    for (int i = 0; i < 12; i++) begin
      catalog_write(5 * i + 1, catalog_entry(5 * i + 1, 7), "write during a scan");
      catalog_expect(9 * i + 2, "read during a scan");
    end
    reg_expect(ADDR_STATUS, 32'h2, 32'h2, "scan still running after the accesses");
    reg_write(ADDR_CMD, CMD_COMMIT);
    sticky_expect(COMMIT_LOST, "COMMIT during a scan");
    status_wait(32'h2, 32'h0, 40000, "end of the scan");
    for (int i = 0; i < 128; i += 3)
      catalog_expect(i, "after the scan");

    // SLVERR during core reset
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(16);
    reg_expect(ADDR_STATUS, 32'h20, 32'h21, "CORE_RESET during core reset");
    reg_write(ADDR_CAT_ADDR, 32'd30);
    axi_write(ADDR_CAT_DATA_HI, 32'hDEAD_BEEF, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("catalog write during core reset answered %b", response));
    reg_write(ADDR_CAT_ADDR, 32'd31);
    axi_read(ADDR_CAT_DATA_LO, data, response);
    if (response !== SLVERR)
      fail($sformatf("catalog fetch during core reset answered %b", response));
    reg_write(ADDR_CAT_DATA_LO, 32'h1234_5678);
    reg_read(ADDR_CAT_DATA_HI, high);
    reg_expect(ADDR_THRESHOLD, 32'h0, '1, "register during core reset");
    core_wait(8);
    core_rst_n = 1'b1;
    lite_wait(8);
    catalog_expect(30, "entry after a refused write");
    catalog_expect(31, "entry after a refused fetch");
    wait_ready("READY after core reset");
    reg_expect(ADDR_STATUS, 32'h0000_0001, 32'h0000_00FF, "after core reset");

    run_fetch_resets();
    wait_ready("READY after the fetch resets");
    run_handover();
  endtask

  // --------------------------------------------------------------------------
  // Run: catalog, fetch met by a core reset
  // --------------------------------------------------------------------------

  // core_rst_n falls 1 to FETCH_DELAYS core cycles after the address
  // handshake of a CAT_DATA_LO read, either 1 ps after a rising edge of
  // core_clk or half a cycle before it, and is held for 9 cycles.
  localparam int FETCH_DELAYS       = 14;
  localparam int FETCH_RESET_CYCLES = 9;
  localparam int FETCH_INDEX        = 45;

  task automatic fetch_reset_trial(input int delay, input bit mid_cycle, output logic [1:0] response);
    logic [31:0] data;
    longint      handshake;
    string       where;

    reg_write(ADDR_CAT_ADDR, 32'(FETCH_INDEX));
    handshake = read_accept_cycle;
    fork
      axi_read(ADDR_CAT_DATA_LO, data, response);
      begin
        wait (read_accept_cycle != handshake);
        if (mid_cycle)
          #((real'(delay) - 0.5) * period_ns);
        else
          #(real'(delay) * period_ns + 0.001);
        core_rst_n = 1'b0;
        #(real'(FETCH_RESET_CYCLES) * period_ns);
        core_rst_n = 1'b1;
      end
    join
    lite_wait(8);

    where = mid_cycle ? "in mid-cycle" : "at a rising edge";
    if (response === OKAY && data !== catalog_shadow[FETCH_INDEX][31:0])
      fail($sformatf("fetch with a core reset %0d cycles after its handshake, %s: OKAY with %08h, entry %0d holds %08h",
                     delay, where, data, FETCH_INDEX, catalog_shadow[FETCH_INDEX][31:0]));
    else if (response !== OKAY && response !== SLVERR)
      fail($sformatf("fetch with a core reset %0d cycles after its handshake, %s: answered %b",
                     delay, where, response));
  endtask

  task automatic run_fetch_resets();
    logic [1:0] response;
    string      outcome;
    int         first_okay;

    catalog_write(FETCH_INDEX, 64'h0246_8ACE_1357_9BDF);
    for (int mid_cycle = 0; mid_cycle < 2; mid_cycle++) begin
      outcome = "";
      first_okay = 0;
      for (int delay = 1; delay <= FETCH_DELAYS; delay++) begin
        fetch_reset_trial(delay, mid_cycle[0], response);
        outcome = {outcome, (response === OKAY) ? "O" : (response === SLVERR) ? "S" : "?"};
        if (response === OKAY && first_okay == 0)
          first_okay = delay;
      end
      note($sformatf("fetch with a core reset %s, 1 to %0d cycles after the handshake: %s, first OKAY at %0d",
                     (mid_cycle != 0) ? "in mid-cycle" : "at a rising edge", FETCH_DELAYS, outcome,
                     first_okay));
    end
    catalog_expect(FETCH_INDEX, "entry after the fetch resets");
  endtask

  // --------------------------------------------------------------------------
  // Run: catalog, table hand-over at a period boundary
  // --------------------------------------------------------------------------

  // Two frames a period of 32 lines, every line but the last cut to two
  // beats, so that a frame ends while one scan of 64 entries still runs.
  // The offsets are counted from the end of the COMMIT write to the last
  // beat of the boundary frame, and the scan ends between the two bounds.
  localparam int HANDOVER_LINES   = 32;
  localparam int HANDOVER_SHORT   = 2;
  localparam int HANDOVER_BEATS   = (HANDOVER_LINES - 1) * HANDOVER_SHORT + LINE_BEATS;
  localparam int HANDOVER_VBLANK  = 16;
  localparam int HANDOVER_ENTRIES = 64;
  localparam int HANDOVER_FIRST   = 2600;
  localparam int HANDOVER_LAST    = 6700;
  localparam int HANDOVER_SETTLE  = 8;

  task automatic handover_frame();
    int slot;
    slot = queue_frame(100, 0, HANDOVER_VBLANK);
    frame_short[slot] = HANDOVER_SHORT;
    wait_idle();
    core_wait(HANDOVER_VBLANK);
  endtask

  task automatic table_late_take(output bit late);
    logic [31:0] status;
    status_read(status);
    late = status[TABLE_LATE];
    clear_sticky();
  endtask

  // An ordinary scan is committed in the first frame of a period, and the
  // boundary frame's last beat falls offset cycles after the COMMIT write.
  // The scan's table must be taken at exactly one of the boundary and the
  // next frame end.
  task automatic handover_trial(input int offset, output bit late_boundary);
    logic [31:0] status;
    bit          late_next;
    bit          late_first;
    longint      commit_end;
    longint      boundary_start;
    string       outcome;

    reg_write(ADDR_CMD, CMD_COMMIT);
    commit_end = core_cycle;

    // First frame, ended while the scan runs
    handover_frame();
    status_read(status);
    if (status[COMMIT_LOST] || !status[SCAN_BUSY])
      fail($sformatf("hand-over at offset %0d: STATUS %08h after the first frame", offset, status));
    table_late_take(late_first);

    // Boundary frame, timed from the commit
    boundary_start = commit_end + longint'(offset) - longint'(HANDOVER_BEATS);
    if (core_cycle >= boundary_start) begin
      fail($sformatf("hand-over at offset %0d: boundary frame due at cycle %0d, now %0d", offset,
                     boundary_start, core_cycle));
      late_boundary = 1'b1;
      return;
    end
    while (core_cycle < boundary_start)
      @(negedge core_clk);
    handover_frame();
    core_wait(HANDOVER_SETTLE);
    table_late_take(late_boundary);
    status_wait(32'(1) << PERIOD_DONE, 32'(1) << PERIOD_DONE, 20000, "readout after the boundary");
    status_wait(32'(1) << SCAN_BUSY, 32'h0, 20000, "end of the hand-over scan");
    clear_sticky();

    // Next frame end, in mid-period
    handover_frame();
    core_wait(HANDOVER_SETTLE);
    table_late_take(late_next);
    if (late_boundary + late_next != 1) begin
      if (late_boundary)
        outcome = "so the completed table was lost";
      else
        outcome = "although no table was completed after the boundary";
      fail($sformatf("hand-over at offset %0d: TABLE_LATE %0d at the boundary and %0d at the next frame end, %s",
                     offset, late_boundary, late_next, outcome));
    end

    // Last frame of the period, then its readout
    handover_frame();
    status_wait(32'(1) << PERIOD_DONE, 32'(1) << PERIOD_DONE, 20000, "readout of the next period");
    clear_sticky();
  endtask

  // Halving the bracket down to one cycle leaves the last trial that is late
  // at the boundary, whose table is completed in the cycle of the hand-over.
  task automatic run_handover();
    logic [63:0] entry;
    bit          late;
    int          early;
    int          taken;
    int          middle;
    int          trials;

    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CAT_COUNT, 32'(HANDOVER_ENTRIES));
    entry = {10'd20, 18'h1FFFF, 18'd0, 18'd0};
    reg_write(ADDR_CAT_ADDR, 32'h0);
    for (int i = 0; i < HANDOVER_ENTRIES; i++) begin
      reg_write(ADDR_CAT_DATA_LO, entry[31:0]);
      reg_write(ADDR_CAT_DATA_HI, entry[63:32]);
    end
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    setup_stream(HANDOVER_LINES, 2);
    clear_sticky();

    early = HANDOVER_FIRST;
    taken = HANDOVER_LAST;
    trials = 2;
    handover_trial(early, late);
    if (!late)
      fail($sformatf("hand-over: table ready at the boundary already at offset %0d", early));
    handover_trial(taken, late);
    if (late)
      fail($sformatf("hand-over: table still late at the boundary at offset %0d", taken));
    while (errors == 0 && taken - early > 1) begin
      middle = (early + taken) / 2;
      handover_trial(middle, late);
      trials++;
      if (late)
        early = middle;
      else
        taken = middle;
    end
    note($sformatf("hand-over: %0d trials, table late at the boundary up to offset %0d, taken from %0d",
                   trials, early, taken));
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core
  // --------------------------------------------------------------------------

  bit background_on;

  task automatic background_traffic();
    logic [31:0] data;
    logic [1:0]  response;
    while (background_on) begin
      axi_read(ADDR_FOCAL, data, response);
      if (response === OKAY && data !== kept_values[6])
        fail($sformatf("FOCAL reads %08h under traffic", data));
      lite_wait(1);
    end
  endtask

  task automatic program_registers();
    kept_values[0]  = 32'h1;
    kept_values[1]  = 32'h0000_2A00;
    kept_values[2]  = 32'd32;
    kept_values[3]  = 32'd1;
    kept_values[4]  = 32'd64;
    kept_values[5]  = 32'h0000_5000;
    kept_values[6]  = 32'd1800;
    kept_values[7]  = 32'h3F10;
    kept_values[8]  = 32'h3E20;
    kept_values[9]  = 32'd3;
    kept_values[10] = 32'h0;
    for (int i = 0; i < 9; i++)
      kept_values[11 + i] = (i % 4 == 0) ? 32'h0001_FFF0 : 32'(i * 257);
    reg_write(ADDR_CTRL, 32'h0);
    for (int i = 1; i < 20; i++)
      if (i != 10)
        reg_write(rw_registers[i].address, kept_values[i]);
    stream_lines = 32;
    reg_write(ADDR_CTRL, kept_values[0]);
  endtask

  // Catalog fetch with the core reset asserted right after the request is accepted
  task automatic fetch_into_reset(input int index);
    logic [31:0] data;
    logic [1:0]  response;
    reg_write(ADDR_CAT_ADDR, 32'(index));
    fork
      axi_read(ADDR_CAT_DATA_LO, data, response);
      begin
        wait (lite_arvalid && lite_araddr == ADDR_CAT_DATA_LO);
        while (!(lite_arvalid && lite_arready === 1'b1))
          @(negedge core_clk);
        core_wait(1);
        core_rst_n = 1'b0;
      end
    join
    if (response === OKAY) begin
      if (data !== catalog_shadow[index][31:0])
        fail($sformatf("fetch ended by reset returned %08h", data));
      note("pending fetch completed before the core reset");
    end else if (response !== SLVERR) begin
      fail($sformatf("fetch ended by reset answered %b", response));
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] periods;
    logic [31:0] beats;
    logic [1:0]  response;
    int          records;

    wait_ready();
    catalog_load(64);
    program_registers();
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    ready_pattern = 2;
    queue_frames(4);
    wait_frames(1);
    core_wait(600);
    reg_write(ADDR_CMD, CMD_COMMIT);

    // Core reset in mid-traffic with a catalog fetch pending
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    fetch_into_reset(5);
    lite_wait(6);
    reg_expect(ADDR_STATUS, 32'h20, 32'h21, "CORE_RESET and READY during core reset");
    reg_write(ADDR_CAT_ADDR, 32'd6);
    axi_write(ADDR_CAT_DATA_HI, 32'hCAFE_0006, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("catalog write during core reset answered %b", response));
    reg_write(ADDR_CAT_ADDR, 32'd7);
    axi_read(ADDR_CAT_DATA_LO, data, response);
    if (response !== SLVERR)
      fail($sformatf("catalog fetch during core reset answered %b", response));
    registers_expect(1'b0, "during core reset");
    reg_write(ADDR_CAT_ADDR, 32'd8);
    background_on = 1'b0;
    lite_wait(8);

    // Catalog fetch in the first lite cycle after the release
    core_rst_n = 1'b1;
    axi_read(ADDR_CAT_DATA_LO, data, response);
    if (response === OKAY && data !== catalog_shadow[8][31:0])
      fail($sformatf("fetch after core reset returned %08h", data));
    else if (response !== OKAY && response !== SLVERR)
      fail($sformatf("fetch after core reset answered %b", response));
    if (response === SLVERR)
      note("fetch in the first cycle after core reset answered SLVERR");

    wait_ready("READY after core reset");
    reg_expect(ADDR_STATUS, 32'h1, 32'hFF, "live status after core reset");
    registers_expect(1'b0, "after core reset");
    catalog_expect(6, "entry after a refused write");
    reg_read(ADDR_PERIODS, periods);
    reg_read(ADDR_BEATS, beats);

    // Beats of the frame cut by the reset are ignored
    while (in_frame)
      @(negedge core_clk);
    stream_flush();
    core_wait(64);
    reg_expect(ADDR_PERIODS, periods, '1, "frame streamed across core reset");
    reg_expect(ADDR_BEATS, beats, '1, "frame streamed across core reset");

    // Beat in the first cycle after READY is seen
    ready_pattern = 0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_wait(8);
    core_rst_n = 1'b1;
    status_wait(32'h1, 32'h1, 4 * CLEAR_CYCLES, "READY after a short core reset");
    records = taken_records.size();
    void'(queue_frame(300, 0, 8));
    clear_sticky();
    wait_idle();
    core_wait(64);
    reg_expect(ADDR_STATUS, 32'h0, 32'(1) << STREAM_ERR, "frame right after READY");
    reg_expect(ADDR_BEATS, 32'(32 * LINE_BEATS), '1, "frame right after READY");
    wait_records(records + N_STARS, 20000, "records after core reset");

    // No false command: COMMIT, CAT_LOADED and MBIST_START toggles all left odd
    reg_write(ADDR_CMD, CMD_MBIST_START);
    mbist_wait("memory BIST");
    wait_ready("READY after memory BIST");
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_expect(ADDR_STATUS, 32'h4, 32'h4, "CAT_LOADED");
    reg_write(ADDR_CMD, CMD_COMMIT);
    reg_write(ADDR_CMD, CMD_COMMIT);
    status_wait(32'h2, 32'h0, 10000, "scan after memory BIST");
    clear_sticky();
    core_reset(8);
    lite_wait(8);
    for (int i = 0; i < 12; i++) begin
      reg_expect(ADDR_STATUS, 32'h0, 32'h0000_300E, "false command after core reset");
      lite_wait(40);
    end
    wait_ready("READY after the last core reset");
    reg_expect(ADDR_STATUS, 32'h1, ~32'(1 << MBIST_PASS), "status after the last core reset");

    run_command_resets();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_core, CMD writes across a core reset
  // --------------------------------------------------------------------------

  // core_rst_n is held low for 14 core cycles. An offset counts core cycles
  // from the first rising edge of core_clk that sees core_rst_n low to the
  // handshake of an access, so the first edge after the release is at
  // offset 14. A STATUS read at each offset gives CORE_RESET there.
  localparam int CMD_RESET_CYCLES = 14;
  localparam int CMD_OFFSET_FIRST = -6;
  localparam int CMD_OFFSET_LAST  = CMD_RESET_CYCLES + 10;
  localparam int CMD_OFFSETS      = CMD_OFFSET_LAST - CMD_OFFSET_FIRST + 1;

  int write_lead;
  int read_lead;
  bit offset_in_reset [CMD_OFFSETS];

  // Core reset with one access whose handshake falls at the given offset
  task automatic reset_access(input int offset, input bit is_write, input logic [31:0] command,
                              output int actual, output logic [1:0] response,
                              output logic [31:0] data);
    int     lead;
    int     lite_delay;
    int     core_delay;
    longint fall;
    longint accepted;

    lead       = is_write ? write_lead : read_lead;
    lite_delay = (offset > lead) ? (offset - lead + 1) / 2 : 0;
    core_delay = 2 * lite_delay + lead - offset;
    data       = '0;
    lite_align();
    accepted = is_write ? write_accept_cycle : read_accept_cycle;
    fork
      begin
        core_wait(core_delay);
        core_rst_n = 1'b0;
        fall = core_cycle;
        core_wait(CMD_RESET_CYCLES);
        core_rst_n = 1'b1;
      end
      begin
        lite_wait(lite_delay);
        if (is_write)
          axi_write(ADDR_CMD, command, 4'hF, response);
        else
          axi_read(ADDR_STATUS, data, response);
      end
    join
    if ((is_write ? write_accept_cycle : read_accept_cycle) == accepted)
      actual = CMD_OFFSET_LAST + 1;
    else
      actual = int'((is_write ? write_accept_cycle : read_accept_cycle) - fall);
    lite_wait(8);
  endtask

  function automatic string command_name(logic [31:0] command);
    case (command)
      CMD_COMMIT:      return "COMMIT";
      CMD_MBIST_START: return "MBIST_START";
      default:         return "CAT_LOADED";
    endcase
  endfunction

  // A CMD write at one offset and its effect once READY is back: COMMIT sets
  // COMMIT_LOST, since READY is 0, CAT_LOADED leaves CAT_VALID set, and
  // MBIST_START runs memory BIST. Before the release a write answered OKAY
  // may be ended by the reset, but a write while CORE_RESET reads 1 must be
  // refused with SLVERR, and a refused write must have no effect.
  task automatic command_reset_trial(input logic [31:0] command, input int offset,
                                     output logic [1:0] response);
    logic [31:0] status;
    logic [31:0] data;
    int          actual;
    bit          effect;
    bit          in_reset;
    longint      start;
    string       what;

    clear_sticky();
    reset_access(offset, 1'b1, command, actual, response, data);
    what = $sformatf("CMD %s with its handshake at offset %0d", command_name(command), actual);
    if (actual < CMD_OFFSET_FIRST || actual > CMD_OFFSET_LAST) begin
      fail($sformatf("CMD %s aimed at offset %0d: handshake outside the swept offsets",
                     command_name(command), offset));
      return;
    end
    in_reset = offset_in_reset[actual - CMD_OFFSET_FIRST];

    // Effect
    start = core_cycle;
    forever begin
      status_read(status);
      if (status[READY] || status[MBIST_BUSY] || core_cycle - start > 4 * CLEAR_CYCLES)
        break;
    end
    if (status[MBIST_BUSY]) begin
      effect = (command == CMD_MBIST_START);
      mbist_wait({what, ", memory BIST"});
      wait_ready({what, ", READY after memory BIST"});
    end else begin
      if (!status[READY])
        fail($sformatf("%s: no READY after the core reset, STATUS %08h", what, status));
      core_wait(64);
      status_read(status);
      case (command)
        CMD_COMMIT:      effect = status[COMMIT_LOST];
        CMD_CAT_LOADED:  effect = status[CAT_VALID];
        default:         effect = status[MBIST_BUSY] || status[MBIST_DONE];
      endcase
    end

    if (in_reset && response !== SLVERR)
      fail($sformatf("%s, while CORE_RESET reads 1: answered %b, %s", what, response,
                     effect ? "took effect" : "no effect"));
    else if (response === SLVERR && effect)
      fail($sformatf("%s: answered SLVERR but took effect", what));
    else if (response === OKAY && !effect && actual >= CMD_RESET_CYCLES)
      fail($sformatf("%s, after the release: answered OKAY with no effect", what));
    else if (response !== OKAY && response !== SLVERR)
      fail($sformatf("%s: answered %b", what, response));
  endtask

  function automatic string offset_text(string marks);
    return $sformatf("offsets %0d to %0d: %s", CMD_OFFSET_FIRST, CMD_OFFSET_LAST, marks);
  endfunction

  task automatic run_command_resets();
    logic [31:0]  data;
    logic [1:0]   response;
    logic [31:0]  commands [2];
    longint       start;
    int           actual;
    int           last_in_reset;
    int           offsets [$];
    string        marks;

    // Handshake lead of a write and of a read presented at a sampling point
    lite_align();
    start = core_cycle;
    axi_write(ADDR_CMD, 32'h0, 4'hF, response);
    write_lead = int'(write_accept_cycle - start);
    lite_align();
    start = core_cycle;
    axi_read(ADDR_STATUS, data, response);
    read_lead = int'(read_accept_cycle - start);

    // CORE_RESET at each offset
    marks = "";
    last_in_reset = CMD_OFFSET_FIRST - 1;
    for (int offset = CMD_OFFSET_FIRST; offset <= CMD_OFFSET_LAST; offset++) begin
      reset_access(offset, 1'b0, 32'h0, actual, response, data);
      if (actual != offset || response !== OKAY)
        fail($sformatf("STATUS read aimed at offset %0d: handshake at offset %0d, answered %b",
                       offset, actual, response));
      offset_in_reset[offset - CMD_OFFSET_FIRST] = data[CORE_RESET];
      marks = {marks, data[CORE_RESET] ? "1" : "0"};
      if (data[CORE_RESET])
        last_in_reset = offset;
    end
    note($sformatf("CORE_RESET around a core reset of %0d cycles, %s", CMD_RESET_CYCLES,
                   offset_text(marks)));
    wait_ready("READY after the CORE_RESET reads");

    // COMMIT and CAT_LOADED at every offset
    commands = '{CMD_COMMIT, CMD_CAT_LOADED};
    foreach (commands[i]) begin
      marks = "";
      for (int offset = CMD_OFFSET_FIRST; offset <= CMD_OFFSET_LAST; offset++) begin
        command_reset_trial(commands[i], offset, response);
        marks = {marks, (response === OKAY) ? "O" : (response === SLVERR) ? "S" : "?"};
      end
      note($sformatf("CMD %s responses, %s", command_name(commands[i]), offset_text(marks)));
    end

    // MBIST_START around the end of CORE_RESET and just after the release
    offsets = '{last_in_reset, last_in_reset + 1, last_in_reset + 2};
    if (last_in_reset > CMD_RESET_CYCLES + 2 || last_in_reset < CMD_RESET_CYCLES)
      offsets = '{last_in_reset, last_in_reset + 1, last_in_reset + 2, CMD_RESET_CYCLES,
                  CMD_RESET_CYCLES + 2};
    foreach (offsets[i])
      if (offsets[i] >= CMD_OFFSET_FIRST && offsets[i] <= CMD_OFFSET_LAST) begin
        command_reset_trial(CMD_MBIST_START, offsets[i], response);
        note($sformatf("CMD MBIST_START at offset %0d answered %b", offsets[i], response));
      end
    wait_ready("READY after the CMD resets");
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_lite
  // --------------------------------------------------------------------------

  task automatic run_reset_lite();
    logic [63:0] entry;
    logic [31:0] data;
    logic [31:0] periods;
    logic [1:0]  response;
    int          records;

    wait_ready();

    // Toggles left at 1: MBIST_START once, CAT_LOADED once, COMMIT once
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    reg_write(ADDR_CMD, CMD_MBIST_START);
    mbist_wait("memory BIST");
    wait_ready("READY after memory BIST");
    reg_expect(ADDR_STATUS, 32'h10, 32'h14, "catalog invalid after memory BIST");
    catalog_load(16, 1);
    program_registers();
    reg_write(ADDR_CMD, CMD_COMMIT);
    sticky_expect(COMMIT_LOST, "COMMIT with an invalid catalog");
    irq_expect(1'b1, "interrupt before lite reset");

    // Lite reset in mid-traffic with a catalog write pending
    ready_pattern = 2;
    queue_frames(3);
    wait_frames(1);
    core_wait(400);
    reg_read(ADDR_PERIODS, periods);
    records = taken_records.size();
    background_on = 1'b1;
    fork
      background_traffic();
    join_none
    reg_write(ADDR_CAT_ADDR, 32'd9);
    reg_write(ADDR_CAT_DATA_LO, 32'h0BAD_0009);
    fork
      axi_write(ADDR_CAT_DATA_HI, 32'h0BAD_0009, 4'hF, response);
      begin
        wait (lite_awvalid && lite_awaddr == ADDR_CAT_DATA_HI);
        while (!(lite_awvalid && lite_awready === 1'b1))
          @(negedge core_clk);
        lite_sample();
        lite_rst_n = 1'b0;
      end
    join
    background_on = 1'b0;
    lite_idle();
    if (response === OKAY)
      catalog_shadow[9] = 64'h0BAD_0009_0BAD_0009;
    else if (response !== ABORTED)
      fail($sformatf("catalog write cut by lite reset answered %b", response));
    lite_wait(8);
    lite_rst_n = 1'b1;

    // Access in the first lite cycle after the release
    lite_sample();
    reg_expect(ADDR_FRAME_LINES, 32'd2048, '1, "first access after lite reset");
    reg_write(ADDR_THRESHOLD, 32'h0000_0077);
    reg_expect(ADDR_THRESHOLD, 32'h0000_0077, '1, "write after lite reset");
    reg_write(ADDR_THRESHOLD, 32'h0);
    registers_expect(1'b1, "after lite reset");
    reg_expect(ADDR_CAT_ADDR, 32'h0, '1, "after lite reset");
    reg_expect(ADDR_STATUS, 32'h11, 32'h0000_303F, "status after lite reset");
    if (lite_irq !== 1'b0)
      fail("interrupt after lite reset");

    // The core kept running
    reg_read(ADDR_PERIODS, data);
    if (data < periods)
      fail($sformatf("PERIODS went from %0d to %0d over lite reset", periods, data));
    wait_records(((records + N_STARS - 1) / N_STARS) * N_STARS, 40000,
                 "records in flight over lite reset");

    // No false command from toggles that fell to 0
    for (int i = 0; i < 12; i++) begin
      reg_expect(ADDR_STATUS, 32'h0000_0011, 32'h0000_301F, "false command after lite reset");
      lite_wait(30);
    end
    catalog_read(9, entry, "entry written across lite reset");
    if (entry !== catalog_shadow[9] && entry !== 64'h0BAD_0009_0BAD_0009)
      fail($sformatf("entry 9 is %016h after a write cut by lite reset", entry));
    catalog_shadow[9] = entry;
    for (int i = 0; i < 16; i++)
      catalog_expect(i, "after lite reset");

    // Set-up again and stream
    stream_flush();
    wait_idle();
    ready_pattern = 0;
    setup_stream(32, 1);
    frame_counted("frame after lite reset");
    frame_counted("second frame after lite reset");

    run_release_writes();
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_lite, writes right after the release
  // --------------------------------------------------------------------------

  // lite_rst_n is held for 4 lite_clk cycles and released half a core cycle
  // after a rising edge of lite_clk. A THRESHOLD write is presented from
  // the first to the sixth rising edge after the release, counted from 1,
  // and held until it is accepted.
  localparam int RELEASE_WRITES = 6;

  task automatic release_write_trial(input int first_edge);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    longint      release_cycle;
    longint      accepted;
    int          count;
    int          ready_edge;
    int          accept_edge;

    value = $urandom | 32'h1;
    lite_acquire();
    lite_rst_n = 1'b0;
    lite_idle();
    lite_wait(4);
    @(negedge core_clk);
    lite_rst_n    = 1'b1;
    release_cycle = lite_cycle;
    awready_lite  = -1;
    accepted      = write_accept_cycle;

    // Request from the chosen edge
    lite_awaddr = ADDR_THRESHOLD;
    lite_wdata  = value;
    lite_wstrb  = 4'hF;
    repeat (first_edge)
      lite_sample();
    lite_awvalid = 1'b1;
    lite_wvalid  = 1'b1;
    count = 0;
    while (write_accept_cycle == accepted && count < LITE_TIMEOUT) begin
      lite_sample();
      count++;
    end
    lite_awvalid = 1'b0;
    lite_wvalid  = 1'b0;
    ready_edge  = (awready_lite < 0) ? -1 : int'(awready_lite - release_cycle) + 1;
    accept_edge = int'(write_accept_lite - release_cycle) + 1;

    // Response
    response = ABORTED;
    count = 0;
    while (lite_bvalid !== 1'b1 && count < LITE_TIMEOUT) begin
      lite_sample();
      count++;
    end
    response = lite_bresp;
    lite_sample();
    lite_idle();
    lite_busy = 1'b0;

    reg_read(ADDR_THRESHOLD, data);
    note($sformatf("THRESHOLD write from edge %0d after the lite reset: lite_awready first high at edge %0d, handshake at edge %0d, response %b, reads %08h",
                   first_edge, ready_edge, accept_edge, response, data));
    if (write_accept_cycle == accepted)
      fail($sformatf("THRESHOLD write from edge %0d after the lite reset not accepted", first_edge));
    else if (response !== OKAY)
      fail($sformatf("THRESHOLD write from edge %0d after the lite reset answered %b", first_edge, response));
    else if (data !== value)
      fail($sformatf("THRESHOLD write from edge %0d after the lite reset, accepted at edge %0d: reads %08h, written %08h",
                     first_edge, accept_edge, data, value));
  endtask

  task automatic run_release_writes();
    for (int first_edge = 1; first_edge <= RELEASE_WRITES; first_edge++)
      release_write_trial(first_edge);
  endtask

  // --------------------------------------------------------------------------
  // Run: reset_both
  // --------------------------------------------------------------------------

  task automatic both_resets(input int first_delay, input bit core_first, input int gap);
    core_wait(first_delay);
    if (core_first)
      core_rst_n = 1'b0;
    else
      lite_rst_n = 1'b0;
    core_wait(gap);
    if (core_first)
      lite_rst_n = 1'b0;
    else
      core_rst_n = 1'b0;
    core_wait(8 - gap);
    if (core_first)
      core_rst_n = 1'b1;
    else
      lite_rst_n = 1'b1;
    core_wait(gap);
    if (core_first)
      lite_rst_n = 1'b1;
    else
      core_rst_n = 1'b1;
  endtask

  task automatic run_reset_both();
    logic [31:0] data;
    logic [63:0] entry;
    logic [1:0]  response;
    int          kind;
    int          target;
    bit          core_first;
    int          gap;
    int          index;
    logic [63:0] fresh;
    logic [63:0] previous;
    int          steps;

    wait_ready();
    catalog_load(16);

    // Random start state
    steps = int'($urandom_range(6, 1));
    for (int i = 0; i < steps; i++) begin
      case ($urandom_range(3, 0))
        0: reg_write(ADDR_THRESHOLD, $urandom);
        1: reg_write(ADDR_CMD, $urandom_range(1, 0) ? CMD_CAT_LOADED : CMD_COMMIT);
        2: catalog_expect(int'($urandom_range(15, 0)), "random start");
        default: core_wait(int'($urandom_range(40, 1)));
      endcase
    end

    // Sweep of the assertion cycle over each transfer between the clocks
    for (int step = 0; step < 3 * 2 * 32; step++) begin
      kind       = step % 3;
      core_first = (step / 3) % 2;
      gap        = int'($urandom_range(7, 0));
      target     = int'($urandom_range(15, 1));
      previous   = catalog_shadow[target];
      fresh      = {32'(step), $urandom};
      reg_write(ADDR_CAT_ADDR, 32'(target));
      if (kind == 0)
        reg_write(ADDR_CAT_DATA_LO, fresh[31:0]);
      lite_align();
      fork
        case (kind)
          0:       axi_write(ADDR_CAT_DATA_HI, fresh[63:32], 4'hF, response);
          1:       axi_read(ADDR_CAT_DATA_LO, data, response);
          default: axi_write(ADDR_CMD, CMD_CAT_LOADED | CMD_COMMIT, 4'hF, response);
        endcase
        both_resets(step / 6, core_first, gap);
      join
      lite_idle();

      // Short register and catalog check
      lite_wait(6);
      if (kind == 0) begin
        catalog_read(target, entry, "entry written across the resets");
        if (entry !== previous && entry !== fresh)
          fail($sformatf("entry %0d is %016h after both resets (%s first, %0d cycles in, gap %0d)",
                         target, entry, core_first ? "core" : "lite", step / 6, gap));
        catalog_shadow[target] = entry;
      end
      reg_expect(ADDR_STATUS, 32'h0, 32'h0000_3F0E, $sformatf("status after step %0d", step));
      reg_expect(ADDR_THRESHOLD, 32'h0, '1, "THRESHOLD after both resets");
      reg_write(ADDR_THRESHOLD, 32'(step));
      reg_expect(ADDR_THRESHOLD, 32'(step), '1, "THRESHOLD after both resets");
      reg_write(ADDR_THRESHOLD, 32'h0);
      index = int'($urandom_range(15, 1));
      catalog_write(index, catalog_entry(index, step), "catalog after both resets");
      catalog_expect(index, "catalog after both resets");
      catalog_expect(0, "entry 0 after both resets");
    end

    wait_ready("READY after the sweep");
    reg_expect(ADDR_STATUS, 32'h1, '1, "status after the sweep");
    for (int i = 0; i < 16; i++)
      catalog_expect(i, "after the sweep");
    registers_expect(1'b1, "after the sweep");
  endtask

  // --------------------------------------------------------------------------
  // Run: mbist
  // --------------------------------------------------------------------------

  task automatic run_mbist();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] periods;
    logic [1:0]  response;
    longint      start;
    longint      busy_end;
    longint      ready_time;

    wait_ready();
    catalog_load(16);
    reg_write(ADDR_CMD, CMD_CAT_LOADED);
    setup_stream(32, 1);
    frame_counted("frame before memory BIST");
    reg_read(ADDR_PERIODS, periods);

    // Start, busy, and the block stopped
    reg_write(ADDR_CMD, CMD_MBIST_START);
    start = core_cycle;
    void'(queue_frame(300, 0, 8));
    status_wait(32'h0000_000D, 32'h0000_0008, 100, "MBIST_BUSY");
    reg_write(ADDR_CMD, CMD_COMMIT);
    sticky_expect(COMMIT_LOST, "COMMIT during memory BIST");
    reg_write(ADDR_CAT_ADDR, 32'd3);
    axi_write(ADDR_CAT_DATA_HI, 32'h1111_1111, 4'hF, response);
    if (response !== SLVERR)
      fail($sformatf("catalog write during memory BIST answered %b", response));
    axi_read(ADDR_CAT_DATA_LO, data, response);
    if (response !== SLVERR)
      fail($sformatf("catalog fetch during memory BIST answered %b", response));
    core_wait(2000);
    reg_write(ADDR_CMD, CMD_MBIST_START);

    // Done, pass, no fail flag
    forever begin
      status_read(status);
      if (!status[MBIST_BUSY])
        break;
      if (core_cycle - start > 2 * MBIST_CYCLES) begin
        fail("memory BIST still busy");
        break;
      end
      core_wait(16);
    end
    busy_end = core_cycle;
    note($sformatf("memory BIST busy for about %0d cycles", busy_end - start));
    if (busy_end - start < MBIST_CYCLES || busy_end - start > MBIST_CYCLES + 1024)
      fail($sformatf("memory BIST took %0d cycles", busy_end - start));
    if (!status[MBIST_PASS] || status[CAT_VALID])
      fail($sformatf("STATUS %08h at the end of memory BIST", status));
    sticky_expect(MBIST_DONE, "MBIST_DONE");
    reg_expect(ADDR_MBIST_FAIL, 32'h0, '1, "fail flags");

    // READY after the sum clear
    forever begin
      status_read(status);
      if (status[READY])
        break;
      if (core_cycle - busy_end > 4 * CLEAR_CYCLES) begin
        fail("READY did not rise after memory BIST");
        break;
      end
    end
    ready_time = core_cycle;
    note($sformatf("READY about %0d cycles after memory BIST", ready_time - busy_end));
    if (ready_time - busy_end < CLEAR_CYCLES - 64)
      fail($sformatf("READY %0d cycles after memory BIST", ready_time - busy_end));
    if (status[CAT_VALID] || status[MBIST_BUSY] || !status[MBIST_PASS])
      fail($sformatf("STATUS %08h after memory BIST", status));

    // Frames during the test were ignored
    wait_idle();
    core_wait(64);
    reg_expect(ADDR_PERIODS, periods, '1, "frame during memory BIST");
    reg_write(ADDR_CMD, CMD_COMMIT);
    sticky_expect(COMMIT_LOST, "COMMIT with the catalog invalid");
    frame_counted("frame after memory BIST");
    reg_expect(ADDR_STATUS, 32'h0000_1011, 32'h0000_101F, "status at the end");
  endtask

  // Each position of the bist_cut case starts from a power-on reset of both
  // domains with the bench state cleared, since the case counts frames and
  // records from zero.
  task automatic run_bist_cuts();
    string positions [4];
    positions = '{"first", "mid", "last", "after"};
    foreach (positions[i]) begin
      lite_align();
      bench_clear();
      cut_at = positions[i];
      note($sformatf("power-on reset, then memory BIST with the readout cut at %s", cut_at));
      power_on_reset();
      wait_ready();
      run_case("bist_cut");
      note($sformatf("cut at %s: %0d records taken", cut_at, taken_records.size()));
    end
  endtask

  task automatic run_bist_swap();
    lite_align();
    bench_clear();
    note("power-on reset, then memory BIST with a period waiting for its swap");
    power_on_reset();
    wait_ready();
    run_case("bist_swap");
    cut_expected = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Level identification
  // --------------------------------------------------------------------------

  // Every run first reads ID and CONFIG, so a block of the wrong level or
  // revision fails whichever run it is given.
  task automatic identity_check();
    logic [31:0] data;
    reg_read(ADDR_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("ID reads %08h, expected %08h", data, ID_VALUE));
    reg_read(ADDR_CONFIG, data);
    if (data[4:0] !== 5'(N_STARS))
      fail($sformatf("CONFIG.SLOTS reads %0d, the bench is built for %0d slots", data[4:0], N_STARS));
    if (data !== CONFIG_VALUE)
      fail($sformatf("CONFIG reads %08h, expected %08h", data, CONFIG_VALUE));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  longint watchdog_cycles;

  // Bench state as at time zero
  function automatic void bench_clear();
    checks_on         = 1'b0;
    scoreboard_on     = 1'b0;
    ready_pattern     = 0;
    ready_hold_at     = -1;
    cut_expected      = 1'b0;
    shown_cycle       = 0;
    mbist_write_cycle = 0;
    write_accept_cycle = 0;
    write_accept_lite = 0;
    read_accept_cycle = 0;
    awready_lite      = 0;
    branch_count      = 0;
    stream_lines      = 64;
    frames_queued     = 0;
    frames_started    = 0;
    frames_sent       = 0;
    frame_done_pending = 1'b0;
    in_frame          = 1'b0;
    stream_abort      = 1'b0;
    stream_idle       = 0;
    stray_beats       = 0;
    stray_gap         = 4;
    stray_cycle       = 0;
    stray_rising      = 1'b0;
    current_frame     = 0;
    current_line      = 0;
    current_beat      = 0;
    beats_sent        = 0;
    peak_frame        = 0;
    peak_count        = 0;
    peak_coadd        = 0;
    peak_line         = 0;
    peak_first        = 0;
    peak_last         = 0;
    peak_expected     = 0;
    band_start_cycle  = 0;
    band_end_cycle    = 0;
    peak_start_cycle  = 0;
    peak_end_cycle    = 0;
    peak_beats_seen   = 0;
    peak_ready_low    = 1'b0;
    peak_polled       = 1'b0;
    peak_poll_before  = 0;
    peak_poll_after   = 0;
    commit_cycle      = 0;
    records_compared  = 0;
    expected_slot     = 0;
    have_period       = 1'b0;
    record_period     = '0;
    core_reset_seen   = 1'b0;
    stream_held       = 1'b0;
    lite_reset_seen   = 1'b0;
    writes_open       = 0;
    reads_open        = 0;
    write_held        = 1'b0;
    read_held         = 1'b0;
    write_taken_last  = 1'b0;
    lite_busy         = 1'b0;
    lite_random_ready = 1'b0;
    last_latency      = 0;
    background_on     = 1'b0;
    beats_checked     = 0;
    beats_counted     = 0;
    beat_cycles       = 0;
    beats_figure      = 1'b0;
    for (int i = 0; i < 64; i++)
      psf[i] = 0;
    for (int i = 0; i < 512; i++)
      catalog_shadow[i] = '0;
    expected_records.delete();
    taken_records.delete();
    taken_cycles.delete();
    taken_shown.delete();
    kept_values = '{default: '0};
  endfunction

  initial begin : main
    errors            = 0;
    bench_clear();
    build_register_table();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    case (test_name)
      "registers", "reset_core", "reset_lite", "reset_both": watchdog_cycles = 400_000;
      "catalog": watchdog_cycles = 1_000_000;
      "mbist": watchdog_cycles = 1_300_000;
      "tracking": watchdog_cycles = 4_000_000;
      default: watchdog_cycles = 3_000_000;
    endcase
    fork
      begin
        #1;
        #(real'(watchdog_cycles) * period_ns);
        fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
        finish_run();
      end
    join_none

    power_on_reset();
    identity_check();

    case (test_name)
      "workload": begin
        beats_figure = 1'b1;
        fork
          beat_counter();
        join_none
        wait_ready();
        run_case(test_name);
        peak_records_check();
      end
      "overlap", "edges", "tracking", "backpressure", "stream": begin
        wait_ready();
        run_case(test_name);
        if (test_name == "stream") begin
          run_stream_errors();
          restart_stream_start();
          run_stream_start();
        end
      end
      "bist_cut": begin
        if (!$value$plusargs("cut_at=%s", cut_at))
          cut_at = "mid";
        wait_ready();
        run_case(test_name);
      end
      "stream_start": begin
        wait_ready();
        run_stream_start();
      end
      "registers":  run_registers();
      "catalog":    run_catalog();
      "reset_core": run_reset_core();
      "reset_lite": run_reset_lite();
      "reset_both": run_reset_both();
      "mbist": begin
        run_mbist();
        run_bist_cuts();
        run_bist_swap();
      end
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d core cycles, %0d beats, %0d records", core_cycle, beats_sent,
                   taken_records.size()));
    finish_run();
  end

endmodule
