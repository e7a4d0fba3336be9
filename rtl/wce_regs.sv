// ----------------------------------------------------------------------------
// wce_regs.sv  Register bank, commands and status
// ----------------------------------------------------------------------------

module wce_regs
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                clk,
  input  logic                rst_a_n,
  input  logic                rst_s_n,
  input  logic                core_rst_seen_n,
  input  logic                test_en,

  input  logic                reg_wr,
  input  logic [11:2]         reg_waddr,
  input  logic [31:0]         reg_wdata,
  input  logic [3:0]          reg_wstrb,
  output logic                reg_wr_done,
  output logic                reg_wr_err,
  input  logic                reg_rd,
  input  logic [11:2]         reg_raddr,
  output logic                reg_rd_done,
  output logic                reg_rd_err,
  output logic [31:0]         reg_rdata,

  output logic                cfg_enable,
  output logic [11:0]         cfg_frame_lines,
  output logic [7:0]          cfg_coadd_frames,
  output logic [9:0]          cfg_cat_count,
  output logic [31:0]         cfg_threshold,
  output logic [11:0]         cfg_focal,
  output logic [15:0]         cfg_center_x,
  output logic [15:0]         cfg_center_y,
  output logic [3:0]          cfg_miss_limit,
  output logic [9*18-1:0]     cfg_att,

  output logic                commit_tgl,
  output logic                mbist_tgl,
  output logic                catld_tgl,
  output logic                cat_req_tgl,
  output logic                cat_req_write,
  output logic [8:0]          cat_req_addr,
  output logic [63:0]         cat_req_wdata,

  input  logic                cat_ack_tgl,
  input  logic [63:0]         cat_rdata,
  input  logic [6:0]          event_tgl,

  input  logic                sts_ready,
  input  logic                sts_scan_busy,
  input  logic                sts_cat_valid,
  input  logic                sts_mbist_busy,
  input  logic                sts_mbist_pass,
  input  logic                sts_swap_pending,
  input  logic [31:0]         sts_periods,
  input  logic [15:0]         sts_dropped,
  input  logic [N_MACROS-1:0] sts_mbist_fail,
  input  logic [21:0]         sts_beats,

  output logic                irq
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:2] ADDR_ID           = 10'h000;
  localparam logic [11:2] ADDR_CTRL         = 10'h001;
  localparam logic [11:2] ADDR_CMD          = 10'h002;
  localparam logic [11:2] ADDR_STATUS       = 10'h003;
  localparam logic [11:2] ADDR_IRQ_EN       = 10'h004;
  localparam logic [11:2] ADDR_FRAME_LINES  = 10'h005;
  localparam logic [11:2] ADDR_COADD_FRAMES = 10'h006;
  localparam logic [11:2] ADDR_CAT_COUNT    = 10'h007;
  localparam logic [11:2] ADDR_THRESHOLD    = 10'h008;
  localparam logic [11:2] ADDR_FOCAL        = 10'h009;
  localparam logic [11:2] ADDR_CENTER_X     = 10'h00A;
  localparam logic [11:2] ADDR_CENTER_Y     = 10'h00B;
  localparam logic [11:2] ADDR_MISS_LIMIT   = 10'h00C;
  localparam logic [11:2] ADDR_MBIST_FAIL   = 10'h00D;
  localparam logic [11:2] ADDR_PERIODS      = 10'h00E;
  localparam logic [11:2] ADDR_DROPPED      = 10'h00F;
  localparam logic [11:2] ADDR_ATT0         = 10'h010;
  localparam logic [11:2] ADDR_BEATS        = 10'h01C;
  localparam logic [11:2] ADDR_CONFIG       = 10'h01D;
  localparam logic [11:2] ADDR_CAT_ADDR     = 10'h020;
  localparam logic [11:2] ADDR_CAT_DATA_LO  = 10'h021;
  localparam logic [11:2] ADDR_CAT_DATA_HI  = 10'h022;

  localparam logic [23:0] BLOCK_ID          = 24'h574345;
  localparam logic [17:0] ATT_ONE           = 18'h1FFFF;
  localparam int          N_ATT             = 9;

  // Build figures of CONFIG
  localparam logic [4:0]  CONFIG_SLOTS      = 5'(N_STARS);
  localparam logic [7:0]  CONFIG_WINDOW     = 8'd16;
  localparam logic [9:0]  CONFIG_ENTRIES    = 10'(2 ** CAT_ADDR_BITS);

  // Byte strobe merge
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) begin
      result[8*b +: 8] = strobe[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Configuration, clocked only by writes
  // --------------------------------------------------------------------------

  logic [17:0] att [N_ATT];
  logic [5:0]  irq_en;
  logic [8:0]  cat_addr;
  logic [31:0] cat_data_lo;
  logic [31:0] cat_data_hi;
  logic [31:0] stored_word;
  logic [31:0] write_word;

  // Stored value of the written register, for the strobe merge
  always_comb begin
    stored_word = 32'd0;
    case (reg_waddr)
      ADDR_CTRL:         stored_word = {31'd0, cfg_enable};
      ADDR_IRQ_EN:       stored_word = {18'd0, irq_en, 8'd0};
      ADDR_FRAME_LINES:  stored_word = {20'd0, cfg_frame_lines};
      ADDR_COADD_FRAMES: stored_word = {24'd0, cfg_coadd_frames};
      ADDR_CAT_COUNT:    stored_word = {22'd0, cfg_cat_count};
      ADDR_THRESHOLD:    stored_word = cfg_threshold;
      ADDR_FOCAL:        stored_word = {20'd0, cfg_focal};
      ADDR_CENTER_X:     stored_word = {16'd0, cfg_center_x};
      ADDR_CENTER_Y:     stored_word = {16'd0, cfg_center_y};
      ADDR_MISS_LIMIT:   stored_word = {28'd0, cfg_miss_limit};
      ADDR_CAT_ADDR:     stored_word = {23'd0, cat_addr};
      ADDR_CAT_DATA_LO:  stored_word = cat_data_lo;
      ADDR_CAT_DATA_HI:  stored_word = cat_data_hi;
      default: begin
      end
    endcase
    for (int i = 0; i < N_ATT; i++) begin
      if (reg_waddr == ADDR_ATT0 + 10'(i)) begin
        stored_word = {14'd0, att[i]};
      end
    end
  end

  assign write_word = merge(stored_word, reg_wdata, reg_wstrb);

  // Field gates
  logic load_frame_lines;
  logic load_coadd_frames;
  logic load_cat_count;
  logic load_threshold;
  logic load_focal;
  logic load_center_x;
  logic load_center_y;
  logic clk_frame_lines;
  logic clk_coadd_frames;
  logic clk_cat_count;
  logic clk_threshold;
  logic clk_focal;
  logic clk_center_x;
  logic clk_center_y;

  // Each field opens its own gate on a write to its address and during the
  // synchronous reset, which needs edges to take effect. Every term lies
  // inside the unit gate's enable, so no further AND is needed.
  assign load_frame_lines  = (reg_wr && reg_waddr == ADDR_FRAME_LINES)  || !rst_s_n;
  assign load_coadd_frames = (reg_wr && reg_waddr == ADDR_COADD_FRAMES) || !rst_s_n;
  assign load_cat_count    = (reg_wr && reg_waddr == ADDR_CAT_COUNT)    || !rst_s_n;
  assign load_threshold    = (reg_wr && reg_waddr == ADDR_THRESHOLD)    || !rst_s_n;
  assign load_focal        = (reg_wr && reg_waddr == ADDR_FOCAL)        || !rst_s_n;
  assign load_center_x     = (reg_wr && reg_waddr == ADDR_CENTER_X)     || !rst_s_n;
  assign load_center_y     = (reg_wr && reg_waddr == ADDR_CENTER_Y)     || !rst_s_n;

  wce_clock_gate u_gate_frame_lines (
    .clk     (clk),
    .en      (load_frame_lines),
    .test_en (test_en),
    .gclk    (clk_frame_lines)
  );

  wce_clock_gate u_gate_coadd_frames (
    .clk     (clk),
    .en      (load_coadd_frames),
    .test_en (test_en),
    .gclk    (clk_coadd_frames)
  );

  wce_clock_gate u_gate_cat_count (
    .clk     (clk),
    .en      (load_cat_count),
    .test_en (test_en),
    .gclk    (clk_cat_count)
  );

  wce_clock_gate u_gate_threshold (
    .clk     (clk),
    .en      (load_threshold),
    .test_en (test_en),
    .gclk    (clk_threshold)
  );

  wce_clock_gate u_gate_focal (
    .clk     (clk),
    .en      (load_focal),
    .test_en (test_en),
    .gclk    (clk_focal)
  );

  wce_clock_gate u_gate_center_x (
    .clk     (clk),
    .en      (load_center_x),
    .test_en (test_en),
    .gclk    (clk_center_x)
  );

  wce_clock_gate u_gate_center_y (
    .clk     (clk),
    .en      (load_center_y),
    .test_en (test_en),
    .gclk    (clk_center_y)
  );

  // Fields
  always_ff @(posedge clk_frame_lines) begin
    if (!rst_s_n) begin
      cfg_frame_lines <= 12'd2048;
    end else begin
      cfg_frame_lines <= write_word[11:0];
    end
  end

  always_ff @(posedge clk_coadd_frames) begin
    if (!rst_s_n) begin
      cfg_coadd_frames <= 8'd1;
    end else begin
      cfg_coadd_frames <= write_word[7:0];
    end
  end

  always_ff @(posedge clk_cat_count) begin
    if (!rst_s_n) begin
      cfg_cat_count <= 10'd0;
    end else begin
      cfg_cat_count <= write_word[9:0];
    end
  end

  always_ff @(posedge clk_threshold) begin
    if (!rst_s_n) begin
      cfg_threshold <= 32'd0;
    end else begin
      cfg_threshold <= write_word;
    end
  end

  always_ff @(posedge clk_focal) begin
    if (!rst_s_n) begin
      cfg_focal <= 12'd2048;
    end else begin
      cfg_focal <= write_word[11:0];
    end
  end

  always_ff @(posedge clk_center_x) begin
    if (!rst_s_n) begin
      cfg_center_x <= 16'h4000;
    end else begin
      cfg_center_x <= write_word[15:0];
    end
  end

  always_ff @(posedge clk_center_y) begin
    if (!rst_s_n) begin
      cfg_center_y <= 16'h4000;
    end else begin
      cfg_center_y <= write_word[15:0];
    end
  end

  // Attitude coefficients, one gate each
  for (genvar i = 0; i < N_ATT; i++) begin : gen_att
    logic        load;
    logic        clk_att;
    logic [17:0] value;

    assign load = (reg_wr && reg_waddr == ADDR_ATT0 + 10'(i)) || !rst_s_n;

    wce_clock_gate u_gate_att (
      .clk     (clk),
      .en      (load),
      .test_en (test_en),
      .gclk    (clk_att)
    );

    always_ff @(posedge clk_att) begin
      if (!rst_s_n) begin
        value <= (i % 4 == 0) ? ATT_ONE : 18'd0;
      end else begin
        value <= write_word[17:0];
      end
    end

    assign att[i] = value;
  end

  // Small fields under the unit gate
  logic cfg_clk;
  logic cfg_clk_en;

  assign cfg_clk_en = reg_wr || !rst_s_n;

  wce_clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_clk_en),
    .test_en (test_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_s_n) begin
      cfg_enable     <= 1'b0;
      cfg_miss_limit <= 4'd4;
    end else if (reg_wr) begin
      case (reg_waddr)
        ADDR_CTRL:       cfg_enable     <= write_word[0];
        ADDR_MISS_LIMIT: cfg_miss_limit <= write_word[3:0];
        default: begin
        end
      endcase
    end
  end

  // Interrupt enables are not seen by the core
  always_ff @(posedge cfg_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      irq_en <= '0;
    end else if (reg_wr && reg_waddr == ADDR_IRQ_EN) begin
      irq_en <= write_word[13:8];
    end
  end

  always_comb begin
    for (int i = 0; i < N_ATT; i++) begin
      cfg_att[18*i +: 18] = att[i];
    end
  end

  // --------------------------------------------------------------------------
  // Command toggles
  // --------------------------------------------------------------------------

  // A command written while the core is in reset is refused, since the core
  // takes in its toggles without acting until its reset ends.
  logic cmd_access;
  logic cmd_refused;
  logic cmd_write;

  assign cmd_access  = reg_wr && reg_waddr == ADDR_CMD;
  assign cmd_refused = cmd_access && !core_rst_seen_n;
  assign cmd_write   = cmd_access && core_rst_seen_n && reg_wstrb[0];

  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      commit_tgl <= 1'b0;
      mbist_tgl  <= 1'b0;
      catld_tgl  <= 1'b0;
    end else if (cmd_write) begin
      commit_tgl <= commit_tgl ^ reg_wdata[0];
      mbist_tgl  <= mbist_tgl ^ reg_wdata[1];
      catld_tgl  <= catld_tgl ^ reg_wdata[2];
    end
  end

  // --------------------------------------------------------------------------
  // Toggles from the core
  // --------------------------------------------------------------------------

  logic       ack_sample;
  logic       ack_seen;
  logic [6:0] event_sample;
  logic [6:0] event_seen;
  logic       core_live;
  logic       cat_acked;
  logic [6:0] event_hit;

  // The toggles pass one extra register before the compare. A core reset
  // clears them about one core cycle before its copy here goes low, and the
  // extra stage keeps that change inside the masked window.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      ack_sample   <= 1'b0;
      ack_seen     <= 1'b0;
      event_sample <= '0;
      event_seen   <= '0;
    end else begin
      ack_sample   <= cat_ack_tgl;
      ack_seen     <= ack_sample;
      event_sample <= event_tgl;
      event_seen   <= event_sample;
    end
  end

  assign core_live = core_rst_seen_n && rst_s_n;
  assign cat_acked = core_live && (ack_sample ^ ack_seen);
  assign event_hit = {7{core_live}} & (event_sample ^ event_seen);

  // --------------------------------------------------------------------------
  // Catalog access
  // --------------------------------------------------------------------------

  logic        cat_blocked;
  logic        cat_write_start;
  logic        cat_read_start;
  logic        cat_pending;
  logic        cat_abort;
  logic        cat_done;
  logic        cat_hi_read;

  assign cat_blocked     = !core_rst_seen_n || sts_mbist_busy;
  assign cat_write_start = reg_wr && reg_waddr == ADDR_CAT_DATA_HI;
  assign cat_read_start  = reg_rd && reg_raddr == ADDR_CAT_DATA_LO;
  assign cat_hi_read     = reg_rd && reg_raddr == ADDR_CAT_DATA_HI;
  assign cat_abort       = cat_pending && !core_rst_seen_n;
  assign cat_done        = cat_pending && cat_acked;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      cat_pending <= 1'b0;
    end else if (cat_abort || cat_done) begin
      cat_pending <= 1'b0;
    end else if ((cat_write_start || cat_read_start) && !cat_blocked) begin
      cat_pending <= 1'b1;
    end
  end

  // The address and data registers are read by the core as the request, and
  // hold still while it is pending.
  logic load_cat_addr;
  logic load_cat_data_lo;
  logic load_cat_data_hi;
  logic write_cat_addr;
  logic write_cat_data_hi;
  logic clk_cat_addr;
  logic clk_cat_data_lo;
  logic clk_cat_data_hi;

  assign write_cat_addr    = reg_wr && reg_waddr == ADDR_CAT_ADDR;
  assign write_cat_data_hi = cat_write_start && !cat_blocked;

  assign load_cat_addr    = write_cat_addr || (cat_done && cat_req_write) || cat_hi_read || !rst_s_n;
  assign load_cat_data_lo = (reg_wr && reg_waddr == ADDR_CAT_DATA_LO) || !rst_s_n;
  assign load_cat_data_hi = write_cat_data_hi || (cat_done && !cat_req_write) || !rst_s_n;

  wce_clock_gate u_gate_cat_addr (
    .clk     (clk),
    .en      (load_cat_addr),
    .test_en (test_en),
    .gclk    (clk_cat_addr)
  );

  wce_clock_gate u_gate_cat_data_lo (
    .clk     (clk),
    .en      (load_cat_data_lo),
    .test_en (test_en),
    .gclk    (clk_cat_data_lo)
  );

  wce_clock_gate u_gate_cat_data_hi (
    .clk     (clk),
    .en      (load_cat_data_hi),
    .test_en (test_en),
    .gclk    (clk_cat_data_hi)
  );

  always_ff @(posedge clk_cat_addr) begin
    if (!rst_s_n) begin
      cat_addr <= '0;
    end else if (write_cat_addr) begin
      cat_addr <= write_word[8:0];
    end else begin
      cat_addr <= cat_addr + 9'd1;
    end
  end

  always_ff @(posedge clk_cat_data_lo) begin
    if (!rst_s_n) begin
      cat_data_lo <= '0;
    end else begin
      cat_data_lo <= write_word;
    end
  end

  always_ff @(posedge clk_cat_data_hi) begin
    if (!rst_s_n) begin
      cat_data_hi <= '0;
    end else if (write_cat_data_hi) begin
      cat_data_hi <= write_word;
    end else begin
      cat_data_hi <= cat_rdata[63:32];
    end
  end

  // Request flags
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      cat_req_write <= 1'b0;
      cat_req_tgl   <= 1'b0;
    end else if ((cat_write_start || cat_read_start) && !cat_blocked) begin
      cat_req_write <= cat_write_start;
      cat_req_tgl   <= !cat_req_tgl;
    end
  end

  assign cat_req_addr  = cat_addr;
  assign cat_req_wdata = {cat_data_hi, cat_data_lo};

  // --------------------------------------------------------------------------
  // Status and interrupt
  // --------------------------------------------------------------------------

  logic [6:0] sticky;
  logic [6:0] sticky_clear;

  // BIST_CUT (bit 14) has no interrupt: MBIST_DONE follows it
  assign sticky_clear = (reg_wr && reg_waddr == ADDR_STATUS && reg_wstrb[1]) ? reg_wdata[14:8] : 7'd0;

  // An event in the cycle of its clear is kept
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      sticky <= '0;
      irq    <= 1'b0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | event_hit;
      irq    <= |(sticky[5:0] & irq_en);
    end
  end

  // --------------------------------------------------------------------------
  // Answers
  // --------------------------------------------------------------------------

  assign reg_wr_done = (reg_wr && !cat_write_start)
                    || (cat_write_start && cat_blocked)
                    || (cat_pending && cat_req_write && (cat_done || cat_abort));
  assign reg_wr_err  = (cat_write_start && cat_blocked)
                    || (cat_pending && cat_req_write && cat_abort)
                    || cmd_refused;
  assign reg_rd_done = (reg_rd && !cat_read_start)
                    || (cat_read_start && cat_blocked)
                    || (cat_pending && !cat_req_write && (cat_done || cat_abort));
  assign reg_rd_err  = (cat_read_start && cat_blocked)
                    || (cat_pending && !cat_req_write && cat_abort);

  // --------------------------------------------------------------------------
  // Revision
  // --------------------------------------------------------------------------

  // Each revision bit is driven by a tie cell of its own and read as a wire,
  // so that a later revision is a change of the metal connections alone.
  logic [7:0] revision;

  wce_rev_tie #(.VALUE (1'b1)) u_revision_0 (.level (revision[0]));
  wce_rev_tie #(.VALUE (1'b0)) u_revision_1 (.level (revision[1]));
  wce_rev_tie #(.VALUE (1'b1)) u_revision_2 (.level (revision[2]));
  wce_rev_tie #(.VALUE (1'b0)) u_revision_3 (.level (revision[3]));
  wce_rev_tie #(.VALUE (1'b0)) u_revision_4 (.level (revision[4]));
  wce_rev_tie #(.VALUE (1'b0)) u_revision_5 (.level (revision[5]));
  wce_rev_tie #(.VALUE (1'b0)) u_revision_6 (.level (revision[6]));
  wce_rev_tie #(.VALUE (1'b0)) u_revision_7 (.level (revision[7]));

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] status_word;
  logic [31:0] config_word;

  assign status_word = {16'd0,
                        1'b0, sticky,
                        1'b0, sts_swap_pending, !core_rst_seen_n, sts_mbist_pass,
                        sts_mbist_busy, sts_cat_valid, sts_scan_busy, sts_ready};

  assign config_word = {6'd0, CONFIG_ENTRIES, CONFIG_WINDOW, 3'd0, CONFIG_SLOTS};

  always_comb begin
    reg_rdata = 32'd0;
    case (reg_raddr)
      ADDR_ID:           reg_rdata = {BLOCK_ID, revision};
      ADDR_CTRL:         reg_rdata = {31'd0, cfg_enable};
      ADDR_STATUS:       reg_rdata = status_word;
      ADDR_IRQ_EN:       reg_rdata = {18'd0, irq_en, 8'd0};
      ADDR_FRAME_LINES:  reg_rdata = {20'd0, cfg_frame_lines};
      ADDR_COADD_FRAMES: reg_rdata = {24'd0, cfg_coadd_frames};
      ADDR_CAT_COUNT:    reg_rdata = {22'd0, cfg_cat_count};
      ADDR_THRESHOLD:    reg_rdata = cfg_threshold;
      ADDR_FOCAL:        reg_rdata = {20'd0, cfg_focal};
      ADDR_CENTER_X:     reg_rdata = {16'd0, cfg_center_x};
      ADDR_CENTER_Y:     reg_rdata = {16'd0, cfg_center_y};
      ADDR_MISS_LIMIT:   reg_rdata = {28'd0, cfg_miss_limit};
      ADDR_MBIST_FAIL:   reg_rdata = {{(32-N_MACROS){1'b0}}, sts_mbist_fail};
      ADDR_PERIODS:      reg_rdata = sts_periods;
      ADDR_DROPPED:      reg_rdata = {16'd0, sts_dropped};
      ADDR_BEATS:        reg_rdata = {10'd0, sts_beats};
      ADDR_CONFIG:       reg_rdata = config_word;
      ADDR_CAT_ADDR:     reg_rdata = {23'd0, cat_addr};
      ADDR_CAT_DATA_HI:  reg_rdata = cat_data_hi;
      default: begin
      end
    endcase
    for (int i = 0; i < N_ATT; i++) begin
      if (reg_raddr == ADDR_ATT0 + 10'(i)) begin
        reg_rdata = {{14{att[i][17]}}, att[i]};
      end
    end

    // The fetched word, in the cycle the fetch is answered
    if (reg_raddr == ADDR_CAT_DATA_LO && cat_pending && cat_done) begin
      reg_rdata = cat_rdata[31:0];
    end
  end

endmodule
