// ----------------------------------------------------------------------------
// wce_acc.sv  Sum read-modify-write and idle-set clear
// ----------------------------------------------------------------------------

module wce_acc
  import wce_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_a_n,
  input  logic                     rst_s_n,
  input  logic                     test_en,
  input  logic                     mbist_busy,
  output logic                     sum_ready,
  input  logic                     active_set,

  // Output pixels from the shifter
  input  logic                     out_a_valid,
  input  logic                     out_b_valid,
  input  logic [OUT_BITS-1:0]      out_a,
  input  logic [OUT_BITS-1:0]      out_b,
  input  logic [SLOT_BITS-1:0]     out_slot,
  input  logic [3:0]               out_wy,
  input  logic [3:0]               out_wx,
  input  logic                     out_set,

  // Idle-set readout and clear
  input  logic                     rd_en,
  input  logic                     rd_group,
  input  logic [SUM_ADDR_BITS-1:0] rd_addr,
  output logic [SUM_BITS-1:0]      rd_data_even,
  output logic [SUM_BITS-1:0]      rd_data_odd,
  input  logic                     clr_en,
  input  logic                     clr_group,
  input  logic [SUM_ADDR_BITS-1:0] clr_addr,

  // Memory BIST
  input  logic                     bist_en,
  input  logic                     bist_rd_en,
  input  logic [SUM_ADDR_BITS-1:0] bist_rd_addr,
  input  logic                     bist_wr_en,
  input  logic [SUM_ADDR_BITS-1:0] bist_wr_addr,
  input  logic [SUM_BITS-1:0]      bist_wr_data,
  output logic [8*SUM_BITS-1:0]    sum_dout
);

  // Macro m holds set m[2], group m[1] and column parity m[0]
  localparam int N_SUMS = 8;

  // --------------------------------------------------------------------------
  // Initial clear
  // --------------------------------------------------------------------------

  logic                     sweep_on;
  logic                     sweep_write;
  logic [SUM_ADDR_BITS-1:0] sweep_addr;
  logic                     bist_en_q;
  logic                     swept;

  // The datasheet forbids any access in the cycle before and after BIST_EN
  // changes, so the sweep waits two cycles after bist_en falls.
  assign sweep_write = sweep_on && !mbist_busy && !bist_en && !bist_en_q;

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      sweep_on  <= 1'b1;
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en;
      if (mbist_busy) begin
        sweep_on <= 1'b1;
      end else if (sweep_write && &sweep_addr) begin
        sweep_on <= 1'b0;
      end
    end
  end

  // Sweep address
  logic sweep_clk_en;
  logic clk_sweep;

  assign sweep_clk_en = !rst_s_n || mbist_busy || sweep_write;

  wce_clock_gate u_gate_sweep (
    .clk     (clk),
    .en      (sweep_clk_en),
    .test_en (test_en),
    .gclk    (clk_sweep)
  );

  always_ff @(posedge clk_sweep) begin
    if (!rst_s_n || mbist_busy) begin
      sweep_addr <= '0;
    end else begin
      sweep_addr <= sweep_addr + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      swept <= 1'b0;
    end else begin
      swept <= !sweep_on && !mbist_busy;
    end
  end

  assign sum_ready = swept && !mbist_busy;

  // --------------------------------------------------------------------------
  // Stage 6: read on port A
  // --------------------------------------------------------------------------

  // A and B have opposite parity. B sits at wx + 1, which wraps to 0 when A
  // is the unformed column -1.
  logic                     even_valid;
  logic                     odd_valid;
  logic [OUT_BITS-1:0]      even_value;
  logic [OUT_BITS-1:0]      odd_value;
  logic [SUM_ADDR_BITS-1:0] even_addr;
  logic [SUM_ADDR_BITS-1:0] odd_addr;

  assign even_valid = out_wx[0] ? out_b_valid : out_a_valid;
  assign odd_valid  = out_wx[0] ? out_a_valid : out_b_valid;
  assign even_value = out_wx[0] ? out_b : out_a;
  assign odd_value  = out_wx[0] ? out_a : out_b;
  assign even_addr  = {out_slot[2:0], out_wy, out_wx[3:1] + 3'(out_wx[0])};
  assign odd_addr   = {out_slot[2:0], out_wy, out_wx[3:1]};

  logic [N_SUMS-1:0]        sum_read;
  logic [N_SUMS-1:0]        idle_read;
  logic [N_SUMS-1:0]        port_a_en;
  logic [SUM_ADDR_BITS-1:0] port_a_addr [N_SUMS];
  logic [SUM_BITS-1:0]      port_a_data [N_SUMS];

  // Pixel reads and readout reads, none during memory BIST
  always_comb begin
    for (int m = 0; m < N_SUMS; m++) begin
      sum_read[m]    = !mbist_busy
                       && out_set == m[2]
                       && out_slot[3] == m[1]
                       && (m[0] ? odd_valid : even_valid);
      idle_read[m]   = !mbist_busy
                       && !sweep_on
                       && rd_en
                       && active_set != m[2]
                       && rd_group == m[1];
      port_a_en[m]   = sum_read[m] || idle_read[m];
      if (!sum_read[m]) begin
        port_a_addr[m] = rd_addr;
      end else if (m[0]) begin
        port_a_addr[m] = odd_addr;
      end else begin
        port_a_addr[m] = even_addr;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 7: read data at the macros
  // --------------------------------------------------------------------------

  logic [N_SUMS-1:0]        read_7;
  logic [SUM_ADDR_BITS-1:0] even_addr_7;
  logic [SUM_ADDR_BITS-1:0] odd_addr_7;
  logic [OUT_BITS-1:0]      even_value_7;
  logic [OUT_BITS-1:0]      odd_value_7;
  logic                     clk_even;
  logic                     clk_odd;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read_7 <= '0;
    end else begin
      read_7 <= sum_read;
    end
  end

  // Each lane loads only with its pixel, since stage 8 reads it under read_7
  wce_clock_gate u_gate_even (
    .clk     (clk),
    .en      (even_valid),
    .test_en (test_en),
    .gclk    (clk_even)
  );

  wce_clock_gate u_gate_odd (
    .clk     (clk),
    .en      (odd_valid),
    .test_en (test_en),
    .gclk    (clk_odd)
  );

  always_ff @(posedge clk_even or negedge rst_a_n) begin
    if (!rst_a_n) begin
      even_addr_7  <= '0;
      even_value_7 <= '0;
    end else begin
      even_addr_7  <= even_addr;
      even_value_7 <= even_value;
    end
  end

  always_ff @(posedge clk_odd or negedge rst_a_n) begin
    if (!rst_a_n) begin
      odd_addr_7  <= '0;
      odd_value_7 <= '0;
    end else begin
      odd_addr_7  <= odd_addr;
      odd_value_7 <= odd_value;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 8: add, one adder at each macro
  // --------------------------------------------------------------------------

  logic [N_SUMS-1:0]        read_8;
  logic [SUM_ADDR_BITS-1:0] addr_8  [N_SUMS];
  logic [OUT_BITS-1:0]      value_8 [N_SUMS];

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read_8 <= '0;
    end else begin
      read_8 <= read_7;
    end
  end

  // Lane copies at each macro, loaded only for a read of that macro
  for (genvar m = 0; m < N_SUMS; m++) begin : g_lane
    logic clk_lane;

    wce_clock_gate u_gate_lane (
      .clk     (clk),
      .en      (read_7[m]),
      .test_en (test_en),
      .gclk    (clk_lane)
    );

    always_ff @(posedge clk_lane or negedge rst_a_n) begin
      if (!rst_a_n) begin
        addr_8[m]  <= '0;
        value_8[m] <= '0;
      end else if (m % 2 == 1) begin
        addr_8[m]  <= odd_addr_7;
        value_8[m] <= odd_value_7;
      end else begin
        addr_8[m]  <= even_addr_7;
        value_8[m] <= even_value_7;
      end
    end
  end

  logic [N_SUMS-1:0]        clear_hit;
  logic [SUM_BITS-1:0]      sum_8     [N_SUMS];

  always_comb begin
    for (int m = 0; m < N_SUMS; m++) begin
      clear_hit[m] = clr_en
                     && active_set != m[2]
                     && clr_group == m[1];
      sum_8[m]     = port_a_data[m] + SUM_BITS'(value_8[m]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 9: write on port B
  // --------------------------------------------------------------------------

  // The sweep wins over a pixel write and a readout clear. No beat is taken
  // while it runs, and a clear that it displaces falls on a word that the
  // sweep zeroes as well.
  logic [N_SUMS-1:0]        write_next;
  logic [N_SUMS-1:0]        port_b_en;
  logic [SUM_BITS-1:0]      port_b_data [N_SUMS];

  // Packed, since each macro's address loads on a gated clock of its own
  // with a synchronous reset, and an unpacked array would be read as a
  // memory with eight write clocks.
  logic [N_SUMS-1:0][SUM_ADDR_BITS-1:0] port_b_addr;

  always_comb begin
    for (int m = 0; m < N_SUMS; m++) begin
      write_next[m] = !mbist_busy && (sweep_write || read_8[m] || clear_hit[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      port_b_en <= '0;
    end else begin
      port_b_en <= write_next;
    end
  end

  // Address and data load only for a write. The gate stays open during the
  // synchronous reset so that the address still clears.
  for (genvar m = 0; m < N_SUMS; m++) begin : g_write
    logic write_clk_en;
    logic clk_write;

    assign write_clk_en = write_next[m] || !rst_s_n;

    wce_clock_gate u_gate_write (
      .clk     (clk),
      .en      (write_clk_en),
      .test_en (test_en),
      .gclk    (clk_write)
    );

    always_ff @(posedge clk_write) begin
      if (!rst_s_n) begin
        port_b_addr[m] <= '0;
      end else if (sweep_write) begin
        port_b_addr[m] <= sweep_addr;
      end else if (read_8[m]) begin
        port_b_addr[m] <= addr_8[m];
      end else begin
        port_b_addr[m] <= clr_addr;
      end
    end

    always_ff @(posedge clk_write or negedge rst_a_n) begin
      if (!rst_a_n) begin
        port_b_data[m] <= '0;
      end else begin
        port_b_data[m] <= (read_8[m] && !sweep_write) ? sum_8[m] : '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum macros
  // --------------------------------------------------------------------------

  wce_sram_acc u_sum_s0_g0_even (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[0]),
    .rd_addr      (port_a_addr[0]),
    .rd_data      (port_a_data[0]),
    .wr_en        (port_b_en[0]),
    .wr_addr      (port_b_addr[0]),
    .wr_data      (port_b_data[0]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_acc u_sum_s0_g0_odd (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[1]),
    .rd_addr      (port_a_addr[1]),
    .rd_data      (port_a_data[1]),
    .wr_en        (port_b_en[1]),
    .wr_addr      (port_b_addr[1]),
    .wr_data      (port_b_data[1]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_acc u_sum_s0_g1_even (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[2]),
    .rd_addr      (port_a_addr[2]),
    .rd_data      (port_a_data[2]),
    .wr_en        (port_b_en[2]),
    .wr_addr      (port_b_addr[2]),
    .wr_data      (port_b_data[2]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_acc u_sum_s0_g1_odd (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[3]),
    .rd_addr      (port_a_addr[3]),
    .rd_data      (port_a_data[3]),
    .wr_en        (port_b_en[3]),
    .wr_addr      (port_b_addr[3]),
    .wr_data      (port_b_data[3]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_acc u_sum_s1_g0_even (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[4]),
    .rd_addr      (port_a_addr[4]),
    .rd_data      (port_a_data[4]),
    .wr_en        (port_b_en[4]),
    .wr_addr      (port_b_addr[4]),
    .wr_data      (port_b_data[4]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_acc u_sum_s1_g0_odd (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[5]),
    .rd_addr      (port_a_addr[5]),
    .rd_data      (port_a_data[5]),
    .wr_en        (port_b_en[5]),
    .wr_addr      (port_b_addr[5]),
    .wr_data      (port_b_data[5]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_acc u_sum_s1_g1_even (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[6]),
    .rd_addr      (port_a_addr[6]),
    .rd_data      (port_a_data[6]),
    .wr_en        (port_b_en[6]),
    .wr_addr      (port_b_addr[6]),
    .wr_data      (port_b_data[6]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_acc u_sum_s1_g1_odd (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (port_a_en[7]),
    .rd_addr      (port_a_addr[7]),
    .rd_data      (port_a_data[7]),
    .wr_en        (port_b_en[7]),
    .wr_addr      (port_b_addr[7]),
    .wr_data      (port_b_data[7]),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  always_comb begin
    for (int m = 0; m < N_SUMS; m++) begin
      sum_dout[m*SUM_BITS +: SUM_BITS] = port_a_data[m];
    end
  end

  // --------------------------------------------------------------------------
  // Readout data
  // --------------------------------------------------------------------------

  // The pin registers hold a read two cycles after rd_en, so the select
  // follows by two cycles.
  logic [1:0] idle_macro_1;
  logic [1:0] idle_macro_2;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      idle_macro_1 <= '0;
      idle_macro_2 <= '0;
    end else begin
      idle_macro_1 <= {!active_set, rd_group};
      idle_macro_2 <= idle_macro_1;
    end
  end

  assign rd_data_even = port_a_data[{idle_macro_2, 1'b0}];
  assign rd_data_odd  = port_a_data[{idle_macro_2, 1'b1}];

  // --------------------------------------------------------------------------
  // Hazard checks
  // --------------------------------------------------------------------------

  // The readout and its clear must stay off the set that the pipeline still
  // writes, or one of the two accesses is lost.
  no_readout_on_active_set : assert property (
    @(posedge clk) disable iff (rst_s_n !== 1'b1)
    (sum_read & idle_read) == '0
  );

  no_clear_on_active_set : assert property (
    @(posedge clk) disable iff (rst_s_n !== 1'b1)
    (read_8 & clear_hit) == '0
  );

endmodule
