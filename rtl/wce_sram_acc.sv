// ----------------------------------------------------------------------------
// wce_sram_acc.sv  Sum macro and its read register
// ----------------------------------------------------------------------------

module wce_sram_acc
  import wce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_a_n,
  input  logic                      test_en,

  // Read port (A)
  input  logic                      rd_en,
  input  logic [SUM_ADDR_BITS-1:0]  rd_addr,
  output logic [SUM_BITS-1:0]       rd_data,

  // Write port (B)
  input  logic                      wr_en,
  input  logic [SUM_ADDR_BITS-1:0]  wr_addr,
  input  logic [SUM_BITS-1:0]       wr_data,

  // Memory BIST
  input  logic                      bist_en,
  input  logic                      bist_rd_en,
  input  logic [SUM_ADDR_BITS-1:0]  bist_rd_addr,
  input  logic                      bist_wr_en,
  input  logic [SUM_ADDR_BITS-1:0]  bist_wr_addr,
  input  logic [SUM_BITS-1:0]       bist_wr_data
);

  localparam int WIDTH = SUM_BITS;

  logic [WIDTH-1:0] dout;
  logic [WIDTH-1:0] unused_b_dout;

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_mem (
    .A_CLK       (clk),
    .A_MEN       (rd_en),
    .A_WEN       (1'b0),
    .A_REN       (rd_en),
    .A_ADDR      (rd_addr),
    .A_DIN       ({WIDTH{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_rd_en),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_rd_en),
    .A_BIST_ADDR (bist_rd_addr),
    .A_BIST_DIN  ({WIDTH{1'b0}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (wr_en),
    .B_WEN       (wr_en),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_dout),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_wr_en),
    .B_BIST_WEN  (bist_wr_en),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_wr_addr),
    .B_BIST_DIN  (bist_wr_data),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read data register
  // --------------------------------------------------------------------------

  // The macro holds A_DOUT between reads, so the register loads only in the
  // cycle after a functional or BIST read and keeps the same value.
  logic read_done;
  logic clk_read;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= bist_en ? bist_rd_en : rd_en;
    end
  end

  wce_clock_gate u_gate_read (
    .clk     (clk),
    .en      (read_done),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  always_ff @(posedge clk_read or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= dout;
    end
  end

  // --------------------------------------------------------------------------
  // Port conflict check
  // --------------------------------------------------------------------------

  // The macro has no conflict handling, so a read and a write of one word in
  // one cycle are undefined, in BIST as in functional use.
  logic                      port_a_on;
  logic                      port_b_on;
  logic [SUM_ADDR_BITS-1:0]  port_a_addr;
  logic [SUM_ADDR_BITS-1:0]  port_b_addr;

  assign port_a_on   = bist_en ? bist_rd_en   : rd_en;
  assign port_b_on   = bist_en ? bist_wr_en   : wr_en;
  assign port_a_addr = bist_en ? bist_rd_addr : rd_addr;
  assign port_b_addr = bist_en ? bist_wr_addr : wr_addr;

  no_port_conflict : assert property (
    @(posedge clk)
    !(port_a_on === 1'b1 && port_b_on === 1'b1 && port_a_addr === port_b_addr)
  );

endmodule
