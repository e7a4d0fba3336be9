// ----------------------------------------------------------------------------
// survivor_cut.sv  Cutter behind the core reset synchronizer
// ----------------------------------------------------------------------------

module survivor_cut
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       test_en,

  // Sensor stream
  input  logic                       pix_valid,
  input  logic [23:0]                pix_data,
  input  logic                       pix_sof,
  input  logic                       pix_eol,

  // Configuration
  input  logic                       cfg_enable,
  input  logic [11:0]                cfg_frame_lines,
  input  logic [7:0]                 cfg_coadd_frames,
  input  logic                       sum_ready,

  // Window table
  input  table_entry_t [N_STARS-1:0] tbl_entry,
  input  logic [N_STARS-1:0]         tbl_edge,
  input  logic                       tbl_ready,
  input  logic                       tbl_settle,
  output logic                       tbl_take_p,

  // Period control
  output logic                       frame_last,
  input  logic                       idle_clear,
  output logic                       swap_p,
  output logic                       swap_settle,
  output logic                       swap_pending,
  output logic                       active_set,
  output logic [N_STARS-1:0]         period_edge,
  output logic [N_STARS-1:0]         period_overlap,
  output logic                       period_stream,
  output logic                       period_dropped,
  output logic [5:0]                 period_count,
  output logic [31:0]                periods,
  output logic [15:0]                dropped,
  output logic [21:0]                beats,
  output logic                       table_late_p,
  output logic                       overrun_p,
  output logic                       stream_err_p,

  // Beat to the shifter
  output logic                       beat_valid,
  output logic                       beat_set,
  output logic [23:0]                beat_data,
  output logic                       even_hit,
  output logic [3:0]                 even_entry,
  output logic [3:0]                 even_j,
  output logic                       odd_hit,
  output logic [3:0]                 odd_entry,
  output logic [3:0]                 odd_j,
  output logic                       odd_read,
  output logic                       form_a,
  output logic                       form_b,
  output logic [SLOT_BITS-1:0]       form_slot,
  output logic [3:0]                 form_wy,
  output logic [3:0]                 form_wx,
  output logic [3:0]                 form_fx,
  output logic [3:0]                 form_fy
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

  wce_cut #(
    .N_STARS (N_STARS)
  ) u_cut (.*);

endmodule
