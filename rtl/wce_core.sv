// ----------------------------------------------------------------------------
// wce_core.sv  Window coaddition engine core of both levels
// ----------------------------------------------------------------------------

module wce_core
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  // Sensor stream
  input  logic        pix_valid,
  input  logic [23:0] pix_data,
  input  logic        pix_sof,
  input  logic        pix_eol,

  // Centroid records
  output logic        cen_tvalid,
  input  logic        cen_tready,
  output logic [63:0] cen_tdata,
  output logic        cen_tlast,

  // Registers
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

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_a_n;
  logic core_rst_s_n;
  logic lite_rst_a_n;
  logic lite_rst_s_n;
  logic lite_rst_core_a_n;
  logic lite_rst_core_s_n;
  logic core_rst_lite_a_n;
  logic core_rst_lite_s_n;

  wce_reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_a_n   (core_rst_a_n),
    .rst_s_n   (core_rst_s_n)
  );

  wce_reset_sync u_lite_rst (
    .clk       (lite_clk),
    .rst_in_n  (lite_rst_n),
    .test_mode (test_mode),
    .rst_a_n   (lite_rst_a_n),
    .rst_s_n   (lite_rst_s_n)
  );

  // Lite reset as seen in the core
  wce_reset_sync u_lite_rst_core (
    .clk       (core_clk),
    .rst_in_n  (lite_rst_n),
    .test_mode (test_mode),
    .rst_a_n   (lite_rst_core_a_n),
    .rst_s_n   (lite_rst_core_s_n)
  );

  // Core reset as seen in the lite domain
  wce_reset_sync u_core_rst_lite (
    .clk       (lite_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_a_n   (core_rst_lite_a_n),
    .rst_s_n   (core_rst_lite_s_n)
  );

  // --------------------------------------------------------------------------
  // Register port and bank
  // --------------------------------------------------------------------------

  logic        reg_wr;
  logic [11:2] reg_waddr;
  logic [31:0] reg_wdata;
  logic [3:0]  reg_wstrb;
  logic        reg_wr_done;
  logic        reg_wr_err;
  logic        reg_rd;
  logic [11:2] reg_raddr;
  logic        reg_rd_done;
  logic        reg_rd_err;
  logic [31:0] reg_rdata;

  wce_lite u_lite (
    .clk          (lite_clk),
    .rst_n        (lite_rst_a_n),
    .bank_ready   (lite_rst_s_n),
    .test_en      (scan_en),
    .awaddr       (lite_awaddr),
    .awvalid      (lite_awvalid),
    .awready      (lite_awready),
    .wdata        (lite_wdata),
    .wstrb        (lite_wstrb),
    .wvalid       (lite_wvalid),
    .wready       (lite_wready),
    .bresp        (lite_bresp),
    .bvalid       (lite_bvalid),
    .bready       (lite_bready),
    .araddr       (lite_araddr),
    .arvalid      (lite_arvalid),
    .arready      (lite_arready),
    .rdata        (lite_rdata),
    .rresp        (lite_rresp),
    .rvalid       (lite_rvalid),
    .rready       (lite_rready),
    .reg_wr       (reg_wr),
    .reg_waddr    (reg_waddr),
    .reg_wdata    (reg_wdata),
    .reg_wstrb    (reg_wstrb),
    .reg_wr_done  (reg_wr_done),
    .reg_wr_err   (reg_wr_err),
    .reg_rd       (reg_rd),
    .reg_raddr    (reg_raddr),
    .reg_rd_done  (reg_rd_done),
    .reg_rd_err   (reg_rd_err),
    .reg_rdata    (reg_rdata)
  );

  // Configuration, read directly by the core
  logic                cfg_enable;
  logic [11:0]         cfg_frame_lines;
  logic [7:0]          cfg_coadd_frames;
  logic [9:0]          cfg_cat_count;
  logic [31:0]         cfg_threshold;
  logic [11:0]         cfg_focal;
  logic [15:0]         cfg_center_x;
  logic [15:0]         cfg_center_y;
  logic [3:0]          cfg_miss_limit;
  logic [9*18-1:0]     cfg_att;

  // Command toggles and catalog request, lite to core
  logic                commit_tgl;
  logic                mbist_tgl;
  logic                catld_tgl;
  logic                cat_req_tgl;
  logic                cat_req_write;
  logic [8:0]          cat_req_addr;
  logic [63:0]         cat_req_wdata;

  // Catalog response and events, core to lite
  logic                cat_ack_tgl;
  logic [63:0]         cat_rdata;
  logic [6:0]          event_tgl;

  // Core status, read directly by the register bank
  logic                sts_ready;
  logic                sts_scan_busy;
  logic                sts_cat_valid;
  logic                sts_mbist_busy;
  logic                sts_mbist_pass;
  logic                sts_swap_pending;
  logic [31:0]         sts_periods;
  logic [15:0]         sts_dropped;
  logic [N_MACROS-1:0] sts_mbist_fail;
  logic [21:0]         sts_beats;

  wce_regs #(
    .N_STARS (N_STARS)
  ) u_regs (
    .clk              (lite_clk),
    .rst_a_n          (lite_rst_a_n),
    .rst_s_n          (lite_rst_s_n),
    .core_rst_seen_n  (core_rst_lite_s_n),
    .test_en          (scan_en),
    .reg_wr           (reg_wr),
    .reg_waddr        (reg_waddr),
    .reg_wdata        (reg_wdata),
    .reg_wstrb        (reg_wstrb),
    .reg_wr_done      (reg_wr_done),
    .reg_wr_err       (reg_wr_err),
    .reg_rd           (reg_rd),
    .reg_raddr        (reg_raddr),
    .reg_rd_done      (reg_rd_done),
    .reg_rd_err       (reg_rd_err),
    .reg_rdata        (reg_rdata),
    .cfg_enable       (cfg_enable),
    .cfg_frame_lines  (cfg_frame_lines),
    .cfg_coadd_frames (cfg_coadd_frames),
    .cfg_cat_count    (cfg_cat_count),
    .cfg_threshold    (cfg_threshold),
    .cfg_focal        (cfg_focal),
    .cfg_center_x     (cfg_center_x),
    .cfg_center_y     (cfg_center_y),
    .cfg_miss_limit   (cfg_miss_limit),
    .cfg_att          (cfg_att),
    .commit_tgl       (commit_tgl),
    .mbist_tgl        (mbist_tgl),
    .catld_tgl        (catld_tgl),
    .cat_req_tgl      (cat_req_tgl),
    .cat_req_write    (cat_req_write),
    .cat_req_addr     (cat_req_addr),
    .cat_req_wdata    (cat_req_wdata),
    .cat_ack_tgl      (cat_ack_tgl),
    .cat_rdata        (cat_rdata),
    .event_tgl        (event_tgl),
    .sts_ready        (sts_ready),
    .sts_scan_busy    (sts_scan_busy),
    .sts_cat_valid    (sts_cat_valid),
    .sts_mbist_busy   (sts_mbist_busy),
    .sts_mbist_pass   (sts_mbist_pass),
    .sts_swap_pending (sts_swap_pending),
    .sts_periods      (sts_periods),
    .sts_dropped      (sts_dropped),
    .sts_mbist_fail   (sts_mbist_fail),
    .sts_beats        (sts_beats),
    .irq              (lite_irq)
  );

  // --------------------------------------------------------------------------
  // Core side of the crossing
  // --------------------------------------------------------------------------

  logic       commit_p;
  logic       mbist_start_p;
  logic       cat_loaded_p;
  logic       cat_req_p;
  logic       cat_ack_p;
  logic [6:0] event_p;

  wce_bridge u_bridge (
    .clk              (core_clk),
    .rst_a_n          (core_rst_a_n),
    .rst_s_n          (core_rst_s_n),
    .lite_rst_seen_n  (lite_rst_core_s_n),
    .commit_tgl       (commit_tgl),
    .mbist_tgl        (mbist_tgl),
    .catld_tgl        (catld_tgl),
    .cat_req_tgl      (cat_req_tgl),
    .commit_p         (commit_p),
    .mbist_start_p    (mbist_start_p),
    .cat_loaded_p     (cat_loaded_p),
    .cat_req_p        (cat_req_p),
    .cat_ack_p        (cat_ack_p),
    .cat_ack_tgl      (cat_ack_tgl),
    .event_p          (event_p),
    .event_tgl        (event_tgl)
  );

  // --------------------------------------------------------------------------
  // Memory BIST buses, shared by macros of one kind
  // --------------------------------------------------------------------------

  logic                      bist_en;
  logic                      bist_cat_men;
  logic                      bist_cat_wen;
  logic                      bist_cat_ren;
  logic [CAT_ADDR_BITS-1:0]  bist_cat_addr;
  logic [63:0]               bist_cat_din;
  logic [63:0]               cat_dout;
  logic                      bist_line_rd_en;
  logic [LINE_ADDR_BITS-1:0] bist_line_rd_addr;
  logic                      bist_line_wr_en;
  logic [LINE_ADDR_BITS-1:0] bist_line_wr_addr;
  logic [15:0]               bist_line_wr_data;
  logic [2*16-1:0]           line_dout;
  logic                      bist_sum_rd_en;
  logic [SUM_ADDR_BITS-1:0]  bist_sum_rd_addr;
  logic                      bist_sum_wr_en;
  logic [SUM_ADDR_BITS-1:0]  bist_sum_wr_addr;
  logic [31:0]               bist_sum_wr_data;
  logic [8*32-1:0]           sum_dout;
  logic                      ev_mbist_done;

  wce_mbist u_mbist (
    .clk           (core_clk),
    .rst_a_n       (core_rst_a_n),
    .rst_s_n       (core_rst_s_n),
    .test_en       (scan_en),
    .start_p       (mbist_start_p),
    .busy          (sts_mbist_busy),
    .pass          (sts_mbist_pass),
    .fail          (sts_mbist_fail),
    .done_p        (ev_mbist_done),
    .bist_en       (bist_en),
    .cat_men       (bist_cat_men),
    .cat_wen       (bist_cat_wen),
    .cat_ren       (bist_cat_ren),
    .cat_addr      (bist_cat_addr),
    .cat_din       (bist_cat_din),
    .cat_dout      (cat_dout),
    .line_rd_en    (bist_line_rd_en),
    .line_rd_addr  (bist_line_rd_addr),
    .line_wr_en    (bist_line_wr_en),
    .line_wr_addr  (bist_line_wr_addr),
    .line_wr_data  (bist_line_wr_data),
    .line_dout     (line_dout),
    .sum_rd_en     (bist_sum_rd_en),
    .sum_rd_addr   (bist_sum_rd_addr),
    .sum_wr_en     (bist_sum_wr_en),
    .sum_wr_addr   (bist_sum_wr_addr),
    .sum_wr_data   (bist_sum_wr_data),
    .sum_dout      (sum_dout)
  );

  // --------------------------------------------------------------------------
  // Predictor
  // --------------------------------------------------------------------------

  logic                        att_load_p;
  logic                        scan_start_p;
  logic                        scan_done_p;
  logic                        pred_busy;
  logic                        sched_busy;
  logic [N_STARS-1:0]          slot_used;
  logic [N_STARS*9-1:0]        slot_index;
  logic [N_STARS-1:0]          slot_found;
  logic [N_STARS*POS_BITS-1:0] slot_px;
  logic [N_STARS*POS_BITS-1:0] slot_py;
  logic [SLOT_BITS:0]          list_count;
  logic [N_STARS*9-1:0]        list_index;
  logic [N_STARS*POS_BITS-1:0] list_px;
  logic [N_STARS*POS_BITS-1:0] list_py;

  wce_pred #(
    .N_STARS (N_STARS)
  ) u_pred (
    .clk             (core_clk),
    .rst_a_n         (core_rst_a_n),
    .rst_s_n         (core_rst_s_n),
    .test_en         (scan_en),
    .cfg_cat_count   (cfg_cat_count),
    .cfg_focal       (cfg_focal),
    .cfg_center_x    (cfg_center_x),
    .cfg_center_y    (cfg_center_y),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_att         (cfg_att),
    .cat_loaded_p    (cat_loaded_p),
    .mbist_busy      (sts_mbist_busy),
    .cat_valid       (sts_cat_valid),
    .cat_req_p       (cat_req_p),
    .cat_req_write   (cat_req_write),
    .cat_req_addr    (cat_req_addr),
    .cat_req_wdata   (cat_req_wdata),
    .cat_ack_p       (cat_ack_p),
    .cat_rdata       (cat_rdata),
    .att_load_p      (att_load_p),
    .scan_start_p    (scan_start_p),
    .scan_busy       (pred_busy),
    .scan_done_p     (scan_done_p),
    .slot_used       (slot_used),
    .slot_index      (slot_index),
    .slot_found      (slot_found),
    .slot_px         (slot_px),
    .slot_py         (slot_py),
    .list_count      (list_count),
    .list_index      (list_index),
    .list_px         (list_px),
    .list_py         (list_py),
    .bist_en         (bist_en),
    .bist_men        (bist_cat_men),
    .bist_wen        (bist_cat_wen),
    .bist_ren        (bist_cat_ren),
    .bist_addr       (bist_cat_addr),
    .bist_din        (bist_cat_din),
    .cat_dout        (cat_dout)
  );

  // --------------------------------------------------------------------------
  // Scheduler
  // --------------------------------------------------------------------------

  table_entry_t [N_STARS-1:0] tbl_entry;
  logic [N_STARS-1:0]         tbl_edge;
  logic                       tbl_ready;
  logic                       tbl_settle;
  logic                       tbl_take_p;
  logic                       frame_last;
  logic                       swap_p;
  logic                       swap_settle;
  logic                       sum_ready;
  logic                       readout_cut;
  logic                       rec_valid_p;
  record_t                    rec;
  logic                       rec_last_p;
  logic                       idle_clear;
  logic [N_STARS-1:0]         rd_used;
  logic [N_STARS*9-1:0]       rd_index;
  logic                       ev_commit_lost;

  wce_sched #(
    .N_STARS (N_STARS)
  ) u_sched (
    .clk             (core_clk),
    .rst_a_n         (core_rst_a_n),
    .rst_s_n         (core_rst_s_n),
    .test_en         (scan_en),
    .cfg_frame_lines (cfg_frame_lines),
    .cfg_miss_limit  (cfg_miss_limit),
    .commit_p        (commit_p),
    .cat_valid       (sts_cat_valid),
    .sum_ready       (sum_ready),
    .mbist_busy      (sts_mbist_busy),
    .att_load_p      (att_load_p),
    .scan_start_p    (scan_start_p),
    .scan_busy       (pred_busy),
    .sched_busy      (sched_busy),
    .scan_done_p     (scan_done_p),
    .commit_lost_p   (ev_commit_lost),
    .slot_used       (slot_used),
    .slot_index      (slot_index),
    .slot_found      (slot_found),
    .slot_px         (slot_px),
    .slot_py         (slot_py),
    .list_count      (list_count),
    .list_index      (list_index),
    .list_px         (list_px),
    .list_py         (list_py),
    .tbl_entry       (tbl_entry),
    .tbl_edge        (tbl_edge),
    .tbl_ready       (tbl_ready),
    .tbl_settle      (tbl_settle),
    .tbl_take_p      (tbl_take_p),
    .frame_last      (frame_last),
    .swap_p          (swap_p),
    .swap_settle     (swap_settle),
    .rec_valid_p     (rec_valid_p),
    .rec             (rec),
    .rec_last_p      (rec_last_p),
    .idle_clear      (idle_clear),
    .readout_cut     (readout_cut),
    .rd_used         (rd_used),
    .rd_index        (rd_index)
  );

  // --------------------------------------------------------------------------
  // Cutter
  // --------------------------------------------------------------------------

  logic                 beat_valid;
  logic                 beat_set;
  logic [23:0]          beat_data;
  logic                 even_hit;
  logic [3:0]           even_entry;
  logic [3:0]           even_j;
  logic                 odd_hit;
  logic [3:0]           odd_entry;
  logic [3:0]           odd_j;
  logic                 odd_read;
  logic                 form_a;
  logic                 form_b;
  logic [SLOT_BITS-1:0] form_slot;
  logic [3:0]           form_wy;
  logic [3:0]           form_wx;
  logic [3:0]           form_fx;
  logic [3:0]           form_fy;
  logic                 active_set;
  logic [N_STARS-1:0]   period_edge;
  logic [N_STARS-1:0]   period_overlap;
  logic                 period_stream;
  logic                 period_dropped;
  logic [5:0]           period_count;
  logic                 ev_table_late;
  logic                 ev_overrun;
  logic                 ev_stream_err;

  wce_cut #(
    .N_STARS (N_STARS)
  ) u_cut (
    .clk              (core_clk),
    .rst_a_n          (core_rst_a_n),
    .rst_s_n          (core_rst_s_n),
    .test_en          (scan_en),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_sof          (pix_sof),
    .pix_eol          (pix_eol),
    .cfg_enable       (cfg_enable),
    .cfg_frame_lines  (cfg_frame_lines),
    .cfg_coadd_frames (cfg_coadd_frames),
    .sum_ready        (sum_ready),
    .tbl_entry        (tbl_entry),
    .tbl_edge         (tbl_edge),
    .tbl_ready        (tbl_ready),
    .tbl_settle       (tbl_settle),
    .tbl_take_p       (tbl_take_p),
    .frame_last       (frame_last),
    .idle_clear       (idle_clear),
    .swap_p           (swap_p),
    .swap_settle      (swap_settle),
    .swap_pending     (sts_swap_pending),
    .active_set       (active_set),
    .period_edge      (period_edge),
    .period_overlap   (period_overlap),
    .period_stream    (period_stream),
    .period_dropped   (period_dropped),
    .period_count     (period_count),
    .periods          (sts_periods),
    .dropped          (sts_dropped),
    .beats            (sts_beats),
    .table_late_p     (ev_table_late),
    .overrun_p        (ev_overrun),
    .stream_err_p     (ev_stream_err),
    .beat_valid       (beat_valid),
    .beat_set         (beat_set),
    .beat_data        (beat_data),
    .even_hit         (even_hit),
    .even_entry       (even_entry),
    .even_j           (even_j),
    .odd_hit          (odd_hit),
    .odd_entry        (odd_entry),
    .odd_j            (odd_j),
    .odd_read         (odd_read),
    .form_a           (form_a),
    .form_b           (form_b),
    .form_slot        (form_slot),
    .form_wy          (form_wy),
    .form_wx          (form_wx),
    .form_fx          (form_fx),
    .form_fy          (form_fy)
  );

  // --------------------------------------------------------------------------
  // Shifter
  // --------------------------------------------------------------------------

  logic                 out_a_valid;
  logic                 out_b_valid;
  logic [OUT_BITS-1:0]  out_a;
  logic [OUT_BITS-1:0]  out_b;
  logic [SLOT_BITS-1:0] out_slot;
  logic [3:0]           out_wy;
  logic [3:0]           out_wx;
  logic                 out_set;

  wce_shift u_shift (
    .clk          (core_clk),
    .rst_a_n      (core_rst_a_n),
    .rst_s_n      (core_rst_s_n),
    .test_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_set     (beat_set),
    .beat_data    (beat_data),
    .even_hit     (even_hit),
    .even_entry   (even_entry),
    .even_j       (even_j),
    .odd_hit      (odd_hit),
    .odd_entry    (odd_entry),
    .odd_j        (odd_j),
    .odd_read     (odd_read),
    .form_a       (form_a),
    .form_b       (form_b),
    .form_slot    (form_slot),
    .form_wy      (form_wy),
    .form_wx      (form_wx),
    .form_fx      (form_fx),
    .form_fy      (form_fy),
    .out_a_valid  (out_a_valid),
    .out_b_valid  (out_b_valid),
    .out_a        (out_a),
    .out_b        (out_b),
    .out_slot     (out_slot),
    .out_wy       (out_wy),
    .out_wx       (out_wx),
    .out_set      (out_set),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_line_rd_en),
    .bist_rd_addr (bist_line_rd_addr),
    .bist_wr_en   (bist_line_wr_en),
    .bist_wr_addr (bist_line_wr_addr),
    .bist_wr_data (bist_line_wr_data),
    .line_dout    (line_dout)
  );

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic                     rd_en;
  logic                     rd_group;
  logic [SUM_ADDR_BITS-1:0] rd_addr;
  logic [31:0]              rd_data_even;
  logic [31:0]              rd_data_odd;
  logic                     clr_en;
  logic                     clr_group;
  logic [SUM_ADDR_BITS-1:0] clr_addr;

  wce_acc u_acc (
    .clk          (core_clk),
    .rst_a_n      (core_rst_a_n),
    .rst_s_n      (core_rst_s_n),
    .test_en      (scan_en),
    .mbist_busy   (sts_mbist_busy),
    .sum_ready    (sum_ready),
    .active_set   (active_set),
    .out_a_valid  (out_a_valid),
    .out_b_valid  (out_b_valid),
    .out_a        (out_a),
    .out_b        (out_b),
    .out_slot     (out_slot),
    .out_wy       (out_wy),
    .out_wx       (out_wx),
    .out_set      (out_set),
    .rd_en        (rd_en),
    .rd_group     (rd_group),
    .rd_addr      (rd_addr),
    .rd_data_even (rd_data_even),
    .rd_data_odd  (rd_data_odd),
    .clr_en       (clr_en),
    .clr_group    (clr_group),
    .clr_addr     (clr_addr),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_sum_rd_en),
    .bist_rd_addr (bist_sum_rd_addr),
    .bist_wr_en   (bist_sum_wr_en),
    .bist_wr_addr (bist_sum_wr_addr),
    .bist_wr_data (bist_sum_wr_data),
    .sum_dout     (sum_dout)
  );

  // --------------------------------------------------------------------------
  // Centroid unit
  // --------------------------------------------------------------------------

  logic ev_period_done;
  logic ev_bist_cut;

  wce_cent #(
    .N_STARS (N_STARS)
  ) u_cent (
    .clk            (core_clk),
    .rst_a_n        (core_rst_a_n),
    .rst_s_n        (core_rst_s_n),
    .test_en        (scan_en),
    .cfg_threshold  (cfg_threshold),
    .mbist_start_p  (mbist_start_p),
    .sum_ready      (sum_ready),
    .swap_p         (swap_p),
    .swap_pending   (sts_swap_pending),
    .period_edge    (period_edge),
    .period_overlap (period_overlap),
    .period_stream  (period_stream),
    .period_dropped (period_dropped),
    .period_count   (period_count),
    .rd_used        (rd_used),
    .rd_index       (rd_index),
    .rd_en          (rd_en),
    .rd_group       (rd_group),
    .rd_addr        (rd_addr),
    .rd_data_even   (rd_data_even),
    .rd_data_odd    (rd_data_odd),
    .clr_en         (clr_en),
    .clr_group      (clr_group),
    .clr_addr       (clr_addr),
    .idle_clear     (idle_clear),
    .rec_valid_p    (rec_valid_p),
    .rec            (rec),
    .rec_last_p     (rec_last_p),
    .period_done_p  (ev_period_done),
    .readout_cut    (readout_cut),
    .cut_p          (ev_bist_cut),
    .cen_tvalid     (cen_tvalid),
    .cen_tready     (cen_tready),
    .cen_tdata      (cen_tdata),
    .cen_tlast      (cen_tlast)
  );

  // --------------------------------------------------------------------------
  // Events to the register bank
  // --------------------------------------------------------------------------

  assign event_p = {ev_bist_cut,
                    ev_commit_lost,
                    ev_mbist_done,
                    ev_stream_err,
                    ev_overrun,
                    ev_table_late,
                    ev_period_done};

  // SCAN_BUSY covers the wait for a settle
  assign sts_scan_busy = pred_busy || sched_busy;

  // READY follows the accumulator's clear
  assign sts_ready = sum_ready;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
