// ----------------------------------------------------------------------------
// survivor_shift_readers.sv  Shifter, accumulator and sum readers
// ----------------------------------------------------------------------------

module survivor_shift_readers
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      test_en,

  // Cutter side
  input  logic                      active_set,
  input  logic                      beat_valid,
  input  logic                      beat_set,
  input  logic [23:0]               beat_data,
  input  logic                      even_hit,
  input  logic [3:0]                even_entry,
  input  logic [3:0]                even_j,
  input  logic                      odd_hit,
  input  logic [3:0]                odd_entry,
  input  logic [3:0]                odd_j,
  input  logic                      odd_read,
  input  logic                      form_a,
  input  logic                      form_b,
  input  logic [SLOT_BITS-1:0]      form_slot,
  input  logic [3:0]                form_wy,
  input  logic [3:0]                form_wx,
  input  logic [3:0]                form_fx,
  input  logic [3:0]                form_fy,
  output logic                      sum_ready,

  // Centroid unit
  input  logic [31:0]               cfg_threshold,
  input  logic                      swap_p,
  input  logic [N_STARS-1:0]        period_edge,
  input  logic [N_STARS-1:0]        period_overlap,
  input  logic                      period_stream,
  input  logic                      period_dropped,
  input  logic [5:0]                period_count,
  input  logic [N_STARS-1:0]        rd_used,
  input  logic [N_STARS*9-1:0]      rd_index,
  output logic                      idle_clear,
  output logic                      rec_valid_p,
  output record_t                   rec,
  output logic                      rec_last_p,
  output logic                      period_done_p,
  output logic                      readout_cut,
  output logic                      cut_p,
  output logic                      cen_tvalid,
  input  logic                      cen_tready,
  output logic [63:0]               cen_tdata,
  output logic                      cen_tlast,

  // Memory BIST
  input  logic                      mbist_start_p,
  output logic                      mbist_busy,
  output logic                      mbist_pass,
  output logic [N_MACROS-1:0]       mbist_fail,
  output logic                      mbist_done_p,
  output logic                      bist_en,
  output logic                      bist_cat_men,
  output logic                      bist_cat_wen,
  output logic                      bist_cat_ren,
  output logic [CAT_ADDR_BITS-1:0]  bist_cat_addr,
  output logic [63:0]               bist_cat_din,
  input  logic [63:0]               cat_dout,
  output logic                      bist_line_rd_en,
  output logic [LINE_ADDR_BITS-1:0] bist_line_rd_addr,
  output logic                      bist_line_wr_en,
  output logic [LINE_ADDR_BITS-1:0] bist_line_wr_addr,
  output logic [15:0]               bist_line_wr_data,
  output logic [2*16-1:0]           line_dout
);

  logic rst_a_n;
  logic rst_s_n;

  // Functional mode, as in the core
  wce_reset_sync u_rst (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_a_n   (rst_a_n),
    .rst_s_n   (rst_s_n)
  );

  // Readout, clear and BIST buses between the units
  logic                     rd_en;
  logic                     rd_group;
  logic [SUM_ADDR_BITS-1:0] rd_addr;
  logic [SUM_BITS-1:0]      rd_data_even;
  logic [SUM_BITS-1:0]      rd_data_odd;
  logic                     clr_en;
  logic                     clr_group;
  logic [SUM_ADDR_BITS-1:0] clr_addr;
  logic                     bist_sum_rd_en;
  logic [SUM_ADDR_BITS-1:0] bist_sum_rd_addr;
  logic                     bist_sum_wr_en;
  logic [SUM_ADDR_BITS-1:0] bist_sum_wr_addr;
  logic [31:0]              bist_sum_wr_data;
  logic [8*32-1:0]          sum_dout;

  wce_mbist u_mbist (
    .clk           (clk),
    .rst_a_n       (rst_a_n),
    .rst_s_n       (rst_s_n),
    .test_en       (test_en),
    .start_p       (mbist_start_p),
    .busy          (mbist_busy),
    .pass          (mbist_pass),
    .fail          (mbist_fail),
    .done_p        (mbist_done_p),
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

  // Output pixels
  logic                 out_a_valid;
  logic                 out_b_valid;
  logic [OUT_BITS-1:0]  out_a;
  logic [OUT_BITS-1:0]  out_b;
  logic [SLOT_BITS-1:0] out_slot;
  logic [3:0]           out_wy;
  logic [3:0]           out_wx;
  logic                 out_set;

  wce_shift u_shift (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .rst_s_n      (rst_s_n),
    .test_en      (test_en),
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

  wce_acc u_acc (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .rst_s_n      (rst_s_n),
    .test_en      (test_en),
    .mbist_busy   (mbist_busy),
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

  wce_cent #(
    .N_STARS (N_STARS)
  ) u_cent (
    .clk            (clk),
    .rst_a_n        (rst_a_n),
    .rst_s_n        (rst_s_n),
    .test_en        (test_en),
    .cfg_threshold  (cfg_threshold),
    .mbist_start_p  (mbist_start_p),
    .sum_ready      (sum_ready),
    .swap_p         (swap_p),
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
    .period_done_p  (period_done_p),
    .readout_cut    (readout_cut),
    .cut_p          (cut_p),
    .cen_tvalid     (cen_tvalid),
    .cen_tready     (cen_tready),
    .cen_tdata      (cen_tdata),
    .cen_tlast      (cen_tlast)
  );

endmodule
