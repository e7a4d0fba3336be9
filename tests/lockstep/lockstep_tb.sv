// ----------------------------------------------------------------------------
// lockstep_tb.sv  Release 3.5 against release 2.1, edge by edge
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lockstep_tb;

  import wce_pkg::*;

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

  localparam int READY        = 0;
  localparam int SCAN_BUSY    = 1;
  localparam int MBIST_BUSY   = 3;
  localparam int SWAP_PENDING = 6;
  localparam int MBIST_DONE   = 12;

  localparam logic [31:0] CMD_COMMIT      = 32'h1;
  localparam logic [31:0] CMD_MBIST_START = 32'h2;
  localparam logic [31:0] CMD_CAT_LOADED  = 32'h4;

  // Responses, with ABORTED for an access cut short by the lite reset
  localparam logic [1:0] OKAY    = 2'b00;
  localparam logic [1:0] SLVERR  = 2'b10;
  localparam logic [1:0] ABORTED = 2'b11;

  localparam real    HALF_NS        = 4.854;
  localparam int     MIN_RESET      = 8;
  localparam int     LITE_TIMEOUT   = 2000;
  localparam int     MAX_MISMATCHES = 12;
  localparam int     MAX_EDGES      = 4000;
  localparam int     MAX_STARS      = 64;
  localparam int     Q17_ONE        = 131072;
  localparam int     PORT_EDGE      = 7;
  localparam int     CAT_EARLY      = 4;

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
  logic        cen_tready;
  logic [11:0] lite_awaddr;
  logic        lite_awvalid;
  logic [31:0] lite_wdata;
  logic [3:0]  lite_wstrb;
  logic        lite_wvalid;
  logic        lite_bready;
  logic [11:0] lite_araddr;
  logic        lite_arvalid;
  logic        lite_rready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;

  typedef struct packed {
    logic        cen_tvalid;
    logic [63:0] cen_tdata;
    logic        cen_tlast;
    logic        lite_awready;
    logic        lite_wready;
    logic [1:0]  lite_bresp;
    logic        lite_bvalid;
    logic        lite_arready;
    logic [31:0] lite_rdata;
    logic [1:0]  lite_rresp;
    logic        lite_rvalid;
    logic        lite_irq;
    logic [7:0]  scan_out;
  } outputs_t;

  wire outputs_t out_new;
  wire outputs_t out_old;

  // Release 3.5, 12 slots
  wce u_new (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lite_clk     (lite_clk),
    .lite_rst_n   (lite_rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .cen_tvalid   (out_new.cen_tvalid),
    .cen_tready   (cen_tready),
    .cen_tdata    (out_new.cen_tdata),
    .cen_tlast    (out_new.cen_tlast),
    .lite_awaddr  (lite_awaddr),
    .lite_awvalid (lite_awvalid),
    .lite_awready (out_new.lite_awready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (out_new.lite_wready),
    .lite_bresp   (out_new.lite_bresp),
    .lite_bvalid  (out_new.lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_araddr  (lite_araddr),
    .lite_arvalid (lite_arvalid),
    .lite_arready (out_new.lite_arready),
    .lite_rdata   (out_new.lite_rdata),
    .lite_rresp   (out_new.lite_rresp),
    .lite_rvalid  (out_new.lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_irq     (out_new.lite_irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (out_new.scan_out)
  );

  // Release 2.1
  r21_wce u_old (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .lite_clk     (lite_clk),
    .lite_rst_n   (lite_rst_n),
    .pix_valid    (pix_valid),
    .pix_data     (pix_data),
    .pix_sof      (pix_sof),
    .pix_eol      (pix_eol),
    .cen_tvalid   (out_old.cen_tvalid),
    .cen_tready   (cen_tready),
    .cen_tdata    (out_old.cen_tdata),
    .cen_tlast    (out_old.cen_tlast),
    .lite_awaddr  (lite_awaddr),
    .lite_awvalid (lite_awvalid),
    .lite_awready (out_old.lite_awready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (out_old.lite_wready),
    .lite_bresp   (out_old.lite_bresp),
    .lite_bvalid  (out_old.lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_araddr  (lite_araddr),
    .lite_arvalid (lite_arvalid),
    .lite_arready (out_old.lite_arready),
    .lite_rdata   (out_old.lite_rdata),
    .lite_rresp   (out_old.lite_rresp),
    .lite_rvalid  (out_old.lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_irq     (out_old.lite_irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (out_old.scan_out)
  );

  // --------------------------------------------------------------------------
  // Run state and figures
  // --------------------------------------------------------------------------

  string       test_name;
  string       step;
  int unsigned seed;
  longint      run_cycles;
  longint      core_cycle;
  longint      lite_cycle;
  int          mismatches;
  longint      mismatch_edges;
  int          bench_errors;

  longint figure_frames;
  longint figure_frames_full;
  longint figure_frames_cut;
  longint figure_stream_errors;
  longint figure_beats;
  longint figure_records;
  longint figure_records_valid;
  longint figure_records_sum;
  longint figure_records_cut;
  longint figure_writes;
  longint figure_reads;
  longint figure_slverr;
  longint figure_strobe_writes;
  longint figure_catalog_writes;
  longint figure_catalog_reads;
  longint figure_commits;
  longint figure_core_resets;
  longint figure_lite_resets;
  longint figure_both_resets;
  longint figure_min_resets;
  longint figure_bist_runs;
  longint figure_bist_done;
  longint figure_id_reads;
  longint figure_config_reads;

  function automatic void bench_error(string text);
    bench_errors++;
    $display("LOCKSTEP BENCH ERROR core cycle %0d (%s): %s", core_cycle, step, text);
  endfunction

  function automatic void note(string text);
    $display("%0d ns core cycle %0d %s: %s", $time, core_cycle, test_name, text);
  endfunction

  // --------------------------------------------------------------------------
  // Port comparison
  // --------------------------------------------------------------------------

  localparam int N_PORTS = 13;

  function automatic string port_name(int port);
    case (port)
      0:       return "cen_tvalid";
      1:       return "cen_tdata";
      2:       return "cen_tlast";
      3:       return "lite_awready";
      4:       return "lite_wready";
      5:       return "lite_bresp";
      6:       return "lite_bvalid";
      7:       return "lite_arready";
      8:       return "lite_rdata";
      9:       return "lite_rresp";
      10:      return "lite_rvalid";
      11:      return "lite_irq";
      default: return "scan_out";
    endcase
  endfunction

  function automatic logic [63:0] port_value(outputs_t outputs, int port);
    case (port)
      0:       return 64'(outputs.cen_tvalid);
      1:       return outputs.cen_tdata;
      2:       return 64'(outputs.cen_tlast);
      3:       return 64'(outputs.lite_awready);
      4:       return 64'(outputs.lite_wready);
      5:       return 64'(outputs.lite_bresp);
      6:       return 64'(outputs.lite_bvalid);
      7:       return 64'(outputs.lite_arready);
      8:       return 64'(outputs.lite_rdata);
      9:       return 64'(outputs.lite_rresp);
      10:      return 64'(outputs.lite_rvalid);
      11:      return 64'(outputs.lite_irq);
      default: return 64'(outputs.scan_out);
    endcase
  endfunction

  task automatic finish_run();
    $display("LOCKSTEP FIGURES test %s seed %0d cycles %0d frames %0d full_frames %0d cut_frames %0d stream_errors %0d beats %0d",
             test_name, seed, core_cycle, figure_frames, figure_frames_full, figure_frames_cut,
             figure_stream_errors, figure_beats);
    $display("LOCKSTEP FIGURES test %s seed %0d records %0d valid_records %0d records_with_sum %0d cut_records %0d",
             test_name, seed, figure_records, figure_records_valid, figure_records_sum, figure_records_cut);
    $display("LOCKSTEP FIGURES test %s seed %0d writes %0d reads %0d id_reads %0d config_reads %0d slverr %0d strobe_writes %0d catalog_writes %0d catalog_reads %0d commits %0d",
             test_name, seed, figure_writes, figure_reads, figure_id_reads, figure_config_reads, figure_slverr,
             figure_strobe_writes,
             figure_catalog_writes, figure_catalog_reads, figure_commits);
    $display("LOCKSTEP FIGURES test %s seed %0d core_resets %0d lite_resets %0d both_resets %0d min_length_resets %0d bist_runs %0d bist_done %0d",
             test_name, seed, figure_core_resets, figure_lite_resets, figure_both_resets,
             figure_min_resets, figure_bist_runs, figure_bist_done);
    $display("LOCKSTEP FIGURES test %s seed %0d mismatches %0d mismatch_edges %0d bench_errors %0d",
             test_name, seed, mismatches, mismatch_edges, bench_errors);
    if (mismatches == 0 && bench_errors == 0) begin
      $display("LOCKSTEP PASS test %s seed %0d", test_name, seed);
    end else begin
      $display("LOCKSTEP FAIL test %s seed %0d", test_name, seed);
      $error("lockstep failed");
    end
    $finish;
  endtask

  // Read data that differs between the releases. Release 2.1 holds no
  // register at CONFIG and reads zero there.
  localparam logic [31:0] ID_NEW     = 32'h5743_4505;
  localparam logic [31:0] ID_OLD     = 32'h5743_4502;
  localparam logic [31:0] CONFIG_NEW = 32'h0200_100C;
  localparam logic [31:0] CONFIG_OLD = 32'h0000_0000;

  // lite_rdata keeps a read's data from its answer until the next answer or
  // a lite reset, so the bench follows which read stands on it. The block
  // decodes araddr[11:2], so any address below 0x004 reads ID and any from
  // 0x074 to 0x077 reads CONFIG.
  bit read_taken_id;
  bit read_taken_config;
  bit rdata_from_id;
  bit rdata_from_config;
  bit rvalid_before;

  function automatic void follow_reads(string clock_edge);
    if (lite_rst_n !== 1'b1) begin
      read_taken_id     = 1'b0;
      read_taken_config = 1'b0;
      rdata_from_id     = 1'b0;
      rdata_from_config = 1'b0;
      rvalid_before     = 1'b0;
      return;
    end
    if (out_new.lite_rvalid === 1'b1 && !rvalid_before) begin
      rdata_from_id     = read_taken_id;
      rdata_from_config = read_taken_config;
      if (read_taken_id)
        figure_id_reads++;
      if (read_taken_config)
        figure_config_reads++;
    end
    rvalid_before = (out_new.lite_rvalid === 1'b1);
    if (clock_edge == "rising" && lite_clk === 1'b0 && lite_arvalid === 1'b1
        && out_new.lite_arready === 1'b1) begin
      read_taken_id     = (lite_araddr[11:2] == ADDR_ID[11:2]);
      read_taken_config = (lite_araddr[11:2] == ADDR_CONFIG[11:2]);
    end
  endfunction

  // Any difference fails, and so does x or z on either release, except
  // lite_rdata with the ID or CONFIG of each release after a read of it. The
  // power-on reset is asserted before the first compared edge. A mismatch
  // is reported when it starts or its values change, and every edge that
  // shows one is counted.
  logic [63:0] shown_new [N_PORTS];
  logic [63:0] shown_old [N_PORTS];
  bit          shown     [N_PORTS];

  function automatic void compare_outputs(string clock_edge);
    logic [63:0] value_new;
    logic [63:0] value_old;
    bit          edge_bad;
    bit          id_data;
    bit          config_data;
    follow_reads(clock_edge);
    edge_bad = 1'b0;
    for (int port = 0; port < N_PORTS; port++) begin
      value_new = port_value(out_new, port);
      value_old = port_value(out_old, port);
      id_data     = port == 8 && rdata_from_id && value_new === 64'(ID_NEW) && value_old === 64'(ID_OLD);
      config_data = port == 8 && rdata_from_config && value_new === 64'(CONFIG_NEW)
                    && value_old === 64'(CONFIG_OLD);
      if (!id_data && !config_data && (value_new !== value_old || $isunknown(value_new) || $isunknown(value_old))) begin
        edge_bad = 1'b1;
        if (!shown[port] || value_new !== shown_new[port] || value_old !== shown_old[port]) begin
          mismatches++;
          $display("LOCKSTEP MISMATCH test %s seed %0d core cycle %0d lite cycle %0d before %s edge, step %s: %s release 3.5 %h release 2.1 %h",
                   test_name, seed, core_cycle, lite_cycle, clock_edge, step, port_name(port),
                   value_new, value_old);
        end
        shown[port]     = 1'b1;
        shown_new[port] = value_new;
        shown_old[port] = value_old;
      end else begin
        shown[port] = 1'b0;
      end
    end
    if (edge_bad)
      mismatch_edges++;
  endfunction

  // Records as taken by the receiver
  bit trace;

  function automatic void count_record();
    logic [63:0] record;
    if (out_new.cen_tvalid !== 1'b1 || cen_tready !== 1'b1 || core_rst_n !== 1'b1)
      return;
    record = out_new.cen_tdata;
    if (trace)
      $display("record core cycle %0d step %s: period %0d slot %0d index %0d flags %02h mzero %0d cx %0d cy %0d last %b",
               core_cycle, step, record[63:58], record[48:45], record[57:49], record[23:16],
               record[44:24], record[7:0], record[15:8], out_new.cen_tlast);
    figure_records++;
    if (record[16])
      figure_records_valid++;
    if (record[44:24] != 0)
      figure_records_sum++;
    if (record[22:16] == 7'h00)
      figure_records_cut++;
  endfunction

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // Outputs are compared just before every edge of core_clk, which includes
  // every edge of lite_clk. Drivers change inputs only at falling edges.
  initial begin : clock_generator
    core_clk   = 1'b0;
    lite_clk   = 1'b0;
    core_cycle = 0;
    lite_cycle = 0;
    forever begin
      #(HALF_NS);
      compare_outputs("rising");
      count_record();
      if (mismatches >= MAX_MISMATCHES || mismatch_edges >= MAX_EDGES) begin
        $display("LOCKSTEP %0d mismatches on %0d edges, run stopped", mismatches, mismatch_edges);
        finish_run();
      end
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      if (lite_clk)
        lite_cycle++;
      #(HALF_NS);
      compare_outputs("falling");
      core_clk = 1'b0;
      core_cycle++;
      if (run_cycles > 0 && core_cycle >= run_cycles + 200000) begin
        bench_error("run did not end in time");
        finish_run();
      end
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  // Falling edge of core_clk before a rising edge of lite_clk
  task automatic lite_tick();
    do
      @(negedge core_clk);
    while (lite_clk !== 1'b0);
  endtask

  task automatic lite_wait(input int cycles);
    repeat (cycles) lite_tick();
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  int core_resets_seen;
  int lite_resets_seen;

  // Rising edges of lite_clk since each reset was released
  int lite_release_edges;
  int core_release_edges;

  always @(posedge lite_clk or negedge lite_rst_n) begin
    if (!lite_rst_n)
      lite_release_edges <= 0;
    else if (lite_release_edges < 1000)
      lite_release_edges <= lite_release_edges + 1;
  end

  always @(posedge lite_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_release_edges <= 0;
    else if (core_release_edges < 1000)
      core_release_edges <= core_release_edges + 1;
  end

  // Register accesses that a core reset must not meet
  bit     cmd_write_open;
  bit     cat_read_open;
  longint cat_read_taken;

  // Release 2.1 answers a CMD write OKAY during a core reset and can answer a
  // catalog read OKAY with zero when the reset comes late in it, where
  // release 3.5 gives SLVERR and the entry. A core reset therefore waits
  // until no CMD write is open and no catalog read is past its early cycles.
  task automatic core_reset_clear();
    while (cmd_write_open || (cat_read_open && core_cycle - cat_read_taken >= CAT_EARLY))
      @(negedge core_clk);
  endtask

  // Assertion at a falling edge in either lite phase, release after the
  // given number of core cycles
  task automatic reset_pulse(input bit core, input bit lite, input int cycles);
    @(negedge core_clk);
    if (core)
      core_reset_clear();
    if (trace)
      note($sformatf("reset core %b lite %b for %0d cycles", core, lite, cycles));
    if (core)
      core_rst_n = 1'b0;
    if (lite)
      lite_rst_n = 1'b0;
    if (core)
      core_resets_seen++;
    if (lite)
      lite_resets_seen++;
    if (core && lite)
      figure_both_resets++;
    else if (core)
      figure_core_resets++;
    else
      figure_lite_resets++;
    if (cycles == MIN_RESET)
      figure_min_resets++;
    core_wait(cycles);
    if (core)
      core_rst_n = 1'b1;
    if (lite)
      lite_rst_n = 1'b1;
  endtask

  // Both resets, each at its own start and length, overlapping or not
  task automatic reset_both_random();
    int core_start;
    int lite_start;
    int core_length;
    int lite_length;
    int last;
    core_start  = $urandom_range(6, 0);
    lite_start  = $urandom_range(6, 0);
    core_length = chance(50) ? MIN_RESET : $urandom_range(200, MIN_RESET);
    lite_length = chance(50) ? MIN_RESET : $urandom_range(200, MIN_RESET);
    last = (core_start + core_length > lite_start + lite_length) ? core_start + core_length
                                                                 : lite_start + lite_length;
    figure_both_resets++;
    if (core_length == MIN_RESET || lite_length == MIN_RESET)
      figure_min_resets++;
    core_resets_seen++;
    lite_resets_seen++;
    if (trace)
      note($sformatf("core reset from %0d for %0d cycles, lite reset from %0d for %0d cycles",
                     core_start, core_length, lite_start, lite_length));
    for (int cycle = 0; cycle <= last; cycle++) begin
      @(negedge core_clk);
      if (cycle == core_start) begin
        core_reset_clear();
        core_rst_n = 1'b0;
      end
      if (cycle == lite_start)
        lite_rst_n = 1'b0;
      if (cycle == core_start + core_length)
        core_rst_n = 1'b1;
      if (cycle == lite_start + lite_length)
        lite_rst_n = 1'b1;
    end
  endtask

  task automatic reset_random();
    int kind;
    int length;
    kind   = $urandom_range(2, 0);
    length = chance(50) ? MIN_RESET : $urandom_range(300, MIN_RESET + 1);
    case (kind)
      0:       reset_pulse(1'b1, 1'b0, length);
      1:       reset_pulse(1'b0, 1'b1, length);
      default: reset_both_random();
    endcase
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  bit random_ready;

  // Inputs that no valid qualifies carry noise
  function automatic void write_idle();
    lite_awvalid = 1'b0;
    lite_wvalid  = 1'b0;
    lite_awaddr  = 12'($urandom);
    lite_wdata   = $urandom;
    lite_wstrb   = 4'($urandom);
  endfunction

  function automatic void read_idle();
    lite_arvalid = 1'b0;
    lite_araddr  = 12'($urandom);
  endfunction

  function automatic logic response_ready();
    return random_ready ? 1'($urandom_range(1, 0)) : 1'b1;
  endfunction

  // Release 2.1 takes requests from the third lite_clk edge after a lite
  // reset and loses writes, which release 3.5 refuses until its register
  // bank leaves reset, so no request is presented before edge PORT_EDGE.
  task automatic port_settle(output bit cut);
    cut = 1'b0;
    while (lite_release_edges < PORT_EDGE - 1) begin
      lite_tick();
      if (lite_rst_n !== 1'b1) begin
        cut = 1'b1;
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int count;
    int address_delay;
    int data_delay;
    bit address_done;
    bit data_done;
    bit cut;
    response = ABORTED;
    lite_tick();
    if (lite_rst_n !== 1'b1)
      return;
    port_settle(cut);
    if (cut)
      return;

    // Address and data may lead each other
    address_delay = 0;
    data_delay    = 0;
    if (chance(20))
      address_delay = $urandom_range(3, 1);
    else if (chance(20))
      data_delay = $urandom_range(3, 1);
    address_done = 1'b0;
    data_done    = 1'b0;
    lite_bready  = response_ready();
    count = 0;
    forever begin
      if (!address_done) begin
        lite_awvalid = (count >= address_delay);
        lite_awaddr  = lite_awvalid ? address : 12'($urandom);
      end
      if (!data_done) begin
        lite_wvalid = (count >= data_delay);
        lite_wdata  = lite_wvalid ? data : $urandom;
        lite_wstrb  = lite_wvalid ? strobe : 4'($urandom);
      end
      if (lite_awvalid && out_new.lite_awready === 1'b1)
        address_done = 1'b1;
      if (lite_wvalid && out_new.lite_wready === 1'b1)
        data_done = 1'b1;
      lite_tick();
      count++;
      if (lite_rst_n !== 1'b1) begin
        write_idle();
        return;
      end
      if (address_done) begin
        lite_awvalid = 1'b0;
        lite_awaddr  = 12'($urandom);
      end
      if (data_done) begin
        lite_wvalid = 1'b0;
        lite_wdata  = $urandom;
        lite_wstrb  = 4'($urandom);
      end
      if (address_done && data_done)
        break;
      if (count > LITE_TIMEOUT) begin
        bench_error($sformatf("write to %03h not accepted", address));
        write_idle();
        return;
      end
    end

    // Response
    count = 0;
    forever begin
      if (out_new.lite_bvalid === 1'b1 && lite_bready) begin
        response = out_new.lite_bresp;
        break;
      end
      lite_tick();
      count++;
      lite_bready = response_ready();
      if (lite_rst_n !== 1'b1) begin
        lite_bready = 1'b1;
        return;
      end
      if (count > LITE_TIMEOUT) begin
        bench_error($sformatf("no write response from %03h", address));
        return;
      end
    end
    figure_writes++;
    if (strobe != 4'hF)
      figure_strobe_writes++;
    if (response == SLVERR)
      figure_slverr++;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    int count;
    int address_delay;
    bit address_done;
    bit cut;
    bit catalog;
    response = ABORTED;
    data     = 'x;
    catalog  = (address[11:2] == ADDR_CAT_DATA_LO[11:2]);
    lite_tick();
    if (lite_rst_n !== 1'b1)
      return;
    port_settle(cut);
    if (cut)
      return;

    address_delay = chance(15) ? $urandom_range(3, 1) : 0;
    address_done  = 1'b0;
    lite_rready   = response_ready();
    count = 0;
    forever begin
      lite_arvalid = (count >= address_delay);
      lite_araddr  = lite_arvalid ? address : 12'($urandom);
      if (lite_arvalid && out_new.lite_arready === 1'b1) begin
        address_done = 1'b1;
        if (catalog) begin
          cat_read_open  = 1'b1;
          cat_read_taken = core_cycle;
        end
      end
      lite_tick();
      count++;
      if (lite_rst_n !== 1'b1) begin
        read_idle();
        cat_read_open = 1'b0;
        return;
      end
      if (address_done) begin
        read_idle();
        break;
      end
      if (count > LITE_TIMEOUT) begin
        bench_error($sformatf("read of %03h not accepted", address));
        read_idle();
        return;
      end
    end

    count = 0;
    forever begin
      if (out_new.lite_rvalid === 1'b1 && lite_rready) begin
        response = out_new.lite_rresp;
        data     = out_new.lite_rdata;
        break;
      end
      lite_tick();
      count++;
      lite_rready = response_ready();
      if (lite_rst_n !== 1'b1) begin
        lite_rready   = 1'b1;
        cat_read_open = 1'b0;
        return;
      end
      if (count > LITE_TIMEOUT) begin
        bench_error($sformatf("no read response from %03h", address));
        cat_read_open = 1'b0;
        return;
      end
    end
    cat_read_open = 1'b0;
    figure_reads++;
    if (response == SLVERR)
      figure_slverr++;
  endtask

  // --------------------------------------------------------------------------
  // Register shadow
  // --------------------------------------------------------------------------

  // What the bench has written, for its pixel model only
  logic [31:0] shadow_frame_lines;
  logic [31:0] shadow_coadd;
  logic [31:0] shadow_cat_count;
  logic [31:0] shadow_focal;
  logic [31:0] shadow_center_x;
  logic [31:0] shadow_center_y;
  logic [31:0] shadow_att [9];
  logic [31:0] committed_att [9];
  int          committed_focal;
  int          committed_center_x;
  int          committed_center_y;
  logic [8:0]  shadow_cat_addr;
  logic [31:0] shadow_cat_lo;
  logic [31:0] shadow_cat_hi;
  logic [63:0] catalog [512];

  function automatic logic [31:0] merge(logic [31:0] stored, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] result;
    result = stored;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        result[8 * i +: 8] = data[8 * i +: 8];
    return result;
  endfunction

  function automatic void shadow_reset();
    shadow_frame_lines = 2048;
    shadow_coadd       = 1;
    shadow_cat_count   = 0;
    shadow_focal       = 2048;
    shadow_center_x    = 32'h4000;
    shadow_center_y    = 32'h4000;
    for (int i = 0; i < 9; i++)
      shadow_att[i] = (i % 4 == 0) ? 32'h1FFFF : 32'h0;
    shadow_cat_addr = '0;
    shadow_cat_lo   = '0;
    shadow_cat_hi   = '0;
  endfunction

  // Bench view of one write that the block answered OKAY
  function automatic void shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address)
      ADDR_FRAME_LINES:  shadow_frame_lines = merge(shadow_frame_lines, data, strobe);
      ADDR_COADD_FRAMES: shadow_coadd       = merge(shadow_coadd, data, strobe);
      ADDR_CAT_COUNT:    shadow_cat_count   = merge(shadow_cat_count, data, strobe);
      ADDR_FOCAL:        shadow_focal       = merge(shadow_focal, data, strobe);
      ADDR_CENTER_X:     shadow_center_x    = merge(shadow_center_x, data, strobe);
      ADDR_CENTER_Y:     shadow_center_y    = merge(shadow_center_y, data, strobe);
      ADDR_CAT_ADDR:     shadow_cat_addr    = 9'(merge(32'(shadow_cat_addr), data, strobe));
      ADDR_CAT_DATA_LO:  shadow_cat_lo      = merge(shadow_cat_lo, data, strobe);
      ADDR_CAT_DATA_HI: begin
        shadow_cat_hi = merge(shadow_cat_hi, data, strobe);
        catalog[shadow_cat_addr] = {shadow_cat_hi, shadow_cat_lo};
        shadow_cat_addr++;
      end
      ADDR_CMD: begin
        if (strobe[0] && data[0]) begin
          for (int i = 0; i < 9; i++)
            committed_att[i] = shadow_att[i];
          committed_focal    = int'(shadow_focal[11:0]);
          committed_center_x = int'(shadow_center_x[15:0]);
          committed_center_y = int'(shadow_center_y[15:0]);
        end
      end
      default: begin
        if (address >= ADDR_ATT0 && address <= ADDR_ATT0 + 12'h20 && address[1:0] == 2'b00)
          shadow_att[(address - ADDR_ATT0) >> 2] = merge(shadow_att[(address - ADDR_ATT0) >> 2], data, strobe);
      end
    endcase
  endfunction

  // A setup stops at a lite reset, so that no setting is written after
  // ENABLE or while a scan may run
  bit setup_guard;
  int setup_lite_resets;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         command;
    if (setup_guard && setup_lite_resets != lite_resets_seen)
      return;

    // A CMD write waits until CORE_RESET reads 0 in both releases, and a
    // core reset waits for it in turn (core_reset_clear).
    command = (address[11:2] == ADDR_CMD[11:2]);
    if (command) begin
      while (core_rst_n !== 1'b1 || core_release_edges < PORT_EDGE - 1)
        @(negedge core_clk);
      cmd_write_open = 1'b1;
    end
    axi_write(address, data, strobe, response);
    cmd_write_open = 1'b0;
    if (response == OKAY)
      shadow_write(address, data, strobe);
    if (address == ADDR_CAT_DATA_HI && response != ABORTED)
      figure_catalog_writes++;
    if (address == ADDR_CMD && strobe[0] && data[0] && response == OKAY)
      figure_commits++;
    if (address == ADDR_CMD && strobe[0] && data[1] && response == OKAY)
      figure_bist_runs++;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response == OKAY && address == ADDR_CAT_DATA_LO) begin
      shadow_cat_hi = catalog[shadow_cat_addr][63:32];
      figure_catalog_reads++;
    end
    if (response == OKAY && address == ADDR_CAT_DATA_HI)
      shadow_cat_addr++;
  endtask

  // A value written in two or three writes whose strobes cover every byte once
  task automatic write_split(input logic [11:0] address, input logic [31:0] data);
    logic [3:0] first;
    logic [3:0] second;
    if (chance(50)) begin
      reg_write(address, data, 4'hF);
      return;
    end
    first  = 4'($urandom);
    second = 4'($urandom) & ~first;
    if (first != 0)
      reg_write(address, data, first);
    if (second != 0)
      reg_write(address, data, second);
    if ((~(first | second) & 4'hF) != 0)
      reg_write(address, data, ~(first | second) & 4'hF);
  endtask

  task automatic status_read(output logic [31:0] status);
    reg_read(ADDR_STATUS, status);
  endtask

  // Poll STATUS until (STATUS & mask) == value or a lite reset cuts it
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int limit);
    logic [31:0] status;
    int          lite_resets;
    lite_resets = lite_resets_seen;
    for (int i = 0; i < limit; i++) begin
      status_read(status);
      if ((status & mask) === value || lite_resets != lite_resets_seen)
        return;
      lite_wait($urandom_range(40, 4));
    end
    bench_error($sformatf("STATUS & %08h never reached %08h", mask, value));
  endtask

  // --------------------------------------------------------------------------
  // Catalog and pixel model
  // --------------------------------------------------------------------------

  int star_x [MAX_STARS];
  int star_y [MAX_STARS];
  int star_amp [MAX_STARS];
  int star_count;
  int drift_x [512];
  int drift_y [512];
  int frame_background;
  int line_pixels [2048];

  function automatic longint sat18(longint value);
    if (value > 131071)
      return 131071;
    if (value < -131072)
      return -131072;
    return value;
  endfunction

  function automatic longint magnitude(longint value);
    return value < 0 ? -value : value;
  endfunction

  // Predicted position in sixteenths as the predictor forms it
  function automatic bit project(logic [63:0] entry, output int position_x, output int position_y);
    longint vector [3];
    longint rotated [3];
    longint quotient_x;
    longint quotient_y;
    longint coefficient;
    vector[0] = longint'($signed(entry[17:0]));
    vector[1] = longint'($signed(entry[35:18]));
    vector[2] = longint'($signed(entry[53:36]));
    for (int j = 0; j < 3; j++) begin
      rotated[j] = 0;
      for (int k = 0; k < 3; k++) begin
        coefficient = longint'($signed(committed_att[3 * j + k][17:0]));
        rotated[j] += coefficient * vector[k];
      end
      rotated[j] = sat18(rotated[j] >>> 17);
    end
    if (rotated[2] <= 0)
      return 1'b0;
    quotient_x = (16 * longint'(committed_focal) * magnitude(rotated[0])) / rotated[2];
    quotient_y = (16 * longint'(committed_focal) * magnitude(rotated[1])) / rotated[2];
    if (quotient_x >= 32768 || quotient_y >= 32768)
      return 1'b0;
    position_x = committed_center_x + int'(rotated[0] < 0 ? -quotient_x : quotient_x);
    position_y = committed_center_y + int'(rotated[1] < 0 ? -quotient_y : quotient_y);
    return 1'b1;
  endfunction

  // Entry whose star projects to pixel (x, y) with the identity attitude
  function automatic logic [63:0] star_entry(int x, int y, int class_value);
    longint depth;
    longint vx;
    longint vy;
    longint scale;
    depth = $urandom_range(125000, 100000);
    scale = 16 * longint'(shadow_focal[11:0]);
    vx = ((16 * longint'(x) + 8 - longint'(shadow_center_x[15:0])) * depth) / scale;
    vy = ((16 * longint'(y) + 8 - longint'(shadow_center_y[15:0])) * depth) / scale;
    return {10'(class_value), 18'(depth), 18'(sat18(vy)), 18'(sat18(vx))};
  endfunction

  // Stars of the next frame from the catalog and the committed attitude
  function automatic void place_stars();
    int x;
    int y;
    star_count = 0;
    for (int i = 0; i < int'(shadow_cat_count[9:0]) && i < 512 && star_count < MAX_STARS; i++) begin
      if (project(catalog[i], x, y)) begin
        star_x[star_count]   = x + drift_x[i];
        star_y[star_count]   = y + drift_y[i];
        star_amp[star_count] = 3800 - 3 * int'(catalog[i][63:54]);
        if (star_amp[star_count] < 300)
          star_amp[star_count] = 300;
        star_count++;
      end
    end
    frame_background = $urandom_range(400, 40);
  endfunction

  function automatic void compute_line(int y);
    int dy;
    int dx;
    int low;
    int high;
    for (int x = 0; x < 2048; x++)
      line_pixels[x] = frame_background + $urandom_range(15, 0);
    for (int s = 0; s < star_count; s++) begin
      dy = 16 * y - star_y[s];
      if (dy < 0)
        dy = -dy;
      if (dy < 40) begin
        low  = (star_x[s] - 40) / 16;
        high = (star_x[s] + 40) / 16 + 1;
        if (low < 0)
          low = 0;
        if (high > 2047)
          high = 2047;
        for (int x = low; x <= high; x++) begin
          dx = 16 * x - star_x[s];
          if (dx < 0)
            dx = -dx;
          if (dx < 40)
            line_pixels[x] += star_amp[s] * (40 - dx) * (40 - dy) / 1600;
        end
      end
    end
    for (int x = 0; x < 2048; x++)
      if (line_pixels[x] > 4095)
        line_pixels[x] = 4095;
  endfunction

  // --------------------------------------------------------------------------
  // Sensor stream
  // --------------------------------------------------------------------------

  typedef enum int {
    FRAME_NORMAL,
    FRAME_EARLY_SOF,
    FRAME_EARLY_EOL,
    FRAME_LONG_LINE,
    FRAME_STRAY_BEATS,
    FRAME_EOL_THEN_SOF
  } frame_kind_t;

  bit          stream_on;
  int          stream_frames;
  frame_kind_t next_kind;
  int          next_error_line;
  int          next_error_beat;
  int          next_sof_line;
  int          next_sof_beat;
  int          next_vblank;
  int          next_hblank;
  int          next_gap_percent;
  bit          next_kind_set;
  bit          marker_noise;

  // Stream position, so that memory BIST can start away from a period end
  int     stream_line = -1;
  int     stream_lines;
  longint stream_end_cycle;
  bit     frame_restarted;
  bit     error_sent;

  task automatic stream_drive(input logic valid, input logic sof, input logic eol, input logic [23:0] data);
    @(negedge core_clk);
    pix_valid = valid;
    pix_sof   = valid ? sof : (marker_noise && chance(5));
    pix_eol   = valid ? eol : (marker_noise && chance(5));
    pix_data  = valid ? data : 24'($urandom);
    scan_in   = 8'($urandom);
    if (valid)
      figure_beats++;
  endtask

  // Release 2.1 can lose one of two stream errors on consecutive core
  // cycles, which release 3.5 keeps, so an error beat never directly
  // follows another.
  task automatic stream_cycle(input logic valid, input logic sof, input logic eol, input logic [23:0] data,
                              input bit error = 1'b0);
    if (valid && error && error_sent)
      stream_drive(1'b0, 1'b0, 1'b0, '0);
    stream_drive(valid, sof, eol, data);
    error_sent = valid && error;
  endtask

  task automatic stream_idle(input int cycles);
    repeat (cycles) stream_cycle(1'b0, 1'b0, 1'b0, '0);
  endtask

  // One frame, or its start up to an early pix_sof, which then begins the next
  task automatic send_frame(input int lines, output bit restart);
    frame_kind_t kind;
    int          error_line;
    int          error_beat;
    int          sof_line;
    int          sof_beat;
    int          beats;
    int          eol_beat;
    int          gap_percent;
    int          hblank;
    int          vblank;
    logic [23:0] data;

    restart = 1'b0;
    if (next_kind_set) begin
      kind        = next_kind;
      error_line  = next_error_line;
      error_beat  = next_error_beat;
      sof_line    = next_sof_line;
      sof_beat    = next_sof_beat;
      gap_percent = next_gap_percent;
      hblank      = next_hblank;
      vblank      = next_vblank;
      next_kind_set = 1'b0;
    end else begin
      kind = FRAME_NORMAL;
      if (chance(25))
        kind = frame_kind_t'($urandom_range(5, 1));
      if (kind != FRAME_NORMAL && chance(40))
        kind = FRAME_NORMAL;
      error_line  = $urandom_range(lines - 1, 0);
      error_beat  = $urandom_range(LINE_BEATS - 2, 1);
      sof_line    = $urandom_range(lines - 1, error_line);
      sof_beat    = $urandom_range(LINE_BEATS - 1, 0);
      if (sof_line == error_line && sof_beat <= error_beat)
        sof_beat = error_beat + 1;
      gap_percent = chance(50) ? 0 : (chance(70) ? 2 : 25);
      hblank      = chance(50) ? 0 : $urandom_range(8, 1);
      vblank      = chance(30) ? 4 : $urandom_range(300, 5);
    end
    if (kind == FRAME_EARLY_SOF) begin
      sof_line = error_line;
      sof_beat = error_beat;
    end
    marker_noise = chance(20);

    place_stars();
    figure_frames++;
    stream_frames++;
    if (kind != FRAME_NORMAL)
      figure_stream_errors++;

    stream_lines = lines;
    for (int line = 0; line < lines; line++) begin
      stream_line = line;
      compute_line(line);
      beats    = LINE_BEATS;
      eol_beat = LINE_BEATS - 1;
      if ((kind == FRAME_EARLY_EOL || kind == FRAME_EOL_THEN_SOF) && line == error_line) begin
        beats    = error_beat + 1;
        eol_beat = error_beat;
      end
      if (kind == FRAME_LONG_LINE && line == error_line) begin
        beats    = LINE_BEATS + 1 + (error_beat % 5);
        eol_beat = beats - 1;
      end
      for (int beat = 0; beat < beats; beat++) begin
        if ((kind == FRAME_EARLY_SOF || kind == FRAME_EOL_THEN_SOF) && line == sof_line && beat == sof_beat
            && !(line == 0 && beat == 0)) begin
          figure_frames_cut++;
          frame_restarted = 1'b1;
          restart         = 1'b1;
          return;
        end
        while (gap_percent > 0 && chance(gap_percent))
          stream_cycle(1'b0, 1'b0, 1'b0, '0);
        if (beat < LINE_BEATS)
          data = {12'(line_pixels[2 * beat + 1]), 12'(line_pixels[2 * beat])};
        else
          data = 24'($urandom);
        stream_cycle(1'b1, line == 0 && beat == 0, beat == eol_beat, data,
                     (line == 0 && beat == 0 && frame_restarted) || beat >= LINE_BEATS
                     || (beat == eol_beat && eol_beat < LINE_BEATS - 1));
        frame_restarted = 1'b0;
      end
      if (line < lines - 1)
        stream_idle(hblank);
    end
    stream_line      = -1;
    stream_end_cycle = core_cycle;
    figure_frames_full++;

    if (kind == FRAME_STRAY_BEATS) begin
      stream_idle(4);
      repeat ($urandom_range(3, 1)) begin
        stream_cycle(1'b1, 1'b0, chance(50), 24'($urandom), 1'b1);
        stream_idle($urandom_range(3, 0));
      end
    end
    stream_idle(vblank);
  endtask

  task automatic stream_run();
    bit restart;
    while (stream_on) begin
      send_frame(int'(shadow_frame_lines) > 64 ? 64 : int'(shadow_frame_lines), restart);
    end
  endtask

  // --------------------------------------------------------------------------
  // Record receiver
  // --------------------------------------------------------------------------

  bit sink_on;
  bit sink_hold;
  int sink_mode;

  task automatic sink_run();
    int length;
    while (sink_on) begin
      sink_mode = $urandom_range(99, 0);
      length    = (sink_mode < 97) ? $urandom_range(20000, 500) : $urandom_range(90000, 40000);
      repeat (length) begin
        @(negedge core_clk);
        if (sink_hold)
          cen_tready = 1'b0;
        else if (sink_mode < 50)
          cen_tready = 1'b1;
        else if (sink_mode < 75)
          cen_tready = 1'($urandom_range(1, 0));
        else if (sink_mode < 92)
          cen_tready = ($urandom_range(15, 0) == 0);
        else
          cen_tready = 1'b0;
      end
    end
    @(negedge core_clk);
    cen_tready = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Software sequences
  // --------------------------------------------------------------------------

  // Configuration while ENABLE is 0 and no scan runs
  task automatic configure(input int lines, input int coadd, input int count);
    reg_write(ADDR_CTRL, 32'h0, chance(70) ? 4'hF : 4'h1);
    status_wait(32'h1 << SCAN_BUSY, 32'h0, 3000);
    write_split(ADDR_FRAME_LINES, lines);
    write_split(ADDR_COADD_FRAMES, coadd);
    write_split(ADDR_CAT_COUNT, count);
    write_split(ADDR_FOCAL, $urandom_range(2600, 1500));
    write_split(ADDR_CENTER_X, 16 * 1024 + $urandom_range(4000, 0) - 2000);
    write_split(ADDR_CENTER_Y, 8 * lines + $urandom_range(64, 0) - 32);
    write_split(ADDR_MISS_LIMIT, $urandom_range(6, 0));
    write_split(ADDR_THRESHOLD, chance(70) ? $urandom_range(200, 0) : $urandom_range(40000, 0));
    write_split(ADDR_IRQ_EN, 32'($urandom_range(63, 0)) << 8);
  endtask

  // Catalog entries through CAT_ADDR, CAT_DATA_LO and CAT_DATA_HI, some with
  // the high word in two strobed writes of the same entry
  task automatic catalog_write(input int index, input logic [63:0] entry);
    logic [3:0] strobe;
    reg_write(ADDR_CAT_ADDR, index, chance(80) ? 4'hF : 4'h3);
    write_split(ADDR_CAT_DATA_LO, entry[31:0]);
    if (chance(70)) begin
      reg_write(ADDR_CAT_DATA_HI, entry[63:32], 4'hF);
    end else begin
      strobe = 4'($urandom);
      reg_write(ADDR_CAT_DATA_HI, entry[63:32], strobe);
      reg_write(ADDR_CAT_ADDR, index, 4'hF);
      reg_write(ADDR_CAT_DATA_HI, entry[63:32], ~strobe);
    end
  endtask

  task automatic catalog_read(input int index);
    logic [31:0] data;
    reg_write(ADDR_CAT_ADDR, index, 4'hF);
    reg_read(ADDR_CAT_DATA_LO, data);
    reg_read(ADDR_CAT_DATA_HI, data);
  endtask

  // Stars inside the frame, some near its top, a close pair, and entries out of view
  task automatic catalog_fill(input int count, input int lines);
    int x;
    int y;
    int previous_x;
    int previous_y;
    logic [63:0] entry;
    previous_x = 1024;
    previous_y = 16;
    reg_write(ADDR_CAT_ADDR, 0);
    for (int i = 0; i < count; i++) begin
      x = $urandom_range(2030, 16);
      y = $urandom_range(lines - 9, 8);
      if (i % 7 == 3) begin
        x = previous_x + $urandom_range(10, 0) - 5;
        y = previous_y + $urandom_range(6, 0) - 3;
      end
      previous_x = x;
      previous_y = y;
      if (chance(80))
        entry = star_entry(x, y, $urandom_range(1023, 0));
      else if (chance(50))
        entry = star_entry(x, lines + $urandom_range(40, 4), $urandom_range(1023, 0));
      else
        entry = {$urandom, $urandom};
      drift_x[i] = $urandom_range(48, 0) - 24;
      drift_y[i] = $urandom_range(48, 0) - 24;
      if (chance(70)) begin
        write_split(ADDR_CAT_DATA_LO, entry[31:0]);
        reg_write(ADDR_CAT_DATA_HI, entry[63:32], 4'hF);
      end else begin
        catalog_write(i, entry);
      end
    end
  endtask

  // Small rotation about all three axes
  task automatic attitude_random();
    int angle [3];
    logic [31:0] value [9];
    for (int i = 0; i < 3; i++)
      angle[i] = chance(30) ? 0 : $urandom_range(160, 0) - 80;
    value[0] = 32'h1FFFF;
    value[1] = 32'(-angle[2]);
    value[2] = 32'(angle[1]);
    value[3] = 32'(angle[2]);
    value[4] = 32'h1FFFF;
    value[5] = 32'(-angle[0]);
    value[6] = 32'(-angle[1]);
    value[7] = 32'(angle[0]);
    value[8] = 32'h1FFFF;
    for (int i = 0; i < 9; i++)
      if (chance(60))
        write_split(ADDR_ATT0 + 12'(4 * i), value[i]);
  endtask

  task automatic commit();
    if (chance(40))
      attitude_random();
    reg_write(ADDR_CMD, chance(10) ? (CMD_COMMIT | CMD_CAT_LOADED) : CMD_COMMIT, chance(80) ? 4'h1 : 4'($urandom) | 4'h1);
  endtask

  task automatic setup_run(input int lines, input int coadd, input int count, input bit load_catalog);
    setup_guard       = 1'b1;
    setup_lite_resets = lite_resets_seen;
    configure(lines, coadd, count);
    if (load_catalog)
      catalog_fill(count, lines);
    reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
    reg_write(ADDR_CTRL, 32'h1, chance(70) ? 4'hF : 4'h1);
    setup_guard = 1'b0;
  endtask

  task automatic wait_ready(input int limit);
    status_wait(32'h1 << READY, 32'h1 << READY, limit);
  endtask

  // No period can end within the next two lines of the stream
  function automatic bit period_end_far();
    if (core_cycle - stream_end_cycle < 200)
      return 1'b0;
    return stream_line < 0 || stream_line < stream_lines - 2;
  endfunction

  // Release 2.1 sends measurements of cleared sums for a period that waits
  // for its swap when memory BIST starts, which release 3.5 cuts, so
  // MBIST_START is written only after SWAP_PENDING reads 0 with no period
  // end near.
  task automatic swap_clear();
    logic [31:0] status;
    logic [1:0]  response;
    for (int i = 0; i < 4000; i++) begin
      while (!period_end_far())
        @(negedge core_clk);
      axi_read(ADDR_STATUS, status, response);
      if (response == OKAY && status[SWAP_PENDING] === 1'b0 && period_end_far())
        return;
      lite_wait($urandom_range(200, 20));
    end
    bench_error("SWAP_PENDING never read 0 away from a period end");
  endtask

  // Memory BIST to its end, with MBIST_DONE read and cleared
  task automatic bist_run(input logic [31:0] other_commands, input int accesses = 0);
    logic [31:0] status;
    swap_clear();
    reg_write(ADDR_CMD, CMD_MBIST_START | other_commands, 4'h1);
    repeat (accesses)
      random_access();
    wait_ready(3000);
    reg_read(ADDR_MBIST_FAIL, status);
    reg_read(ADDR_STATUS, status);
    if (status[MBIST_DONE])
      figure_bist_done++;
    reg_write(ADDR_STATUS, 32'h1 << MBIST_DONE, 4'h2);
  endtask

  // One register access of the random mix
  task automatic random_access();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [11:0] address;
    int          pick;
    pick = $urandom_range(99, 0);
    if (pick < 30) begin
      address = chance(85) ? 12'($urandom_range(35, 0) * 4) : 12'($urandom);
      reg_read(address, data);
    end else if (pick < 36) begin
      reg_write(ADDR_THRESHOLD, chance(70) ? $urandom_range(300, 0) : $urandom, 4'($urandom));
    end else if (pick < 40) begin
      reg_write(ADDR_MISS_LIMIT, $urandom_range(15, 0), 4'($urandom));
    end else if (pick < 44) begin
      reg_write(ADDR_IRQ_EN, $urandom, 4'($urandom));
    end else if (pick < 52) begin
      reg_write(ADDR_STATUS, $urandom, 4'($urandom));
    end else if (pick < 57) begin
      attitude_random();
    end else if (pick < 62) begin
      catalog_read($urandom_range(511, 0));
    end else if (pick < 66) begin
      if (chance(50) && shadow_cat_count != 0)
        catalog_write($urandom_range(int'(shadow_cat_count[9:0]) - 1, 0),
                      star_entry($urandom_range(2030, 16), $urandom_range(int'(shadow_frame_lines) - 9, 8),
                                 $urandom_range(1023, 0)));
      else
        catalog_write($urandom_range(511, 0), {$urandom, $urandom});
    end else if (pick < 71) begin
      address = chance(50) ? (chance(50) ? (chance(50) ? ADDR_ID : ADDR_CONFIG)
                                         : 12'($urandom_range(13, 12) * 4 + 12'h34))
                           : 12'($urandom_range(1023, 36) * 4);
      reg_write(address, $urandom, 4'($urandom));
    end else if (pick < 76) begin
      // Write and read presented together
      fork
        axi_write(ADDR_THRESHOLD, $urandom_range(300, 0), 4'hF, write_response);
        axi_read(12'($urandom_range(35, 0) * 4), data, read_response);
      join
    end else if (pick < 79) begin
      reg_write(ADDR_CMD, 32'($urandom) & (CMD_COMMIT | CMD_CAT_LOADED), 4'($urandom));
    end else begin
      lite_wait($urandom_range(300, 1));
    end
  endtask

  // --------------------------------------------------------------------------
  // Random test
  // --------------------------------------------------------------------------

  longint reset_times [$];

  task automatic reset_run();
    longint at;
    int     count;
    count = $urandom_range(5, 2);
    for (int i = 0; i < count; i++)
      reset_times.push_back(longint'($urandom_range(int'(run_cycles) - 40000, 20000)));
    reset_times.sort();
    foreach (reset_times[i]) begin
      at = reset_times[i];
      while (core_cycle < at)
        @(negedge core_clk);
      step = "random reset";
      reset_random();
      step = "random";
    end
  endtask

  task automatic software_run();
    int     seen_core;
    int     seen_lite;
    int     seen_frames;
    int     lines;
    int     count;
    longint commit_at;
    bit     commit_due;
    int     event_pick;
    longint event_at;
    logic [31:0] status;

    seen_core  = core_resets_seen;
    seen_lite  = lite_resets_seen;
    seen_frames = stream_frames;
    commit_due = 1'b0;
    event_pick = 100;
    while (core_cycle < run_cycles) begin

      // After a lite reset: new settings, the catalog kept in its macro
      if (seen_lite != lite_resets_seen) begin
        step = "after lite reset";
        while (lite_rst_n !== 1'b1)
          lite_tick();
        seen_lite = lite_resets_seen;
        if (chance(50))
          lite_wait($urandom_range(20, 1));
        shadow_reset();
        if (seen_core != core_resets_seen) begin
          seen_core = core_resets_seen;
          wait_ready(2000);
        end
        lines = $urandom_range(40, 32);
        setup_run(lines, $urandom_range(3, 1), $urandom_range(40, 12), chance(30));
        step = "random";
        continue;
      end

      // After a core reset: READY, then the catalog marked valid again
      if (seen_core != core_resets_seen) begin
        step = "after core reset";
        while (core_rst_n !== 1'b1)
          lite_tick();
        seen_core = core_resets_seen;
        if (chance(50))
          reg_read(ADDR_STATUS, status);
        wait_ready(2000);
        if (chance(30))
          catalog_fill(int'(shadow_cat_count[9:0]), int'(shadow_frame_lines));
        reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
        step = "random";
        continue;
      end

      // One commit in most frames, early in the frame, and now and then
      // new settings, ENABLE dropped and raised, or memory BIST
      if (seen_frames != stream_frames) begin
        seen_frames = stream_frames;
        commit_due  = chance(88);
        commit_at   = core_cycle + $urandom_range(6000, 0);
        event_pick  = $urandom_range(99, 0);
        event_at    = core_cycle + (chance(50) ? $urandom_range(3000, 0) : $urandom_range(30000, 0));
      end
      if (commit_due && core_cycle >= commit_at) begin
        commit_due = 1'b0;
        commit();
        continue;
      end
      if (event_pick < 11 && core_cycle >= event_at) begin
        if (event_pick < 3) begin
          step = "reconfigure";
          lines = $urandom_range(40, 32);
          count = $urandom_range(40, 12);
          setup_run(lines, $urandom_range(4, 1), count, 1'b1);
        end else if (event_pick < 6) begin
          step = "ENABLE toggle";
          reg_write(ADDR_CTRL, 32'h0, 4'h1);
          lite_wait($urandom_range(6000, 1));
          reg_write(ADDR_CTRL, 32'h1, 4'h1);
        end else begin
          step = "memory BIST";
          if (chance(50))
            reg_write(ADDR_CMD, CMD_COMMIT, 4'h1);
          bist_run(chance(20) ? CMD_COMMIT : 0, $urandom_range(30, 0));
          setup_run(int'(shadow_frame_lines) > 64 ? 36 : int'(shadow_frame_lines), $urandom_range(3, 1),
                    $urandom_range(40, 12), 1'b1);
        end
        event_pick = 100;
        step = "random";
        continue;
      end

      random_access();
    end
  endtask

  task automatic random_test();
    int          lines;
    logic [31:0] data;
    test_name = "random";
    step      = "setup";
    lines     = $urandom_range(40, 32);
    shadow_reset();
    for (int i = 0; i < 9; i++)
      committed_att[i] = shadow_att[i];
    wait_ready(2000);
    setup_run(lines, $urandom_range(3, 1), $urandom_range(40, 12), 1'b1);
    step = "random";
    stream_on = 1'b1;
    sink_on   = 1'b1;
    fork
      stream_run();
      sink_run();
      reset_run();
    join_none
    software_run();
    disable fork;
    step = "ID and CONFIG";
    reg_read(ADDR_ID, data);
    reg_read(ADDR_CONFIG, data);
    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Directed cases
  // --------------------------------------------------------------------------

  // Entry of a bright star at pixel (x, y), no drift
  task automatic place_entry(input int index, input int x, input int y, input int class_value);
    catalog_write(index, star_entry(x, y, class_value));
    drift_x[index] = 0;
    drift_y[index] = 0;
  endtask

  // Frames of a given kind from the stream, with a commit early in each
  task automatic frames_with_commits(input int frames);
    bit restart;
    for (int i = 0; i < frames; i++) begin
      fork
        send_frame(int'(shadow_frame_lines), restart);
        begin
          lite_wait($urandom_range(300, 20));
          reg_write(ADDR_CMD, CMD_COMMIT, 4'h1);
        end
      join
    end
  endtask

  function automatic void next_frame(frame_kind_t kind, int error_line, int error_beat,
                                     int sof_line, int sof_beat, int vblank);
    next_kind        = kind;
    next_error_line  = error_line;
    next_error_beat  = error_beat;
    next_sof_line    = sof_line;
    next_sof_beat    = sof_beat;
    next_gap_percent = 0;
    next_hblank      = 0;
    next_vblank      = vblank;
    next_kind_set    = 1'b1;
  endfunction

  task automatic directed_strobes();
    logic [31:0] data;
    step = "byte strobes";
    reg_write(ADDR_THRESHOLD, 32'h12345678, 4'hF);
    reg_write(ADDR_THRESHOLD, 32'h000000FF, 4'b0001);
    reg_read(ADDR_THRESHOLD, data);
    if (data !== 32'h123456FF)
      bench_error($sformatf("THRESHOLD reads %08h after a strobed write, expected 123456FF", data));
    for (int strobe = 0; strobe < 16; strobe++) begin
      reg_write(ADDR_THRESHOLD, 32'hA5C3_9617 ^ (32'h0101_0101 * strobe), 4'(strobe));
      reg_read(ADDR_THRESHOLD, data);
      reg_write(ADDR_CENTER_X, 32'hFFFF_FFFF, 4'(strobe));
      reg_read(ADDR_CENTER_X, data);
      reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF, 4'(strobe));
      reg_read(ADDR_IRQ_EN, data);
      reg_write(ADDR_ATT0 + 12'h4 * 12'(strobe % 9), 32'hFFFD_0003 + strobe, 4'(strobe));
      reg_read(ADDR_ATT0 + 12'h4 * 12'(strobe % 9), data);
      reg_write(ADDR_CAT_ADDR, 32'h0000_01FF + strobe, 4'(strobe));
      reg_read(ADDR_CAT_ADDR, data);
      reg_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'(strobe));
      reg_write(ADDR_CMD, 32'h0, 4'(strobe));
    end

    // Partial strobes on CAT_DATA_HI commit the merged entry
    reg_write(ADDR_CAT_ADDR, 500);
    reg_write(ADDR_CAT_DATA_LO, 32'h1111_2222);
    reg_write(ADDR_CAT_DATA_HI, 32'h3333_4444);
    reg_write(ADDR_CAT_ADDR, 500);
    reg_write(ADDR_CAT_DATA_HI, 32'hAAAA_BBBB, 4'b1000);
    reg_write(ADDR_CAT_ADDR, 500);
    reg_write(ADDR_CAT_DATA_HI, 32'hCCCC_DDDD, 4'b0000);
    catalog_read(500);
    catalog_read(501);
    reg_write(ADDR_CAT_ADDR, 500);
    reg_read(ADDR_CAT_DATA_LO, data);
    if (data !== 32'h1111_2222)
      bench_error($sformatf("catalog entry 500 low word %08h, expected 11112222", data));
    reg_read(ADDR_CAT_DATA_HI, data);
    if (data !== 32'hAA33_4444)
      bench_error($sformatf("catalog entry 500 high word %08h, expected AA334444", data));
  endtask

  // Bright stars for the directed cases with the identity attitude: one
  // near the top, one alone, and a pair whose windows overlap
  task automatic directed_catalog(input int top_y);
    reg_write(ADDR_CAT_ADDR, 0);
    place_entry(0, 300, top_y, 10);
    place_entry(1, 900, 16, 20);
    place_entry(2, 1400, 15, 30);
    place_entry(3, 1406, 18, 40);
    place_entry(4, 1800, 20, 50);
    place_entry(5, 600, 100, 5);
  endtask

  task automatic directed_setup(input int coadd);
    configure(32, coadd, 6);
    reg_write(ADDR_FOCAL, 2048);
    reg_write(ADDR_CENTER_X, 16 * 1024);
    reg_write(ADDR_CENTER_Y, 16 * 16);
    reg_write(ADDR_MISS_LIMIT, 0);
    reg_write(ADDR_THRESHOLD, 0);
    reg_write(ADDR_IRQ_EN, 32'h3F00);
    for (int i = 0; i < 9; i++)
      reg_write(ADDR_ATT0 + 12'(4 * i), (i % 4 == 0) ? 32'h1FFFF : 32'h0);
  endtask

  // Attitude shift of the rows by pixels, through a12
  task automatic attitude_row_shift(input int pixels);
    reg_write(ADDR_ATT0 + 12'h14, 32'((pixels * Q17_ONE) / 2048));
  endtask

  task automatic directed_test();
    logic [31:0] status;
    bit          restart;
    longint      cut_before;
    test_name = "directed";
    shadow_reset();
    for (int i = 0; i < 9; i++)
      committed_att[i] = shadow_att[i];
    wait_ready(2000);
    sink_on = 1'b1;
    fork
      sink_run();
    join_none

    directed_strobes();

    // Window at y0 = 0 in a new table: the top star starts above the
    // frame and is moved down into line 0 by the attitude
    step = "window at y0 0";
    directed_setup(1);
    directed_catalog(8);
    reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
    reg_write(ADDR_CTRL, 32'h1);
    attitude_row_shift(-5);
    for (int i = 0; i < 4; i++) begin
      next_frame(FRAME_NORMAL, 0, 0, 0, 0, 4);
      frames_with_commits(1);
    end
    attitude_row_shift(0);
    for (int i = 0; i < 4; i++) begin
      next_frame(FRAME_NORMAL, 0, 0, 0, 0, 4);
      frames_with_commits(1);
    end

    // Early pix_sof in mid line, restarting at line 0
    step = "early pix_sof";
    next_frame(FRAME_EARLY_SOF, 11, 517, 11, 517, 4);
    send_frame(32, restart);
    next_frame(FRAME_NORMAL, 0, 0, 0, 0, 6);
    frames_with_commits(3);

    // ENABLE dropped and raised mid-period, COADD_FRAMES = 4
    step = "ENABLE mid-period";
    directed_setup(4);
    reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
    reg_write(ADDR_CTRL, 32'h1);
    frames_with_commits(5);
    fork
      send_frame(32, restart);
      begin
        lite_wait(4000);
        reg_write(ADDR_CTRL, 32'h0);
        lite_wait(2000);
        reg_write(ADDR_CTRL, 32'h1);
      end
    join
    frames_with_commits(2);
    fork
      send_frame(32, restart);
      begin
        lite_wait(12000);
        reg_write(ADDR_CTRL, 32'h0, 4'h1);
      end
    join
    fork
      send_frame(32, restart);
      begin
        lite_wait(300);
        reg_write(ADDR_CTRL, 32'h1, 4'h1);
      end
    join
    frames_with_commits(6);

    // COADD_FRAMES = 2, slots forming outputs in both frames, the
    // overlapping pair forming fewer than 256 in each
    step = "two-frame periods";
    directed_setup(2);
    reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
    reg_write(ADDR_CTRL, 32'h1);
    frames_with_commits(8);
    next_frame(FRAME_EARLY_EOL, 20, 700, 0, 0, 4);
    frames_with_commits(1);
    frames_with_commits(3);

    // Stream error in a frame then abandoned by an early pix_sof
    step = "error in an abandoned frame";
    next_frame(FRAME_EOL_THEN_SOF, 6, 300, 13, 40, 4);
    send_frame(32, restart);
    frames_with_commits(4);
    next_frame(FRAME_EOL_THEN_SOF, 0, 2, 0, 900, 4);
    send_frame(32, restart);
    frames_with_commits(3);

    // Memory BIST while the readout is held by the receiver, so that
    // the later slots are cut; commits and catalog accesses meanwhile. The
    // BIST starts early in the next frame, before that period can end and
    // wait for its swap.
    for (int hold = 0; hold < 3; hold++) begin
      step = "memory BIST in a readout";
      directed_setup(1);
      directed_catalog(12);
      reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
      reg_write(ADDR_CTRL, 32'h1);
      frames_with_commits(3);
      sink_hold  = 1'b1;
      cut_before = figure_records_cut;
      next_frame(FRAME_NORMAL, 0, 0, 0, 0, 4);
      fork
        send_frame(32, restart);
        begin
          lite_wait($urandom_range(300, 20));
          reg_write(ADDR_CMD, CMD_COMMIT, 4'h1);
          core_wait(2000 + 400 * hold);
          fork
            bist_run(0, 12);
            begin
              core_wait(100 + 300 * hold);
              sink_hold = 1'b0;
            end
          join
        end
      join
      if (figure_records_cut == cut_before)
        bench_error("memory BIST cut no record of the held readout");
    end

    // Records held over two period ends, so that the swap waits and
    // frames are dropped
    step = "overrun";
    directed_setup(1);
    directed_catalog(12);
    reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
    reg_write(ADDR_CTRL, 32'h1);
    frames_with_commits(3);
    sink_hold = 1'b1;
    frames_with_commits(3);
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_DROPPED, status);
    sink_hold = 1'b0;
    frames_with_commits(4);
    reg_read(ADDR_DROPPED, status);

    // Minimum-length lite and core resets alone while every command
    // toggle stands at 1 and the units are idle
    step = "toggles at 1";
    reset_pulse(1'b0, 1'b1, MIN_RESET);
    shadow_reset();
    bist_run(0);
    directed_setup(1);
    directed_catalog(12);
    reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
    reg_write(ADDR_CMD, CMD_COMMIT, 4'h1);
    status_wait(32'h1 << SCAN_BUSY, 32'h0, 400);
    for (int phase = 0; phase < 2; phase++) begin
      step = "lite reset alone";
      lite_wait(10);
      if (phase == 1)
        @(negedge core_clk);
      reset_pulse(1'b0, 1'b1, MIN_RESET);
      for (int i = 0; i < 10; i++) begin
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_PERIODS, status);
      end
      step = "core reset alone";
      shadow_reset();
      bist_run(0);
      reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
      reg_write(ADDR_CMD, CMD_COMMIT, 4'h1);
      lite_wait(200);
      lite_wait(10);
      if (phase == 1)
        @(negedge core_clk);
      reset_pulse(1'b1, 1'b0, MIN_RESET);
      wait_ready(2000);
      for (int i = 0; i < 10; i++) begin
        reg_read(ADDR_STATUS, status);
        reg_read(ADDR_MBIST_FAIL, status);
      end
      reg_read(ADDR_PERIODS, status);
      reg_read(ADDR_DROPPED, status);
      reg_read(ADDR_BEATS, status);
      reg_write(ADDR_CMD, CMD_COMMIT, 4'h1);
      reg_read(ADDR_STATUS, status);
    end

    // Each reset in each core cycle of a catalog access and a register write.
    // A core reset due late in a catalog read comes after its response
    // instead (core_reset_clear).
    step = "resets across transfers";
    directed_setup(1);
    directed_catalog(10);
    reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
    for (int offset = 0; offset < 20; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        fork
          begin
            reg_write(ADDR_CAT_ADDR, 3);
            if (offset % 2 == 0)
              reg_write(ADDR_CAT_DATA_HI, 32'h0000_1234);
            else
              reg_read(ADDR_CAT_DATA_LO, status);
          end
          begin
            core_wait(offset);
            if (kind == 2)
              reset_both_random();
            else
              reset_pulse(kind == 0, kind == 1, MIN_RESET);
          end
        join
        while (core_rst_n !== 1'b1 || lite_rst_n !== 1'b1)
          lite_tick();
        wait_ready(2000);
        if (kind != 0)
          directed_setup(1);
        reg_write(ADDR_CMD, CMD_CAT_LOADED, 4'h1);
      end
    end

    // Accesses in the first cycle after each reset. After a lite reset the
    // master holds them until edge PORT_EDGE (port_settle).
    step = "first cycle after reset";
    for (int i = 0; i < 9; i++) begin
      fork
        reset_pulse(i % 3 != 1, i % 3 != 0, MIN_RESET + i / 3);
        begin
          core_wait(1);
          while (core_rst_n !== 1'b1 || lite_rst_n !== 1'b1)
            @(negedge core_clk);
          reg_read(ADDR_STATUS, status);
          reg_write(ADDR_CAT_ADDR, 7);
          reg_read(ADDR_CAT_DATA_LO, status);
        end
      join
      wait_ready(2000);
    end

    // The two reads that differ between the releases
    step = "ID and CONFIG";
    reg_read(ADDR_ID, status);
    reg_read(ADDR_CONFIG, status);

    finish_run();
  endtask

  // --------------------------------------------------------------------------
  // Macro contents at power-up
  // --------------------------------------------------------------------------

  // Every SRAM word starts at one random value in both releases, as a macro
  // powers up holding some value. A word that is read before it is ever
  // written (a line buffer after a short line, for one) would otherwise read
  // as x in both and trip the x check without any difference between them.
  task automatic macros_power_up();
    logic [63:0] word;
    for (int i = 0; i < 512; i++) begin
      word = {$urandom, $urandom};
      u_new.u_core.u_pred.u_cat_ram.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[i] = word;
      u_old.u_pred.u_cat_ram.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[i] = word;
    end
    for (int i = 0; i < 256; i++) begin
      word = {$urandom, $urandom};
      u_new.u_core.u_shift.u_line_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[15:0];
      u_old.u_shift.u_line_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[15:0];
      u_new.u_core.u_shift.u_line_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i]  = word[31:16];
      u_old.u_shift.u_line_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i]  = word[31:16];
    end
    for (int i = 0; i < 1024; i++) begin
      word = {$urandom, $urandom};
      u_new.u_core.u_acc.u_sum_s0_g0_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_old.u_acc.u_sum_s0_g0_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_new.u_core.u_acc.u_sum_s0_g0_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
      u_old.u_acc.u_sum_s0_g0_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
      u_new.u_core.u_acc.u_sum_s0_g1_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_old.u_acc.u_sum_s0_g1_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_new.u_core.u_acc.u_sum_s0_g1_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
      u_old.u_acc.u_sum_s0_g1_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
      u_new.u_core.u_acc.u_sum_s1_g0_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_old.u_acc.u_sum_s1_g0_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_new.u_core.u_acc.u_sum_s1_g0_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
      u_old.u_acc.u_sum_s1_g0_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
      u_new.u_core.u_acc.u_sum_s1_g1_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_old.u_acc.u_sum_s1_g1_even.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[31:0];
      u_new.u_core.u_acc.u_sum_s1_g1_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
      u_old.u_acc.u_sum_s1_g1_odd.u_mem.i_SRAM_2P_behavioral_bm_bist.mem_arr[i] = word[63:32];
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin : main
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("cycles=%d", run_cycles))
      run_cycles = (test_name == "directed") ? 0 : 1000000;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    random_ready = 1'b1;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    pix_valid    = 1'b0;
    pix_sof      = 1'b0;
    pix_eol      = 1'b0;
    pix_data     = '0;
    cen_tready   = 1'b1;
    lite_bready  = 1'b1;
    lite_rready  = 1'b1;
    write_idle();
    read_idle();
    core_rst_n   = 1'b1;
    lite_rst_n   = 1'b1;

    // Power-on reset, asserted before the first compared edge
    macros_power_up();
    #1;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    core_wait(10 + $urandom_range(20, 0));
    if (chance(50))
      core_rst_n = 1'b1;
    core_wait($urandom_range(6, 0));
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    random_ready = 1'b1;
    if (test_name == "directed") begin
      directed_test();
    end else begin
      random_ready = chance(50);
      random_test();
    end
  end

endmodule
