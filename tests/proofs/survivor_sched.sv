// ----------------------------------------------------------------------------
// survivor_sched.sv  Scheduler behind the core reset synchronizer
// ----------------------------------------------------------------------------

module survivor_sched
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                        clk,
  input  logic                        core_rst_n,
  input  logic                        test_en,
  input  logic [LINE_BITS-1:0]        cfg_frame_lines,
  input  logic [3:0]                  cfg_miss_limit,
  input  logic                        commit_p,
  input  logic                        cat_valid,
  input  logic                        sum_ready,
  input  logic                        mbist_busy,
  output logic                        att_load_p,
  output logic                        scan_start_p,
  input  logic                        scan_busy,
  output logic                        sched_busy,
  input  logic                        scan_done_p,
  output logic                        commit_lost_p,
  output logic [N_STARS-1:0]          slot_used,
  output logic [N_STARS*9-1:0]        slot_index,
  input  logic [N_STARS-1:0]          slot_found,
  input  logic [N_STARS*POS_BITS-1:0] slot_px,
  input  logic [N_STARS*POS_BITS-1:0] slot_py,
  input  logic [SLOT_BITS:0]          list_count,
  input  logic [N_STARS*9-1:0]        list_index,
  input  logic [N_STARS*POS_BITS-1:0] list_px,
  input  logic [N_STARS*POS_BITS-1:0] list_py,
  output table_entry_t [N_STARS-1:0]  tbl_entry,
  output logic [N_STARS-1:0]          tbl_edge,
  output logic                        tbl_ready,
  output logic                        tbl_settle,
  input  logic                        tbl_take_p,
  input  logic                        frame_last,
  input  logic                        swap_p,
  input  logic                        swap_settle,
  input  logic                        rec_valid_p,
  input  record_t                     rec,
  input  logic                        rec_last_p,
  input  logic                        idle_clear,
  input  logic                        readout_cut,
  output logic [N_STARS-1:0]          rd_used,
  output logic [N_STARS*9-1:0]        rd_index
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

  wce_sched #(
    .N_STARS (N_STARS)
  ) u_sched (.*);

endmodule
