// ----------------------------------------------------------------------------
// wce_mbist.sv  March C- memory BIST of all macros
// ----------------------------------------------------------------------------

module wce_mbist
  import wce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_a_n,
  input  logic                      rst_s_n,
  input  logic                      test_en,

  input  logic                      start_p,
  output logic                      busy,
  output logic                      pass,
  output logic [N_MACROS-1:0]       fail,
  output logic                      done_p,
  output logic                      bist_en,

  output logic                      cat_men,
  output logic                      cat_wen,
  output logic                      cat_ren,
  output logic [CAT_ADDR_BITS-1:0]  cat_addr,
  output logic [63:0]               cat_din,
  input  logic [63:0]               cat_dout,

  output logic                      line_rd_en,
  output logic [LINE_ADDR_BITS-1:0] line_rd_addr,
  output logic                      line_wr_en,
  output logic [LINE_ADDR_BITS-1:0] line_wr_addr,
  output logic [15:0]               line_wr_data,
  input  logic [2*16-1:0]           line_dout,

  output logic                      sum_rd_en,
  output logic [SUM_ADDR_BITS-1:0]  sum_rd_addr,
  output logic                      sum_wr_en,
  output logic [SUM_ADDR_BITS-1:0]  sum_wr_addr,
  output logic [31:0]               sum_wr_data,
  input  logic [8*32-1:0]           sum_dout
);

  localparam int          N_ELEMENTS = 6;
  localparam int          N_SUM      = 8;
  localparam logic [2:0]  LAST_ELEM  = 3'(N_ELEMENTS - 1);
  localparam logic [SUM_ADDR_BITS-1:0] ADDR_TOP = '1;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic bist_clk;
  logic bist_clk_en;

  // Open from the start pulse to the cycle after done_p, and during the
  // synchronous reset, which needs edges to take effect.
  assign bist_clk_en = start_p || busy || done_p || !rst_s_n;

  wce_clock_gate u_gate (
    .clk     (clk),
    .en      (bist_clk_en),
    .test_en (test_en),
    .gclk    (bist_clk)
  );

  // --------------------------------------------------------------------------
  // March C- elements
  // --------------------------------------------------------------------------

  // Element  Order  Operations
  // 0        up     w0
  // 1        up     r0 w1
  // 2        up     r1 w0
  // 3        down   r0 w1
  // 4        down   r1 w0
  // 5        up     r0

  logic [2:0] element;
  logic       second_op;
  logic       phase;
  logic       issuing;
  logic       op_read;
  logic       op_value;
  logic       op_last;
  logic       elem_down;
  logic       addr_last;
  logic       begin_p;
  logic       launch_p;
  logic       finish;
  logic [1:0] stage;
  logic [3:0] guard;

  logic [SUM_ADDR_BITS-1:0] addr;

  always_comb begin
    op_read   = (element != 3'd0) && !second_op;
    op_last   = (element == 3'd0) || (element == LAST_ELEM) || second_op;
    elem_down = (element == 3'd3) || (element == 3'd4);
    case (element)
      3'd1:    op_value = second_op;
      3'd2:    op_value = !second_op;
      3'd3:    op_value = second_op;
      3'd4:    op_value = !second_op;
      default: op_value = 1'b0;
    endcase
    addr_last = elem_down ? (addr == '0) : (addr == ADDR_TOP);
  end

  assign begin_p = start_p && !busy;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // Every operation takes two cycles: the enables are loaded in the first and
  // sampled by the macros at the end of the second. Only one operation is
  // ever in flight, so no two-port macro sees both ports on one word.
  always_ff @(posedge bist_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      element   <= '0;
      second_op <= 1'b0;
      phase     <= 1'b0;
      issuing   <= 1'b0;
    end else if (launch_p) begin
      element   <= '0;
      second_op <= 1'b0;
      phase     <= 1'b0;
      issuing   <= 1'b1;
    end else if (issuing) begin
      phase <= !phase;
      if (phase) begin
        if (!op_last) begin
          second_op <= 1'b1;
        end else begin
          second_op <= 1'b0;
          if (addr_last) begin
            if (element == LAST_ELEM) begin
              issuing <= 1'b0;
            end else begin
              element <= element + 3'd1;
            end
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Macro controls
  // --------------------------------------------------------------------------

  logic cat_active;
  logic line_active;
  logic write_value;
  logic next_down;

  // The catalog and line buffers take part only while the shared address
  // lies inside them, so each macro sees its own March sequence.
  assign cat_active  = (addr >> CAT_ADDR_BITS) == '0;
  assign line_active = (addr >> LINE_ADDR_BITS) == '0;
  assign next_down   = (element == 3'd2) || (element == 3'd3);

  // Address
  logic address_load;
  logic clk_address;

  assign address_load = bist_clk_en && (!rst_s_n || launch_p || (issuing && phase && op_last));

  wce_clock_gate u_gate_address (
    .clk     (clk),
    .en      (address_load),
    .test_en (test_en),
    .gclk    (clk_address)
  );

  always_ff @(posedge clk_address) begin
    if (!rst_s_n) begin
      addr <= '0;
    end else if (launch_p) begin
      addr <= '0;
    end else if (addr_last) begin
      addr <= next_down ? ADDR_TOP : '0;
    end else if (elem_down) begin
      addr <= addr - 1'b1;
    end else begin
      addr <= addr + 1'b1;
    end
  end

  // Enables
  always_ff @(posedge bist_clk) begin
    if (!rst_s_n) begin
      cat_men    <= 1'b0;
      cat_wen    <= 1'b0;
      cat_ren    <= 1'b0;
      line_rd_en <= 1'b0;
      line_wr_en <= 1'b0;
      sum_rd_en  <= 1'b0;
      sum_wr_en  <= 1'b0;
    end else begin
      if (issuing && !phase) begin
        cat_men    <= cat_active;
        cat_wen    <= cat_active && !op_read;
        cat_ren    <= cat_active && op_read;
        line_rd_en <= line_active && op_read;
        line_wr_en <= line_active && !op_read;
        sum_rd_en  <= op_read;
        sum_wr_en  <= !op_read;
      end else begin
        cat_men    <= 1'b0;
        cat_wen    <= 1'b0;
        cat_ren    <= 1'b0;
        line_rd_en <= 1'b0;
        line_wr_en <= 1'b0;
        sum_rd_en  <= 1'b0;
        sum_wr_en  <= 1'b0;
      end
    end
  end

  always_ff @(posedge bist_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      write_value <= 1'b0;
    end else if (issuing && !phase) begin
      write_value <= op_value;
    end
  end

  assign cat_addr     = addr[CAT_ADDR_BITS-1:0];
  assign line_rd_addr = addr[LINE_ADDR_BITS-1:0];
  assign line_wr_addr = addr[LINE_ADDR_BITS-1:0];
  assign sum_rd_addr  = addr;
  assign sum_wr_addr  = addr;
  assign cat_din      = {64{write_value}};
  assign line_wr_data = {16{write_value}};
  assign sum_wr_data  = {32{write_value}};

  // --------------------------------------------------------------------------
  // Read check
  // --------------------------------------------------------------------------

  logic        read_wait;
  logic        read_take;
  logic        read_check;
  logic [2:0]  expect_value;
  logic [2:0]  expect_cat;
  logic [2:0]  expect_line;
  logic [63:0] cat_word;
  logic [31:0] line_word;
  logic [255:0] sum_word;

  // Read data is taken two cycles after the macros sample the read and stays
  // on DOUT until the next read, so the paths from the macro outputs may be
  // timed over two cycles.
  always_ff @(posedge bist_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read_wait    <= 1'b0;
      read_take    <= 1'b0;
      read_check   <= 1'b0;
      expect_value <= '0;
      expect_cat   <= '0;
      expect_line  <= '0;
    end else begin
      read_wait    <= sum_rd_en;
      read_take    <= read_wait;
      read_check   <= read_take;
      if (sum_rd_en) begin
        expect_value[0] <= write_value;
        expect_cat[0]   <= cat_ren;
        expect_line[0]  <= line_rd_en;
      end
      expect_value[2:1] <= expect_value[1:0];
      expect_cat[2:1]   <= expect_cat[1:0];
      expect_line[2:1]  <= expect_line[1:0];
    end
  end

  // Read words
  logic read_data_load;
  logic clk_read_data;

  assign read_data_load = bist_clk_en && read_take;

  wce_clock_gate u_gate_read_data (
    .clk     (clk),
    .en      (read_data_load),
    .test_en (test_en),
    .gclk    (clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge rst_a_n) begin
    if (!rst_a_n) begin
      cat_word  <= '0;
      line_word <= '0;
      sum_word  <= '0;
    end else begin
      cat_word  <= cat_dout;
      line_word <= line_dout;
      sum_word  <= sum_dout;
    end
  end

  logic [N_MACROS-1:0] mismatch;

  always_comb begin
    mismatch[0] = expect_cat[2] && (cat_word != {64{expect_value[2]}});
    mismatch[1] = expect_line[2] && (line_word[15:0] != {16{expect_value[2]}});
    mismatch[2] = expect_line[2] && (line_word[31:16] != {16{expect_value[2]}});
    for (int m = 0; m < N_SUM; m++) begin
      mismatch[3+m] = sum_word[32*m +: 32] != {32{expect_value[2]}};
    end
  end

  // --------------------------------------------------------------------------
  // Busy, result and done
  // --------------------------------------------------------------------------

  localparam logic [1:0] STAGE_IDLE = 2'd0;
  localparam logic [1:0] STAGE_LEAD = 2'd1;
  localparam logic [1:0] STAGE_TEST = 2'd2;
  localparam logic [1:0] STAGE_TAIL = 2'd3;

  assign launch_p = (stage == STAGE_LEAD) && (guard == '0);
  assign finish   = (stage == STAGE_TEST) && !issuing && !read_wait && !read_take && !read_check;

  // Fail flags
  logic fail_load;
  logic clk_fail;

  assign fail_load = bist_clk_en && (!rst_s_n || begin_p || (stage == STAGE_TEST && read_check));

  wce_clock_gate u_gate_fail (
    .clk     (clk),
    .en      (fail_load),
    .test_en (test_en),
    .gclk    (clk_fail)
  );

  always_ff @(posedge clk_fail) begin
    if (!rst_s_n || begin_p) begin
      fail <= '0;
    end else begin
      fail <= fail | mismatch;
    end
  end

  // Guard intervals: BIST_EN rises 16 cycles after busy, so the pixel path
  // has drained, and busy falls 4 cycles after BIST_EN, because the macros
  // take no access in the cycles next to a BIST_EN change.
  always_ff @(posedge bist_clk) begin
    if (!rst_s_n) begin
      stage   <= STAGE_IDLE;
      guard   <= '0;
      busy    <= 1'b0;
      bist_en <= 1'b0;
      pass    <= 1'b0;
    end else if (begin_p) begin
      stage   <= STAGE_LEAD;
      guard   <= 4'd15;
      busy    <= 1'b1;
      bist_en <= 1'b0;
      pass    <= 1'b0;
    end else begin
      case (stage)
        STAGE_LEAD: begin
          guard <= guard - 1'b1;
          if (launch_p) begin
            stage   <= STAGE_TEST;
            bist_en <= 1'b1;
          end
        end
        STAGE_TEST: begin
          if (finish) begin
            stage   <= STAGE_TAIL;
            guard   <= 4'd3;
            bist_en <= 1'b0;
            pass    <= fail == '0;
          end
        end
        STAGE_TAIL: begin
          guard <= guard - 1'b1;
          if (guard == '0) begin
            stage <= STAGE_IDLE;
            busy  <= 1'b0;
          end
        end
        default: begin
          stage <= STAGE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge bist_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      done_p <= 1'b0;
    end else begin
      done_p <= (stage == STAGE_TAIL) && (guard == '0);
    end
  end

endmodule
