// ----------------------------------------------------------------------------
// wce_pred.sv  Catalog scan, rotation and projection
// ----------------------------------------------------------------------------

module wce_pred
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                        clk,
  input  logic                        rst_a_n,
  input  logic                        rst_s_n,
  input  logic                        test_en,

  // Configuration
  input  logic [9:0]                  cfg_cat_count,
  input  logic [11:0]                 cfg_focal,
  input  logic [15:0]                 cfg_center_x,
  input  logic [15:0]                 cfg_center_y,
  input  logic [11:0]                 cfg_frame_lines,
  input  logic [9*VEC_BITS-1:0]       cfg_att,

  // Catalog state
  input  logic                        cat_loaded_p,
  input  logic                        mbist_busy,
  output logic                        cat_valid,

  // Catalog access
  input  logic                        cat_req_p,
  input  logic                        cat_req_write,
  input  logic [CAT_ADDR_BITS-1:0]    cat_req_addr,
  input  logic [63:0]                 cat_req_wdata,
  output logic                        cat_ack_p,
  output logic [63:0]                 cat_rdata,

  // Scan control
  input  logic                        att_load_p,
  input  logic                        scan_start_p,
  output logic                        scan_busy,
  output logic                        scan_done_p,

  // Slot positions
  input  logic [N_STARS-1:0]          slot_used,
  input  logic [N_STARS*9-1:0]        slot_index,
  output logic [N_STARS-1:0]          slot_found,
  output logic [N_STARS*POS_BITS-1:0] slot_px,
  output logic [N_STARS*POS_BITS-1:0] slot_py,

  // Brightest list
  output logic [SLOT_BITS:0]          list_count,
  output logic [N_STARS*9-1:0]        list_index,
  output logic [N_STARS*POS_BITS-1:0] list_px,
  output logic [N_STARS*POS_BITS-1:0] list_py,

  // Memory BIST
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [CAT_ADDR_BITS-1:0]    bist_addr,
  input  logic [63:0]                 bist_din,
  output logic [63:0]                 cat_dout
);

  // --------------------------------------------------------------------------
  // Entry schedule
  // --------------------------------------------------------------------------

  // Step numbers count cycles from the entry's arrival in the entry register.
  // A product issued at step s is in the product register at step s + 2.
  localparam logic [5:0] STEP_ROTATE_LAST = 6'd8;
  localparam logic [5:0] STEP_R2_LOAD     = 6'd5;
  localparam logic [5:0] STEP_R2_TEST     = 6'd6;
  localparam logic [5:0] STEP_R0_LOAD     = 6'd8;
  localparam logic [5:0] STEP_FOCAL_X     = 6'd9;
  localparam logic [5:0] STEP_R1_LOAD     = 6'd11;
  localparam logic [5:0] STEP_DIV_X_LOAD  = 6'd11;
  localparam logic [5:0] STEP_FOCAL_Y     = 6'd12;
  localparam logic [5:0] STEP_DIV_X_TEST  = 6'd12;
  localparam logic [5:0] STEP_NUM_Y_LOAD  = 6'd14;
  localparam logic [5:0] STEP_DIV_Y_LOAD  = 6'd27;
  localparam logic [5:0] STEP_DIV_Y_TEST  = 6'd28;
  localparam logic [5:0] STEP_PX_LOAD     = 6'd28;
  localparam logic [5:0] STEP_PY_LOAD     = 6'd44;
  localparam logic [5:0] STEP_SLOT_WRITE  = 6'd45;
  localparam logic [5:0] STEP_LIST_WRITE  = 6'd46;

  typedef enum logic [2:0] {
    SCAN_IDLE,
    SCAN_NEXT,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_CALC,
    SCAN_DONE
  } scan_state_t;

  scan_state_t state;
  logic [5:0]  step;
  logic [9:0]  entry_index;
  logic        scan_grant;
  logic        entry_end;

  // --------------------------------------------------------------------------
  // Unit clock gate
  // --------------------------------------------------------------------------

  logic       gclk;
  logic       clock_en;
  logic [2:0] req_stage;
  logic [2:0] req_read;
  logic [2:0] fetch_stage;

  // Synchronous resets need edges, so reset keeps the clock running
  assign clock_en = !rst_s_n
                  | att_load_p
                  | scan_start_p
                  | cat_req_p
                  | cat_loaded_p
                  | (mbist_busy & cat_valid)
                  | scan_busy
                  | (|req_stage)
                  | cat_ack_p;

  // The group gates below take the root clock and AND their own enable with
  // clock_en, so that no register sits behind two gates.
  wce_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (clock_en),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // --------------------------------------------------------------------------
  // Catalog valid
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk) begin
    if (!rst_s_n) begin
      cat_valid <= 1'b0;
    end else if (mbist_busy) begin
      cat_valid <= 1'b0;
    end else if (cat_loaded_p) begin
      cat_valid <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Catalog port
  // --------------------------------------------------------------------------

  logic                     mem_men;
  logic                     mem_wen;
  logic                     mem_ren;
  logic [CAT_ADDR_BITS-1:0] mem_addr;
  logic [63:0]              mem_din;
  logic [63:0]              mem_dout;
  logic [63:0]              read_data;
  logic                     port_blocked;

  // The register bank wins the port and the scan read waits a cycle
  assign scan_grant   = (state == SCAN_READ) & !cat_req_p;
  assign port_blocked = mbist_busy | bist_en;

  always_ff @(posedge gclk) begin
    if (!rst_s_n) begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
    end else begin
      mem_men <= (cat_req_p | scan_grant) & !port_blocked;
      mem_wen <= cat_req_p & cat_req_write & !port_blocked;
      mem_ren <= (cat_req_p ? !cat_req_write : scan_grant) & !port_blocked;
    end
  end

  // Address
  logic clk_address;
  logic address_en;

  assign address_en = clock_en & (!rst_s_n | cat_req_p | scan_grant);

  wce_clock_gate u_gate_address (
    .clk     (clk),
    .en      (address_en),
    .test_en (test_en),
    .gclk    (clk_address)
  );

  always_ff @(posedge clk_address) begin
    if (!rst_s_n) begin
      mem_addr <= '0;
    end else if (cat_req_p) begin
      mem_addr <= cat_req_addr;
    end else begin
      mem_addr <= entry_index[CAT_ADDR_BITS-1:0];
    end
  end

  // Write data takes the synchronous reset like the enables, so a reset
  // during a commit writes either the old or the new entry, never zeros.
  logic clk_write_data;
  logic write_data_en;

  assign write_data_en = clock_en & (!rst_s_n | cat_req_p);

  wce_clock_gate u_gate_write_data (
    .clk     (clk),
    .en      (write_data_en),
    .test_en (test_en),
    .gclk    (clk_write_data)
  );

  always_ff @(posedge clk_write_data) begin
    if (!rst_s_n) begin
      mem_din <= '0;
    end else begin
      mem_din <= cat_req_wdata;
    end
  end

  wce_sram_cat u_cat_ram (
    .clk       (clk),
    .men       (mem_men),
    .wen       (mem_wen),
    .ren       (mem_ren),
    .addr      (mem_addr),
    .din       (mem_din),
    .dout      (mem_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  assign cat_dout = mem_dout;

  // Read data register at the macro pins. It loads only in the cycle after a
  // macro read, because only the catalog data and entry registers read it,
  // one cycle later.
  logic clk_read_data;
  logic read_data_en;

  assign read_data_en = clock_en & (req_read[1] | fetch_stage[1]);

  wce_clock_gate u_gate_read_data (
    .clk     (clk),
    .en      (read_data_en),
    .test_en (test_en),
    .gclk    (clk_read_data)
  );

  always_ff @(posedge clk_read_data or negedge rst_a_n) begin
    if (!rst_a_n) begin
      read_data <= '0;
    end else begin
      read_data <= mem_dout;
    end
  end

  // Access stages: port register, macro access, read data register
  always_ff @(posedge gclk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      req_stage   <= '0;
      req_read    <= '0;
      fetch_stage <= '0;
      cat_ack_p   <= 1'b0;
    end else begin
      req_stage   <= {req_stage[1:0], cat_req_p};
      req_read    <= {req_read[1:0], cat_req_p & !cat_req_write & !port_blocked};
      fetch_stage <= {fetch_stage[1:0], scan_grant};
      cat_ack_p   <= req_stage[2];
    end
  end

  // Catalog data for the register bank. It takes no reset: a core reset
  // that follows the acknowledge must not change the word that the register
  // bank is about to return.
  logic clk_catalog_data;
  logic catalog_data_en;

  assign catalog_data_en = clock_en & req_read[2];

  wce_clock_gate u_gate_catalog_data (
    .clk     (clk),
    .en      (catalog_data_en),
    .test_en (test_en),
    .gclk    (clk_catalog_data)
  );

  always_ff @(posedge clk_catalog_data) begin
    cat_rdata <= read_data;
  end

  // --------------------------------------------------------------------------
  // Attitude matrix and entry register
  // --------------------------------------------------------------------------

  logic [9*VEC_BITS-1:0] att;
  logic [3*VEC_BITS-1:0] vec;
  logic [9:0]            magnitude;

  logic clk_attitude;
  logic attitude_en;
  logic clk_entry;
  logic entry_en;

  assign attitude_en = clock_en & att_load_p;

  wce_clock_gate u_gate_attitude (
    .clk     (clk),
    .en      (attitude_en),
    .test_en (test_en),
    .gclk    (clk_attitude)
  );

  always_ff @(posedge clk_attitude or negedge rst_a_n) begin
    if (!rst_a_n) begin
      att <= '0;
    end else begin
      att <= cfg_att;
    end
  end

  assign entry_en = clock_en & (state == SCAN_WAIT) & fetch_stage[2];

  wce_clock_gate u_gate_entry (
    .clk     (clk),
    .en      (entry_en),
    .test_en (test_en),
    .gclk    (clk_entry)
  );

  always_ff @(posedge clk_entry or negedge rst_a_n) begin
    if (!rst_a_n) begin
      vec       <= '0;
      magnitude <= '0;
    end else begin
      vec       <= read_data[53:0];
      magnitude <= read_data[63:54];
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier and accumulator
  // --------------------------------------------------------------------------

  logic signed [VEC_BITS-1:0]   mul_a_next;
  logic signed [VEC_BITS-1:0]   mul_b_next;
  logic signed [VEC_BITS-1:0]   mul_a;
  logic signed [VEC_BITS-1:0]   mul_b;
  logic                         mul_issue;
  logic signed [2*VEC_BITS-1:0] product;
  logic signed [2*VEC_BITS:0]   accum;
  logic signed [VEC_BITS-1:0]   focal;
  logic signed [VEC_BITS-1:0]   r0;
  logic signed [VEC_BITS-1:0]   r1;
  logic signed [VEC_BITS-1:0]   r2;
  logic signed [VEC_BITS-1:0]   r_sat;
  logic [2:0]                   r_top;

  assign focal = {{(VEC_BITS-12){1'b0}}, cfg_focal};

  // Rows in the order 2, 0, 1, so r2 is known first, then F |r0| and F |r1|
  always_comb begin
    mul_a_next = '0;
    mul_b_next = '0;
    mul_issue  = 1'b1;
    case (step)
      6'd0: begin
        mul_a_next = att[6*VEC_BITS +: VEC_BITS];
        mul_b_next = vec[0 +: VEC_BITS];
      end
      6'd1: begin
        mul_a_next = att[7*VEC_BITS +: VEC_BITS];
        mul_b_next = vec[VEC_BITS +: VEC_BITS];
      end
      6'd2: begin
        mul_a_next = att[8*VEC_BITS +: VEC_BITS];
        mul_b_next = vec[2*VEC_BITS +: VEC_BITS];
      end
      6'd3: begin
        mul_a_next = att[0 +: VEC_BITS];
        mul_b_next = vec[0 +: VEC_BITS];
      end
      6'd4: begin
        mul_a_next = att[VEC_BITS +: VEC_BITS];
        mul_b_next = vec[VEC_BITS +: VEC_BITS];
      end
      6'd5: begin
        mul_a_next = att[2*VEC_BITS +: VEC_BITS];
        mul_b_next = vec[2*VEC_BITS +: VEC_BITS];
      end
      6'd6: begin
        mul_a_next = att[3*VEC_BITS +: VEC_BITS];
        mul_b_next = vec[0 +: VEC_BITS];
      end
      6'd7: begin
        mul_a_next = att[4*VEC_BITS +: VEC_BITS];
        mul_b_next = vec[VEC_BITS +: VEC_BITS];
      end
      6'd8: begin
        mul_a_next = att[5*VEC_BITS +: VEC_BITS];
        mul_b_next = vec[2*VEC_BITS +: VEC_BITS];
      end
      STEP_FOCAL_X: begin
        mul_a_next = r0[VEC_BITS-1] ? -focal : focal;
        mul_b_next = r0;
      end
      STEP_FOCAL_Y: begin
        mul_a_next = r1[VEC_BITS-1] ? -focal : focal;
        mul_b_next = r1;
      end
      default: begin
        mul_issue = 1'b0;
      end
    endcase
  end

  // Operands
  logic clk_operand;
  logic operand_load;
  logic operand_en;
  logic operand_loaded;

  assign operand_load = state == SCAN_CALC && mul_issue;
  assign operand_en   = clock_en & operand_load;

  wce_clock_gate u_gate_operand (
    .clk     (clk),
    .en      (operand_en),
    .test_en (test_en),
    .gclk    (clk_operand)
  );

  always_ff @(posedge clk_operand or negedge rst_a_n) begin
    if (!rst_a_n) begin
      mul_a <= '0;
      mul_b <= '0;
    end else begin
      mul_a <= mul_a_next;
      mul_b <= mul_b_next;
    end
  end

  // Product
  // The product register loads only after new operands, so it always holds
  // the product of the operand registers as an ungated register would.
  logic clk_product;
  logic product_en;

  always_ff @(posedge gclk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      operand_loaded <= 1'b0;
    end else begin
      operand_loaded <= operand_load;
    end
  end

  assign product_en = clock_en & operand_loaded;

  wce_clock_gate u_gate_product (
    .clk     (clk),
    .en      (product_en),
    .test_en (test_en),
    .gclk    (clk_product)
  );

  always_ff @(posedge clk_product or negedge rst_a_n) begin
    if (!rst_a_n) begin
      product <= '0;
    end else begin
      product <= mul_a * mul_b;
    end
  end

  // Accumulate the products of steps 0 to 8, three to a row
  logic clk_accumulator;
  logic accumulator_en;
  logic accumulator_first;

  assign accumulator_first = step == 6'd2 || step == 6'd5 || step == 6'd8;
  assign accumulator_en    = clock_en
                           & (state == SCAN_CALC)
                           & (step >= 6'd2 && step <= STEP_ROTATE_LAST + 6'd2);

  wce_clock_gate u_gate_accumulator (
    .clk     (clk),
    .en      (accumulator_en),
    .test_en (test_en),
    .gclk    (clk_accumulator)
  );

  always_ff @(posedge clk_accumulator or negedge rst_a_n) begin
    if (!rst_a_n) begin
      accum <= '0;
    end else if (accumulator_first) begin
      accum <= {product[2*VEC_BITS-1], product};
    end else begin
      accum <= accum + {product[2*VEC_BITS-1], product};
    end
  end

  // Divide by 2^17 rounding down, then limit to 18 bits
  assign r_top = accum[2*VEC_BITS:2*VEC_BITS-2];

  always_comb begin
    if (r_top == 3'b000 || r_top == 3'b111) begin
      r_sat = accum[2*VEC_BITS-2:VEC_BITS-1];
    end else if (r_top[2]) begin
      r_sat = {1'b1, {(VEC_BITS-1){1'b0}}};
    end else begin
      r_sat = {1'b0, {(VEC_BITS-1){1'b1}}};
    end
  end

  // Rotated vector
  logic clk_r0;
  logic clk_r1;
  logic clk_r2;
  logic r0_en;
  logic r1_en;
  logic r2_en;

  assign r0_en = clock_en & (state == SCAN_CALC) & (step == STEP_R0_LOAD);
  assign r1_en = clock_en & (state == SCAN_CALC) & (step == STEP_R1_LOAD);
  assign r2_en = clock_en & (state == SCAN_CALC) & (step == STEP_R2_LOAD);

  wce_clock_gate u_gate_r0 (
    .clk     (clk),
    .en      (r0_en),
    .test_en (test_en),
    .gclk    (clk_r0)
  );

  wce_clock_gate u_gate_r1 (
    .clk     (clk),
    .en      (r1_en),
    .test_en (test_en),
    .gclk    (clk_r1)
  );

  wce_clock_gate u_gate_r2 (
    .clk     (clk),
    .en      (r2_en),
    .test_en (test_en),
    .gclk    (clk_r2)
  );

  always_ff @(posedge clk_r0 or negedge rst_a_n) begin
    if (!rst_a_n) begin
      r0 <= '0;
    end else begin
      r0 <= r_sat;
    end
  end

  always_ff @(posedge clk_r1 or negedge rst_a_n) begin
    if (!rst_a_n) begin
      r1 <= '0;
    end else begin
      r1 <= r_sat;
    end
  end

  always_ff @(posedge clk_r2 or negedge rst_a_n) begin
    if (!rst_a_n) begin
      r2 <= '0;
    end else begin
      r2 <= r_sat;
    end
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // The numerator is 16 F |r|, at most 33 bits. The first step compares its
  // upper 18 bits with r2 and rejects a quotient of 2^15 or more, and each of
  // the next 15 steps gives one quotient bit.
  logic [28:0] numer_y;
  logic [17:0] partial;
  logic [14:0] numer_low;
  logic [14:0] quotient;
  logic        div_ge;
  logic [16:0] div_rem;
  logic        div_shift;
  logic        div_bit;

  assign div_ge    = partial >= {1'b0, r2[16:0]};
  assign div_rem   = div_ge ? partial[16:0] - r2[16:0] : partial[16:0];
  assign div_shift = (step >= STEP_DIV_X_TEST && step < STEP_DIV_Y_LOAD)
                   | (step >= STEP_DIV_Y_TEST && step < STEP_PY_LOAD - 6'd1);
  assign div_bit   = (step > STEP_DIV_X_TEST && step <= STEP_DIV_Y_LOAD)
                   | (step > STEP_DIV_Y_TEST && step < STEP_PY_LOAD);

  logic clk_numerator;
  logic clk_divider;
  logic clk_quotient;
  logic numerator_en;
  logic divider_en;
  logic quotient_en;

  assign numerator_en = clock_en & (state == SCAN_CALC) & (step == STEP_NUM_Y_LOAD);
  assign divider_en   = clock_en
                      & (state == SCAN_CALC)
                      & (step == STEP_DIV_X_LOAD || step == STEP_DIV_Y_LOAD || div_shift);
  assign quotient_en  = clock_en & (state == SCAN_CALC) & div_bit;

  wce_clock_gate u_gate_numerator (
    .clk     (clk),
    .en      (numerator_en),
    .test_en (test_en),
    .gclk    (clk_numerator)
  );

  wce_clock_gate u_gate_divider (
    .clk     (clk),
    .en      (divider_en),
    .test_en (test_en),
    .gclk    (clk_divider)
  );

  wce_clock_gate u_gate_quotient (
    .clk     (clk),
    .en      (quotient_en),
    .test_en (test_en),
    .gclk    (clk_quotient)
  );

  always_ff @(posedge clk_numerator or negedge rst_a_n) begin
    if (!rst_a_n) begin
      numer_y <= '0;
    end else begin
      numer_y <= product[28:0];
    end
  end

  always_ff @(posedge clk_divider or negedge rst_a_n) begin
    if (!rst_a_n) begin
      partial   <= '0;
      numer_low <= '0;
    end else if (step == STEP_DIV_X_LOAD) begin
      partial   <= product[28:11];
      numer_low <= {product[10:0], 4'b0000};
    end else if (step == STEP_DIV_Y_LOAD) begin
      partial   <= numer_y[28:11];
      numer_low <= {numer_y[10:0], 4'b0000};
    end else begin
      partial   <= {div_rem, numer_low[14]};
      numer_low <= {numer_low[13:0], 1'b0};
    end
  end

  always_ff @(posedge clk_quotient or negedge rst_a_n) begin
    if (!rst_a_n) begin
      quotient <= '0;
    end else begin
      quotient <= {quotient[13:0], div_ge};
    end
  end

  // --------------------------------------------------------------------------
  // Position and view test
  // --------------------------------------------------------------------------

  logic                offset_negative;
  logic [POS_BITS-1:0] offset;
  logic [POS_BITS-1:0] px;
  logic [POS_BITS-1:0] py;
  logic                in_view;
  logic                reject;

  assign offset_negative = step == STEP_PX_LOAD ? r0[VEC_BITS-1] : r1[VEC_BITS-1];
  assign offset          = offset_negative ? -{3'b000, quotient} : {3'b000, quotient};

  logic clk_px;
  logic clk_py;
  logic px_en;
  logic py_en;

  assign px_en = clock_en & (state == SCAN_CALC) & (step == STEP_PX_LOAD);
  assign py_en = clock_en & (state == SCAN_CALC) & (step == STEP_PY_LOAD);

  wce_clock_gate u_gate_px (
    .clk     (clk),
    .en      (px_en),
    .test_en (test_en),
    .gclk    (clk_px)
  );

  wce_clock_gate u_gate_py (
    .clk     (clk),
    .en      (py_en),
    .test_en (test_en),
    .gclk    (clk_py)
  );

  always_ff @(posedge clk_px or negedge rst_a_n) begin
    if (!rst_a_n) begin
      px <= '0;
    end else begin
      px <= {2'b00, cfg_center_x} + offset;
    end
  end

  always_ff @(posedge clk_py or negedge rst_a_n) begin
    if (!rst_a_n) begin
      py <= '0;
    end else begin
      py <= {2'b00, cfg_center_y} + offset;
    end
  end

  always_ff @(posedge gclk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      in_view <= 1'b0;
    end else if (state == SCAN_CALC && step == STEP_SLOT_WRITE) begin
      in_view <= px[POS_BITS-1:15] == '0
              && !py[POS_BITS-1]
              && py[POS_BITS-2:0] < {1'b0, cfg_frame_lines, 4'b0000};
    end
  end

  assign reject = (step == STEP_R2_TEST && (r2[VEC_BITS-1] || r2 == '0))
                | (step == STEP_DIV_X_TEST && div_ge)
                | (step == STEP_DIV_Y_TEST && div_ge);

  assign entry_end = reject | step == STEP_LIST_WRITE;

  // --------------------------------------------------------------------------
  // Scan control
  // --------------------------------------------------------------------------

  always_ff @(posedge gclk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      state       <= SCAN_IDLE;
      step        <= '0;
      entry_index <= '0;
      scan_done_p <= 1'b0;
    end else begin
      scan_done_p <= 1'b0;
      if (mbist_busy && state != SCAN_IDLE && state != SCAN_DONE) begin
        state       <= SCAN_DONE;
        scan_done_p <= 1'b1;
      end else begin
        case (state)
          SCAN_IDLE: begin
            if (scan_start_p) begin
              state       <= SCAN_NEXT;
              entry_index <= '0;
            end
          end
          SCAN_NEXT: begin
            if (entry_index >= cfg_cat_count) begin
              state       <= SCAN_DONE;
              scan_done_p <= 1'b1;
            end else begin
              state <= SCAN_READ;
            end
          end
          SCAN_READ: begin
            if (scan_grant) begin
              state <= SCAN_WAIT;
            end
          end
          SCAN_WAIT: begin
            if (fetch_stage[2]) begin
              state <= SCAN_CALC;
              step  <= '0;
            end
          end
          SCAN_CALC: begin
            if (entry_end) begin
              state       <= SCAN_NEXT;
              entry_index <= entry_index + 10'd1;
            end else begin
              step <= step + 6'd1;
            end
          end
          default: begin
            state <= SCAN_IDLE;
          end
        endcase
      end
    end
  end

  // Busy stays high through the done pulse
  always_ff @(posedge gclk) begin
    if (!rst_s_n) begin
      scan_busy <= 1'b0;
    end else if (state == SCAN_IDLE && scan_start_p) begin
      scan_busy <= 1'b1;
    end else if (state == SCAN_DONE) begin
      scan_busy <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Slot positions
  // --------------------------------------------------------------------------

  logic [N_STARS-1:0]               slot_match;
  logic [N_STARS-1:0][8:0]          slot_star;
  logic [N_STARS-1:0][POS_BITS-1:0] slot_x;
  logic [N_STARS-1:0][POS_BITS-1:0] slot_y;
  logic                             scan_clear;
  logic                             slot_write;

  assign slot_star  = slot_index;
  assign scan_clear = state == SCAN_IDLE && scan_start_p;
  assign slot_write = state == SCAN_CALC && step == STEP_SLOT_WRITE;

  // Slot match and list order
  // Both compares are read only in the step after they load, so they load
  // in the two steps before the list write and hold otherwise.
  logic clk_match;
  logic match_en;

  assign match_en = clock_en
                  & (state == SCAN_CALC)
                  & (step == STEP_PY_LOAD || step == STEP_SLOT_WRITE);

  wce_clock_gate u_gate_match (
    .clk     (clk),
    .en      (match_en),
    .test_en (test_en),
    .gclk    (clk_match)
  );

  always_ff @(posedge clk_match or negedge rst_a_n) begin
    if (!rst_a_n) begin
      slot_match <= '0;
    end else begin
      for (int s = 0; s < N_STARS; s++) begin
        slot_match[s] <= slot_used[s] && slot_star[s] == entry_index[8:0];
      end
    end
  end

  always_ff @(posedge gclk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      slot_found <= '0;
    end else if (scan_clear) begin
      slot_found <= '0;
    end else if (slot_write) begin
      for (int s = 0; s < N_STARS; s++) begin
        if (slot_match[s]) begin
          slot_found[s] <= 1'b1;
        end
      end
    end
  end

  // Position of each slot
  for (genvar s = 0; s < N_STARS; s++) begin : slot_store
    logic                clk_slot;
    logic                slot_en;
    logic [POS_BITS-1:0] x;
    logic [POS_BITS-1:0] y;

    assign slot_en = clock_en & slot_write & slot_match[s];

    wce_clock_gate u_gate_slot (
      .clk     (clk),
      .en      (slot_en),
      .test_en (test_en),
      .gclk    (clk_slot)
    );

    always_ff @(posedge clk_slot or negedge rst_a_n) begin
      if (!rst_a_n) begin
        x <= '0;
        y <= '0;
      end else begin
        x <= px;
        y <= py;
      end
    end

    assign slot_x[s] = x;
    assign slot_y[s] = y;
  end

  assign slot_px = slot_x;
  assign slot_py = slot_y;

  // --------------------------------------------------------------------------
  // Brightest list
  // --------------------------------------------------------------------------

  logic [N_STARS-1:0]               list_valid;
  logic [N_STARS-1:0][9:0]          list_mag;
  logic [N_STARS-1:0][8:0]          list_star;
  logic [N_STARS-1:0][POS_BITS-1:0] list_x;
  logic [N_STARS-1:0][POS_BITS-1:0] list_y;
  logic [N_STARS-1:0]               prev_valid;
  logic [N_STARS-1:0][9:0]          prev_mag;
  logic [N_STARS-1:0][8:0]          prev_star;
  logic [N_STARS-1:0][POS_BITS-1:0] prev_x;
  logic [N_STARS-1:0][POS_BITS-1:0] prev_y;
  logic [N_STARS-1:0]               precede;
  logic [N_STARS-1:0]               take_prev;
  logic [N_STARS-1:0]               take_new;
  logic                             list_write;

  // The new key goes ahead of every entry that is empty or has a larger key
  always_ff @(posedge clk_match or negedge rst_a_n) begin
    if (!rst_a_n) begin
      precede <= '0;
    end else begin
      for (int k = 0; k < N_STARS; k++) begin
        precede[k] <= !list_valid[k]
                   || {magnitude, entry_index[8:0]} < {list_mag[k], list_star[k]};
      end
    end
  end

  // Entry k moves down to k + 1
  assign prev_valid = {list_valid[N_STARS-2:0], 1'b0};
  assign prev_mag   = {list_mag[N_STARS-2:0], 10'd0};
  assign prev_star  = {list_star[N_STARS-2:0], 9'd0};
  assign prev_x     = {list_x[N_STARS-2:0], {POS_BITS{1'b0}}};
  assign prev_y     = {list_y[N_STARS-2:0], {POS_BITS{1'b0}}};

  assign take_prev  = {precede[N_STARS-2:0], 1'b0};
  assign take_new   = precede & ~take_prev;
  assign list_write = state == SCAN_CALC && step == STEP_LIST_WRITE && in_view;

  always_ff @(posedge gclk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      list_count <= '0;
      list_valid <= '0;
    end else if (scan_clear) begin
      list_count <= '0;
      list_valid <= '0;
    end else if (list_write) begin
      if (!list_valid[N_STARS-1]) begin
        list_count <= list_count + (SLOT_BITS+1)'(1);
      end
      for (int k = 0; k < N_STARS; k++) begin
        if (take_new[k]) begin
          list_valid[k] <= 1'b1;
        end else if (take_prev[k]) begin
          list_valid[k] <= prev_valid[k];
        end
      end
    end
  end

  // Entries of the list
  for (genvar k = 0; k < N_STARS; k++) begin : list_store
    logic                clk_list;
    logic                list_en;
    logic [9:0]          mag;
    logic [8:0]          star;
    logic [POS_BITS-1:0] x;
    logic [POS_BITS-1:0] y;

    assign list_en = clock_en & list_write & (take_new[k] | take_prev[k]);

    wce_clock_gate u_gate_list (
      .clk     (clk),
      .en      (list_en),
      .test_en (test_en),
      .gclk    (clk_list)
    );

    always_ff @(posedge clk_list or negedge rst_a_n) begin
      if (!rst_a_n) begin
        mag  <= '0;
        star <= '0;
        x    <= '0;
        y    <= '0;
      end else if (take_new[k]) begin
        mag  <= magnitude;
        star <= entry_index[8:0];
        x    <= px;
        y    <= py;
      end else begin
        mag  <= prev_mag[k];
        star <= prev_star[k];
        x    <= prev_x[k];
        y    <= prev_y[k];
      end
    end

    assign list_mag[k]  = mag;
    assign list_star[k] = star;
    assign list_x[k]    = x;
    assign list_y[k]    = y;
  end

  assign list_index = list_star;
  assign list_px    = list_x;
  assign list_py    = list_y;

endmodule
