.. ----------------------------------------------------------------------------
.. line_power_release_1_1.rst  Power of each line kind, release 1.1
.. ----------------------------------------------------------------------------

=================================
Run: Line Power of Release 1.1
=================================

1. Method
=========

Release 1.1 was read at the slow corner (1.08 V, 125 C) in the router's
power engine for the bench's peak window, for that window moved by the
pipeline depth, and for one line of each kind that a real frame holds. The
layout is the final database of run 14 (the ECO layout of release 1.1),
and the target was run on it as follows.

::

  make -j2 power-lines POWER_LINES_DB=<run 14 eco results> POWER_LINES_OUT=build/power_lines_rel11
  make -j2 power-lines-fail-cases POWER_LINES_DB=<same> POWER_LINES_OUT=build/power_lines_rel11

The workload, stream and overlap runs of the bench are first run on the
RTL with the top level of the design dumped whole. Each rising edge of
core_clk is sampled there, and each line of each frame is given its kind
from the hit test (even_hit, odd_hit, form_a, form_b and form_slot), the
catalog scan (pred_busy, sched_busy), the readout and clear (rd_en,
clr_en) and memory BIST (sts_mbist_busy). A line is 1024 cycles from the
edge that takes its first beat plus the pipeline depth, so its own sum
writes fall inside it. A picked line must be of its kind, and so must the
lines before and after it, which keeps it in steady state. The readout
straddles lines 0 and 1 of a frame, so its window is the middle 1024
cycles of the readout.

The pipeline depth is 9 cycles, from the edge that takes a beat into the
input registers of wce_cut (stage 0) to the edge at which the sum macro
writes the sum on port B (stage 9). The hit test is registered at edge 1,
the line buffer data at 3, the products and their sum at 4 and 5, the sum
macro is read at 6, its data registered at 7 and the new sum at 8.

Each window then runs on the netlist of the layout in zero delay up to its
end, and the bench's checks up to there must pass. The sign-off reading is
the router's plus the flops' internal-power groups without a condition,
which ``scripts/register_power.py`` computes for both scan flop types as
the reading by duty less the conditioned reading (run record peak power
reading). The 88 spare flops have their clock tied and draw no internal
power.

2. Windows
==========

The windows are listed below. Frames and lines are counted from 0 in each
run, and the times are those of the RTL run.

==========  ========  =====  ====  ===========  ===========  ======  ==========================
Window      Run       Frame  Line  From (ns)    To (ns)      Cycles  Kind
==========  ========  =====  ====  ===========  ===========  ======  ==========================
peak_bench  workload      4     1  2678762.000  2679753.000     102  bench's peak window
peak        workload      4     1  2678847.363  2679837.579     102  peak window, 9 cycles later
idle        workload      2    40  1791060.471  1801001.463    1024  idle
window      stream        3    48  2035265.211  2045206.203    1024  one window (slot 2)
scan        workload      1     8   836676.699   846617.691    1024  catalog scan
readout     overlap       2     0  1293865.251  1303806.243    1024  readout and clear
==========  ========  =====  ====  ===========  ===========  ======  ==========================

3. Results
==========

The power of each window is given below by group, as the router reads it
and, after the slash, as the sign-off reads it (mW). The frame column is
the weighted average of section 4.

===================  =============  =============  =============  =============  =============  =============  =============
Group                peak_bench     peak           idle           window         scan           readout        frame
===================  =============  =============  =============  =============  =============  =============  =============
sequential           12.78 / 22.33  12.74 / 22.31   5.83 / 11.57   5.84 / 11.57   9.44 / 17.17   8.12 / 14.90   5.86 / 11.62
clock tree             7.36 / 7.36    7.34 / 7.34    4.39 / 4.39    4.39 / 4.39    6.28 / 6.28    5.45 / 5.45    4.40 / 4.40
combinational          1.59 / 1.59    1.56 / 1.56    0.16 / 0.16    0.14 / 0.14    0.44 / 0.44    0.64 / 0.64    0.16 / 0.16
SRAM macros          25.87 / 25.87  28.22 / 28.22    0.00 / 0.00    0.01 / 0.01    0.01 / 0.01    7.00 / 7.00    0.01 / 0.01
leakage                0.09 / 0.09    0.09 / 0.09    0.09 / 0.09    0.08 / 0.08    0.08 / 0.08    0.09 / 0.09    0.09 / 0.09
total                47.68 / 57.23  49.94 / 59.51  10.45 / 16.20  10.46 / 16.19  16.25 / 23.98  21.30 / 28.08  10.51 / 16.27
flop default groups           9.55           9.57           5.74           5.73           7.74           6.78           5.76
===================  =============  =============  =============  =============  =============  =============  =============

The same windows are split by unit below. Each clock gate counts with its
unit, and the clock tree holds the buffers and inverters of the tree.

==========  =============  =============  =============  =============  =============  =============  =============
Unit        peak_bench     peak           idle           window         scan           readout        frame
==========  =============  =============  =============  =============  =============  =============  =============
u_pred        3.99 / 6.81    3.89 / 6.71    0.01 / 0.01    0.01 / 0.01    3.86 / 6.66    0.01 / 0.01    0.04 / 0.07
u_sched       1.66 / 3.29    1.66 / 3.29    1.65 / 3.28    1.65 / 3.28    1.64 / 3.28    1.65 / 3.27    1.65 / 3.28
u_cut         2.04 / 3.52    2.02 / 3.50    1.72 / 3.25    1.70 / 3.23    1.70 / 3.23    1.71 / 3.24    1.71 / 3.25
u_shift       1.13 / 1.68    1.13 / 1.68    0.74 / 1.48    0.76 / 1.49    0.76 / 1.34    0.74 / 1.46    0.74 / 1.48
u_acc         2.14 / 3.57    2.16 / 3.60    1.61 / 3.22    1.62 / 3.22    1.61 / 2.57    1.85 / 3.30    1.61 / 3.21
u_cent        2.52 / 3.91    2.54 / 3.95    0.01 / 0.01    0.01 / 0.01    0.01 / 0.01    2.28 / 3.51    0.01 / 0.01
u_regs        0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18
u_mbist       0.02 / 0.02    0.02 / 0.02    0.00 / 0.00    0.00 / 0.00    0.00 / 0.00    0.00 / 0.00    0.00 / 0.00
u_lite        0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18    0.09 / 0.18
SRAMs       25.91 / 25.91  28.25 / 28.25    0.03 / 0.03    0.04 / 0.04    0.04 / 0.04    7.04 / 7.04    0.04 / 0.04
clock tree    7.35 / 7.35    7.33 / 7.33    4.38 / 4.38    4.38 / 4.38    6.27 / 6.27    5.45 / 5.45    4.40 / 4.40
others        0.76 / 0.81    0.77 / 0.82    0.12 / 0.17    0.11 / 0.17    0.16 / 0.22    0.39 / 0.44    0.12 / 0.17
total       47.68 / 57.23  49.94 / 59.51  10.45 / 16.20  10.46 / 16.19  16.25 / 23.98  21.30 / 28.08  10.51 / 16.27
==========  =============  =============  =============  =============  =============  =============  =============

The bench's peak window reads 47.68 mW, as the peak-power file of release
1.1 does (47.677 mW), and its sign-off reading of 57.23 mW lies 0.05 mW
below the sign-off command's 57.278 mW in that file. Moved by the pipeline depth, the peak
window reads 49.94 mW, 2.35 mW more in the sum macros, whose writes of the
last beats now fall inside it. This moved window is the peak for the
release 2.0 target.

An idle line reads 10.45 mW, nearly all of it in the flops of u_sched,
u_cut, u_shift and u_acc and in the clock tree that feeds them. These
units are not gated in release 1.1, and their flops take every edge,
although only about one rising edge in 800 captures a new value. A line crossed by one
window draws the same, because the window takes 9 of its 1024 beats.

4. Frame Average
================

The frame holds 2048 lines of 1024 beats (2,097,152 cycles) with no
horizontal blanking. Its 12 stars have 16-line windows on different lines,
the catalog scan of 512 entries runs once a frame, and the readout and
clear follow each period of COADD_FRAMES frames, which is 1 at reset
(Window Coaddition Engine: Interface, section 3.1). The weights below
follow from the scan of 17,647 cycles (SCAN_BUSY in the workload run) and
the readout and clear of 1,957 cycles (overlap run). The vertical blanking
of 4 cycles is left out. Memory BIST has no share, since frames that
arrive while it runs are ignored (same document, section 3.4).

=========  =============  =========
Line kind  Lines a frame  Share (%)
=========  =============  =========
window           192.000      9.375
scan              17.233      0.841
readout            1.911      0.093
idle            1836.855     89.690
=========  =============  =========

The frame averages 10.51 mW in the router's reading and 16.27 mW in the
sign-off's.

5. Checks
=========

``make power-lines-fail-cases`` feeds each check a copy of a good input
with one fact changed, and every check failed with its message: a line of
another kind, a frame's last line, a frame without readout, a readout
window that meets the scan, a missing pick, a misspelt or unknown pick, a
frame or line past the run, a run without the peak figures, a missing RTL
log, a window that the windows file lacks, an RTL run with a failure or
without BENCH PASS, a dump without a net, a peak outside the lines, a
netlist run with a failure, a dump that misses the window or did not
close, a moved peak figure, a flop clock that turns unknown inside the
window, a dump of another scope (198,374 pins without activity), a
windows file without a readout, a design total that the instances do not
add up to, line kinds that exceed the frame, and a flop type left out of
the sign-off reading (108 sg13g2_sdfrbp_2 drawing 0.231 mW).

``make -j2 power-lines`` took 10 min 44 s from an empty folder, with at
most two jobs at a time (four threads), and the faulty cases 1 min.

6. Not Checked
==============

* The sign-off command was not run on these windows. Its reading is the
  router's plus the hand computation of the flops' unconditioned groups,
  which met the command within 0.05 mW in the bench's peak window only.
* Only the slow corner was read.
* In the scan line (frame 1 of the workload run) no sum or line-buffer
  word has yet been read, so 931 flops hold an unknown value through the
  window in the zero-delay run: the macros' read-data registers and the
  scan inputs that follow them. They do not switch, and the hand
  computation takes their state as 0. The first window of the stream run
  (frame 1) had the same fault, so the window line is taken from frame 3.
* The window line of the stream run has two cycles of horizontal blanking
  after each line, so its window holds two idle cycles of a real line.
* The top footprint row of each window (line y0, line buffer writes only)
  counts as an idle line.
* The scan line of frame 1 has an empty window table, and the readout is
  that of the overlap case's stars. Neither was compared with a second
  line of its kind.
