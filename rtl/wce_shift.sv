// ----------------------------------------------------------------------------
// wce_shift.sv  Line buffers and bilinear weights
// ----------------------------------------------------------------------------

module wce_shift
  import wce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_a_n,
  input  logic                      rst_s_n,
  input  logic                      test_en,

  // Stage 1 from the cutter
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

  // Output pixels to the accumulator
  output logic                      out_a_valid,
  output logic                      out_b_valid,
  output logic [OUT_BITS-1:0]       out_a,
  output logic [OUT_BITS-1:0]       out_b,
  output logic [SLOT_BITS-1:0]      out_slot,
  output logic [3:0]                out_wy,
  output logic [3:0]                out_wx,
  output logic                      out_set,

  // Memory BIST
  input  logic                      bist_en,
  input  logic                      bist_rd_en,
  input  logic [LINE_ADDR_BITS-1:0] bist_rd_addr,
  input  logic                      bist_wr_en,
  input  logic [LINE_ADDR_BITS-1:0] bist_wr_addr,
  input  logic [15:0]               bist_wr_data,
  output logic [2*16-1:0]           line_dout
);

  // Weight of 0 to 256 times a pixel of 0 to 4095 fits the output width
  function automatic logic [OUT_BITS-1:0] weigh(input logic [8:0]          weight,
                                                input logic [PIX_BITS-1:0] pixel);
    return OUT_BITS'(weight) * OUT_BITS'(pixel);
  endfunction

  // --------------------------------------------------------------------------
  // Stage 2: line buffer read, write registers
  // --------------------------------------------------------------------------

  logic                      even_rd_en;
  logic                      odd_rd_en;
  logic                      even_write;
  logic                      odd_write;
  logic [LINE_ADDR_BITS-1:0] even_rd_addr;
  logic [LINE_ADDR_BITS-1:0] odd_rd_addr;

  // Port A reads a word of the row above only for a beat that forms an
  // output from it, while every hit pixel is still written on port B.
  assign even_rd_en   = beat_valid && (form_a || form_b);
  assign odd_rd_en    = beat_valid && odd_read;
  assign even_write   = beat_valid && even_hit;
  assign odd_write    = beat_valid && odd_hit;
  assign even_rd_addr = {even_entry, even_j};
  assign odd_rd_addr  = {odd_entry, odd_j};

  logic                      even_wr_en;
  logic                      odd_wr_en;
  logic [LINE_ADDR_BITS-1:0] even_wr_addr;
  logic [LINE_ADDR_BITS-1:0] odd_wr_addr;
  logic [PIX_BITS-1:0]       even_pixel_2;
  logic [PIX_BITS-1:0]       odd_pixel_2;

  logic                      form_a_2;
  logic                      form_b_2;
  logic                      odd_read_2;
  logic [SLOT_BITS-1:0]      slot_2;
  logic [3:0]                wy_2;
  logic [3:0]                wx_2;
  logic [3:0]                fx_2;
  logic [3:0]                fy_2;
  logic                      set_2;

  // A pixel is written one cycle after its beat's read address, so ports A
  // and B never meet on one word.
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      even_wr_en <= 1'b0;
      odd_wr_en  <= 1'b0;
    end else begin
      even_wr_en <= even_write;
      odd_wr_en  <= odd_write;
    end
  end

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      form_a_2   <= 1'b0;
      form_b_2   <= 1'b0;
      odd_read_2 <= 1'b0;
    end else begin
      form_a_2   <= beat_valid && form_a;
      form_b_2   <= beat_valid && form_b;
      odd_read_2 <= odd_rd_en;
    end
  end

  // Write address and pixel, even column
  logic even_write_load;
  logic clk_even_write;

  assign even_write_load = even_write || !rst_s_n;

  wce_clock_gate u_gate_even_write (
    .clk     (clk),
    .en      (even_write_load),
    .test_en (test_en),
    .gclk    (clk_even_write)
  );

  always_ff @(posedge clk_even_write) begin
    if (!rst_s_n) begin
      even_wr_addr <= '0;
    end else begin
      even_wr_addr <= even_rd_addr;
    end
  end

  always_ff @(posedge clk_even_write or negedge rst_a_n) begin
    if (!rst_a_n) begin
      even_pixel_2 <= '0;
    end else begin
      even_pixel_2 <= beat_data[PIX_BITS-1:0];
    end
  end

  // Write address and pixel, odd column
  logic odd_write_load;
  logic clk_odd_write;

  assign odd_write_load = odd_write || !rst_s_n;

  wce_clock_gate u_gate_odd_write (
    .clk     (clk),
    .en      (odd_write_load),
    .test_en (test_en),
    .gclk    (clk_odd_write)
  );

  always_ff @(posedge clk_odd_write) begin
    if (!rst_s_n) begin
      odd_wr_addr <= '0;
    end else begin
      odd_wr_addr <= odd_rd_addr;
    end
  end

  always_ff @(posedge clk_odd_write or negedge rst_a_n) begin
    if (!rst_a_n) begin
      odd_pixel_2 <= '0;
    end else begin
      odd_pixel_2 <= beat_data[2*PIX_BITS-1:PIX_BITS];
    end
  end

  // Output fields, loaded on beats that form an output
  logic clk_form_2;

  wce_clock_gate u_gate_form_2 (
    .clk     (clk),
    .en      (even_rd_en),
    .test_en (test_en),
    .gclk    (clk_form_2)
  );

  always_ff @(posedge clk_form_2 or negedge rst_a_n) begin
    if (!rst_a_n) begin
      slot_2 <= '0;
      wy_2   <= '0;
      wx_2   <= '0;
      fx_2   <= '0;
      fy_2   <= '0;
      set_2  <= 1'b0;
    end else begin
      slot_2 <= form_slot;
      wy_2   <= form_wy;
      wx_2   <= form_wx;
      fx_2   <= form_fx;
      fy_2   <= form_fy;
      set_2  <= beat_set;
    end
  end

  // --------------------------------------------------------------------------
  // Line buffers
  // --------------------------------------------------------------------------

  logic [15:0] even_line;
  logic [15:0] odd_line;

  wce_sram_line u_line_even (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (even_rd_en),
    .rd_addr      (even_rd_addr),
    .rd_data      (even_line),
    .wr_en        (even_wr_en),
    .wr_addr      (even_wr_addr),
    .wr_data      (16'(even_pixel_2)),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  wce_sram_line u_line_odd (
    .clk          (clk),
    .rst_a_n      (rst_a_n),
    .test_en      (test_en),
    .rd_en        (odd_rd_en),
    .rd_addr      (odd_rd_addr),
    .rd_data      (odd_line),
    .wr_en        (odd_wr_en),
    .wr_addr      (odd_wr_addr),
    .wr_data      (16'(odd_pixel_2)),
    .bist_en      (bist_en),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data)
  );

  assign line_dout = {odd_line, even_line};

  // --------------------------------------------------------------------------
  // Stage 3: line data at the macros, weights
  // --------------------------------------------------------------------------

  logic [4:0] fx_rest;
  logic [4:0] fy_rest;

  assign fx_rest = 5'd16 - 5'(fx_2);
  assign fy_rest = 5'd16 - 5'(fy_2);

  logic [8:0]           w00;
  logic [8:0]           w01;
  logic [8:0]           w10;
  logic [8:0]           w11;
  logic [PIX_BITS-1:0]  even_pixel_3;
  logic [PIX_BITS-1:0]  odd_pixel_3;
  logic                 form_a_3;
  logic                 form_b_3;
  logic                 odd_read_3;
  logic [SLOT_BITS-1:0] slot_3;
  logic [3:0]           wy_3;
  logic [3:0]           wx_3;
  logic                 set_3;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      form_a_3   <= 1'b0;
      form_b_3   <= 1'b0;
      odd_read_3 <= 1'b0;
    end else begin
      form_a_3   <= form_a_2;
      form_b_3   <= form_b_2;
      odd_read_3 <= odd_read_2;
    end
  end

  // Weights and fields
  logic form_2;
  logic clk_form_3;

  assign form_2 = form_a_2 || form_b_2;

  wce_clock_gate u_gate_form_3 (
    .clk     (clk),
    .en      (form_2),
    .test_en (test_en),
    .gclk    (clk_form_3)
  );

  always_ff @(posedge clk_form_3 or negedge rst_a_n) begin
    if (!rst_a_n) begin
      w00          <= '0;
      w01          <= '0;
      w10          <= '0;
      w11          <= '0;
      even_pixel_3 <= '0;
      slot_3       <= '0;
      wy_3         <= '0;
      wx_3         <= '0;
      set_3        <= 1'b0;
    end else begin
      w00          <= 9'(fx_rest * fy_rest);
      w01          <= 9'({1'b0, fx_2} * fy_rest);
      w10          <= 9'(fx_rest * {1'b0, fy_2});
      w11          <= 9'(fx_2 * fy_2);
      even_pixel_3 <= even_pixel_2;
      slot_3       <= slot_2;
      wy_3         <= wy_2;
      wx_3         <= wx_2;
      set_3        <= set_2;
    end
  end

  // Odd pixel, needed with the odd word of the row above
  logic clk_odd_3;

  wce_clock_gate u_gate_odd_3 (
    .clk     (clk),
    .en      (odd_read_2),
    .test_en (test_en),
    .gclk    (clk_odd_3)
  );

  always_ff @(posedge clk_odd_3 or negedge rst_a_n) begin
    if (!rst_a_n) begin
      odd_pixel_3 <= '0;
    end else begin
      odd_pixel_3 <= odd_pixel_2;
    end
  end

  // Odd column of the previous beat for output A. Output A of a beat needs
  // the previous beat's odd pixel in its own window in both rows, and that
  // beat then read its odd word, so the pair is loaded only on such beats.
  logic [PIX_BITS-1:0] held_pixel;
  logic [PIX_BITS-1:0] held_line;
  logic                clk_held;

  wce_clock_gate u_gate_held (
    .clk     (clk),
    .en      (odd_read_3),
    .test_en (test_en),
    .gclk    (clk_held)
  );

  always_ff @(posedge clk_held or negedge rst_a_n) begin
    if (!rst_a_n) begin
      held_pixel <= '0;
      held_line  <= '0;
    end else begin
      held_pixel <= odd_pixel_3;
      held_line  <= odd_line[PIX_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: products
  // --------------------------------------------------------------------------

  logic [OUT_BITS-1:0]  a00;
  logic [OUT_BITS-1:0]  a01;
  logic [OUT_BITS-1:0]  a10;
  logic [OUT_BITS-1:0]  a11;
  logic [OUT_BITS-1:0]  b00;
  logic [OUT_BITS-1:0]  b01;
  logic [OUT_BITS-1:0]  b10;
  logic [OUT_BITS-1:0]  b11;
  logic                 form_a_4;
  logic                 form_b_4;
  logic [SLOT_BITS-1:0] slot_4;
  logic [3:0]           wy_4;
  logic [3:0]           wx_4;
  logic                 set_4;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      form_a_4 <= 1'b0;
      form_b_4 <= 1'b0;
    end else begin
      form_a_4 <= form_a_3;
      form_b_4 <= form_b_3;
    end
  end

  // Products of output A
  logic clk_products_a;

  wce_clock_gate u_gate_products_a (
    .clk     (clk),
    .en      (form_a_3),
    .test_en (test_en),
    .gclk    (clk_products_a)
  );

  always_ff @(posedge clk_products_a or negedge rst_a_n) begin
    if (!rst_a_n) begin
      a00 <= '0;
      a01 <= '0;
      a10 <= '0;
      a11 <= '0;
    end else begin
      a00 <= weigh(w00, held_line);
      a01 <= weigh(w01, even_line[PIX_BITS-1:0]);
      a10 <= weigh(w10, held_pixel);
      a11 <= weigh(w11, even_pixel_3);
    end
  end

  // Products of output B
  logic clk_products_b;

  wce_clock_gate u_gate_products_b (
    .clk     (clk),
    .en      (form_b_3),
    .test_en (test_en),
    .gclk    (clk_products_b)
  );

  always_ff @(posedge clk_products_b or negedge rst_a_n) begin
    if (!rst_a_n) begin
      b00 <= '0;
      b01 <= '0;
      b10 <= '0;
      b11 <= '0;
    end else begin
      b00 <= weigh(w00, even_line[PIX_BITS-1:0]);
      b01 <= weigh(w01, odd_line[PIX_BITS-1:0]);
      b10 <= weigh(w10, even_pixel_3);
      b11 <= weigh(w11, odd_pixel_3);
    end
  end

  // Fields
  logic form_3;
  logic clk_fields_4;

  assign form_3 = form_a_3 || form_b_3;

  wce_clock_gate u_gate_fields_4 (
    .clk     (clk),
    .en      (form_3),
    .test_en (test_en),
    .gclk    (clk_fields_4)
  );

  always_ff @(posedge clk_fields_4 or negedge rst_a_n) begin
    if (!rst_a_n) begin
      slot_4 <= '0;
      wy_4   <= '0;
      wx_4   <= '0;
      set_4  <= 1'b0;
    end else begin
      slot_4 <= slot_3;
      wy_4   <= wy_3;
      wx_4   <= wx_3;
      set_4  <= set_3;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: sums of products
  // --------------------------------------------------------------------------

  // These registers reach the sum macros' read port through the
  // accumulator's decode, so they take the synchronous reset, and their
  // gates open during it.
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      out_a_valid <= 1'b0;
      out_b_valid <= 1'b0;
    end else begin
      out_a_valid <= form_a_4;
      out_b_valid <= form_b_4;
    end
  end

  // Sum of output A
  logic sum_a_load;
  logic clk_sum_a;

  assign sum_a_load = form_a_4 || !rst_s_n;

  wce_clock_gate u_gate_sum_a (
    .clk     (clk),
    .en      (sum_a_load),
    .test_en (test_en),
    .gclk    (clk_sum_a)
  );

  always_ff @(posedge clk_sum_a) begin
    if (!rst_s_n) begin
      out_a <= '0;
    end else begin
      out_a <= a00 + a01 + a10 + a11;
    end
  end

  // Sum of output B
  logic sum_b_load;
  logic clk_sum_b;

  assign sum_b_load = form_b_4 || !rst_s_n;

  wce_clock_gate u_gate_sum_b (
    .clk     (clk),
    .en      (sum_b_load),
    .test_en (test_en),
    .gclk    (clk_sum_b)
  );

  always_ff @(posedge clk_sum_b) begin
    if (!rst_s_n) begin
      out_b <= '0;
    end else begin
      out_b <= b00 + b01 + b10 + b11;
    end
  end

  // Fields
  logic fields_5_load;
  logic clk_fields_5;

  assign fields_5_load = form_a_4 || form_b_4 || !rst_s_n;

  wce_clock_gate u_gate_fields_5 (
    .clk     (clk),
    .en      (fields_5_load),
    .test_en (test_en),
    .gclk    (clk_fields_5)
  );

  always_ff @(posedge clk_fields_5) begin
    if (!rst_s_n) begin
      out_slot <= '0;
      out_wy   <= '0;
      out_wx   <= '0;
      out_set  <= 1'b0;
    end else begin
      out_slot <= slot_4;
      out_wy   <= wy_4;
      out_wx   <= wx_4;
      out_set  <= set_4;
    end
  end

endmodule
