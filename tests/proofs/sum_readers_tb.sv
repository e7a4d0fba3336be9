// ----------------------------------------------------------------------------
// sum_readers_tb.sv  Original and mutant sum readers side by side
// ----------------------------------------------------------------------------

module sum_readers_tb #(
  parameter int N_STARS = 12
);
  import wce_pkg::*;

  logic                 clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 active_set = 1'b0;
  logic                 out_valid = 1'b0;
  logic [OUT_BITS-1:0]  out_a = '0;
  logic [OUT_BITS-1:0]  out_b = '0;
  logic [SLOT_BITS-1:0] out_slot = '0;
  logic [3:0]           out_wy = '0;
  logic [3:0]           out_wx = '0;
  logic                 swap_p = 1'b0;
  logic                 ready;
  logic                 original_valid;
  logic                 mutant_valid;
  logic [63:0]          original_data;
  logic [63:0]          mutant_data;
  int                   cycle = 0;
  int                   differences = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Both copies get the same inputs. Every slot holds a star, and the
  // stream port is always ready.
  survivor_sum_readers #(
    .N_STARS (N_STARS)
  ) u_original (
    .clk (clk), .core_rst_n (core_rst_n), .test_en (1'b0), .active_set (active_set),
    .out_a_valid (out_valid), .out_b_valid (out_valid), .out_a (out_a), .out_b (out_b),
    .out_slot (out_slot), .out_wy (out_wy), .out_wx (out_wx), .out_set (1'b0), .sum_ready (ready),
    .cfg_threshold (32'd0), .swap_p (swap_p), .period_edge ('0), .period_overlap ('0),
    .period_stream (1'b0), .period_dropped (1'b0), .period_count (6'd0), .rd_used ('1),
    .rd_index ('0), .idle_clear (), .rec_valid_p (), .rec (), .rec_last_p (), .period_done_p (),
    .readout_cut (), .cut_p (), .cen_tvalid (original_valid), .cen_tready (1'b1),
    .cen_tdata (original_data), .cen_tlast (), .mbist_start_p (1'b0), .mbist_busy (),
    .mbist_pass (), .mbist_fail (), .mbist_done_p (), .bist_en (), .bist_cat_men (),
    .bist_cat_wen (), .bist_cat_ren (), .bist_cat_addr (), .bist_cat_din (), .cat_dout (64'd0),
    .bist_line_rd_en (), .bist_line_rd_addr (), .bist_line_wr_en (), .bist_line_wr_addr (),
    .bist_line_wr_data (), .line_dout (32'd0)
  );

  survivor_sum_readers_mutant #(
    .N_STARS (N_STARS)
  ) u_mutant (
    .clk (clk), .core_rst_n (core_rst_n), .test_en (1'b0), .active_set (active_set),
    .out_a_valid (out_valid), .out_b_valid (out_valid), .out_a (out_a), .out_b (out_b),
    .out_slot (out_slot), .out_wy (out_wy), .out_wx (out_wx), .out_set (1'b0), .sum_ready (),
    .cfg_threshold (32'd0), .swap_p (swap_p), .period_edge ('0), .period_overlap ('0),
    .period_stream (1'b0), .period_dropped (1'b0), .period_count (6'd0), .rd_used ('1),
    .rd_index ('0), .idle_clear (), .rec_valid_p (), .rec (), .rec_last_p (), .period_done_p (),
    .readout_cut (), .cut_p (), .cen_tvalid (mutant_valid), .cen_tready (1'b1),
    .cen_tdata (mutant_data), .cen_tlast (), .mbist_start_p (1'b0), .mbist_busy (),
    .mbist_pass (), .mbist_fail (), .mbist_done_p (), .bist_en (), .bist_cat_men (),
    .bist_cat_wen (), .bist_cat_ren (), .bist_cat_addr (), .bist_cat_din (), .cat_dout (64'd0),
    .bist_line_rd_en (), .bist_line_rd_addr (), .bist_line_wr_en (), .bist_line_wr_addr (),
    .bist_line_wr_data (), .line_dout (32'd0)
  );

  // Record comparison
  always @(posedge clk) begin
    if (original_valid === 1'b1) begin
      $display("RECORD cycle %0d original %016h mutant %016h", cycle, original_data, mutant_data);
    end
    if (original_valid !== mutant_valid || (original_valid === 1'b1 && original_data !== mutant_data)) begin
      differences++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // The clear is watched inside the original copy to time the swap, which
  // the cutter would give only after the clear.
  initial begin
    wait_cycles(12);
    core_rst_n = 1'b1;
    while (ready !== 1'b1)
      @(negedge clk);

    // One pixel pair into the last word of slot 7 in set 0
    out_slot  = 4'd7;
    out_wy    = 4'd15;
    out_wx    = 4'd14;
    out_a     = 20'd100;
    out_b     = 20'd200;
    out_valid = 1'b1;
    @(negedge clk);
    out_valid = 1'b0;
    wait_cycles(20);

    // Readout of set 0, which leaves that word on the group 0 macros
    active_set = 1'b1;
    swap_p     = 1'b1;
    @(negedge clk);
    swap_p = 1'b0;
    wait_cycles(3200);
    $display("SIM held words %h %h", u_original.u_acc.u_sum_s0_g0_even.dout,
             u_original.u_acc.u_sum_s0_g0_odd.dout);

    // Core reset, then a readout that starts 124 words before the clear ends
    core_rst_n = 1'b0;
    wait_cycles(10);
    core_rst_n = 1'b1;
    while (!(u_original.u_acc.sweep_on === 1'b1 && u_original.u_acc.sweep_addr == 10'd900))
      @(negedge clk);
    swap_p = 1'b1;
    @(negedge clk);
    swap_p = 1'b0;
    wait_cycles(3200);
    $display("SIM %0d cycles with a record that differs", differences);
    $finish;
  end

endmodule
