// ----------------------------------------------------------------------------
// wce_sched.sv  Star slots, offsets and window table
// ----------------------------------------------------------------------------

module wce_sched
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                        clk,
  input  logic                        rst_a_n,
  input  logic                        rst_s_n,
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
  /* verilator lint_off UNUSEDSIGNAL */
  input  record_t                     rec,
  input  logic                        rec_last_p,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        idle_clear,
  input  logic                        readout_cut,
  output logic [N_STARS-1:0]          rd_used,
  output logic [N_STARS*9-1:0]        rd_index
);

  // --------------------------------------------------------------------------
  // Types and sizes
  // --------------------------------------------------------------------------

  localparam int LAST_SLOT = N_STARS - 1;
  localparam int WIN_STEPS = N_STARS + 2;

  typedef logic signed [OFS_BITS-1:0] offset_t;
  typedef logic [8:0]                 index_t;
  typedef logic [SLOT_BITS-1:0]       slot_t;

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_WAIT,
    ST_SCAN,
    ST_FILL,
    ST_WINDOW,
    ST_SORT
  } state_t;

  // Offset plus residual, limited to the offset range
  function automatic offset_t add_residual(input offset_t offset, input logic [7:0] centroid);
    logic signed [OFS_BITS:0] sum;
    sum = (OFS_BITS+1)'(offset) + $signed({2'b00, centroid}) - (OFS_BITS+1)'(OFS_LIMIT);
    if (sum > (OFS_BITS+1)'(OFS_LIMIT)) begin
      return offset_t'(OFS_LIMIT);
    end else if (sum < -(OFS_BITS+1)'(OFS_LIMIT)) begin
      return -offset_t'(OFS_LIMIT);
    end
    return sum[OFS_BITS-1:0];
  endfunction

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  logic    [N_STARS-1:0] used;
  index_t                index   [N_STARS];
  offset_t               cur_x   [N_STARS];
  offset_t               cur_y   [N_STARS];
  offset_t               prev_x  [N_STARS];
  offset_t               prev_y  [N_STARS];
  logic    [3:0]         miss    [N_STARS];
  logic    [N_STARS-1:0] fresh;
  logic    [N_STARS-1:0] rec_ok;

  // Settled set of the next period, held until its boundary
  logic    [N_STARS-1:0] next_used;
  index_t                next_index [N_STARS];
  logic    [N_STARS-1:0] fill;
  slot_t                 fill_from  [N_STARS];

  state_t state;
  logic   settle_mode;
  logic   discard;
  logic   settle_taken;

  // --------------------------------------------------------------------------
  // Settle rules
  // --------------------------------------------------------------------------

  // A held record's residual is added into prev on arrival, so prev already
  // holds the measured offset when the settle takes it. A readout cut by
  // memory BIST counts no miss: its cut records measured nothing.
  logic    [N_STARS-1:0] apply;
  logic    [N_STARS-1:0] release_slot;
  logic    [3:0]         miss_next [N_STARS];
  offset_t               settle_x  [N_STARS];
  offset_t               settle_y  [N_STARS];

  always_comb begin
    for (int s = 0; s < N_STARS; s++) begin
      apply[s]        = used[s] && !fresh[s] && rec_ok[s];
      miss_next[s]    = miss[s];
      release_slot[s] = 1'b0;
      if (used[s] && !fresh[s]) begin
        if (rec_ok[s]) begin
          miss_next[s] = '0;
        end else if (miss[s] != 4'hF && !readout_cut) begin
          miss_next[s] = miss[s] + 1'b1;
        end
        release_slot[s] = (cfg_miss_limit != '0) && (miss_next[s] >= cfg_miss_limit);
      end
      settle_x[s] = apply[s] ? prev_x[s] : cur_x[s];
      settle_y[s] = apply[s] ? prev_y[s] : cur_y[s];
    end
  end

  // --------------------------------------------------------------------------
  // Commit acceptance
  // --------------------------------------------------------------------------

  logic accept;
  logic settle_now;
  logic commit_settle;
  logic win_done;
  logic sort_done;

  assign accept = commit_p && (state == ST_IDLE) && !scan_busy && cat_valid &&
                  sum_ready && !mbist_busy;

  // Settle once the previous period's records are all in
  // A settle that waits for the records counts as a running scan
  assign sched_busy = (state != ST_IDLE);

  assign settle_now = (state == ST_WAIT) && idle_clear && !swap_p;

  assign commit_settle = swap_p && swap_settle &&
                         (settle_taken || (tbl_ready && tbl_settle));

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic [4:0]           step;
  slot_t                outer;
  slot_t                inner;
  logic                 table_clock_en;

  // The sequencer is read as SCAN_BUSY in the lite domain, so it takes the
  // synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      state          <= ST_IDLE;
      settle_mode    <= 1'b0;
      discard        <= 1'b0;
      settle_taken   <= 1'b0;
      tbl_ready      <= 1'b0;
      tbl_settle     <= 1'b0;
      att_load_p     <= 1'b0;
      scan_start_p   <= 1'b0;
      commit_lost_p  <= 1'b0;
      step           <= '0;
      outer          <= '0;
      inner          <= '0;
      table_clock_en <= 1'b0;
    end else begin
      att_load_p    <= accept;
      scan_start_p  <= (accept && !frame_last) || settle_now;
      commit_lost_p <= commit_p && !accept;

      // Hand-over
      if (tbl_take_p && tbl_ready) begin
        tbl_ready    <= 1'b0;
        tbl_settle   <= 1'b0;
        settle_taken <= tbl_settle;
      end
      if (swap_p) begin
        settle_taken <= 1'b0;
        if (tbl_settle) begin
          tbl_ready  <= 1'b0;
          tbl_settle <= 1'b0;
        end
        if (settle_mode && state != ST_IDLE) begin
          discard <= 1'b1;
        end
      end

      case (state)
        ST_IDLE: begin
          if (accept) begin
            settle_mode  <= frame_last;
            discard      <= 1'b0;
            settle_taken <= 1'b0;
            tbl_ready    <= 1'b0;
            tbl_settle   <= 1'b0;
            state        <= frame_last ? ST_WAIT : ST_SCAN;
          end
        end

        ST_WAIT: begin
          if (swap_p) begin
            state <= ST_IDLE;
          end else if (idle_clear) begin
            state <= ST_SCAN;
          end
        end

        ST_SCAN: begin
          step <= '0;
          if (scan_done_p) begin
            if (settle_mode) begin
              state <= ST_FILL;
            end else begin
              state          <= ST_WINDOW;
              table_clock_en <= 1'b1;
            end
          end
        end

        ST_FILL: begin
          step <= step + 1'b1;
          if (step == 5'(LAST_SLOT)) begin
            step           <= '0;
            state          <= ST_WINDOW;
            table_clock_en <= 1'b1;
          end
        end

        ST_WINDOW: begin
          step  <= step + 1'b1;
          outer <= '0;
          inner <= '0;
          if (win_done) begin
            state <= ST_SORT;
          end
        end

        ST_SORT: begin
          inner <= inner + 1'b1;
          if (inner == slot_t'(LAST_SLOT)) begin
            inner <= '0;
            outer <= outer + 1'b1;
          end
          if (sort_done) begin
            state          <= ST_IDLE;
            table_clock_en <= 1'b0;
            tbl_ready      <= !discard && !(swap_p && settle_mode);
            tbl_settle     <= settle_mode && !discard && !swap_p;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  assign win_done  = (state == ST_WINDOW) && (step == 5'(WIN_STEPS));
  assign sort_done = (state == ST_SORT) && (outer == slot_t'(LAST_SLOT)) &&
                     (inner == slot_t'(LAST_SLOT));

  // --------------------------------------------------------------------------
  // Slots, records and swap
  // --------------------------------------------------------------------------

  // Fill search over the brightest list
  logic                 fill_active;
  index_t               fill_index;
  logic                 fill_held;
  logic                 free_found;
  slot_t                free_slot;

  assign fill_active = (state == ST_FILL) && (step < 5'(list_count)) && (step < 5'(N_STARS));

  always_comb begin
    fill_index = '0;
    for (int e = 0; e < N_STARS; e++) begin
      if (step == 5'(e)) begin
        fill_index = list_index[e*9 +: 9];
      end
    end
  end

  always_comb begin
    fill_held  = 1'b0;
    free_found = 1'b0;
    free_slot  = '0;
    for (int s = 0; s < N_STARS; s++) begin
      if (next_used[s] && next_index[s] == fill_index) begin
        fill_held = 1'b1;
      end
    end
    for (int s = LAST_SLOT; s >= 0; s--) begin
      if (!next_used[s]) begin
        free_found = 1'b1;
        free_slot  = slot_t'(s);
      end
    end
  end

  // Offset of the record's slot
  offset_t rec_prev_x;
  offset_t rec_prev_y;
  offset_t measured_x;
  offset_t measured_y;

  always_comb begin
    rec_prev_x = '0;
    rec_prev_y = '0;
    for (int s = 0; s < N_STARS; s++) begin
      if (rec.slot == slot_t'(s)) begin
        rec_prev_x = prev_x[s];
        rec_prev_y = prev_y[s];
      end
    end
  end

  assign measured_x = add_residual(rec_prev_x, rec.cx);
  assign measured_y = add_residual(rec_prev_y, rec.cy);

  // Record status
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rec_ok <= '0;
    end else begin
      for (int s = 0; s < N_STARS; s++) begin
        if (rec_valid_p && rec.slot == slot_t'(s)) begin
          rec_ok[s] <= rec.valid;
        end
      end
      if (swap_p) begin
        rec_ok <= '0;
      end
    end
  end

  // Measured offsets, one gate a slot
  for (genvar s = 0; s < N_STARS; s++) begin : g_previous
    logic previous_en;
    logic clk_previous;

    assign previous_en = swap_p || (rec_valid_p && rec.valid && rec.slot == slot_t'(s));

    wce_clock_gate u_gate_previous (
      .clk     (clk),
      .en      (previous_en),
      .test_en (test_en),
      .gclk    (clk_previous)
    );

    offset_t slot_prev_x;
    offset_t slot_prev_y;

    always_ff @(posedge clk_previous or negedge rst_a_n) begin
      if (!rst_a_n) begin
        slot_prev_x <= '0;
        slot_prev_y <= '0;
      end else if (swap_p) begin
        slot_prev_x <= cur_x[s];
        slot_prev_y <= cur_y[s];
      end else begin
        slot_prev_x <= measured_x;
        slot_prev_y <= measured_y;
      end
    end

    assign prev_x[s] = slot_prev_x;
    assign prev_y[s] = slot_prev_y;
  end

  // Settled set of the next period
  // The gate opens for the whole fill, because the slot that a fill writes
  // comes from a search too deep for a gate enable. Each slot keeps its
  // multiplexer under the gate.
  logic next_en;
  logic clk_next;

  assign next_en = settle_now || (state == ST_FILL);

  wce_clock_gate u_gate_next (
    .clk     (clk),
    .en      (next_en),
    .test_en (test_en),
    .gclk    (clk_next)
  );

  always_ff @(posedge clk_next or negedge rst_a_n) begin
    if (!rst_a_n) begin
      next_used <= '0;
      fill      <= '0;
      for (int s = 0; s < N_STARS; s++) begin
        next_index[s] <= '0;
        fill_from[s]  <= '0;
      end
    end else begin
      if (settle_now) begin
        next_used <= used & ~release_slot;
        fill      <= '0;
        for (int s = 0; s < N_STARS; s++) begin
          next_index[s] <= index[s];
        end
      end

      if (fill_active && !fill_held && free_found) begin
        next_used[free_slot]  <= 1'b1;
        next_index[free_slot] <= fill_index;
        fill[free_slot]       <= 1'b1;
        fill_from[free_slot]  <= step[SLOT_BITS-1:0];
      end
    end
  end

  // Readout slots at the period boundary
  logic clk_period;

  wce_clock_gate u_gate_period (
    .clk     (clk),
    .en      (swap_p),
    .test_en (test_en),
    .gclk    (clk_period)
  );

  always_ff @(posedge clk_period or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rd_used  <= '0;
      rd_index <= '0;
      fresh    <= '0;
    end else begin
      rd_used <= used;
      fresh   <= commit_settle ? fill : '0;
      for (int s = 0; s < N_STARS; s++) begin
        rd_index[s*9 +: 9] <= index[s];
      end
    end
  end

  // Slots of the new period
  logic clk_settle;

  wce_clock_gate u_gate_settle (
    .clk     (clk),
    .en      (commit_settle),
    .test_en (test_en),
    .gclk    (clk_settle)
  );

  always_ff @(posedge clk_settle or negedge rst_a_n) begin
    if (!rst_a_n) begin
      used <= '0;
      for (int s = 0; s < N_STARS; s++) begin
        index[s] <= '0;
        cur_x[s] <= '0;
        cur_y[s] <= '0;
        miss[s]  <= '0;
      end
    end else begin
      used <= next_used;
      for (int s = 0; s < N_STARS; s++) begin
        index[s] <= next_index[s];
        if (fill[s] || !next_used[s]) begin
          cur_x[s] <= '0;
          cur_y[s] <= '0;
          miss[s]  <= '0;
        end else begin
          cur_x[s] <= settle_x[s];
          cur_y[s] <= settle_y[s];
          miss[s]  <= miss_next[s];
        end
      end
    end
  end

  // The scan of a settle compares the kept slots
  always_comb begin
    for (int s = 0; s < N_STARS; s++) begin
      slot_used[s]           = settle_mode ? next_used[s] : used[s];
      slot_index[s*9 +: 9]   = settle_mode ? next_index[s] : index[s];
    end
  end

  // --------------------------------------------------------------------------
  // Window pipeline
  // --------------------------------------------------------------------------

  logic table_clk;

  wce_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (table_clock_en),
    .test_en (test_en),
    .gclk    (table_clk)
  );

  slot_t                      pick;
  logic                       pick_valid;
  logic                       pick_fill;
  logic                       pick_occupied;
  logic                       pick_found;
  slot_t                      pick_list;
  logic signed [POS_BITS-1:0] slot_x;
  logic signed [POS_BITS-1:0] slot_y;
  offset_t                    slot_ox;
  offset_t                    slot_oy;
  logic signed [POS_BITS-1:0] list_x;
  logic signed [POS_BITS-1:0] list_y;
  logic signed [POS_BITS-1:0] pick_px;
  logic signed [POS_BITS-1:0] pick_py;
  offset_t                    pick_ox;
  offset_t                    pick_oy;

  assign pick       = (state == ST_SORT) ? outer : step[SLOT_BITS-1:0];
  assign pick_valid = (state == ST_WINDOW) && (step < 5'(N_STARS));

  // Picked slot
  // The window steps run two past the last slot to drain stages A and B.
  // Those picks are never valid, and at 16 slots they alias slots 0 and 1.
  always_comb begin
    pick_fill     = 1'b0;
    pick_occupied = 1'b0;
    pick_found    = 1'b0;
    pick_list     = '0;
    slot_x        = '0;
    slot_y        = '0;
    slot_ox       = '0;
    slot_oy       = '0;
    for (int s = 0; s < N_STARS; s++) begin
      if (pick == slot_t'(s)) begin
        pick_fill     = settle_mode && fill[s];
        pick_occupied = settle_mode ? next_used[s] : used[s];
        pick_found    = slot_found[s];
        pick_list     = fill_from[s];
        slot_x        = slot_px[s*POS_BITS +: POS_BITS];
        slot_y        = slot_py[s*POS_BITS +: POS_BITS];
        slot_ox       = settle_mode ? settle_x[s] : cur_x[s];
        slot_oy       = settle_mode ? settle_y[s] : cur_y[s];
      end
    end
  end

  // Listed star of a fill
  always_comb begin
    list_x = '0;
    list_y = '0;
    for (int e = 0; e < N_STARS; e++) begin
      if (pick_list == slot_t'(e)) begin
        list_x = list_px[e*POS_BITS +: POS_BITS];
        list_y = list_py[e*POS_BITS +: POS_BITS];
      end
    end
  end

  // Source of the position and the offset
  always_comb begin
    if (pick_fill) begin
      pick_px = list_x;
      pick_py = list_y;
      pick_ox = '0;
      pick_oy = '0;
    end else begin
      pick_px = slot_x;
      pick_py = slot_y;
      pick_ox = slot_ox;
      pick_oy = slot_oy;
    end
  end

  // Stage A: window position
  logic                     pos_valid;
  slot_t                    pos_slot;
  logic                     pos_found;
  logic                     pos_occupied;
  logic signed [POS_BITS:0] pos_x;
  logic signed [POS_BITS:0] pos_y;

  always_ff @(posedge table_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pos_valid <= 1'b0;
    end else begin
      pos_valid <= pick_valid;
    end
  end

  // The sort writes the table from stage B at its last inner step, so stage
  // A also loads two steps earlier and stage B one step earlier.
  logic position_en;
  logic clk_position;

  assign position_en = table_clock_en &&
                       (pick_valid || (state == ST_SORT && inner == slot_t'(LAST_SLOT - 2)));

  wce_clock_gate u_gate_position (
    .clk     (clk),
    .en      (position_en),
    .test_en (test_en),
    .gclk    (clk_position)
  );

  always_ff @(posedge clk_position or negedge rst_a_n) begin
    if (!rst_a_n) begin
      pos_slot     <= '0;
      pos_found    <= 1'b0;
      pos_occupied <= 1'b0;
      pos_x        <= '0;
      pos_y        <= '0;
    end else begin
      pos_slot     <= pick;
      pos_found    <= pick_occupied && (pick_fill || pick_found);
      pos_occupied <= pick_occupied;
      pos_x        <= (POS_BITS+1)'(pick_px) + (POS_BITS+1)'(pick_ox);
      pos_y        <= (POS_BITS+1)'(pick_py) + (POS_BITS+1)'(pick_oy);
    end
  end

  // Stage B: origin, fraction and view test
  localparam int ORG_BITS = POS_BITS - 3;

  logic signed [ORG_BITS-1:0] origin_x;
  logic signed [ORG_BITS-1:0] origin_y;
  logic                       in_view;

  assign origin_x = ORG_BITS'(pos_x >>> 4) - ORG_BITS'(8);
  assign origin_y = ORG_BITS'(pos_y >>> 4) - ORG_BITS'(8);
  assign in_view  = pos_found &&
                    (origin_x >= 0) && (origin_x <= ORG_BITS'(2047 - 16)) &&
                    (origin_y >= 0) &&
                    (origin_y + ORG_BITS'(17) <= $signed({3'b000, cfg_frame_lines}));

  logic                 win_valid;
  slot_t                win_slot;
  logic                 win_view;
  logic                 win_occupied;
  logic [COL_BITS-1:0]  win_x0;
  logic [LINE_BITS-1:0] win_y0;
  logic [3:0]           win_fx;
  logic [3:0]           win_fy;

  always_ff @(posedge table_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= pos_valid;
    end
  end

  logic window_en;
  logic clk_window;

  assign window_en = table_clock_en &&
                     (pos_valid || (state == ST_SORT && inner == slot_t'(LAST_SLOT - 1)));

  wce_clock_gate u_gate_window (
    .clk     (clk),
    .en      (window_en),
    .test_en (test_en),
    .gclk    (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_a_n) begin
    if (!rst_a_n) begin
      win_slot     <= '0;
      win_view     <= 1'b0;
      win_occupied <= 1'b0;
      win_x0       <= '0;
      win_y0       <= '0;
      win_fx       <= '0;
      win_fy       <= '0;
    end else begin
      win_slot     <= pos_slot;
      win_view     <= in_view;
      win_occupied <= pos_occupied;
      win_x0       <= origin_x[COL_BITS-1:0];
      win_y0       <= origin_y[LINE_BITS-1:0];
      win_fx       <= pos_x[3:0];
      win_fy       <= pos_y[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Table in row order
  // --------------------------------------------------------------------------

  // Sort by rank: entry k of the table is the slot that has exactly k windows
  // ahead of it in (y0, slot) order. One pair is compared per cycle.
  logic [LINE_BITS-1:0] row_key  [N_STARS];
  logic [N_STARS-1:0]   key_view;
  logic [LINE_BITS-1:0] inner_key;
  logic                 inner_view;
  logic [LINE_BITS-1:0] outer_key;
  logic                 outer_view;
  slot_t                rank;
  logic                 ahead;
  slot_t                place;

  // Compared pair
  always_comb begin
    inner_key  = '0;
    inner_view = 1'b0;
    outer_key  = '0;
    outer_view = 1'b0;
    for (int s = 0; s < N_STARS; s++) begin
      if (inner == slot_t'(s)) begin
        inner_key  = row_key[s];
        inner_view = key_view[s];
      end
      if (outer == slot_t'(s)) begin
        outer_key  = row_key[s];
        outer_view = key_view[s];
      end
    end
  end

  assign ahead = inner_view && ({inner_key, inner} < {outer_key, outer});
  assign place = rank + slot_t'(ahead);

  always_ff @(posedge table_clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rank <= '0;
    end else if (state == ST_SORT && inner != slot_t'(LAST_SLOT)) begin
      rank <= place;
    end else begin
      rank <= '0;
    end
  end

  // Row keys, one gate a slot
  for (genvar s = 0; s < N_STARS; s++) begin : g_key
    logic key_en;
    logic clk_key;

    assign key_en = table_clock_en && (state == ST_WINDOW) && win_valid &&
                    (win_slot == slot_t'(s));

    wce_clock_gate u_gate_key (
      .clk     (clk),
      .en      (key_en),
      .test_en (test_en),
      .gclk    (clk_key)
    );

    logic [LINE_BITS-1:0] slot_key;
    logic                 slot_view;
    logic                 slot_edge;

    always_ff @(posedge clk_key or negedge rst_a_n) begin
      if (!rst_a_n) begin
        slot_key  <= '0;
        slot_view <= 1'b0;
        slot_edge <= 1'b0;
      end else begin
        slot_key  <= win_y0;
        slot_view <= win_view;
        slot_edge <= win_occupied && !win_view;
      end
    end

    assign row_key[s]  = slot_key;
    assign key_view[s] = slot_view;
    assign tbl_edge[s] = slot_edge;
  end

  // Table entries
  // The entry that a sort step writes is a compare of two selected keys,
  // too deep for a gate enable, so every entry opens at the last inner step
  // and keeps its multiplexer.
  logic table_en;
  logic clk_table;

  assign table_en = table_clock_en &&
                    ((state == ST_WINDOW && step == '0) ||
                     (state == ST_SORT && inner == slot_t'(LAST_SLOT)));

  wce_clock_gate u_gate_table (
    .clk     (clk),
    .en      (table_en),
    .test_en (test_en),
    .gclk    (clk_table)
  );

  always_ff @(posedge clk_table or negedge rst_a_n) begin
    if (!rst_a_n) begin
      tbl_entry <= '0;
    end else if (state != ST_SORT) begin
      tbl_entry <= '0;
    end else if (outer_view) begin
      tbl_entry[place].valid <= 1'b1;
      tbl_entry[place].slot  <= outer;
      tbl_entry[place].x0    <= win_x0;
      tbl_entry[place].y0    <= win_y0;
      tbl_entry[place].fx    <= win_fx;
      tbl_entry[place].fy    <= win_fy;
    end
  end

endmodule
