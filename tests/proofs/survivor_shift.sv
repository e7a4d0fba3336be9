// ----------------------------------------------------------------------------
// survivor_shift.sv  Shifter behind the core reset synchronizer
// ----------------------------------------------------------------------------

module survivor_shift
  import wce_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      test_en,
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
  output logic                      out_a_valid,
  output logic                      out_b_valid,
  output logic [OUT_BITS-1:0]       out_a,
  output logic [OUT_BITS-1:0]       out_b,
  output logic [SLOT_BITS-1:0]      out_slot,
  output logic [3:0]                out_wy,
  output logic [3:0]                out_wx,
  output logic                      out_set,
  input  logic                      bist_en,
  input  logic                      bist_rd_en,
  input  logic [LINE_ADDR_BITS-1:0] bist_rd_addr,
  input  logic                      bist_wr_en,
  input  logic [LINE_ADDR_BITS-1:0] bist_wr_addr,
  input  logic [15:0]               bist_wr_data,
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

  wce_shift u_shift (.*);

endmodule
