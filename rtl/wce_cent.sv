// ----------------------------------------------------------------------------
// wce_cent.sv  Idle-set readout, moments and records
// ----------------------------------------------------------------------------

module wce_cent
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                     clk,
  input  logic                     rst_a_n,
  input  logic                     rst_s_n,
  input  logic                     test_en,
  input  logic [31:0]              cfg_threshold,
  input  logic                     mbist_start_p,
  input  logic                     sum_ready,
  input  logic                     swap_p,
  input  logic                     swap_pending,
  input  logic [N_STARS-1:0]       period_edge,
  input  logic [N_STARS-1:0]       period_overlap,
  input  logic                     period_stream,
  input  logic                     period_dropped,
  input  logic [5:0]               period_count,
  input  logic [N_STARS-1:0]       rd_used,
  input  logic [N_STARS*9-1:0]     rd_index,
  output logic                     rd_en,
  output logic                     rd_group,
  output logic [SUM_ADDR_BITS-1:0] rd_addr,
  input  logic [SUM_BITS-1:0]      rd_data_even,
  input  logic [SUM_BITS-1:0]      rd_data_odd,
  output logic                     clr_en,
  output logic                     clr_group,
  output logic [SUM_ADDR_BITS-1:0] clr_addr,
  output logic                     idle_clear,
  output logic                     rec_valid_p,
  output record_t                  rec,
  output logic                     rec_last_p,
  output logic                     period_done_p,
  output logic                     readout_cut,
  output logic                     cut_p,
  output logic                     cen_tvalid,
  input  logic                     cen_tready,
  output logic [63:0]              cen_tdata,
  output logic                     cen_tlast
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int WORD_BITS = 7;
  localparam int WORK_BITS = 52;
  localparam int LAST_SLOT = N_STARS - 1;
  localparam logic [4:0] START_WAIT = 5'd11;

  localparam int PAIR_BITS = SUM_BITS + 1;
  localparam int ROW_BITS  = SUM_BITS + 4;
  localparam int ODD_BITS  = SUM_BITS + 7;
  localparam int EDGE_BITS = SUM_BITS + 6;
  localparam int TOT_BITS  = SUM_BITS + 8;
  localparam int WX_BITS   = SUM_BITS + 11;
  localparam int WY_BITS   = SUM_BITS + 12;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_START,
    ST_READ,
    ST_DRAIN,
    ST_CALC,
    ST_SEND
  } state_t;

  // Calculation steps
  localparam logic [4:0] STEP_T15   = 5'd0;
  localparam logic [4:0] STEP_M0    = 5'd1;
  localparam logic [4:0] STEP_XY    = 5'd2;
  localparam logic [4:0] STEP_XT    = 5'd3;
  localparam logic [4:0] STEP_XO    = 5'd4;
  localparam logic [4:0] STEP_XW    = 5'd5;
  localparam logic [4:0] STEP_YW    = 5'd6;
  localparam logic [4:0] STEP_X15   = 5'd7;
  localparam logic [4:0] STEP_Y15   = 5'd8;
  localparam logic [4:0] STEP_THR   = 5'd9;
  localparam logic [4:0] STEP_LOW   = 5'd10;
  localparam logic [4:0] STEP_OUTX  = 5'd11;
  localparam logic [4:0] STEP_OUTY  = 5'd12;
  localparam logic [4:0] STEP_DIVY  = 5'd21;
  localparam logic [4:0] STEP_LAST  = 5'd28;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  state_t state;
  logic   gated_clk;
  logic   clock_en;

  // The synchronous reset needs edges, so the gate stays open while it is held.
  // Each group gate below is clocked from clk and ANDs this enable into its
  // own, so no flop sits behind two gates.
  assign clock_en = (state != ST_IDLE) | swap_p | cen_tvalid | rec_valid_p |
                    rec_last_p | period_done_p | !rst_s_n;

  wce_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Period latch
  // --------------------------------------------------------------------------

  logic [N_STARS-1:0]   used_latched;
  logic [N_STARS*9-1:0] index_latched;
  logic [N_STARS-1:0]   edge_latched;
  logic [N_STARS-1:0]   overlap_latched;
  logic                 stream_latched;
  logic                 dropped_latched;
  logic [5:0]           period_latched;

  logic period_clk_en;
  logic clk_period;

  assign period_clk_en = clock_en && (state == ST_START);

  wce_clock_gate u_gate_period (
    .clk     (clk),
    .en      (period_clk_en),
    .test_en (test_en),
    .gclk    (clk_period)
  );

  // The slot set changes on the swap edge itself, so it is taken one cycle later.
  always_ff @(posedge clk_period or negedge rst_a_n) begin
    if (!rst_a_n) begin
      used_latched    <= '0;
      index_latched   <= '0;
      edge_latched    <= '0;
      overlap_latched <= '0;
      stream_latched  <= 1'b0;
      dropped_latched <= 1'b0;
      period_latched  <= '0;
    end else begin
      used_latched    <= rd_used;
      index_latched   <= rd_index;
      edge_latched    <= period_edge;
      overlap_latched <= period_overlap;
      stream_latched  <= period_stream;
      dropped_latched <= period_dropped;
      period_latched  <= period_count;
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [SLOT_BITS-1:0] slot;
  logic [WORD_BITS-1:0] word;
  logic [4:0]           step;
  logic                 pipe_busy;
  logic                 out_free;

  assign out_free = !cen_tvalid || cen_tready;

  always_ff @(posedge gated_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      state <= ST_IDLE;
      slot  <= '0;
      word  <= '0;
      step  <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          step <= '0;
          if (swap_p) begin
            state <= ST_START;
          end
        end

        // The last beats of the period are still in the pixel pipeline at
        // the swap, so the readout waits until their sum writes are done.
        ST_START: begin
          step <= step + 1'b1;
          if (step == START_WAIT) begin
            step  <= '0;
            slot  <= '0;
            word  <= '0;
            state <= ST_READ;
          end
        end

        ST_READ: begin
          word <= word + 1'b1;
          if (&word) begin
            state <= ST_DRAIN;
          end
        end

        ST_DRAIN: begin
          step <= '0;
          if (!pipe_busy) begin
            state <= ST_CALC;
          end
        end

        ST_CALC: begin
          step <= step + 1'b1;
          if (step == STEP_LAST) begin
            state <= ST_SEND;
          end
        end

        ST_SEND: begin
          if (out_free) begin
            if (slot == SLOT_BITS'(LAST_SLOT)) begin
              state <= ST_IDLE;
            end else begin
              slot  <= slot + 1'b1;
              word  <= '0;
              state <= ST_READ;
            end
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Readout and clear ports
  // --------------------------------------------------------------------------

  logic                     tag_a_valid;
  logic                     tag_a_group;
  logic [SUM_ADDR_BITS-1:0] tag_a_addr;
  logic                     tag_b_valid;
  logic                     tag_b_group;
  logic [SUM_ADDR_BITS-1:0] tag_b_addr;

  always_ff @(posedge gated_clk) begin
    if (!rst_s_n) begin
      rd_en       <= 1'b0;
      tag_a_valid <= 1'b0;
      tag_b_valid <= 1'b0;
      clr_en      <= 1'b0;
    end else begin
      rd_en       <= (state == ST_READ);
      tag_a_valid <= rd_en;
      tag_b_valid <= tag_a_valid;

      // Clear a word two cycles after its data returns, well clear of its read
      clr_en      <= tag_b_valid;
    end
  end

  // Each address stage loads only with its valid bit. The gates stay open
  // during the synchronous reset so that the stages still clear.
  logic read_clk_en;
  logic tag_a_clk_en;
  logic tag_b_clk_en;
  logic clear_clk_en;
  logic clk_read;
  logic clk_tag_a;
  logic clk_tag_b;
  logic clk_clear;

  assign read_clk_en  = clock_en && ((state == ST_READ) || !rst_s_n);
  assign tag_a_clk_en = clock_en && (rd_en || !rst_s_n);
  assign tag_b_clk_en = clock_en && (tag_a_valid || !rst_s_n);
  assign clear_clk_en = clock_en && (tag_b_valid || !rst_s_n);

  wce_clock_gate u_gate_read (
    .clk     (clk),
    .en      (read_clk_en),
    .test_en (test_en),
    .gclk    (clk_read)
  );

  wce_clock_gate u_gate_tag_a (
    .clk     (clk),
    .en      (tag_a_clk_en),
    .test_en (test_en),
    .gclk    (clk_tag_a)
  );

  wce_clock_gate u_gate_tag_b (
    .clk     (clk),
    .en      (tag_b_clk_en),
    .test_en (test_en),
    .gclk    (clk_tag_b)
  );

  wce_clock_gate u_gate_clear (
    .clk     (clk),
    .en      (clear_clk_en),
    .test_en (test_en),
    .gclk    (clk_clear)
  );

  always_ff @(posedge clk_read) begin
    if (!rst_s_n) begin
      rd_group <= 1'b0;
      rd_addr  <= '0;
    end else begin
      rd_group <= slot[3];
      rd_addr  <= {slot[2:0], word};
    end
  end

  always_ff @(posedge clk_tag_a) begin
    if (!rst_s_n) begin
      tag_a_group <= 1'b0;
      tag_a_addr  <= '0;
    end else begin
      tag_a_group <= rd_group;
      tag_a_addr  <= rd_addr;
    end
  end

  always_ff @(posedge clk_tag_b) begin
    if (!rst_s_n) begin
      tag_b_group <= 1'b0;
      tag_b_addr  <= '0;
    end else begin
      tag_b_group <= tag_a_group;
      tag_b_addr  <= tag_a_addr;
    end
  end

  always_ff @(posedge clk_clear) begin
    if (!rst_s_n) begin
      clr_group <= 1'b0;
      clr_addr  <= '0;
    end else begin
      clr_group <= tag_b_group;
      clr_addr  <= tag_b_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Moment accumulation
  // --------------------------------------------------------------------------

  // Sums of one slot, read row by row (wy outer, pair j inner):
  //   total_sum  T, odd_sum    sum of odd-column pixels
  //   edge_sum   B, row_sum    running sum of the current row
  //   wx_sum     sum over pairs j = 0..6 of the running row sum
  //   wy_sum     sum over rows 0..14 of the running total
  // so that X = 14 T - 2 wx_sum + odd_sum and Y = 15 T - wy_sum.

  logic                 in_valid;
  logic [3:0]           in_row;
  logic [2:0]           in_pair;
  logic [SUM_BITS-1:0]  in_even;
  logic [SUM_BITS-1:0]  in_odd;

  logic                 pair_valid;
  logic [3:0]           pair_row;
  logic [2:0]           pair_index;
  logic [PAIR_BITS-1:0] pair_sum;
  logic [SUM_BITS-1:0]  pair_even;
  logic [SUM_BITS-1:0]  pair_odd;
  logic [1:0]           pair_edge;

  logic                 acc_valid;
  logic [3:0]           acc_row;
  logic [2:0]           acc_pair;

  logic                 tot_valid;
  logic [3:0]           tot_row;
  logic [2:0]           tot_pair;

  logic [ROW_BITS-1:0]  row_sum;
  logic [ODD_BITS-1:0]  odd_sum;
  logic [EDGE_BITS-1:0] edge_sum;
  logic [TOT_BITS-1:0]  total_sum;
  logic [WX_BITS-1:0]   wx_sum;
  logic [WY_BITS-1:0]   wy_sum;

  logic [PAIR_BITS-1:0] edge_add;
  logic                 slot_start;

  assign slot_start = (state == ST_START) || (state == ST_SEND && out_free);
  assign pipe_busy  = rd_en | tag_a_valid | tag_b_valid | in_valid | pair_valid |
                      acc_valid | tot_valid;

  always_comb begin
    case (pair_edge)
      2'd1: edge_add = PAIR_BITS'(pair_even);
      2'd2: edge_add = PAIR_BITS'(pair_odd);
      2'd3: edge_add = pair_sum;
      default: edge_add = '0;
    endcase
  end

  // Valid bits and short tags
  always_ff @(posedge gated_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      in_valid   <= 1'b0;
      pair_valid <= 1'b0;
      acc_valid  <= 1'b0;
      acc_row    <= '0;
      acc_pair   <= '0;
      tot_valid  <= 1'b0;
      tot_row    <= '0;
      tot_pair   <= '0;
    end else begin
      in_valid   <= tag_b_valid;
      pair_valid <= in_valid;
      acc_valid  <= pair_valid;
      acc_row    <= pair_row;
      acc_pair   <= pair_index;
      tot_valid  <= acc_valid;
      tot_row    <= acc_row;
      tot_pair   <= acc_pair;
    end
  end

  // The sums are read only in ST_CALC, so they clear in every ST_SEND cycle
  // rather than on slot_start alone. Their gates then take no cen_tready.
  logic sums_clear;

  assign sums_clear = (state == ST_START) || (state == ST_SEND);

  // Stage and sum gates
  logic input_clk_en;
  logic pair_clk_en;
  logic row_clk_en;
  logic total_clk_en;
  logic wx_clk_en;
  logic wy_clk_en;
  logic clk_input;
  logic clk_pair;
  logic clk_row;
  logic clk_total;
  logic clk_wx;
  logic clk_wy;

  assign input_clk_en = clock_en && tag_b_valid;
  assign pair_clk_en  = clock_en && in_valid;
  assign row_clk_en   = clock_en && (sums_clear || pair_valid);
  assign total_clk_en = clock_en && (sums_clear || (acc_valid && acc_pair == 3'd7));
  assign wx_clk_en    = clock_en && (sums_clear || (acc_valid && acc_pair != 3'd7));
  assign wy_clk_en    = clock_en && (sums_clear ||
                                     (tot_valid && tot_pair == 3'd7 && tot_row != 4'd15));

  wce_clock_gate u_gate_input (
    .clk     (clk),
    .en      (input_clk_en),
    .test_en (test_en),
    .gclk    (clk_input)
  );

  wce_clock_gate u_gate_pair (
    .clk     (clk),
    .en      (pair_clk_en),
    .test_en (test_en),
    .gclk    (clk_pair)
  );

  wce_clock_gate u_gate_row (
    .clk     (clk),
    .en      (row_clk_en),
    .test_en (test_en),
    .gclk    (clk_row)
  );

  wce_clock_gate u_gate_total (
    .clk     (clk),
    .en      (total_clk_en),
    .test_en (test_en),
    .gclk    (clk_total)
  );

  wce_clock_gate u_gate_wx (
    .clk     (clk),
    .en      (wx_clk_en),
    .test_en (test_en),
    .gclk    (clk_wx)
  );

  wce_clock_gate u_gate_wy (
    .clk     (clk),
    .en      (wy_clk_en),
    .test_en (test_en),
    .gclk    (clk_wy)
  );

  // Local copy of the read data
  always_ff @(posedge clk_input or negedge rst_a_n) begin
    if (!rst_a_n) begin
      in_row  <= '0;
      in_pair <= '0;
      in_even <= '0;
      in_odd  <= '0;
    end else begin
      in_row  <= tag_b_addr[6:3];
      in_pair <= tag_b_addr[2:0];
      in_even <= rd_data_even;
      in_odd  <= rd_data_odd;
    end
  end

  // Pair sum and border selection
  always_ff @(posedge clk_pair or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pair_row   <= '0;
      pair_index <= '0;
      pair_sum   <= '0;
      pair_even  <= '0;
      pair_odd   <= '0;
      pair_edge  <= '0;
    end else begin
      pair_row   <= in_row;
      pair_index <= in_pair;
      pair_sum   <= PAIR_BITS'(in_even) + PAIR_BITS'(in_odd);
      pair_even  <= in_even;
      pair_odd   <= in_odd;
      if (in_row == 4'd0 || in_row == 4'd15) begin
        pair_edge <= 2'd3;
      end else if (in_pair == 3'd0) begin
        pair_edge <= 2'd1;
      end else if (in_pair == 3'd7) begin
        pair_edge <= 2'd2;
      end else begin
        pair_edge <= 2'd0;
      end
    end
  end

  // Row, odd-column and border sums
  always_ff @(posedge clk_row or negedge rst_a_n) begin
    if (!rst_a_n) begin
      row_sum  <= '0;
      odd_sum  <= '0;
      edge_sum <= '0;
    end else if (sums_clear) begin
      row_sum  <= '0;
      odd_sum  <= '0;
      edge_sum <= '0;
    end else begin
      if (pair_index == 3'd0) begin
        row_sum <= ROW_BITS'(pair_sum);
      end else begin
        row_sum <= row_sum + ROW_BITS'(pair_sum);
      end
      odd_sum  <= odd_sum + ODD_BITS'(pair_odd);
      edge_sum <= edge_sum + EDGE_BITS'(edge_add);
    end
  end

  // Column weights and total
  always_ff @(posedge clk_total or negedge rst_a_n) begin
    if (!rst_a_n) begin
      total_sum <= '0;
    end else if (sums_clear) begin
      total_sum <= '0;
    end else begin
      total_sum <= total_sum + TOT_BITS'(row_sum);
    end
  end

  always_ff @(posedge clk_wx or negedge rst_a_n) begin
    if (!rst_a_n) begin
      wx_sum <= '0;
    end else if (sums_clear) begin
      wx_sum <= '0;
    end else begin
      wx_sum <= wx_sum + WX_BITS'(row_sum);
    end
  end

  // Row weights
  always_ff @(posedge clk_wy or negedge rst_a_n) begin
    if (!rst_a_n) begin
      wy_sum <= '0;
    end else if (sums_clear) begin
      wy_sum <= '0;
    end else begin
      wy_sum <= wy_sum + WY_BITS'(total_sum);
    end
  end

  // --------------------------------------------------------------------------
  // Records cut by memory BIST
  // --------------------------------------------------------------------------

  // From MBIST_START on, the BIST owns the sum macros and the accumulator
  // then clears them, so sums read from the cycle of MBIST_START until the
  // readout ends are not the period's. A slot is cut if its reads are not
  // done when that happens, and so is every later slot of the readout.
  // readout_cut marks a readout that sent a cut record, and holds until the
  // next readout begins, so that the scheduler's settle still sees it. A
  // period that has ended and waits for its swap when the BIST starts has
  // lost its sums too, and its whole readout is cut when it comes.
  logic bist_seen;
  logic bist_waiting;
  logic bist_in_readout;
  logic slot_cut;

  assign bist_seen = mbist_start_p || !sum_ready;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      bist_waiting <= 1'b0;
    end else if (state == ST_IDLE && swap_p) begin
      bist_waiting <= 1'b0;
    end else if (swap_pending && bist_seen) begin
      bist_waiting <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      bist_in_readout <= 1'b0;
      slot_cut        <= 1'b0;
      readout_cut     <= 1'b0;
    end else begin
      if (state == ST_IDLE) begin
        if (swap_p) begin
          bist_in_readout <= bist_waiting;
          readout_cut     <= 1'b0;
        end
      end else begin
        bist_in_readout <= bist_in_readout || bist_seen;
        readout_cut     <= readout_cut || cut_p;
      end
      if (slot_start) begin
        slot_cut <= bist_in_readout || bist_seen;
      end else if (state == ST_READ || state == ST_DRAIN) begin
        slot_cut <= slot_cut || bist_seen;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Moments and division
  // --------------------------------------------------------------------------

  // With the background removed and scaled by 60, M0 = 4 M and MX = 60 X',
  // so every test and quotient of the record is formed from M, NX = 15 X'
  // and NY = 15 Y', which are four times narrower than the moments:
  //   M  = 15 T - 64 B,  X' = X - 32 B,  Y' = Y - 32 B
  //   LOW     : M <= 15 THRESHOLD
  //   OUTSIDE : NX < 0 or NX >= 16 M
  //   CX      : floor(16 NX / M), MZERO : floor(M / 64)

  logic signed [WORK_BITS-1:0] work_m;
  logic signed [WORK_BITS-1:0] work_x;
  logic signed [WORK_BITS-1:0] work_y;
  logic        [35:0]          limit;
  logic                        low_flag;
  logic                        outside_x;
  logic                        outside_y;
  logic [7:0]                  quot_x;
  logic [7:0]                  quot_y;

  logic signed [WORK_BITS-1:0] alu_a;
  logic signed [WORK_BITS-1:0] alu_b;
  logic                        alu_sub;
  logic signed [WORK_BITS-1:0] alu_sum;
  logic                        alu_neg;

  logic [WORK_BITS-1:0] ext_total;
  logic [WORK_BITS-1:0] ext_edge;
  logic [WORK_BITS-1:0] ext_odd;
  logic [WORK_BITS-1:0] ext_wx;
  logic [WORK_BITS-1:0] ext_wy;
  logic [WORK_BITS-1:0] ext_limit;

  assign ext_total = WORK_BITS'(total_sum);
  assign ext_edge  = WORK_BITS'(edge_sum);
  assign ext_odd   = WORK_BITS'(odd_sum);
  assign ext_wx    = WORK_BITS'(wx_sum);
  assign ext_wy    = WORK_BITS'(wy_sum);
  assign ext_limit = WORK_BITS'(limit);

  // Operand selection
  always_comb begin
    alu_a   = '0;
    alu_b   = '0;
    alu_sub = 1'b1;
    if (step == STEP_T15) begin
      alu_a = ext_total << 4;
      alu_b = ext_total;
    end else if (step == STEP_M0) begin
      alu_a = work_m;
      alu_b = ext_edge << 6;
    end else if (step == STEP_XY) begin
      alu_a   = work_m;
      alu_b   = ext_edge << 5;
      alu_sub = 1'b0;
    end else if (step == STEP_XT) begin
      alu_a = work_x;
      alu_b = ext_total;
    end else if (step == STEP_XO) begin
      alu_a   = work_x;
      alu_b   = ext_odd;
      alu_sub = 1'b0;
    end else if (step == STEP_XW) begin
      alu_a = work_x;
      alu_b = ext_wx << 1;
    end else if (step == STEP_YW) begin
      alu_a = work_y;
      alu_b = ext_wy;
    end else if (step == STEP_X15) begin
      alu_a = work_x <<< 4;
      alu_b = work_x;
    end else if (step == STEP_Y15) begin
      alu_a = work_y <<< 4;
      alu_b = work_y;
    end else if (step == STEP_THR) begin
      alu_a = WORK_BITS'(cfg_threshold) << 4;
      alu_b = WORK_BITS'(cfg_threshold);
    end else if (step == STEP_LOW) begin
      alu_a = ext_limit;
      alu_b = work_m;
    end else if (step == STEP_OUTX) begin
      alu_a = work_x;
      alu_b = work_m <<< 4;
    end else if (step == STEP_OUTY) begin
      alu_a = work_y;
      alu_b = work_m <<< 4;
    end else if (step < STEP_DIVY) begin
      alu_a = work_x;
      alu_b = work_m <<< 3;
    end else begin
      alu_a = work_y;
      alu_b = work_m <<< 3;
    end
  end

  assign alu_sum = alu_a + (alu_sub ? ~alu_b : alu_b) + WORK_BITS'(alu_sub);
  assign alu_neg = alu_sum[WORK_BITS-1];

  // Step decode
  logic calc_on;
  logic load_m;
  logic load_x;
  logic load_y;
  logic load_limit;
  logic divide_x;
  logic divide_y;

  assign calc_on = clock_en && (state == ST_CALC);

  always_comb begin
    load_m     = 1'b0;
    load_x     = 1'b0;
    load_y     = 1'b0;
    load_limit = 1'b0;
    divide_x   = 1'b0;
    divide_y   = 1'b0;
    case (step)
      STEP_T15, STEP_M0: begin
        load_m = 1'b1;
      end
      STEP_XY: begin
        load_x = 1'b1;
        load_y = 1'b1;
      end
      STEP_XT, STEP_XO, STEP_XW, STEP_X15: begin
        load_x = 1'b1;
      end
      STEP_YW, STEP_Y15: begin
        load_y = 1'b1;
      end
      STEP_THR: begin
        load_limit = 1'b1;
      end
      STEP_LOW, STEP_OUTX, STEP_OUTY: begin
      end
      default: begin
        if (step < STEP_DIVY) begin
          divide_x = 1'b1;
        end else begin
          divide_y = 1'b1;
        end
      end
    endcase
  end

  // Working register gates
  logic clk_work_m;
  logic clk_work_x;
  logic clk_work_y;
  logic clk_limit;
  logic clk_quot_x;
  logic clk_quot_y;

  wce_clock_gate u_gate_work_m (
    .clk     (clk),
    .en      (calc_on && load_m),
    .test_en (test_en),
    .gclk    (clk_work_m)
  );

  wce_clock_gate u_gate_work_x (
    .clk     (clk),
    .en      (calc_on && (load_x || divide_x)),
    .test_en (test_en),
    .gclk    (clk_work_x)
  );

  wce_clock_gate u_gate_work_y (
    .clk     (clk),
    .en      (calc_on && (load_y || divide_y)),
    .test_en (test_en),
    .gclk    (clk_work_y)
  );

  wce_clock_gate u_gate_limit (
    .clk     (clk),
    .en      (calc_on && load_limit),
    .test_en (test_en),
    .gclk    (clk_limit)
  );

  wce_clock_gate u_gate_quotient_x (
    .clk     (clk),
    .en      (calc_on && divide_x),
    .test_en (test_en),
    .gclk    (clk_quot_x)
  );

  wce_clock_gate u_gate_quotient_y (
    .clk     (clk),
    .en      (calc_on && divide_y),
    .test_en (test_en),
    .gclk    (clk_quot_y)
  );

  always_ff @(posedge clk_work_m or negedge rst_a_n) begin
    if (!rst_a_n) begin
      work_m <= '0;
    end else begin
      work_m <= alu_sum;
    end
  end

  always_ff @(posedge clk_work_x or negedge rst_a_n) begin
    if (!rst_a_n) begin
      work_x <= '0;
    end else if (divide_x) begin
      work_x <= alu_neg ? (work_x <<< 1) : (alu_sum <<< 1);
    end else begin
      work_x <= alu_sum;
    end
  end

  always_ff @(posedge clk_work_y or negedge rst_a_n) begin
    if (!rst_a_n) begin
      work_y <= '0;
    end else if (divide_y) begin
      work_y <= alu_neg ? (work_y <<< 1) : (alu_sum <<< 1);
    end else begin
      work_y <= alu_sum;
    end
  end

  always_ff @(posedge clk_limit or negedge rst_a_n) begin
    if (!rst_a_n) begin
      limit <= '0;
    end else begin
      limit <= alu_sum[35:0];
    end
  end

  always_ff @(posedge clk_quot_x or negedge rst_a_n) begin
    if (!rst_a_n) begin
      quot_x <= '0;
    end else begin
      quot_x <= {quot_x[6:0], !alu_neg};
    end
  end

  always_ff @(posedge clk_quot_y or negedge rst_a_n) begin
    if (!rst_a_n) begin
      quot_y <= '0;
    end else begin
      quot_y <= {quot_y[6:0], !alu_neg};
    end
  end

  // Flags stay on the unit gate
  always_ff @(posedge gated_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      low_flag  <= 1'b0;
      outside_x <= 1'b0;
      outside_y <= 1'b0;
    end else if (state == ST_CALC) begin
      if (step == STEP_LOW) begin
        low_flag <= !alu_neg;
      end
      if (step == STEP_OUTX) begin
        outside_x <= work_x[WORK_BITS-1] || !alu_neg;
      end
      if (step == STEP_OUTY) begin
        outside_y <= work_y[WORK_BITS-1] || !alu_neg;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Record
  // --------------------------------------------------------------------------

  record_t    record;
  logic       slot_used;
  logic [8:0] slot_index;
  logic       slot_edge;
  logic       slot_overlap;
  logic       m_positive;
  logic       centroid_on;

  // Latched state of the current slot
  always_comb begin
    slot_used    = 1'b0;
    slot_index   = '0;
    slot_edge    = 1'b0;
    slot_overlap = 1'b0;
    for (int s = 0; s < N_STARS; s++) begin
      if (slot == SLOT_BITS'(s)) begin
        slot_used    = used_latched[s];
        slot_index   = index_latched[s*9 +: 9];
        slot_edge    = edge_latched[s];
        slot_overlap = overlap_latched[s];
      end
    end
  end

  assign m_positive  = !work_m[WORK_BITS-1] && (work_m != '0);
  assign centroid_on = slot_used && !low_flag;

  always_comb begin
    record           = '0;
    record.period    = period_latched;
    record.slot      = slot;
    record.dropped   = dropped_latched;
    record.stream    = stream_latched;
    record.empty     = !slot_used;
    if (slot_used) begin
      record.index     = slot_index;
      record.edge_flag = slot_edge;
      record.overlap   = slot_overlap;
      record.low       = low_flag;
      if (m_positive) begin
        record.mzero = (|work_m[WORK_BITS-2:27]) ? '1 : work_m[26:6];
      end
    end
    if (centroid_on) begin
      record.outside = outside_x || outside_y;
      if (work_x[WORK_BITS-1] || outside_x) begin
        record.cx = work_x[WORK_BITS-1] ? 8'd0 : 8'd255;
      end else begin
        record.cx = quot_x;
      end
      if (work_y[WORK_BITS-1] || outside_y) begin
        record.cy = work_y[WORK_BITS-1] ? 8'd0 : 8'd255;
      end else begin
        record.cy = quot_y;
      end
    end
    record.valid = !(record.edge_flag || record.overlap || record.stream ||
                     record.low || record.outside || record.empty);
    // A cut record has VALID and all six flags at 0, which no other record has
    if (slot_cut) begin
      record.valid     = 1'b0;
      record.edge_flag = 1'b0;
      record.overlap   = 1'b0;
      record.stream    = 1'b0;
      record.low       = 1'b0;
      record.outside   = 1'b0;
      record.empty     = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Stream port and scheduler feed
  // --------------------------------------------------------------------------

  logic load_record;

  assign load_record = (state == ST_SEND) && out_free;
  assign cut_p       = load_record && slot_cut;

  logic record_clk_en;
  logic clk_record;

  // This enable takes cen_tready from the port. After its 4.9 ns input
  // delay and two gate levels it still settles well ahead of the gate.
  assign record_clk_en = clock_en && load_record;

  wce_clock_gate u_gate_record (
    .clk     (clk),
    .en      (record_clk_en),
    .test_en (test_en),
    .gclk    (clk_record)
  );

  always_ff @(posedge clk_record or negedge rst_a_n) begin
    if (!rst_a_n) begin
      cen_tdata <= '0;
      cen_tlast <= 1'b0;
    end else begin
      cen_tdata <= record;
      cen_tlast <= (slot == SLOT_BITS'(LAST_SLOT));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      cen_tvalid    <= 1'b0;
      rec_valid_p   <= 1'b0;
      rec_last_p    <= 1'b0;
      period_done_p <= 1'b0;
      idle_clear    <= 1'b1;
    end else begin
      rec_valid_p   <= load_record;
      rec_last_p    <= load_record && (slot == SLOT_BITS'(LAST_SLOT));
      period_done_p <= cen_tvalid && cen_tready && cen_tlast;

      if (load_record) begin
        cen_tvalid <= 1'b1;
      end else if (cen_tready) begin
        cen_tvalid <= 1'b0;
      end

      // Clear once the scheduler holds the last record
      if (state == ST_IDLE && swap_p) begin
        idle_clear <= 1'b0;
      end else if (rec_last_p) begin
        idle_clear <= 1'b1;
      end
    end
  end

  assign rec = record_t'(cen_tdata);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Ports A and B of a sum macro never meet on one word
  read_clear_apart: assert property (@(posedge clk) disable iff (rst_s_n !== 1'b1)
    !(rd_en && clr_en && rd_group == clr_group && rd_addr == clr_addr));

endmodule
