// ----------------------------------------------------------------------------
// wce_cut.sv  Window hit test and footprint coordinates
// ----------------------------------------------------------------------------

module wce_cut
  import wce_pkg::*;
#(
  parameter int N_STARS = 12
) (
  input  logic                       clk,
  input  logic                       rst_a_n,
  input  logic                       rst_s_n,
  input  logic                       test_en,

  // Sensor stream
  input  logic                       pix_valid,
  input  logic [23:0]                pix_data,
  input  logic                       pix_sof,
  input  logic                       pix_eol,

  // Configuration
  input  logic                       cfg_enable,
  input  logic [11:0]                cfg_frame_lines,
  input  logic [7:0]                 cfg_coadd_frames,
  input  logic                       sum_ready,

  // Window table
  input  table_entry_t [N_STARS-1:0] tbl_entry,
  input  logic [N_STARS-1:0]         tbl_edge,
  input  logic                       tbl_ready,
  input  logic                       tbl_settle,
  output logic                       tbl_take_p,

  // Period control
  output logic                       frame_last,
  input  logic                       idle_clear,
  output logic                       swap_p,
  output logic                       swap_settle,
  output logic                       swap_pending,
  output logic                       active_set,
  output logic [N_STARS-1:0]         period_edge,
  output logic [N_STARS-1:0]         period_overlap,
  output logic                       period_stream,
  output logic                       period_dropped,
  output logic [5:0]                 period_count,
  output logic [31:0]                periods,
  output logic [15:0]                dropped,
  output logic [21:0]                beats,
  output logic                       table_late_p,
  output logic                       overrun_p,
  output logic                       stream_err_p,

  // Beat to the shifter
  output logic                       beat_valid,
  output logic                       beat_set,
  output logic [23:0]                beat_data,
  output logic                       even_hit,
  output logic [3:0]                 even_entry,
  output logic [3:0]                 even_j,
  output logic                       odd_hit,
  output logic [3:0]                 odd_entry,
  output logic [3:0]                 odd_j,
  output logic                       odd_read,
  output logic                       form_a,
  output logic                       form_b,
  output logic [SLOT_BITS-1:0]       form_slot,
  output logic [3:0]                 form_wy,
  output logic [3:0]                 form_wx,
  output logic [3:0]                 form_fx,
  output logic [3:0]                 form_fy
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Earliest entry of a hit vector, one-hot
  function automatic logic [N_STARS-1:0] earliest(input logic [N_STARS-1:0] hits);
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < N_STARS; e++) begin
      earliest[e] = hits[e] & ~seen;
      seen        = seen | hits[e];
    end
  endfunction

  // Entry number of a one-hot vector
  function automatic logic [3:0] entry_number(input logic [N_STARS-1:0] owner);
    entry_number = '0;
    for (int e = 0; e < N_STARS; e++) begin
      entry_number = entry_number | ({4{owner[e]}} & 4'(e));
    end
  endfunction

  // One-hot vector of an entry number
  function automatic logic [N_STARS-1:0] entry_vector(input logic hit, input logic [3:0] entry);
    for (int e = 0; e < N_STARS; e++) begin
      entry_vector[e] = hit & (entry == 4'(e));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [23:0] in_data;
  logic        in_sof;
  logic        in_eol;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
      in_sof   <= 1'b0;
      in_eol   <= 1'b0;
    end else begin
      in_valid <= pix_valid;
      in_data  <= pix_data;
      in_sof   <= pix_sof;
      in_eol   <= pix_eol;
    end
  end

  // --------------------------------------------------------------------------
  // Stream position and errors
  // --------------------------------------------------------------------------

  logic                 running;
  logic                 synced;
  logic                 in_frame;
  logic                 line_over;
  logic [BEAT_BITS-1:0] beat_count;
  logic [LINE_BITS-1:0] line_count;

  logic                 beat_in;
  logic                 frame_start;
  logic                 frame_beat;
  logic                 beat_taken;
  logic                 pixel_taken;
  logic                 period_start;
  logic [BEAT_BITS-1:0] beat_index;
  logic [LINE_BITS-1:0] line_index;
  logic                 last_beat;
  logic                 line_end;
  logic                 frame_end;
  logic                 frame_normal;
  logic                 stream_error;

  assign running      = cfg_enable & sum_ready;
  assign beat_in      = in_valid & running;
  assign frame_start  = beat_in & in_sof;
  assign frame_beat   = frame_start | (beat_in & in_frame);
  assign beat_taken   = frame_start | (beat_in & in_frame & ~line_over);
  assign pixel_taken  = beat_taken & ~swap_pending;
  assign period_start = frame_start & ~synced;

  // A start of frame restarts the position at once, also in mid-frame
  assign beat_index   = in_sof ? '0 : beat_count;
  assign line_index   = in_sof ? '0 : line_count;

  assign last_beat    = (beat_index == BEAT_BITS'(LINE_BEATS - 1)) & ~line_over;
  assign line_end     = frame_beat & in_eol;
  assign frame_end    = line_end & (line_index == cfg_frame_lines - 12'd1);
  assign frame_normal = frame_end & last_beat;

  assign stream_error = (frame_start & in_frame)
                      | (beat_in & ~in_sof & ~in_frame & synced)
                      | (beat_in & ~in_sof & in_frame & line_over)
                      | (line_end & ~last_beat);

  // Until the first start of frame after running begins, beats are dropped
  // without an error, because the sensor may be in mid-frame.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      synced   <= 1'b0;
      in_frame <= 1'b0;
    end else if (!running) begin
      synced   <= 1'b0;
      in_frame <= 1'b0;
    end else if (frame_beat) begin
      synced   <= 1'b1;
      in_frame <= ~frame_end;
    end
  end

  // Beat position
  logic beat_step;
  logic clk_beat;

  assign beat_step = line_end | beat_taken;

  wce_clock_gate u_gate_beat (
    .clk     (clk),
    .en      (beat_step),
    .test_en (test_en),
    .gclk    (clk_beat)
  );

  always_ff @(posedge clk_beat or negedge rst_a_n) begin
    if (!rst_a_n) begin
      line_over  <= 1'b0;
      beat_count <= '0;
    end else begin
      line_over  <= ~line_end & (&beat_index);
      beat_count <= line_end ? '0 : beat_index + 10'd1;
    end
  end

  // Line position and row flags change only at a line end or a start of frame
  logic line_step;
  logic clk_line;

  assign line_step = line_end | frame_start;

  wce_clock_gate u_gate_line (
    .clk     (clk),
    .en      (line_step),
    .test_en (test_en),
    .gclk    (clk_line)
  );

  always_ff @(posedge clk_line or negedge rst_a_n) begin
    if (!rst_a_n) begin
      line_count <= '0;
    end else begin
      line_count <= (line_end & ~frame_end) ? line_index + 12'd1 : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Window table
  // --------------------------------------------------------------------------

  table_entry_t [N_STARS-1:0] windows;
  logic [N_STARS-1:0]         window_edges;
  logic                       frame_done;
  logic                       take_now;
  logic                       clk_table;

  assign take_now = frame_done & tbl_ready;

  wce_clock_gate u_gate_table (
    .clk     (clk),
    .en      (take_now),
    .test_en (test_en),
    .gclk    (clk_table)
  );

  always_ff @(posedge clk_table or negedge rst_a_n) begin
    if (!rst_a_n) begin
      windows      <= '0;
      window_edges <= '0;
    end else begin
      windows      <= tbl_entry;
      window_edges <= tbl_edge;
    end
  end

  // --------------------------------------------------------------------------
  // Row flags
  // --------------------------------------------------------------------------

  // The flags of the next line and the slots that hold a window are found
  // one entry a cycle, from each line end, start of frame and take. A line
  // that an error cuts to fewer than N_STARS cycles can leave some next-line
  // flags from the line before.
  logic [SLOT_BITS:0]   walk_index;
  logic                 walk_valid;
  logic [SLOT_BITS-1:0] walk_slot;
  logic [LINE_BITS-1:0] walk_y0;
  logic [LINE_BITS:0]   walk_offset;
  logic                 walk_row;
  logic [N_STARS-1:0]   windowed;
  logic [N_STARS-1:0]   rows_next;

  always_comb begin
    walk_valid = 1'b0;
    walk_slot  = '0;
    walk_y0    = '0;
    for (int e = 0; e < N_STARS; e++) begin
      if (walk_index == (SLOT_BITS+1)'(e)) begin
        walk_valid = windows[e].valid;
        walk_slot  = windows[e].slot;
        walk_y0    = windows[e].y0;
      end
    end
  end

  assign walk_offset = {1'b0, line_count} - {1'b0, walk_y0};
  assign walk_row    = walk_valid & ((walk_offset[LINE_BITS:4] == '0) | (&walk_offset));

  // The walk keeps its per-entry multiplexers, and its gate opens only for
  // the cycles of a walk and the events that start one.
  logic walk_step;
  logic clk_walk;

  assign walk_step = take_now | frame_start | line_end | (walk_index < (SLOT_BITS+1)'(N_STARS));

  wce_clock_gate u_gate_walk (
    .clk     (clk),
    .en      (walk_step),
    .test_en (test_en),
    .gclk    (clk_walk)
  );

  always_ff @(posedge clk_walk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      walk_index <= (SLOT_BITS+1)'(N_STARS);
      windowed   <= '0;
      rows_next  <= '0;
    end else begin
      if (take_now | frame_start | line_end) begin
        walk_index <= '0;
      end else if (walk_index < (SLOT_BITS+1)'(N_STARS)) begin
        walk_index <= walk_index + 1'b1;
        for (int e = 0; e < N_STARS; e++) begin
          if (walk_index == (SLOT_BITS+1)'(e)) begin
            rows_next[e] <= walk_row;
          end
          if (walk_valid & (walk_slot == SLOT_BITS'(e))) begin
            windowed[e] <= 1'b1;
          end
        end
      end
      if (take_now) begin
        windowed <= '0;
      end
    end
  end

  // Line 0 takes its flags straight from the table, so a frame restarted by
  // an early start of frame is cut like any other.
  logic [N_STARS-1:0] rows_now_q;
  logic [N_STARS-1:0] rows_above_q;
  logic [N_STARS-1:0] rows_now;
  logic [N_STARS-1:0] rows_above;
  logic [N_STARS-1:0] rows_first;
  logic [N_STARS-1:0] rows_second;

  always_comb begin
    for (int e = 0; e < N_STARS; e++) begin
      rows_first[e]  = windows[e].valid & (windows[e].y0 == '0);
      rows_second[e] = windows[e].valid & (windows[e].y0[LINE_BITS-1:1] == '0);
    end
  end

  assign rows_now   = in_sof ? rows_first : rows_now_q;
  assign rows_above = in_sof ? '0 : rows_above_q;

  // rows_any marks a line that some window crosses
  logic [N_STARS-1:0] rows_now_next;
  logic               rows_any;

  assign rows_now_next = line_end ? (in_sof ? rows_second : rows_next) : rows_first;

  always_ff @(posedge clk_line or negedge rst_a_n) begin
    if (!rst_a_n) begin
      rows_now_q   <= '0;
      rows_above_q <= '0;
      rows_any     <= 1'b0;
    end else begin
      rows_now_q   <= rows_now_next;
      rows_above_q <= line_end ? rows_now : '0;
      rows_any     <= |rows_now_next;
    end
  end

  // --------------------------------------------------------------------------
  // Hit test
  // --------------------------------------------------------------------------

  logic [N_STARS-1:0][BEAT_BITS:0] column_offset;
  logic [N_STARS-1:0][3:0]         word;
  logic [N_STARS-1:0]              word_in;
  logic [N_STARS-1:0]              word_last;
  logic [N_STARS-1:0]              even_columns;
  logic [N_STARS-1:0]              odd_columns;

  always_comb begin
    for (int e = 0; e < N_STARS; e++) begin
      column_offset[e] = {1'b0, beat_index} - {1'b0, windows[e].x0[COL_BITS-1:1]};
      word[e]          = column_offset[e][3:0];
      word_in[e]       = column_offset[e][BEAT_BITS:4] == '0;
      word_last[e]     = word[e][3] & (word[e][2:0] == '0);
      even_columns[e]  = word_in[e] & (~word[e][3] | word_last[e])
                       & ~(windows[e].x0[0] & (word[e] == '0));
      odd_columns[e]   = word_in[e] & (~word[e][3] | (windows[e].x0[0] & word_last[e]));
    end
  end

  // Owners
  logic [N_STARS-1:0] even_now;
  logic [N_STARS-1:0] even_above;
  logic [N_STARS-1:0] odd_now;
  logic [N_STARS-1:0] odd_above;
  logic [N_STARS-1:0] even_owner;
  logic [N_STARS-1:0] even_above_owner;
  logic [N_STARS-1:0] odd_owner;
  logic [N_STARS-1:0] odd_above_owner;

  assign even_now         = even_columns & rows_now & {N_STARS{pixel_taken}};
  assign even_above       = even_columns & rows_above;
  assign odd_now          = odd_columns & rows_now & {N_STARS{pixel_taken}};
  assign odd_above        = odd_columns & rows_above;
  assign even_owner       = earliest(even_now);
  assign even_above_owner = earliest(even_above);
  assign odd_owner        = earliest(odd_now);
  assign odd_above_owner  = earliest(odd_above);

  // Owners of the previous beat's odd column
  logic               left_hit;
  logic [3:0]         left_entry;
  logic               left_above_hit;
  logic [3:0]         left_above_entry;
  logic [N_STARS-1:0] left_owner;
  logic [N_STARS-1:0] left_above_owner;

  assign left_owner       = entry_vector(left_hit, left_entry);
  assign left_above_owner = entry_vector(left_above_hit, left_above_entry);

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      left_hit       <= 1'b0;
      left_above_hit <= 1'b0;
    end else if (line_end) begin
      left_hit       <= 1'b0;
      left_above_hit <= 1'b0;
    end else if (pixel_taken) begin
      left_hit       <= |odd_now;
      left_above_hit <= |odd_above;
    end
  end

  logic left_step;
  logic clk_left;

  // The entries are read only with their hit flags, which stay low on a
  // line that no window crosses.
  assign left_step = pixel_taken & ~line_end & (in_sof | rows_any);

  wce_clock_gate u_gate_left (
    .clk     (clk),
    .en      (left_step),
    .test_en (test_en),
    .gclk    (clk_left)
  );

  always_ff @(posedge clk_left or negedge rst_a_n) begin
    if (!rst_a_n) begin
      left_entry       <= '0;
      left_above_entry <= '0;
    end else begin
      left_entry       <= entry_number(odd_owner);
      left_above_entry <= entry_number(odd_above_owner);
    end
  end

  // Both outputs need the even pixel, so they belong to its owner and are
  // formed only where that owner holds the other three footprint pixels.
  logic form_a_next;
  logic form_b_next;

  assign form_b_next = (|(even_owner & even_above_owner))
                     & (|(even_owner & odd_owner))
                     & (|(even_owner & odd_above_owner));
  assign form_a_next = (|(even_owner & even_above_owner))
                     & (|(even_owner & left_owner))
                     & (|(even_owner & left_above_owner));

  // Fields of the even owner
  logic [3:0]           even_word;
  logic [3:0]           odd_word;
  logic [SLOT_BITS-1:0] owner_slot;
  logic [3:0]           owner_fx;
  logic [3:0]           owner_fy;
  logic [3:0]           owner_row;
  logic                 owner_odd_origin;

  always_comb begin
    even_word        = '0;
    odd_word         = '0;
    owner_slot       = '0;
    owner_fx         = '0;
    owner_fy         = '0;
    owner_row        = '0;
    owner_odd_origin = 1'b0;
    for (int e = 0; e < N_STARS; e++) begin
      even_word        = even_word        | ({4{even_owner[e]}} & word[e]);
      odd_word         = odd_word         | ({4{odd_owner[e]}} & word[e]);
      owner_slot       = owner_slot       | ({SLOT_BITS{even_owner[e]}} & windows[e].slot);
      owner_fx         = owner_fx         | ({4{even_owner[e]}} & windows[e].fx);
      owner_fy         = owner_fy         | ({4{even_owner[e]}} & windows[e].fy);
      owner_row        = owner_row        | ({4{even_owner[e]}} & windows[e].y0[3:0]);
      owner_odd_origin = owner_odd_origin | (even_owner[e] & windows[e].x0[0]);
    end
  end

  // --------------------------------------------------------------------------
  // Stage 1 outputs
  // --------------------------------------------------------------------------

  // The odd word of the row above is read only when its owner also owns the
  // pixel below it, because output B or the next beat's output A needs it
  // only then.
  logic odd_read_next;

  assign odd_read_next = |(odd_owner & odd_above_owner);

  // These registers drive the line buffer address and enables
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      beat_valid <= 1'b0;
      even_hit   <= 1'b0;
      odd_hit    <= 1'b0;
      odd_read   <= 1'b0;
    end else begin
      beat_valid <= pixel_taken;
      even_hit   <= |even_now;
      odd_hit    <= |odd_now;
      odd_read   <= odd_read_next;
    end
  end

  // These registers drive the line buffer enables too, so their reset
  // asserts and releases on clk.
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      form_a <= 1'b0;
      form_b <= 1'b0;
    end else begin
      form_a <= form_a_next;
      form_b <= form_b_next;
    end
  end

  // Beat fields, read downstream only with a hit. A hit needs a row flag of
  // the current line, so the fields load only on valid beats of a line that
  // a window crosses.
  logic stage_load;
  logic clk_stage;

  assign stage_load = (in_valid & (in_sof | rows_any)) | !rst_s_n;

  wce_clock_gate u_gate_stage (
    .clk     (clk),
    .en      (stage_load),
    .test_en (test_en),
    .gclk    (clk_stage)
  );

  always_ff @(posedge clk_stage) begin
    if (!rst_s_n) begin
      even_entry <= '0;
      even_j     <= '0;
      odd_entry  <= '0;
      odd_j      <= '0;
    end else begin
      even_entry <= entry_number(even_owner);
      even_j     <= even_word;
      odd_entry  <= entry_number(odd_owner);
      odd_j      <= odd_word;
    end
  end

  // Output A sits at wx = 2 j - x0[0] - 1 and B one column to its right
  always_ff @(posedge clk_stage or negedge rst_a_n) begin
    if (!rst_a_n) begin
      beat_set  <= 1'b0;
      beat_data <= '0;
      form_slot <= '0;
      form_wy   <= '0;
      form_wx   <= '0;
      form_fx   <= '0;
      form_fy   <= '0;
    end else begin
      beat_set  <= active_set;
      beat_data <= in_data;
      form_slot <= owner_slot;
      form_wy   <= line_count[3:0] + ~owner_row;
      form_wx   <= {even_word[2:0] - 3'd1, ~owner_odd_origin};
      form_fx   <= owner_fx;
      form_fy   <= owner_fy;
    end
  end

  // --------------------------------------------------------------------------
  // Formed outputs per slot
  // --------------------------------------------------------------------------

  // A window forms at most 256 outputs a frame, so bit 8 marks a full one
  logic [8:0]         formed [N_STARS];
  logic [8:0]         formed_slot;
  logic [8:0]         formed_sum;
  logic               formed_write;
  logic [N_STARS-1:0] formed_full;

  always_comb begin
    formed_slot = '0;
    for (int s = 0; s < N_STARS; s++) begin
      formed_slot = formed_slot | ({9{form_slot == SLOT_BITS'(s)}} & formed[s]);
    end
  end

  assign formed_write = beat_valid & (form_a | form_b) & ~formed_slot[8];
  assign formed_sum   = formed_slot + {8'd0, form_a} + {8'd0, form_b};

  always_comb begin
    for (int s = 0; s < N_STARS; s++) begin
      formed_full[s] = (formed_write & (form_slot == SLOT_BITS'(s))) ? formed_sum[8]
                                                                      : formed[s][8];
    end
  end

  // A full count takes its own value back, so the gate of a slot opens on
  // every formed beat of that slot without the full bit in its enable.
  logic [8:0] formed_next;

  assign formed_next = frame_start ? '0 : (formed_slot[8] ? formed_slot : formed_sum);

  for (genvar s = 0; s < N_STARS; s++) begin : slot_counts
    logic count_step;
    logic clk_count;

    assign count_step = frame_start | (beat_valid & (form_a | form_b) & (form_slot == SLOT_BITS'(s)));

    wce_clock_gate u_gate_formed (
      .clk     (clk),
      .en      (count_step),
      .test_en (test_en),
      .gclk    (clk_count)
    );

    always_ff @(posedge clk_count or negedge rst_a_n) begin
      if (!rst_a_n) begin
        formed[s] <= '0;
      end else begin
        formed[s] <= formed_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beats per frame
  // --------------------------------------------------------------------------

  logic [21:0] frame_beats;
  logic        clk_frame_beats;

  wce_clock_gate u_gate_frame_beats (
    .clk     (clk),
    .en      (beat_taken),
    .test_en (test_en),
    .gclk    (clk_frame_beats)
  );

  always_ff @(posedge clk_frame_beats or negedge rst_a_n) begin
    if (!rst_a_n) begin
      frame_beats <= '0;
    end else begin
      frame_beats <= frame_start ? 22'd1 : frame_beats + 22'd1;
    end
  end

  // The frame end decode is too deep for a gate enable, so this gate opens
  // at every line end and the register keeps its multiplexer.
  logic beats_step;
  logic clk_beats;

  assign beats_step = line_end | !rst_s_n;

  wce_clock_gate u_gate_beats (
    .clk     (clk),
    .en      (beats_step),
    .test_en (test_en),
    .gclk    (clk_beats)
  );

  always_ff @(posedge clk_beats) begin
    if (!rst_s_n) begin
      beats <= '0;
    end else if (frame_normal) begin
      beats <= frame_beats + 22'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Period control
  // --------------------------------------------------------------------------

  // The frame end is handled one cycle after stage 1 sees it, so that the
  // count of the last beat's outputs is in.
  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= frame_normal;
    end
  end

  logic [7:0]         frame_count;
  logic               period_end;
  logic               frame_counted;
  logic               close_now;
  logic               drop_now;
  logic               swap_now;
  logic               period_fresh;
  logic [7:0]         frame_count_next;
  logic               pending_next;
  logic [N_STARS-1:0] frame_edge;
  logic [N_STARS-1:0] frame_overlap;

  assign period_end    = ({1'b0, frame_count} + 9'd1) >= {1'b0, cfg_coadd_frames};
  assign frame_counted = frame_done & ~swap_pending;
  assign close_now     = frame_counted & period_end;
  assign drop_now      = frame_done & swap_pending;
  assign swap_now      = (close_now | drop_now) & idle_clear;
  assign period_fresh  = period_start & ~swap_pending;
  assign frame_edge    = window_edges;
  assign frame_overlap = windowed & ~formed_full;

  always_comb begin
    frame_count_next = frame_count;
    pending_next     = swap_pending;
    if (close_now) begin
      frame_count_next = '0;
      pending_next     = ~idle_clear;
    end else if (frame_counted) begin
      frame_count_next = frame_count + 8'd1;
    end else if (period_fresh) begin
      frame_count_next = '0;
    end
    if (drop_now & idle_clear) begin
      pending_next = 1'b0;
    end
  end

  logic frame_step;
  logic clk_frame_count;

  assign frame_step = (frame_done | period_start) & ~swap_pending;

  wce_clock_gate u_gate_frame_count (
    .clk     (clk),
    .en      (frame_step),
    .test_en (test_en),
    .gclk    (clk_frame_count)
  );

  always_ff @(posedge clk_frame_count or negedge rst_a_n) begin
    if (!rst_a_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count_next;
    end
  end

  // The active set selects the sum macros' port A enables, so this group
  // takes the synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      frame_last   <= 1'b0;
      active_set   <= 1'b0;
      tbl_take_p   <= 1'b0;
      table_late_p <= 1'b0;
      swap_p       <= 1'b0;
      swap_settle  <= 1'b0;
      overrun_p    <= 1'b0;
      stream_err_p <= 1'b0;
      period_count <= '0;
    end else begin
      frame_last   <= pending_next
                    | (({1'b0, frame_count_next} + 9'd1) >= {1'b0, cfg_coadd_frames});
      active_set   <= active_set ^ swap_now;
      tbl_take_p   <= take_now;
      table_late_p <= frame_done & ~tbl_ready;
      swap_p       <= swap_now;
      swap_settle  <= swap_now & take_now & tbl_settle;
      overrun_p    <= drop_now;
      stream_err_p <= stream_error;
      if (swap_now) begin
        period_count <= periods[5:0];
      end
    end
  end

  // Status read by the register bank
  always_ff @(posedge clk) begin
    if (!rst_s_n) begin
      swap_pending <= 1'b0;
    end else begin
      swap_pending <= pending_next;
    end
  end

  // A swap falls only on a frame_done cycle, whose decode is too deep for a
  // gate enable, so the period count gates on frame_done and keeps its
  // multiplexer.
  logic periods_step;
  logic clk_periods;

  assign periods_step = frame_done | !rst_s_n;

  wce_clock_gate u_gate_periods (
    .clk     (clk),
    .en      (periods_step),
    .test_en (test_en),
    .gclk    (clk_periods)
  );

  always_ff @(posedge clk_periods) begin
    if (!rst_s_n) begin
      periods <= '0;
    end else if (swap_now) begin
      periods <= periods + 32'd1;
    end
  end

  // Dropped frames, saturating
  logic dropped_step;
  logic clk_dropped;

  assign dropped_step = drop_now | !rst_s_n;

  wce_clock_gate u_gate_dropped (
    .clk     (clk),
    .en      (dropped_step),
    .test_en (test_en),
    .gclk    (clk_dropped)
  );

  always_ff @(posedge clk_dropped) begin
    if (!rst_s_n) begin
      dropped <= '0;
    end else begin
      dropped <= dropped + {15'd0, ~(&dropped)};
    end
  end

  // --------------------------------------------------------------------------
  // Period flags
  // --------------------------------------------------------------------------

  // Sums left in the active set by a period that ENABLE cut short
  logic active_used;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      active_used <= 1'b0;
    end else if (swap_now | ~sum_ready) begin
      active_used <= 1'b0;
    end else if (beat_valid) begin
      active_used <= 1'b1;
    end
  end

  // An error after the period's last frame has ended belongs to the next one
  logic [N_STARS-1:0] edge_flags;
  logic [N_STARS-1:0] overlap_flags;
  logic               stream_flag;
  logic               stream_later;
  logic               dropped_flag;
  logic               error_later;

  assign error_later = swap_pending | close_now;

  always_ff @(posedge clk or negedge rst_a_n) begin
    if (!rst_a_n) begin
      stream_flag  <= 1'b0;
      stream_later <= 1'b0;
      dropped_flag <= 1'b0;
    end else if (swap_now) begin
      stream_flag  <= stream_later | stream_error;
      stream_later <= 1'b0;
      dropped_flag <= drop_now;
    end else if (period_fresh) begin
      stream_flag  <= active_used | stream_error;
    end else begin
      stream_flag  <= stream_flag | (stream_error & ~error_later);
      stream_later <= stream_later | (stream_error & error_later);
    end
  end

  // Window flags change only on a frame_done cycle or a period start. The
  // swap inside frame_done is too deep for a gate enable, so these keep
  // their multiplexers.
  logic flags_step;
  logic clk_flags;

  assign flags_step = frame_done | period_start;

  wce_clock_gate u_gate_flags (
    .clk     (clk),
    .en      (flags_step),
    .test_en (test_en),
    .gclk    (clk_flags)
  );

  always_ff @(posedge clk_flags or negedge rst_a_n) begin
    if (!rst_a_n) begin
      edge_flags     <= '0;
      overlap_flags  <= '0;
      period_edge    <= '0;
      period_overlap <= '0;
      period_stream  <= 1'b0;
      period_dropped <= 1'b0;
    end else if (swap_now) begin
      period_edge    <= edge_flags | (frame_counted ? frame_edge : '0);
      period_overlap <= overlap_flags | (frame_counted ? frame_overlap : '0);
      period_stream  <= stream_flag;
      period_dropped <= dropped_flag;
      edge_flags     <= '0;
      overlap_flags  <= '0;
    end else if (period_fresh) begin
      edge_flags     <= '0;
      overlap_flags  <= '0;
    end else if (frame_counted) begin
      edge_flags     <= edge_flags | frame_edge;
      overlap_flags  <= overlap_flags | frame_overlap;
    end
  end

endmodule
