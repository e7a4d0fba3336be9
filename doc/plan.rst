.. ----------------------------------------------------------------------------
.. plan.rst  Specification of the window coaddition engine
.. ----------------------------------------------------------------------------

=============================================
Window Coaddition Engine: Specification
=============================================

1 Design
========

The window coaddition engine is the star-window front end of a star-tracker
processor. For every frame it predicts where the tracked catalog stars fall on
the focal plane, cuts a 16 x 16 pixel window around each star from the sensor
stream, shifts the window by the star's sub-pixel position, and adds it into
32-bit per-pixel sums. Up to N_STARS stars are tracked, one in each slot. At
the end of a coaddition period of COADD_FRAMES frames the two sum sets swap.
The centroid unit then measures every star in the finished set and sends one
64-bit record per slot to the attitude processor and to the scheduler. The
block takes one beat of two pixels in every cycle of core_clk at 103 MHz and
never stalls the sensor, so a 2048 x 2048 frame takes 2,097,152 cycles.

The ports, registers, record format and resets are given in the Window
Coaddition Engine Interface. This document gives the function, the pipeline,
the derived sizes and margins, the floorplan and the clocking.

1.1 Units
---------

The block is built in two levels from one RTL: wce with 12 slots and
wce_s16 with 16 (section 15). Each level's top module holds the core
wce_core as u_core and sets its parameter N_STARS, the number of slots,
which the core passes to the units. The units are listed below.

===============  ==========  ==============================================================
Unit             Module      Function
===============  ==========  ==============================================================
Predictor        wce_pred    Catalog scan, rotation, projection, brightest-N list, slot positions
Scheduler        wce_sched   Slots and offsets by catalog index, window table in row order
Cutter           wce_cut     Line and beat count, one-cycle hit test, footprint coordinates
Shifter          wce_shift   Line buffers and bilinear weights
Accumulator      wce_acc     Read-modify-write of the active set, clear of the idle set
Centroid unit    wce_cent    Readout, background removal, moments, division, records
Register port    wce_lite    AXI4-Lite slave on lite_clk
Register bank    wce_regs    Registers, commands and status on lite_clk
Memory BIST      wce_mbist   March C- through the macros' BIST ports
===============  ==========  ==============================================================

The wrappers wce_sram_cat, wce_sram_line and wce_sram_acc hold the SRAM
macros, wce_clock_gate holds the clock-gate cell and wce_reset_sync holds the
reset synchronizer. The package wce_pkg holds the sizes and types that do
not depend on the slot count. Slot numbers are four bits wide in both
levels.

1.2 Number formats
------------------

The formats used throughout are given in the next table. Qm.n is a signed
two's complement number with n fraction bits. "Sixteenths" are integers in
units of 1/16 pixel.

=====================  ============  =================================================
Quantity               Format        Range
=====================  ============  =================================================
Unit vector            Q1.17         -1 to 1 - 2^-17
Attitude coefficient   Q1.17         -1 to 1 - 2^-17
Pixel                  unsigned 12   0 to 4095
Position               sixteenths    signed 18-bit
Offset                 sixteenths    -128 to 128 (8 pixels)
Fraction fx, fy        unsigned 4    0 to 15
Weight                 unsigned 9    0 to 256
Output pixel           unsigned 20   0 to 1,048,320
Sum                    unsigned 32   modulo 2^32
=====================  ============  =================================================

2 Prediction
============

2.1 Catalog scan
----------------

A COMMIT command copies the attitude matrix A into the core and starts a scan
of catalog entries 0 to CAT_COUNT - 1. For entry i with unit vector v the
rotated vector r is::

    r_j = sat18(floor((a_j0 v_0 + a_j1 v_1 + a_j2 v_2) / 2^17)),   j = 0, 1, 2

where the products are exact and sat18 limits the result to -131072 to
131071. One multiplier forms the nine products in nine cycles.

An entry points into the field only if r_2 > 0. It is then projected with the
focal length F (register FOCAL) and the optical centre (CENTER_X, CENTER_Y)::

    q_x = floor(16 F |r_0| / r_2),   q_y = floor(16 F |r_1| / r_2)

The entry is rejected if r_2 <= 0, or if q_x or q_y is 32768 or more.
Otherwise its predicted position in sixteenths is::

    p_x = CENTER_X + sign(r_0) q_x,   p_y = CENTER_Y + sign(r_1) q_y

with sign(0) = +1. A shared sequential divider forms both quotients, one
quotient bit per cycle. A scan of 512 entries takes at most 30,000 cycles,
plus one cycle for each catalog access made during the scan.

2.2 Brightest-N list and slot positions
---------------------------------------

An entry that is not rejected is in view if 0 <= p_x < 32768 and
0 <= p_y < 16 FRAME_LINES. In-view entries enter a sorted list of the
N_STARS entries with the lowest key {magnitude class, catalog index}, so a
lower class is brighter and a tie goes to the lower index.

During the same scan the predictor compares each entry's index with the star
index of every occupied slot. For a match it reports the slot's position
(p_x, p_y) and marks the slot found. A slot whose star was rejected or not
scanned is not found.

3 Scheduling
============

3.1 Slots and offsets
---------------------

The scheduler holds N_STARS slots, numbered 0 to N_STARS - 1. Each slot holds
a star by catalog index, the offset applied in the current period (cur), the
offset applied in the previous period (prev), a count of consecutive invalid
records (miss), and a flag that the star entered at the start of the current
period (new). Offsets are in sixteenths.

3.2 Period start: settle and fill
---------------------------------

The scan that starts during the last frame of a period, or while a swap is
pending (section 5.3), is the settle scan. Its table is the first of the next
period. It waits until the records of the previous period are complete, then
settles every occupied slot from that period's record of the slot:

* A slot with new = 1 keeps cur as its next offset and keeps miss.
* A slot whose record is VALID takes next = sat(prev + (CX - 128), prev +
  (CY - 128)) per axis, limited to -128 to 128, and miss = 0.
* A slot whose record is not VALID keeps cur as its next offset and increments
  miss. If MISS_LIMIT is not 0 and miss reaches MISS_LIMIT, the slot is
  released and its offset discarded.

After the scan, free slots are filled from the brightest-N list in brightness
order. A list star that holds no slot goes into the lowest free slot with
offset 0, miss 0 and new = 1, at the position the list gives. Slots kept
through the settle get new = 0. A slot is released when miss reaches or
passes MISS_LIMIT. Slots are filled only by a settle scan, so the first
period after ENABLE rises has no occupied slot and sends EMPTY records.

The settle's result (offsets, miss counts, releases and fills) takes effect
only when its table is taken at the period boundary. A settle scan that
blocks on an unfinished readout keeps SCAN_BUSY high, and a commit that
arrives meanwhile is lost.

A period P therefore steers period P + 2. The records of P are complete only
during P + 1, and the first table of P + 2 is built during the last frame of
P + 1.

3.3 Window table
----------------

For each occupied slot s the window position in sixteenths is
pos = p + offset, with the settled offsets for a settle scan and cur
otherwise. Then::

    x0 = floor(pos_x / 16) - 8,   fx = pos_x mod 16
    y0 = floor(pos_y / 16) - 8,   fy = pos_y mod 16

The window is in view if the slot is found, x0 >= 0, x0 + 16 <= 2047,
y0 >= 0 and y0 + 16 <= FRAME_LINES - 1. In-view windows are written to the
shadow table sorted by y0, ties by slot number. Each entry holds slot, x0, y0,
fx and fy. An occupied slot with no window in the table gets the EDGE flag
for the frame in which that table is used.

3.4 Table hand-over
-------------------

The cutter takes the shadow table at the end of each frame. If no table was
completed since the last hand-over, the previous table stays in force and
TABLE_LATE is set. A scan that starts after a table was completed, and
before the frame end that takes it, replaces that table. If the scan has
not finished by that frame end, the previous table stays in force and
TABLE_LATE is set. At a period boundary a late table, or an ordinary table
taken there, keeps the old slots and offsets for the whole new period: the
settle is discarded, prev takes cur, cur is unchanged, and no slot stays
new. A settle table that is completed after its period
boundary is discarded. When the settle table is taken, prev takes cur and cur
takes the settled offsets.

4 Pixel Path
============

4.1 Window geometry
-------------------

A window's footprint in the frame covers rows y0 to y0 + 16 and columns x0 to
x0 + 16. Output pixel (wy, wx), 0 <= wy, wx <= 15, is::

    out = w00 P(y0+wy, x0+wx) + w01 P(y0+wy, x0+wx+1)
        + w10 P(y0+wy+1, x0+wx) + w11 P(y0+wy+1, x0+wx+1)

with w00 = (16 - fx)(16 - fy), w01 = fx (16 - fy), w10 = (16 - fx) fy and
w11 = fx fy. The output is not rounded or scaled.

A footprint pixel belongs to the earliest table entry whose footprint holds
it. An output pixel is formed only if all four of its footprint pixels belong
to its window. A window that forms fewer than 256 output pixels in a frame
gets the OVERLAP flag.

4.2 Hit test
------------

For beat k of a line (columns 2k and 2k + 1) and each table entry, d = 2k - x0.
The even pixel lies in the footprint columns for 0 <= d <= 16 and the odd
pixel for -1 <= d <= 15. Two row flags per entry tell whether the current line
and the previous line lie in the footprint rows. They are computed during the
line for the next line and change only at pix_eol, so the hit test does no
row compare. For each pixel the earliest entry with a column hit and a row
hit owns it, for the current row and for the previous row separately.

Beat k completes up to two output pixels, A at wx = d - 1 (columns 2k - 1 and
2k) and B at wx = d (columns 2k and 2k + 1), both in row wy = line - y0 - 1.
Both need the even pixel, so both belong to the window that owns it, and they
have opposite column parity.

4.3 Line buffers
----------------

Each line buffer macro holds one footprint row for each of the N_STARS table
entries. An entry takes 9 words at address {entry[3:0], j[3:0]} with
j = k - floor(x0 / 2), 0 to 8. The even macro holds even columns and the odd
macro odd columns. A macro is read on port A at the address of its pixel's
owner where a formed output needs the word (section 13.3), and the current
pixel is written on port B one cycle after the read of that word. No macro
is ever selected on ports A and B at the same word in one cycle, and each
wrapper asserts this for cycles in which both ports are selected, since an
unselected port now keeps its last address.

4.4 Sum macros
--------------

An output pixel of slot s is added into the active set at address
{s[2:0], wy[3:0], wx[3:1]} of the macro chosen by set, s[3] (star group) and
wx[0] (column parity). Group 0 holds slots 0 to 7 and group 1 holds slots 8
to N_STARS - 1. At 12 slots group 1 uses the lower half of the words of
its macros, and at 16 slots every word of every sum macro is in use. Each
output pixel is written once per frame, so no read-modify-write meets an
earlier one on the same address.

4.5 Pipeline
------------

A beat moves through the stages below, one stage a cycle. The sum write ends
in the tenth cycle after the beat's arrival, inside the 11 cycles allowed.

=====  ==================================================================
Stage  Work
=====  ==================================================================
0      Input registers at the west pins
1      Hit test, priority select, footprint coordinates
2      Line buffer read on port A
3      Line buffer data registered at the macro, weights selected, write on port B
4      Bilinear products
5      Sum of products
6      Sum macro read address on port A of the active set
7      Sum macro data registered at the macro pins
8      32-bit add
9      Write on port B
=====  ==================================================================

The set bit travels with each beat, so a swap takes effect exactly at the
first beat of the next period.

4.6 Blanking
------------

The cutter registers the last beat of a frame at the pins, sees its
pix_eol in the next cycle, and takes the new table, ends the period and
swaps the sets three cycles after the beat reached the pins. The row flags
of line 0 are formed from the new table on the first beat of the next
frame. A beat arriving one cycle after the last beat of a frame is
therefore handled correctly. The minimum vertical blanking is set at 4 idle
cycles, which leaves 3 cycles of margin and stays within the limit of 12.
The last sum write of a period ends 9 cycles after its beat, and the
centroid unit starts its first read 12 cycles after the swap, so the
readout never meets a write of the finished period. Horizontal blanking may
be zero because the row flags for the next line are prepared during the
line.

5 Coaddition Period
===================

5.1 Frames and periods
----------------------

Frames are counted while CTRL.ENABLE is 1 and READY is 1. A frame counts
when its last line ends normally, with pix_eol on beat 1023. A frame whose
last line ends on another beat, or that an early pix_sof cuts, is abandoned
(section 5.2). After COADD_FRAMES counted frames the period ends and the
sets swap at that frame end. Unless a period waits for its swap, the first
frame after ENABLE rises begins a period. While ENABLE is 0, beats are not
accumulated.

When ENABLE falls, the frame in progress ends without a stream error, and
the sums of the period so far stay in the active set. If the active set
holds such sums when ENABLE rises, every record of the new period has
STREAM set. Otherwise the new period begins with a clear stream flag, even
if stray beats flagged it before ENABLE fell.

A period that waits for its swap when ENABLE falls is kept. Frames after
ENABLE rises are dropped as in an overrun, and the swap takes place at the
first frame end after the idle set is clear (section 5.3).

5.2 Period flags
----------------

For every slot the period collects EDGE (no window in some frame) and
OVERLAP (fewer than 256 output pixels in some frame). For the whole period
it collects STREAM (a stream error) and DROPPED (frames were dropped before
the period began). A frame abandoned by an early pix_sof, or by pix_eol on a
beat other than 1023 of its last line, keeps the partial sums it added. It
is not counted, its table is not handed over, TABLE_LATE is not set, and its
flags are not collected. A stream error flags the period in progress, or the
next period once the last frame of the period in progress has ended.

5.3 Readout and overrun
-----------------------

After a swap the centroid unit reads the idle set slot by slot from slot 0 to
slot N_STARS - 1, with both parity macros of the slot's group read at once. A
slot takes 128 reads and the whole set N_STARS x 128 reads (1,536 at 12
slots and 2,048 at 16). Each word is cleared through port B after its
read. The unit sends each slot's record on the stream port and to the
scheduler. cen_tready low holds the readout, and while a record waits on
the port the unit reads at most the two slots after it.

If the idle set is not yet clear when a period ends, the swap is pending.
Every frame that starts while the swap is pending is dropped, including the
frame at whose end the swap takes place: it adds nothing, collects no flags,
and, unless it is abandoned or cut by memory BIST, is counted in DROPPED and
sets OVERRUN. The end of a dropped frame still takes a completed table, sets
TABLE_LATE if there is none, and loads BEATS. The swap takes place at the
first frame end after the idle set is clear, and the next period's records
carry DROPPED. The idle set of a readout that memory BIST cut is clear only
once its last record has been sent. No sum is ever corrupted.

5.4 Centroid
------------

For a slot with sums S(wy, wx) let T be the sum of all 256, X the sum of
wx S, Y the sum of wy S, and B the sum over the 60 border pixels (wy or wx
equal to 0 or 15). With the background B / 60 per pixel removed and the result
scaled by 60::

    M0 = 60 T - 256 B
    MX = 60 X - 1920 B
    MY = 60 Y - 1920 B

LOW is set if M0 <= 60 THRESHOLD. If LOW is not set, the centroid in
sixteenths is CX = floor(16 MX / M0), limited to 0 and 255, and CY likewise.
OUTSIDE is set if MX < 0, MX >= 16 M0, MY < 0 or MY >= 16 M0. With LOW set,
CX, CY and OUTSIDE are 0. MZERO is 0 for M0 <= 0 and otherwise M0 / 256
rounded down, limited to 2^21 - 1. An EMPTY slot's record has CX, CY, MZERO,
INDEX, EDGE, OVERLAP, LOW and OUTSIDE all 0.

A star exactly on its predicted position plus offset lies at CX = CY = 128,
so the residual of a record is (CX - 128, CY - 128).

6 Memories
==========

The eleven macros, their use and their clock pins are given below. The
instance paths lie under the core instance u_core.

================================  =====  =====================================  ==========
Macro                             Count  Instances                              Clock pins
================================  =====  =====================================  ==========
RM_IHPSG13_1P_512x64_c2_bm_bist   1      u_pred/u_cat_ram                       1
RM_IHPSG13_2P_256x16_c2_bm_bist   2      u_shift/u_line_even, u_line_odd        4
RM_IHPSG13_2P_1024x32_c2_bm_bist  8      u_acc/u_sum_s{0,1}_g{0,1}_{even,odd}   16
================================  =====  =====================================  ==========

Port A of a two-port macro reads and port B writes. Each BIST_CLK pin shares
the net of its CLK pin. A_DLY and B_DLY are tied high and all bit masks are
tied to ones. Every macro's inputs are driven from registers, and every read
data output goes straight into a register.

7 Clocks, Modes and Resets
==========================

7.1 Clocks
----------

lite_clk is core_clk divided by two outside the block, with its rising edge on
every second rising edge of core_clk. Paths between the domains are timed as
synchronous paths with the generated clock.

===========  =========================  ==================  ==================
Mode         Case                       core_clk            lite_clk
===========  =========================  ==================  ==================
func         test_mode 0, scan_en 0     9.708 ns (103 MHz)  19.416 ns
shift        test_mode 1, scan_en 1     40 ns               40 ns, in phase
capture      test_mode 1, scan_en 0     40 ns               40 ns, in phase
===========  =========================  ==================  ==================

Both test modes take the clocks from the tester, and every port is timed
at 40% of the tester period. In shift, scan_en selects every flop's scan
input and opens every clock gate. In capture, the flops take their
functional inputs and the gates follow their functional enables, so the
capture cycle is timed as a mode of its own (section 13.4).

7.2 Crossings
-------------

A lite-domain command reaches the core as a toggle, and the core acts once on
each change. A core-domain event (PERIOD_DONE, TABLE_LATE, OVERRUN,
STREAM_ERR, MBIST_DONE, COMMIT_LOST, BIST_CUT) reaches the lite domain as a
toggle that changes at most once in two core cycles, so every lite_clk
sample sees every change. An event in the core cycle after a change is held
for one cycle and changes the toggle then. Every event therefore sets its
sticky bit. Configuration registers are read directly, because they change
only on lite_clk edges, which are core_clk edges.

7.3 Resets
----------

Each reset reaches the other domain through a synchronizer of its own. Only
that copy aborts a pending handshake or selects an SLVERR response. While
either reset is active as seen in the core, each command toggle's value is
loaded into the core's stored copy without acting on it, so a reset of one
domain alone never creates a command. Every register that launches a
request into the other domain or is read by it (STATUS.READY and SCAN_BUSY
among them), and every register that drives a macro's enable or address,
takes the synchronous reset, which asserts and releases on its own clock.
make check-raw-resets lists every register on a raw reset, asserted
asynchronously, whose output reaches the other domain or a macro's enable
or address pin, and fails if it finds one. In test mode the synchronizers
are bypassed.

8 Size
======

The block is planned at 38,288 logic cells, of which 7,641 are registers,
with N_STARS = 12. This is the count of the trial synthesis at 12 slots,
without buffers and ties, synthesized at 9.708 ns against the slow corner
(run record trial_synthesis in runs/). The next table gives the plan by
unit beside the first estimate and the trial count at 16 slots, which came
from the same RTL as the plan.

=================  ==========  ==============  ==========
Unit               Plan        First estimate  16 slots
=================  ==========  ==============  ==========
Predictor          8,278       7,500           9,586
Scheduler          8,516       4,500           11,108
Cutter             4,561       2,000           5,739
Shifter            4,497       3,500           4,487
Accumulator        2,199       5,800           2,201
Centroid unit      5,393       3,500           5,605
Register port      761         2,500           766
Register bank      1,762                       1,784
Memory BIST        1,709       1,500           1,703
Wrappers           612         300             652
Total              38,288      31,100          43,631
Registers          7,641       5,500           8,793
=================  ==========  ==============  ==========

The first estimate was about 31,000 cells. N_STARS is set to 12, the low
end of its allowed range of 12 to 16 and the value nearest that estimate,
and the block then tracks 12 stars at unchanged throughput. Release 3.0
adds a level with 16 slots (section 15). The plan still lies 7,200 cells
(23%) above the first estimate. Most of the excess lies in
the scheduler, whose slot state, settled set, readout set, table and sort
keys hold about 1,600 registers with their slot-wide selects, and in the
cutter, whose per-entry row flags, owner selects for two rows and
formed-output counters exceed the estimate. The register estimate was also
low. No function was removed and nothing was added to reach a size.

Release 2.0 removes the feedback multiplexers of the gated groups (section
13). The next table gives the cells of its synthesis by unit beside those
of release 1.1, both from the release synthesis script and counted without
buffers and ties (scripts/cell_counts.tcl). The clock gates and their
enable logic count with their unit.

=================  ===========  ===========  ==========
Unit               Release 1.1  Release 2.0  Registers
=================  ===========  ===========  ==========
Predictor          8,253        6,398        1,885
Scheduler          8,522        6,974        1,636
Cutter             4,577        3,370        905
Shifter            4,487        4,471        396
Accumulator        2,182        2,200        677
Centroid unit      5,347        4,540        938
Register port      750          557          102
Register bank      1,771        1,085        382
Memory BIST        1,771        966          409
Wrappers           631          658          333
Total              38,291       31,219       7,663
=================  ===========  ===========  ==========

The total falls by 7,072 cells (18%) and stays well within the ceiling of
1.5 times the plan.

9 Floorplan
===========

9.1 Outline
-----------

The RTL is frozen at commit 6f16171, and from then on an RTL change needs a
reason from a report, a review or a failing test. The outline is sized
from the frozen synthesis. The synthesized cell area,
macros included, is 3,091,663 um2, of which the eleven macros take
2,378,482 um2. At a starting utilization of 52% the core needs 5,945,500
um2, which at 1.3:1 gives 2780 x 2139 um. Snapped to the site width of
0.48 um and the row height of 3.78 um, the core is 2780.16 x 2139.48 um
(566 rows) with a margin of about 20 um, and the die is 2820 x 2185 um
(6,161,700 um2). The flow's settings DIE_AREA and CORE_AREA hold these
figures.

9.2 Regions
-----------

The data flow runs from west to east. The floorplan script places every
macro by query on its master and instance path and derives the regions
from the macro sizes, as the next table shows (core coordinates).

=================  ================================  =====================================================
Region             Place                             Contents
=================  ================================  =====================================================
West region        x 0 to 465 um, full height        Line buffers on the west edge facing each other across
                                                     the shifter corridor, shifter, stream pins
Sum array          x 465 to 1896 um, y 180 to        Eight sum macros in four facing pairs, two pair rows
                   2081.5 um                         (group 0 below) and two columns (even parity west),
                                                     accumulator datapaths in the corridors
East region        x 1896 um to the east edge        Predictor, scheduler, cutter, centroid unit and
                                                     register bank, catalog at the south edge (MX, pins
                                                     north), record pins
South strip        x 465 to 1896 um, y 0 to 180 um   Register port, reset synchronizers, clock entry,
                                                     AXI4-Lite and test pins
=================  ================================  =====================================================

The placer is not fenced, and the contents above are where it put each
unit in run 12. The scheduler's window table (12 windows) reaches the
cutter and the predictor over wide buses, so the scheduler and the cutter
stand with the predictor in the east region, and the pixel stream (27
wires) crosses to the cutter instead. The next table gives the cell area
of each unit by region in run 12 (um2, fill and taps left out).

=============  ========  =========  ===========  =========
Unit           West      Sum array  South strip  East
=============  ========  =========  ===========  =========
Predictor      0         0          2,235        188,618
Scheduler      0         12,238     6,127        154,605
Cutter         3,309     23,560     11,803       56,787
Shifter        66,939    1,624      0            2,731
Accumulator    1,248     87,487     0            2,429
Centroid unit  0         12,770     0            93,471
Register bank  0         0          394          38,269
Register port  0         0          8,179        4,984
Memory BIST    3,068     23,426     0            13,004
=============  ========  =========  ===========  =========

In each pair of the sum array, set 0 sits above in R0 with its pins facing
down and set 1 below in MX with its pins facing up, across a corridor of
150 um that holds both macros' datapaths. A pair is 2 x 385.37 + 150 =
920.74 um tall and a column 685.49 um wide, so two pair rows with a 60 um
row channel take 1901.5 um, and two columns with a 60 um column channel
take 1431 um. Every macro has a halo of 10 um. The macros block Metal1 to
Metal4, so the column channel is the only way north and south through the
array, and soft placement blockages keep general logic out of both channels
(run record global_route_channels).

Two more ways carry north-south traffic past the macros. The line buffers
(419.95 um wide) stand on the core's west edge, which leaves a channel of
44.7 um between them and the sum array. The catalog (784.48 um wide) stands
in the south-east corner, which leaves a passage of 99.8 um between it and
the sum array, through which every wire from the south strip to the east
region runs. A soft placement blockage keeps logic out of the passage up to
30 um above the catalog. The west width of 465 um divides the spare width
between the two ways. At 440 um the channel beside the line buffers
overflowed in global routing, and at 490 um the passage did (run record
floorplan_passages). The floorplan check requires at least 40 um for the
channel and 90 um for the passage.

Signal pins sit on their own edges: pix_* on the west, at a pitch of 5 um
on the shifter corridor between the line buffers, cen_* on the east,
lite_* and the test pins on the south, and the clocks and resets on the
south edge under the column channel. The north edge carries only the supply
taps. Signals use Metal1 to Metal5. The grid uses Metal1, Metal5 and
TopMetal1, and TopMetal2 is left to the chip.

10 Clock Tree
=============

core_clk enters on the south edge under the column channel. A trunk of
dont-touch buffers placed by script runs north up the column channel to the
crossing with the row channel, the tree's centre, and the tree builder
grows balanced branches from there along the channels and corridors under
a skew bound of 0.2 ns and a leaf slew aim of 150 ps, with clusters of at
most 8 sinks (the kit's fanout limit). The clock gates (sg13g2_slgcp_1 with
scan_en on the test enable), 5 in release 1.1 and 185 in release 2.0, each
get a tree of their own below them, placed at their registers' centroid
(section 13.5), and the builder balances them with the ungated registers
and the 21 functional macro clock pins. No sink lies behind more than one
gate, so the plan's split of 1.5 ns for the trunk and branches, 0.9 ns for
the leaf levels and 0.3 ns for one gate stage holds. lite_clk, whose 489
registers sit in the south strip, gets delay buffers at its root so that
its mean arrival after the tree meets core_clk's within 0.1 ns. Clock nets
are routed with double spacing on Metal2 to Metal5. After routing, a check
stops the flow on any clock net routed longer than three times its span,
since such a detour changes the tree's balance after the tree builder.

The trial trees and their figures are in the run record clock_tree_trial.
On the routed layout of run 12 the project's clock check reads an
insertion delay of 2.00 to 2.32 ns and a skew of 0.32 ns over both clocks
at the slow corner, against caps of 3.0 and 0.6 ns, and no clock net is
routed longer than 1.9 times its span. The sign-off of run 12 puts the mean
arrival of lite_clk 0.115 ns after core_clk's at the slow corner, so the
aim of 0.1 ns is not held after routing. Its timing passes.

11 Power Grid
=============

The grid has Metal1 rails, Metal5 straps running east and west, and
TopMetal1 straps 8 um wide running north and south over the whole die in
VDD and VSS pairs, eight pairs in each fifth of the die width (a pitch of
70.5 um). The rails reach the TopMetal1 straps through via stacks two cuts
wide. Stacks as wide as the strap would close every Metal2 and Metal4 track
under it, a third of the column channel, while a rail carries only a few
microamperes to each stack. Each rail
enters only at five TopMetal1 pin shapes on the north edge, centred at one
tenth, three tenths, half, seven tenths and nine tenths of the die width,
where the chip's TopMetal2 straps drop in. A band of 16 rows of dense
Metal5 straps under the north edge spreads each tap's current to every
TopMetal1 strap of its rail. Over the macros, Metal5 straps 2 um wide at a
pitch of 20 um cross the macros' Metal4 supply pins (VDD!, VDDARRAY!,
VSS!) and join the TopMetal1 straps.

The peak load is the workload run's peak window: all windows in one row
band while the catalog scan and the idle-set readout run. The sign-off of
run 12 read 57.2 mW in that window at the slow corner and a static drop of
7.9 mV (0.74%) on VDD, against the limit of 1.6% at the window's own power,
which is 2% at 1.25 times peak power. At 1.25 times peak the drop is
0.92%. Current density at 1.25 times peak power is checked against 70% of
the technology LEF's DC limits by the project's own script, and its worst
in run 12 is 18.5% (Metal1). Release 1.1 (run 14) reads 57.3 mW, a drop
of 7.96 mV (0.74%) and 18.6%. These figures rest on the SRAMs' Liberty
energies and are estimates.

12 Release 1.1
==============

The ECO scripts and files that this section names belong to release 1.1's
commit 33d28cc, where make base and make eco ran them. In later releases
make release-1.1 runs them in a build folder of its own.

12.1 Change
-----------

Release 1.1 cuts the records that memory BIST takes the sums of (interface
specification, section 3.4). The centroid unit gains three registers: one
marks a readout during which MBIST_START took effect, one marks the slot in
progress as cut, and one marks a readout that sent a cut record. A cut
record leaves with VALID and the six flags at 0. The scheduler counts no
miss after a readout with a cut record, and the register bank gains the
sticky STATUS.BIST_CUT with its core-to-lite toggle. Cutting was chosen over
deferring the BIST until the readout ends, because a frame that ends just
as the BIST starts can still begin a readout during it (review case V1).

12.2 ECO of the released layout
-------------------------------

The change is made on the routed database of release 1.0, so that the
outline, pins, placement and clock tree that chip integration already uses
stay as they are. Release 1.0 is rebuilt from its own commit, and its final
DEF must equal that of run 12 (make base). The new RTL is synthesized with
the release script, and the registers that the change adds or alters are
named in flow/eco/release_1_1.txt. For each of them, the fan-in cone of the
new netlist is traced back to registers, ports and macros. A cone node is
taken from the routed design where a net there computes the same function
of the same sources, and every other node becomes a new gate
(flow/eco/release_1_1_patch.tcl, generated by scripts/eco_cones.py).
Candidates are found by simulation on random values of the registers, ports
and macro outputs, and each is taken only after an exhaustive comparison
over its sources, which is possible up to 18 source bits. Nodes of the new
netlist are kept apart by net, never merged by their random values: two
nodes that differ only in a rare case had once been given one gate, which
the equivalence checks found in four registers. The sign-off equivalence
checks prove the patched netlist against the new synthesis and the RTL.

In the ECO stage (flow/eco_release.tcl) every start cell is locked. The
patch cells go to the mean position of the placed cells on their nets and
are legalized into free sites. Each new register takes its clock from a
leaf of its own clock domain that has fewer than eight sinks and a sink
within 40 um. Where there is none, a new leaf buffer of the leaves' own
cell is placed beside the register and fed from the nearest net that feeds
leaf buffers and has room, so that the register sees the leaves' arrival.
A longer branch from an existing leaf broke the clock slew limit in a
trial. Each new register also joins the scan chain behind
the nearest register of its domain. The gates of the old cones, which then
drive nothing, are removed. After the spare cells (section 12.3), the
changed logic is repaired with the release margins, and only nets whose
pins changed are routed again. The next table gives the figures of the
stage (run 14).

==================================  ======
Item                                Count
==================================  ======
New registers                       7
Changed registers                   68
Patch gates                         522
Patch tie cells                     1
New clock leaf buffers              5
Cells of the old cones removed      382
Spare cells                         860
Spare tie cells                     284
Nets routed again                   1725
==================================  ======

12.3 Spare cells
----------------

The ECO round also adds spare cells for later metal-only changes. They are
placed on free sites after the patch cells, before routing, so no start
cell moves. Each spare is fixed, marked dont-touch and named
spare_REGION_N_CELL. Its inputs are tied through tie cells
(tie_spare_REGION_N_lo or _hi), each of which drives at most eight inputs,
the fanout limit of the constraints, and its outputs are left open. Every
input is tied low, but the flip-flops' reset, which is tied inactive
(high), so the clock tree is untouched and the flip-flops join no scan
chain. check-spares holds every free spare's inputs to these levels.

The spares aim at 1.5% of the 51,542 standard cells of the patched layout,
not counting fill cells, antenna diodes and clock tree cells. Every cluster
holds at least one cell of each kind, which brings the count to 860 spares
(1.67%). The mix is given in the next table.

================  ======  ======  ===============================================
Cell              Weight  Spares  Typical use
================  ======  ======  ===============================================
sg13g2_inv_2      5       194     Inverting a condition or enable, a buffer of two
sg13g2_nand2_1    4       160     Gating a signal with an enable, AND terms
sg13g2_nor2_1     3       121     OR terms, gating with an active-low enable
sg13g2_a21oi_1    3       121     One more term into an existing condition
sg13g2_xnor2_1    2       88      Equality and parity bits, controlled inversion
sg13g2_mux2_1     2       88      A second source for a register or output
sg13g2_dfrbp_1    2       88      A state bit or pipeline stage
================  ======  ======  ===============================================

Most logic fixes invert, gate or extend a condition, so inverters and
two-input NAND and NOR gates make up most of the mix. The flip-flop is the
form of the design's registers (sg13g2_sdfrbp_1) without scan, with an
asynchronous reset, so a bit that a later change adds stays out of the
scan chains. The inverter is of size 2 so that it can also drive a
reconnected net, and the other cells are of size 1.

Each region of section 9.2 is cut into tiles of at most 350 um a side, and
every tile that holds logic gets one cluster. A cluster is sized in
proportion to the tile's logic cells and packed round their centre on the
nearest free sites. Free sites lie clear of the macros, their halos, the
soft blockages over the channels and the passage, and existing cells. The
region bounds come from the flow's west width and south height and from
the east edge of the sum macros. The clusters lie as the next table gives
(run 14).

=============  ===========================  ========  ======  =========  ==============================================
Region         Logic served                 Clusters  Spares  Tie cells  Place
=============  ===========================  ========  ======  =========  ==============================================
East           Predictor, scheduler,        18        497     151        Three columns by six rows, from above the
               cutter, centroid unit,                                    catalog to y 1680 um
               register bank
West           Shifter                      8         110     38         Below, between, beside and above the line
                                                                         buffers
South strip    Register port, resets        5         49      19         Along the strip
Sum array      Accumulator, memory BIST     17        204     76         Five along each corridor, and seven at the
                                                                         channel mouths and corridor edges nearest the
                                                                         channel buffers
=============  ===========================  ========  ======  =========  ==============================================

A reconnected spare drives a new leg about as long as its distance from
the logic that it serves. For each kind, the largest Manhattan distance
from a logic cell to the nearest spare of that kind must be at most 400 um.
A leg of that length carries about 0.07 pF of wire at the platform's
0.173 fF/um, and the weakest spare outputs (sg13g2_nor2_1 and
sg13g2_a21oi_1, with two p-channel devices in series) then switch in about
1.0 ns at the slow corner, against the kit's limit of 2.5 ns. The soft
blockage over the row channel keeps spares out, and the buffers in the
channel away from its mouths lie more than 400 um from a free row. Cells
under a placement blockage are therefore allowed 600 um, where the same
outputs switch in about 1.5 ns. In run 14 every kind reaches all logic clear
of blockages within 315 um, and the buffers under the blockages within
584 um (check-spares).

A later change that needs metal alone keeps every cell as released, fill
cells included. The front-end layers up to and including the contacts
therefore stay, and so do TopVia1 and TopMetal1, which carry only the
grid. The router draws signal wires from Metal2 up, so a change alters
Via1 to Metal5, and Metal1 only where a new via's enclosure reaches past a
cell pin, which the change of release 2.1 does not allow (section 14.4).
Release 1.1 planned the change on the released database as follows. The
procedure used in release 2.1 (section 14.3) replaces it, because in step
5 the router moves wires next to the changed nets, which changes their
neighbours' coupling and the hand-off timing model.

1. global_route -start_incremental is run before any edit.
2. The dont-touch mark is cleared on the chosen spares and their tie nets,
   because the database refuses a new connection to a dont-touch instance.
3. Each spare input is taken off its tie net and connected to its
   functional net, and the loads are moved from their old net to the
   spare's output.
4. The wires of every net whose pins changed, tie nets included, are
   destroyed with odb::dbWire_destroy.
5. global_route -end_incremental and detailed_route then route those nets.
   The router may move nearby wires, but only on the metal and via layers.

No placement, repair or fill command runs in such a change. The ECO
sign-off holds the placement to the release through its frozen table, and
the layers below Via1 must match the release GDS (an empty XOR). A spare
flip-flop that comes into use takes its clock from a leaf net of the tree,
which adds load to that leaf, so the clock tree check is run again. From
release 2.0 on, most leaves lie behind a group gate that opens only with
its own group, so the leaf must be one on the root of the flop's domain or
one under the gate of the registers that the flop joins, never merely the
nearest.

13 Release 2.0
==============

13.1 Change
-----------

Release 2.0 recovers power at release 1.1's footprint. In release 1.1 the
7,650 registers sat behind five unit-level clock gates that were all open
in the peak window, and most per-slot state took every clock edge through a
feedback multiplexer while it held its value for a frame or a period,
because the kit has no enable flop. In release 2.0 every group of at least
8 registers that share one enable is clocked through its own
wce_clock_gate (sg13g2_slgcp_1, scan_en on the test enable) and loses its
multiplexer. Groups whose enables differ are gated apart, per slot and per
field. A pipeline stage that holds across idle beats is gated by its valid
bit. The cycle behaviour at every port and every register read is that of
release 1.1, and the interface specification is unchanged.

Every group gate takes the root clock of its domain, so no clock sink lies
behind more than one gate. In the predictor, scheduler, centroid unit,
register bank and memory BIST, which release 1.1 gates as a whole, a group
enable includes the unit's enable, and the unit gate then serves only the
unit's other registers. An enable comes from registers through a few
levels of logic, because it must settle before the gate's own clock pin,
which sees the edge earlier than the gate's registers by the branch under
the gate. Three enables also take an input port: the record register's
takes cen_tready, and the register port's request groups take the
AXI4-Lite valid inputs. The sign-off gating check times every enable in
every mode.

13.2 Gated groups
-----------------

The next table gives the groups of each unit with their enable and the
line kinds in which they open. A window line is crossed by at least one
window, an idle line has no window, catalog scan or readout, a scan line
falls in the catalog scan and a readout line in the readout and clear.
Scan shift opens every gate. Groups marked kept are gated on a shallow
condition that covers every load and keep their multiplexer, because the
exact load condition is too deep for a gate enable.

=============  =====  ====================================================  ======================
Unit           Gates  Groups (registers) and enable                         Open in
=============  =====  ====================================================  ======================
Predictor      42     Catalog address (9), write data (64), read data       Scan line, catalog
                      (64) and catalog data (64) on catalog accesses;       access, attitude load
                      attitude (162) on the attitude load; entry (64),
                      operands (36), product (36), accumulator (37),
                      rotation rows (3 x 18), numerator (29), divider
                      (33), quotient (15), projections (2 x 18) and
                      match (24) on the steps of each entry's
                      calculation; 12 slot positions (36 each) on a
                      matched slot; 12 list entries (55 each) on an
                      insertion at or above the entry
Scheduler      30     Settled set (384) on a settled commit; period copy    Scan line, readout
                      (132) on the table swap; 12 previous offsets (18      line, period start
                      each) on the swap or a record of the slot; next set
                      (180, kept) on the fill; stage A (44) and stage B
                      (37) on valid beats and their sort steps; 12 window
                      keys (14 each) on the slot's window step; table
                      (432, kept) on its write steps
Cutter         24     Window table (444) at the table hand-over; line       Every line, window
                      state (37) at line ends and frame starts (pix_sof     beats, frame end
                      on any beat); beat state (11) and frame beats (22)
                      on taken beats; walk (29, kept) for 13 cycles a
                      line and at frame starts; left edge (8) and stage
                      (61) on beats of a line that a window crosses (a
                      registered flag) and on pix_sof; 12 formed counts
                      (9 each) on beats forming the slot and at frame
                      starts; beats (22, kept) at line ends; frame count
                      (8) and period flags (50, kept) at frame ends and
                      period starts; periods (32, kept) at frame ends;
                      dropped count (16) on a dropped frame
Shifter        14     Line buffer write registers (2 x 20) on hit beats;    Window line, memory
                      forming stages (21, 61, 12, 24), products (2 x 80),   BIST (read data)
                      fields (2 x 13) and sums (2 x 20) on forming beats;
                      read data of each line buffer (16) after a read
Accumulator    27     Sweep (10) after reset and BIST; even and odd input   Window line, readout
                      (2 x 30) on hit beats; 8 read lanes (30 each) on      line, memory BIST
                      beats for the macro; 8 write stages (42 each) on
                      writes; read data of each sum macro (32) after a
                      read
Centroid unit  18     Period latch (152) at the readout start; stage tags   Readout line
                      (4 x 11), input (71), pairs (106), rows (113),
                      totals (40), weighted sums (43, 44), work registers
                      (3 x 52), limits (36) and quotients (2 x 8) on their
                      valid stages and calculation steps; record (65)
                      when a record is loaded
Register bank  19     16 configuration fields (8 to 32 each, the nine       Software writes
                      attitude registers among them) on their writes;
                      catalog address (9) and data (2 x 32) on catalog
                      accesses
Register port  3      Write request (46), read request (10) and read        AXI4-Lite transfers
                      response (34) on their handshakes, whose enables
                      take the AXI4-Lite valid inputs
Memory BIST    3      Address (10), read data (352) and fail record (11)    Memory BIST
=============  =====  ====================================================  ======================

The share of registers behind a group gate of their own, counted in the
synthesized netlist by scripts/gate_groups.py (make gate-groups), is given
below. It is a figure of the design, not a target. The registers left out
are valid and strobe bits that load every cycle, groups under 8 bits, and
the input registers at the pixel pins, whose data changes on every beat.

=============  =========  ===========  ==========  ========
Unit           Registers  Group gate   Unit gate   Root
=============  =========  ===========  ==========  ========
Predictor      1,885      1,819        66          0
Scheduler      1,636      1,593        6           37
Cutter         905        848          0           57
Shifter        430        416          0           14
Accumulator    941        902          0           39
Centroid unit  938        886          52          0
Register bank  382        341          11          30
Register port  121        90           0           31
Memory BIST    409        373          36          0
Synchronizers  16         0            0           16
Total          7,663      7,268        171         224
=============  =========  ===========  ==========  ========

The total is 94.8% behind a group gate, with 180 group gates and the five
unit gates. Thirteen registers are new against release 1.1: one read-done
flag in each of the ten SRAM wrappers, one in the predictor that marks a
loaded operand, and two in the cutter, which mark a line that a window
crosses and a beat that reads the odd word.

13.3 Memory enables
-------------------

Each SRAM's chip select and write enable are asserted only in a cycle whose
access is used. The line buffers read the even word only on beats that form
an output and the odd word only where the odd owner also owns the pixel
above. The sum macros are read for beats that hit a window and for the
readout, and written for hits, the readout clear and the sweep. The
catalog is selected only for its scan and software accesses, as in release
1.1. The read-data register of each wrapper loads only in the cycle after a
read, and the macro holds its output in between. Addresses and write data
now hold between accesses, so the macros' input pins stop toggling in idle
cycles.

13.4 Test
---------

Scan shift clocks every flop, because scan_en opens every gate, and the
chains are stitched as before (8 chains, lockup latch between the clock
domains). In a capture cycle (test_mode 1, scan_en 0) the gates follow
their functional enables, so capture is constrained in
constraints/wce_capture.sdc and timed as a third mode with both clocks at
40 ns from the tester and every port at 40% of the period. Shift and
capture share constraints/wce_tester.sdc and differ only in scan_en. In
test mode the reset ports drive the registers directly in both, and their
paths are bounded by one tester period.

13.5 Footprint and layout
-------------------------

Release 2.0 is laid out anew by the main flow, inside release 1.1's
footprint, so that chip integration takes it without a change to its
floorplan, grid or pins. The outline, the signal pins, their order and the
supply taps are those of release 1.1. Release 1.1 is rebuilt from its
commit 33d28cc in a build folder of its own (make release-1.1), which in
turn rebuilds release 1.0 from fc71b1c, and its final DEF must equal run
14's (SHA-256 32df8e05...0b0a). The sign-off frozen check holds ports,
outline, pins and pin order to that DEF, and the views check holds the
hand-off LEF's pins and taps to release 1.1's LEF written from it. The
macros, halos, channel blockages, grid and clock trunk are placed by the
same scripts as before.

Placement, clock tree and routing are built anew. In global placement the
predictor, scheduler, cutter, centroid unit, register bank, register port
and bridge are held to the east region (flow/unit_regions.tcl), because
release 1.1's netlist left free split the cutter and scheduler between the
south strip and the lower corridor (11.3 ns of setup at placement), and a
free register port sat in the lower corridor's east mouth, where its read
buses overflowed Metal3 by 1,262 tracks. The region is released before
legalization, so that repair and clock buffers may stand anywhere. Before
legalization each clock gate is moved to the centroid of its registers'
clock pins (flow/clock_gates.tcl). Global placement had put some gates
near scan_en's buffers instead, up to 1,140 um from their registers. The
tree builder then grows a tree below each gate and balances it against the
ungated registers and the 21 macro clock pins. At the end of the tree
stage, after its repair, the spare cells of release 1.1 (mix, clusters
and reach as in section 12.3) are placed on free sites by
flow/post_cts.tcl, so that the clusters also serve the port and repair
buffers that the tree stage adds.

13.6 Power
----------

The power targets are read by the router's power engine, which follows the
Liberty, at the slow corner (run record peak_power_reading). The sign-off
engine also counts each flop's unconditioned clock-pin group, about 9.6 mW
in release 1.1's peak window, and its reading stands beside each figure
with that group given apart, for both releases. Both releases are measured
by the same scripts (make power-lines), with the same stimulus from the
testbench's runs and the same window rules:

* the peak window: the testbench's peak window of the workload run moved
  later by the pipeline's depth, so that every stage holds a beat of the
  footprints in every cycle of it and the last beats' writes fall inside;
* one line of each kind: an idle line, a window line, a catalog scan line,
  a readout line and a line during memory BIST.

The pipeline's depth is 9 cycles, from the edge that takes a beat into the
cutter's input registers to the sum macro's write. The targets are a peak
window at least 15% and an idle line at least 30% below release 1.1's.
The grid is checked again at 1.25 times the higher of the sign-off
readings of the testbench's own peak window and the moved one, and that
figure heads the peak-power file.

The frame that weights the line kinds is the requirements' real frame:
2048 lines of 2048 pixels (1024 beats a line, 2,097,152 cycles), 12 stars
whose 16-line windows fall on different lines (192 window lines), one
catalog scan a frame (17,647 cycles, 17.2 lines), and the readout and
clear at the end of each period (1,957 cycles, 1.9 lines) with a period of
one frame, the reset value of COADD_FRAMES. The other 1,836.9 lines are
idle. The blanking is left out, which weights the lines by their beats
alone. Memory BIST is not part of the frame, because frames that arrive
while it runs are ignored (interface specification, section 3.4). The next
table gives both releases' figures from make power-targets (run 27), in
mW, the router's reading before the slash and the sign-off reading after
it.

=============  ================  ================  ========  ==========
Window         Release 1.1       Release 2.0       Change    Target
=============  ================  ================  ========  ==========
Moved peak     49.94 / 59.51     39.33 / 41.79     -21.2 %   <= -15 %
Idle line      10.45 / 16.20     2.85 / 3.23       -72.8 %   <= -30 %
Window line    10.46 / 16.19     3.14 / 3.65       -70.0 %
Scan line      16.25 / 23.98     3.99 / 4.60       -75.4 %
Readout        21.30 / 28.08     12.44 / 13.49     -41.6 %
Frame average  10.51 / 16.27     2.89 / 3.29       -72.5 %
=============  ================  ================  ========  ==========

The grid is therefore checked at 1.25 x 41.79 = 52.24 mW, the moved
window's sign-off reading, which lies above the sign-off command's 39.45
mW for the testbench's own window.

14 Release 2.1
==============

Release 2.1 sets the revision byte of ID (interface specification, section
3.1) to 0x02. Revision 0x02 marks release 2.1 and later, which cut records
after MBIST_START, and 0x01 any of releases 1.0 to 2.0, of which only 1.0
sends such records as measurements. The RTL changes one constant (BLOCK_ID
in wce_regs.sv). Every other port and register read behaves as in release
2.0. The lockstep check against release 1.1's RTL holds this on every port
at every edge. It allows a difference only on lite_rdata while that holds
the data of a read of ID, from the response that carries it to the next
response or a lite reset, and there only 0x57434502 against 0x57434501.
The layout is a metal-only change of release 2.0's routed layout, so that
only the metal and via masks change.

The ECO scripts and files that this section names belong to release 2.1's
commit e118790, where make eco ran them. From release 3.0 on, make
release-2.1 runs them in a build folder of its own.

14.1 Start
----------

Release 2.0 is rebuilt from its commit 5b40907 in a build folder of its
own (make release-2.0), and its final DEF must equal that of runs 27 and
28 (SHA-256 4c20ab84...b71f). Its final database is the start of the
change, and release 2.0's RTL and scripts stay at that commit. The
sign-off frozen check holds the final layout to that DEF on ports,
outline, pins, pin order, placement, base layers and clock tree, with no
exception. The equivalence checks hold the final netlist to the synthesis
of the new RTL (equiv) and to the RTL itself (rtl).

14.2 Logic
----------

ID is word address 0 of the register map. Its read data passes the
register bank's read multiplexer into the read response register
(u_lite.rdata), which the read request register's word address
(u_lite.reg_raddr[11:2]) selects. Bit 0 of ID goes from 1 to 0 and bit 1
from 0 to 1, and no other read changes, so the change is

* new rdata[0].D = old rdata[0].D AND NOT id,
* new rdata[1].D = old rdata[1].D OR id,

where id is high for word address 0. This is exact for every address,
because the old read data of bit 0 is 1 and that of bit 1 is 0 at
address 0. The decode takes the inverted address bits from the address
registers' Q_N outputs. Synthesis left eight of them unused, so those
bits reach the spares on new nets, and the address nets of release 2.0
keep their wires. Bits 3 and 7 come from Q_N nets that the register bank
already reads. The decode is built from twelve spares:

==========================  =============  =====  ===========================================
Function                    Spare kind     Count  Inputs
==========================  =============  =====  ===========================================
A bit set in a pair         nand2_1        4      Q_N of reg_raddr[3:2], [5:4], [7:6], [9:8]
A bit set in a pair         a21oi_1        1      Q_N of reg_raddr[11:10], B1 left on its tie low
Bits 5 to 2, 9 to 6 zero    nor2_1         2      the pair outputs
A bit from 9 to 2 set       a21oi_1        1      the two nor2_1 outputs, B1 left on its tie low
id (net eco_id)             nor2_1         1      bits 9 to 2 set, bits 11 and 10 set
Bit 0                       mux2_1         1      S id, A0 old bit 0, A1 left on its tie low
Bit 1                       a21oi_1,       2      A1 and A2 old bit 1, B1 id, then inverted
                            inv_2
==========================  =============  =====  ===========================================

An a21oi_1 with B1 on a tie low is a two-input NAND, and one with both AND
inputs on one net is a two-input NOR, so the cluster's three a21oi_1
spares make up for its four nand2_1 and three nor2_1 spares.

14.3 Procedure
--------------

The ECO stage (make eco, scripts/eco.mk) runs on the routed database in
four steps, each with its own file, so that a step runs again only where
its inputs changed.

1. Connection (flow/eco_revision.tcl). The read data and address
   registers are found by name, and for each kind of spare the free spare
   nearest to the centre of those registers is taken. A spare is free
   while its inputs sit on tie nets and its output drives nothing. The
   release's wires run over the free spares' outputs and the unused Q_N
   outputs, which had no net, so such a pin counts only where a Metal2
   track over it is free of other nets' Metal2 for a via, spacing
   included. Each input is moved off its tie net and the change is
   connected. The inputs that stay tied (A1 of the mux2_1 and B1 of the
   two a21oi_1 used as NAND gates) must sit on a tie low, which the step
   checks. A net that lost a pin loses its wires, which would short to
   that pin. A net that only gained pins keeps its wires, so that its
   neighbours keep release 2.0's coupling. A tie net whose loads all moved
   keeps its tie cell as driver, without a wire, so that no cell loses a
   connection.
2. Routing (flow/eco_route.tcl). The router rips up and moves wires next
   to those that it routes, including FIXED ones. In a scratch database
   read from the connected DEF, every net that keeps its pins is made a
   special net with its wires as special shapes, so that the router sees
   it as an obstacle, and only the changed nets are routed, on Metal2 to
   Metal5 as in the main flow. A changed net that kept its wires is
   extended from them. The clock nets' rule of double spacing (section 10)
   binds only the nets that the router routes, so each held clock shape
   gets a routing obstruction grown by the rule's extra spacing. The
   changed nets must end with no router violation and no antenna
   violation, and a check measures their spacing to every clock net.
3. Splice (scripts/eco_splice.py). The changed nets' wiring replaces their
   entries in the connected DEF, whose pins must match. Every other line
   of the DEF is release 2.0's.
4. Final database, netlist, parasitics and GDS, by the flow's final
   report and GDS steps on the spliced database (flow/eco_database.tcl),
   with release 2.0's constraints.

No cell is added, removed, moved or resized, and the fill stays. An
antenna or a hold violation on a changed net must be fixed by its wiring
or by another spare, never by a new cell. None occurred.

A first version took the address bits from the registers' Q outputs and
routed every changed net anew. Its timing passed, but the ten address nets
and their neighbours moved, and the timing model's AXI4-Lite arcs moved by
up to 43 ps at the slow corner against release 2.0's (cell_rise of
lite_rdata[9]), from the coupling of the moved wires. The decode on Q_N
and the kept wires bring the largest change within the views' tolerance
(14.4). Without the clock keep-outs, 15 wires of the changed nets came
within 0.22 to 0.28 um of a clock net, against the rule's double spacing.

14.4 Result
-----------

The frozen check found no change in any of the seven kept items, with
cells_added, cells_removed, cells_resized and cells_moved at 0 and
nets_rerouted at 29: 28 routed (20 new nets, the two Q_N nets of bits 3
and 7, which kept their wires, the two old read data nets and four tie
nets that lost some loads) and one tie net left without loads. The
changed nets carry 3,382.3 um of wire on Metal2 to Metal5, against 665.9
um before, so 2,716.4 um were added. The wires of every other net are
release 2.0's. The final GDS is compared with release 2.0's, streamed from
the DEF of the hash above and the kit's cell views, layer by layer
(make eco-masks). Only Via1 to Via4 and Metal2 to Metal5 differ. Metal1,
on which the new Via1 landing pads lie inside the cells' pins, and every
layer below it, TopVia1 and TopMetal1 are equal, so the masks that change
are those eight. The spares lie 143 to 172 um from the centre of the read
data logic, all in one cluster of the east region (east_3, spares
spare_east_29 to spare_east_49). The next table gives the spares left free
after the change (check-spares), by kind, in that cluster and in all.

==========  ===================  =================
Kind        Cluster east_3       Whole block
==========  ===================  =================
inv_2       4 of 5               160 of 161
nand2_1     0 of 4               130 of 134
nor2_1      0 of 3               100 of 103
a21oi_1     0 of 3               100 of 103
xnor2_1     2 of 2               75 of 75
mux2_1      1 of 2               74 of 75
dfrbp_1     2 of 2               75 of 75
Total       9 of 21              714 of 726
==========  ===================  =================

Every kind of free spare still reaches all logic clear of placement
blockages within 368 um (nor2_1, from the register port's write data
registers) and the cells under blockages within 562 um, against 400 and
600 um.

The changed layout is signed off as a whole: timing in func, shift and
capture at every corner with the sign-off parasitics, the limits,
crossings, equivalence with the new synthesis and the RTL, DRC (and the
kit's extra rules once), LVS, antennas, the grid, power and IR drop, the
bench, coverage and mutants, and the project's own checks, scan shift,
memory BIST with its faulty-macro bench, the four-state reset check and
a read of every register on the final netlist among them (run record
release_2_1). The paths through the changed nets are listed at each
corner by make eco-paths. Every arc of the timing model is compared with
release 2.0's at each corner and may change by at most the views'
tolerance of 10 ps (make check-views-release).

The hand-off views change as the next table gives.

=======================  ================================  ==================================================
View                     Change                            The chip runs again
=======================  ================================  ==================================================
LEF abstract             None (check-views)                Nothing
GDS                      Via1 to Via4, Metal2 to Metal5    The GDS merge, DRC and LVS
Netlists                 12 spares connected, 29 nets      LVS, and the gate-level runs that take the
                                                           block's netlist
Timing models, SPEF      Arcs within the 10 ps tolerance   Timing with the new models
Constraints              None                              Nothing
Peak-power file          Renewed from the sign-off run     The grid check, if the figure moved
Scan chains              Same order, but the capture of    Test patterns, regenerated on the new netlist
                         u_lite.rdata[1:0] at address 0
=======================  ================================  ==================================================

14.5 A later revision
---------------------

A later revision on the same base layers first changes bits 0 and 1 again
by moving an input that stays tied to the other level: A1 of bit 0's
mux2_1 to a tie high sets bit 0 at address 0 (revision 0x03), and B1 of
bit 1's a21oi_1 back to a tie low clears bit 1 there. A tie high lies in
cluster east_3, on the reset of its free flip-flops, and takes up to eight
loads. Bits 2 to 7 need a new gate each, fed by the net eco_id, which
already decodes word address 0, and by that bit's read data net: a bit
that goes from 0 to 1 needs an OR of the two, and a bit that goes from 1
to 0 an AND with the inverted decode. A free mux2_1 with one input tied
serves either. Cluster east_3 has no nand2_1, nor2_1 or a21oi_1 left, so
such a gate comes from the next clusters, and the access test of step 1
must be repeated. The timing model must again be compared with the
release before, the masks checked and the spare check passed on the
spares left free.

14.6 Next base-layer release
----------------------------

In the next release that changes the base layers, each of the eight
revision bits comes from a tie cell of its own (sg13g2_tielo or
sg13g2_tiehi, by the bit's value) behind a wrapper in the RTL. The wrapper
is kept through synthesis, so that the read multiplexer takes the tie
cell's net and not a constant, and each tie cell is placed by query next
to the read response register bit that it feeds, with a tie cell of the
other level beside it. A later revision then moves a Via1 or a short
Metal1 or Metal2 wire from one tie cell to the other, with no gate and no
long route.

15 Release 3.0
==============

Release 3.0 builds the block in two levels from one RTL and one flow, on
new base layers. wce keeps 12 slots, and wce_s16 has the 16 slots that the
requirements plan, at the same throughput. Both levels keep release 2.1's
ports, outline (2820 x 2185 um), macro places, signal pins, pin order and
five supply taps, so a chip takes either level without a change to its
floorplan, grid or constraints. Three findings of release 2.0 are answered
in the same base layers. A read-only register gives the slot count, each
revision bit of ID comes from a tie cell of its own, and each class of hold
buffer gets a measure of its own. ID read 0x57434503 (revision 0x03) in
both levels, and every other port and register read behaved as in release
2.1 apart from CONFIG and the slot count (interface specification, section
2.5).

15.1 Levels
-----------

The slot count is set in the two top modules alone, as the next table
gives. Each top has the ports of the interface specification and holds
wce_core #(N_STARS) as u_core. A package constant cannot differ between
two tops compiled into one library, so wce_pkg keeps only the sizes and
types that do not depend on the count.

=======  ==============  =======  =============  ====================  ====================
Level    Top file        N_STARS  Build folder   Sign-off              Design description
=======  ==============  =======  =============  ====================  ====================
wce      rtl/wce.sv      12       build/wce      signoff/wce.toml      designs/wce.json
wce_s16  rtl/wce_s16.sv  16       build/wce_s16  signoff/wce_s16.toml  designs/wce_s16.json
=======  ==============  =======  =============  ====================  ====================

make takes LEVEL=wce or LEVEL=wce_s16 (wce if none is given), and make
signoff builds and signs off both. The testbench selects the 16-slot level
by the define WCE_S16. Every hand-off view carries the level's name in its
GDS and LEF cell, Liberty cell and file, netlist module, SDC and SPEF
files, so the two levels cannot be mixed up in a chip's library.

At 16 slots the design grows but does not change its structure. The hit
test of stage 1 compares each beat with 16 table entries and selects the
earliest in one cycle (make hit-test-paths lists its paths at the slow
corner by register). Slot numbers and table entries run from 0 to 15, and
a period sends 16 records. The sum address of section 4.4 uses every slot
bit, and the line buffers already held 16 entries, so no memory changes.
The centroid readout takes 16 x 128 read cycles a period plus the
per-slot overhead, which fits in one frame of the testbench's 64 lines
(65,536 cycles).

15.2 Size
---------

Both levels were synthesized for a trial before any layout. The next
table gives their figures from the cell count report of make synth. Cell
area is taken before the scan swap, the macros' area from their LEF, and
utilization is cell and macro area over the core of 5,948,097 um2
(section 9.1).

=======================  ==========  ==========
Figure                   wce         wce_s16
=======================  ==========  ==========
Logic cells              31,273      35,222
Registers                7,663       8,815
Clock gates              185         205
Cell area (um2)          646,281     736,271
Macro area (um2)         2,378,482   2,378,482
Starting utilization     50.9%       52.4%
=======================  ==========  ==========

Both levels lie within 3 points of the floorplan check's 52%, which
measures the same area from the netlist and the LEF sizes. The four extra
slots fall almost wholly on the east units. The predictor, scheduler, cutter,
centroid unit, register bank and register port grow from 481,471 to
571,474 um2 (+18.7%) and from 5,848 to 7,000 registers. The shifter,
accumulator, memory BIST and wrappers change by less than 0.3%.

The east region (section 9.2) holds about 1.72 mm2 outside the catalog and
its halo. The scan swap puts sg13g2_sdfrbp_1 (68.9 um2) in place of every
sg13g2_dfrbp_1 (52.6 um2), which adds 16.3 um2 a register. The east units
then take 481,471 + 5,848 x 16.3 = about 577,000 um2 (34%) at 12 slots and
571,474 + 7,000 x 16.3 = about 686,000 um2 (40%) at 16 slots.

15.3 Floorplan and footprint
----------------------------

The regions are those of release 2.0 (section 13.5). The east region
starts at the sum array's east edge plus the halo, and the east units are
held to it in global placement and released before legalization, at
both slot counts.

New in both levels is a strip 20 um wide along the sum array's east edge,
over the array's height, which logic keeps off (a soft blockage,
WCE_EAST_STRIP in flow/channel_blockage.tcl, x 1925.7 to 1945.7 um in die
coordinates). The first gcells of the east region carry the east units'
north and south wires along that edge, and the units' own pins there took
the last Metal2 track of the gcell column, so global routing at 16 slots
ended one track over at x 1930 um. With the strip, global routing at 16
slots ended without overflow. At 12 slots one track stayed over at x
1354 um under sum macro u_sum_s0_g0_odd, where an accumulator gate's
clock net crossed the pin escapes beside the tie cells of the macro's mask
pins. The clock nets, which take two Metal2 tracks each at double spacing,
are therefore routed on Metal3 and up (WCE_MIN_CLOCK_LAYER in
flow/config.mk), and both levels then ended global routing without
overflow. The run record release_3_0 gives both levels' global and
detailed routing.

Each level's sign-off configuration holds a frozen check against release
2.1's final DEF, rebuilt from commit e118790 by make release-2.1 with its
SHA-256 checked (49d13263...f077). It keeps ports, outline, pins and
pin_order, with no exception. Each level's LEF pins and taps are compared
with release 2.1's LEF, written by the same abstract script from that
rebuilt layout, and with the other level's LEF (make check-level-pins, and
check-level-pins-bad, in which one pin moved by a pitch must fail). The
comparison of the timing model with release 2.0's models no longer
applies, because the base layers are new.

15.4 Hold buffers
-----------------

The repair margin of release 2.0 (0.1 ns, HOLD_SLACK_MARGIN) and the hold
uncertainty of 0.05 ns are kept. A hold buffer is meant only for a miss
whose cause cannot be removed upstream, so each class of miss has its own
measure, as the next table gives.

=============================  ==============================================  ==========================
Class                          Measure                                         Where
=============================  ==============================================  ==========================
Every end                      Repair pads only the ends that miss the margin  Repair settings
Every end                      Hold repaired on extracted wires, not on        flow/global_route.tcl,
                               global routes                                   flow/eco.tcl
Scan inputs                    Chains ordered again after the tree             flow/scan_reorder.tcl
SRAM inputs                    Macro clock pins lead the registers' mean       flow/macro_clock_lead.tcl
Register inputs across gates   Launch-to-capture skew read and bounded at the  scripts/hold_classes.tcl
                               fast corner
Ports and the rest             Classified by worst corner before the repairs   scripts/hold_classes.tcl
=============================  ==============================================  ==========================

1. Missed ends only. The router's hold repair also padded ends that
   already met the margin. On release 2.0's routed database, 46 failing
   ends took 1,886 buffers that way, and 54 once the repair was limited to
   the ends that miss the margin.
2. Scan order. The chains are stitched by location after global
   placement, before the tree exists, so consecutive flops often hang on
   different leaf buffers or behind different gates. After the tree,
   within each run of one clock domain the first and last flops stay, so
   chain lengths, the lockup latch and the scan ports are unchanged. From
   the first flop on, the next is the nearest flop on the same leaf net,
   else the nearest behind the same gate, else the nearest of the rest.
   Shift pairs across clock branches fell from 5,151 to 378 at 12 slots
   and from 5,765 to 426 at 16.
3. Macro clock lead. The SRAM inputs need 0.3 to 0.85 ns of hold. Each
   macro clock pin is moved up its branch until it leads the registers'
   mean arrival at the slow corner by the aim of 0.2 ns, and never by more
   than 0.3 ns, within the skew cap of 0.6 ns. A pin moves only where that
   gains time. Weak drivers of macro clock nets are sized up first,
   because the tree builder can leave a macro behind a weak buffer on a
   long net. A move is undone where it makes the latest register clock
   arrival later by more than 5 ps, because the wire to the macro loads
   the new net and slows every register below it, and the latest register
   sets the skew against the leading macros. The macros' read paths gain
   the same time for setup.
4. Repair after global routing. The repair on global routes takes the
   wires to come as somewhat worse than their estimate. At 12 slots it
   counted 788 ends under the margin where the estimate itself put one,
   and placed 607 hold buffers. That stage now repairs setup alone, and
   hold is repaired after detailed routing on extracted wires with the
   same margin, where 38 buffers were needed on the same database.
5. Skew across gates. For the failing register paths between differently
   gated branches, make hold-classes reads the skew between the launch and
   capture branches at the fast corner and fails above a bound of
   0.45 ns. The tree itself is not rebuilt from that reading, since the
   worst pair at 16 slots read 0.38 ns after global routing in the
   release run (0.42 ns in the layout runs, the cutter's stage gate to one
   of the shifter's form gates) and its ends needed a few buffers only.
6. Classes. make hold-classes reads the database after the tree and
   before its repair, and the one after global routing and before its
   repair. It sorts every end under the margin by its worst corner into
   scan inputs, register inputs across differently gated branches (with
   the branch pairs), register inputs within one branch, SRAM inputs,
   ports and the rest. The SRAM inputs bind at the slow corner, where
   their hold time grows, and were about 0.7 ns short on average before
   repair at 16 slots. The lead and the repair then cover them.

The target is at most 2,900 hold buffers at 12 slots, and at 16 slots that
number scaled by the register count, 2,900 x 8,815 / 7,663, or 3,335
rounded down. make hold-buffers counts them by the pin they feed and by
stage, and fails above the target. The counts by class and stage, the
targets and the results stand in the run record release_3_0.

15.5 Revision tie cells
-----------------------

Each bit K of ID[7:0] is driven by a tie cell of its own, wce_rev_tie in
the register bank, which is sg13g2_tiehi for a bit at 1 and sg13g2_tielo
for a bit at 0 (u_core.u_regs.u_revision_K.g_high.u_cell or
.g_low.u_cell). The cells are kept through synthesis, so that the read
multiplexer takes the tie's net and not a constant. The floorplan's tie
repair gives every tie load a new cell of its own, named after the load,
so these eight are marked dont-touch before it, and the floorplan stops
unless it finds exactly eight (flow/floorplan_start.tcl).

After the spare cells at the end of the tree stage, each revision tie is
placed onto the one read-data input that it drives in u_core.u_lite, which
feeds the read response register u_core.u_lite.rdata[K]. A free tie of the
other level, named revision_spare_K, is placed beside it, and both are
marked dont-touch (flow/revision_ties.tcl).

make check-revision-ties (scripts/check_revision_ties.py) lists the ties by
query on the final DEF against REVISION (0x04, the ID register's revision
since release 3.4) and REVISION_REACH (20 um). It fails where a bit's tie
is missing or of the wrong level for the byte, where a bit is folded into
logic so that its net does not reach rdata[K] through logic cells alone,
and where the nearest free tie of the other level lies beyond the reach.
check-revision-ties-bad must fail on a folded bit, a free tie moved out of
reach and the byte 0x02. On the first layouts each tie lay 1.5 to 3.7 um
from its load and 1.9 to 4.0 um from its free tie.

15.6 A later revision
---------------------

A later revision that changes no other logic is a metal-only change. For
each bit that changes, the load pin in u_core.u_lite moves from its tie's
net to the output of revision_spare_K, by the Metal1 and Metal2 wiring and
vias at that spot. The old tie is left free beside it, so the bit can
change back in the same way. No cell is added, removed or moved. The check
is then run with the new byte (REVISION). It takes as a bit's tie whichever
of the pair drives the read data, so a changed bit is checked from
revision_spare_K. Its bad cases include a copy of the final layout with bit
0 moved to its free tie in this way, which must pass as revision 0x05 and
fail as 0x04.

15.7 Power
----------

A chip that sized its straps and its share of the drop for one level can
take the other through the same taps. Both levels therefore hand off one
peak figure, the higher of the two levels' readings (in release 3.0 of the
bench window and the moved window of section 13.6, from release 3.1 of the
peak window of section 16.3), and both grids are checked at 1.25 times it
for static drop (2%) and current density (70% of the DC limit). Each
level's peak-power file gives its own figure and stimulus beside the
shared one. The 12-slot level is still held to release 2.0's power
targets against release 1.1. The figures stand in the peak-power files and
the run record release_3_0.

16 Release 3.1
==============

Release 3.1 hands off both levels of release 3.0 through the sign-off
command's release run. The RTL, the placement, the clock tree and every
cell are release 3.0's. The 16-slot level changes the wiring of one net,
and the 12-slot level keeps release 3.0's layout byte for byte. The
testbench takes over the extra benches' stimulus and prints a peak window
that the sign-off command's power check reads itself.

16.1 Joints stage
-----------------

A chip's extraction of the hand-off layout reads the DEF afresh, and a net
whose connection rests on a router patch or on a joint that its wiring
does not state can read as open there. A metal-only stage after the main
flow (make joints) therefore reads the routed DEF as sign-off does. It
routes again every loaded net that the extraction reads in more than one
piece, and every net whose pins are joined only by a patch, by a path end
inside another path or by overlapping wires, as a listing by query of the
database finds them. The shape that joins the net is kept out for the new
route, and every other wire is held. The stage then extracts and lists
the result again, and stops if a net is still in pieces, if a cell, pin or
supply wire changed, or if the rerouted nets differ from the frozen
exceptions of the level's sign-off configuration. No cell is added,
removed, moved or resized. A level with no such net keeps the main flow's
final files. The stage's result is the layout that sign-off, the hand-off
views and the peak-power files read.

=======  ==============================  ========================================
Level    Rerouted net                    Kept out
=======  ==============================  ========================================
wce      none                            -
wce_s16  tie_spare_west_20_lo_net        Metal2 tracks north and south of the
                                         joint at (343.20, 777.00) um
=======  ==============================  ========================================

16.2 Frozen references
----------------------

Each level is frozen against release 2.1's final DEF, which make
release-2.1 rebuilds from its commit and checks by its hash: ports,
outline, pins and pin order are kept. A level whose nets the stage
reroutes keeps that check, and its sign-off configuration lists the
rerouted nets as its frozen exceptions, which the stage compares with its
own list. check-views compares each level's LEF with release 2.1's. Since
release 3.4 the stage reroutes no net at either level.

Every hand-off SPEF is read back in the timing tool with the hand-off
netlist, one corner at a time, and check-views fails where a loaded net is
not annotated whole.

16.3 Peak window
----------------

The peak window is defined once for both levels as 90 core_clk cycles of
the testbench's workload run (+test=workload). It opens at the edge on
which the first footprint beat of the band row reaches its sum write, 9
cycles (the pipeline's fill from the cutter's input registers to the sum
macro's write) after that beat entered, so that every stage from the
cutter to the accumulator holds a footprint beat in each of its cycles.
At 12 slots the band spans 102 beats, which leaves 93 cycles with every
stage full, and 90 is the largest round number under that span at both
levels. The same row band of the workload's stimulus is used at both
levels, so the window opens at the same time.

=======  ==================  ==================  ================================
Level    Band (beats)        Window (ns)         Sums written in the window
=======  ==================  ==================  ================================
wce      102                 2,678,850 to        slots 0 to 7 and 9 to 11
                             2,679,724
wce_s16  136                 2,678,850 to        slots 0, 1, 3, 5 to 7, 9, 10 and
                             2,679,724           13 to 15
=======  ==================  ==================  ================================

At both levels the window writes 11 slots of both star groups in both
column parities, so it loads the four sum macros of the set being
written, while the other four are read by the centroid unit. The testbench
checks the three loads of the requirements' peak case in the window
through its ports and fails otherwise: every beat that enters in the fill
and the window carries two footprint pixels in consecutive cycles, STATUS
reads SCAN_BUSY before and after the window with no COMMIT between, and
one readout sends its first record before the window and its last after
it with cen_tready held high. It prints the bounds as FIGURE peak_start_ns,
FIGURE peak_end_ns and FIGURE peak_cycles, which the sign-off
configuration's power window names, so the command's power check reads
the window itself. Release 3.0's window, the whole band as it enters, is
still printed as FIGURE band_start_ns and band_end_ns, and the power lines
and release 2.0's power targets against release 1.1 are to read it under
those names (section 17.1 gives how each release's netlist run is held
to it).

The shared peak figure is the higher of the two levels' sign-off power
readings of this window, and make peak-power checks both grids at 1.25
times it for static drop (2%) and current density (70% of the DC limit).

16.4 Testbench
--------------

The design's own testbench takes over the stimulus that only the extra
benches held before, inside its twelve runs, since the release run does
not count the extra benches. The catalog run completes an ordinary table
in the cycle of a period boundary's hand-over, and the tracking case
writes the next attitude while the last scan before it still runs, which
must still rotate by the committed attitude. The extra benches stay as the
project's own checks with their bad cases.

16.5 Release
------------

Release 3.1 is judged by the sign-off command's release run at both
levels, in which no pending item may stand and the extra benches do not
count towards the mutant bars. A recording run of the final layouts writes
runs/signoff.csv first, since a release run compares its figures with the
record and cannot record, and the release run is then made in a clean
clone of the commit that holds the record (make signoff
SIGNOFF_ARGS=--release).


17 Release 3.2
==============

Release 3.2 signs off both levels of release 3.1 by one clean rebuild. The
RTL, the placement, the clock tree, the routing and every cell stay
release 3.1's, and both final DEFs are rebuilt byte for byte (wce
12d7efd1..., wce_s16 47ee49b4...). The release holds the power targets
to the band window by name, follows three mutant survivors to the modules
that read them, and runs the kit's density rules and a stricter antenna
deck on both final GDS files. What the decks find is listed for a later
release, which is laid out and signed off again.

17.1 Power targets
------------------

Each release's power lines take their windows from its own RTL runs under
its own testbench, with release 2.0's method unchanged, and each netlist
run is held by name to the RTL run of its own bench. The two benches name
the band window differently, so each release reads its own names, and no
name of one window is compared with the other.

=============  ============================  ============================
Release        Bench prints the band window  RTL runs
=============  ============================  ============================
1.1            peak_start_ns, peak_end_ns    release 1.1's RTL and bench
3.4 (wce)      band_start_ns, band_end_ns    this tree's RTL and bench
=============  ============================  ============================

The peak windows and the idle line must lie in both releases on the same
frame and line of the same run, with the same cycles and the same bounds
in clock cycles from the edge that takes the line's first beat, since the
two RTL runs need not start their lines in the same cycle (section 19.4).
make power-targets-bad also moves release 1.1's band start in its netlist
run by one cycle, removes that line, and reads the run against this tree's
RTL run, whose peak_* is the 90-cycle window, and each must fail beside
the releases swapped and the window moved by nine cycles.

17.2 Survivors
--------------

Each survivor that is not equivalent at its module's ports is followed to
every module that reads the differing output: tbl_settle to the cutter,
out_b_valid to the accumulator, and rd_data and sum_dout to the
accumulator's own read-modify-write, the centroid unit and memory BIST. A
proof either composes the mutated module with its readers, with every
macro input pin compared in every cycle, or proves on the unmutated reader
from reset the property that the module's proof assumes, and only then
assumes it. A finished proof takes the survivor off the open list. A
counterexample at an internal point, a macro pin among them, keeps it
listed. One at a port of the block is replayed in simulation from reset,
and if it reproduces, a test in a run that the power lines do not pick
answers it.

17.3 Density and antennas
-------------------------

The block has no metal fill, and its hand-off LEF obstructs Metal1 to
TopMetal1 over the whole outline, so a chip's fill cannot enter it. A
density rule broken below its minimum is therefore the block's to fix,
like one broken above its maximum. The kit's density rules run in a
configuration of their own (make density), and a copy of the kit's
antenna rules that also counts a gate whose driver is joined to it only
through a higher metal runs beside them (make antenna-strict). The copy is
made at run time in build/. Both run once on each level's final GDS of
the release run, whose SHA-256 is recorded. Fill inside the block, with
its extraction and timing signed off again, is a later release.

17.4 Release
------------

Release 3.2 is judged by make signoff with the release run in one clean
clone of the release commit, with an empty build folder and an empty HOME.
It must end in SIGNOFF PASS at both levels with every own check passing
and make exiting 0. No figure of runs/signoff.csv moves, so no recording
run comes first.


18 Release 3.3
==============

Release 3.3 fills the block on Activ, Metal1 to Metal5 and TopMetal1 and
signs off its timing with the fill in place. Every cell, wire and via of
release 3.2's final DEF stays (wce 12d7efd1..., wce_s16 47ee49b4...), and
the filled DEF differs from it only by fill. TopMetal2 stays empty, since
it belongs to the chip (section 9.2).

18.1 Fill stage
---------------

The fill stage is the last stage of the flow (make fill, run by make gds).
It reads the joints stage's database, DEF and GDS and writes the filled
database, DEF and GDS. Metal fill is drawn into the database as fill
shapes, so the DEF carries it in its FILLS section and the sign-off
routing trace checks it against every net. Activ fill is a base layer and
goes into the GDS alone, in the top cell.

The shapes, spacings and datatype come from the project's rules file
(flow/fill_rules.toml), which types in the kit's fill rules. The table
gives what is drawn on each layer.

===============  ================  ==========  ==================  ==========
Layer            Shapes (um)       Gap (um)    Space to metal      Datatype
===============  ================  ==========  ==================  ==========
Activ            4.6, then 1.6     0.6         1.1 to any cell     22
Metal1           4.0 x 2.4, then   0.6         0.42                22
                 1.2 x 2.4
Metal2 to 5      4.0, then 1.6     1.2, 0.6    0.42                22
TopMetal1        6.0               3.0         3.0                 22
===============  ================  ==========  ==================  ==========

Squares lie on a grid tied to the die's origin, and the Metal1 bars on
the row pitch between the rails, so a later run on the same layout draws
the same shapes. A square is drawn only where it touches no keep-out:

* every shape on its layer, grown by the space to metal;
* every clock wire, grown by twice that space, so that the clock nets'
  double spacing holds with fill as a neighbour;
* every macro outline on Metal1 to Metal4, which covers the macros'
  obstructions and pins, grown by the space to metal (Metal5 and
  TopMetal1 are filled over the macros, between the straps);
* the band along the outline as wide as the layer's space to metal, so
  that a chip shape at the outline stays clear;
* on Metal1, every cell other than a filler cell, since cells keep their
  own Metal1 as characterized;
* on the clock paths listed in the rules file, 2 um on the wire's own
  layer and 1 um on the layers next to it (section 18.3).

The Activ fill is drawn once, from release 3.3's cell outlines, into
flow/activ_fill_wce.txt and flow/activ_fill_wce_s16.txt (make
activ-fill-draw), and committed. Every cell outline keeps 1.1 um, the
largest of the kit's Activ fill spacings, so no square lies over a cell,
and the squares fill the core margin and the macro halos where no row
lies. No decap cell stands in for fill: placed after routing it would
change the cells, the devices that LVS compares, the power, and the
Metal1 spacing that the router's checker does not hold. A later
metal-only change runs on the unfilled database and the fill stage draws
the metal fill again around it, while the Activ fill file stays as it is.
make check-base-layers compares the base layers (Activ, GatPoly and every
layer below Metal1) of a GDS with a reference by XOR, and in this release
holds the final GDS to the unfilled GDS plus the Activ fill file.

The GDS is written with no time stamp in any record, so that two clean
rebuilds with the same tools give the same file. Its SHA-256 is recorded
with the tool versions and gates nothing.

18.2 Extraction and bounds
--------------------------

The sign-off command's extraction does not see fill drawn in the
database: on the filled layout it gives the same parasitics as on the
unfilled one (run record, release 3.3). An own timing run therefore stands
in (make fill-timing). The fill turned into grounded metal in a scratch
copy bounds each net's capacitance from above, and no fill bounds it from
below. Every mode is timed at the slow and fast corners with the committed
constraints and the command's extraction rules and corner scaling.

================================  =====================================
Figure                            Parasitics
================================  =====================================
Setup, limits                     grounded fill on every net
Hold                              clock nets grounded fill, data nets
                                  none
Hold, early and late split        late arrivals grounded fill, early
                                  arrivals none
Skew                              latest clock pin with grounded fill
                                  less the earliest with none, <= 0.6 ns
Insertion, clock pin slew         grounded fill, <= 3.0 ns
================================  =====================================

Hold with the clock at the upper bound and the data at the lower is the
worst mix for a path whose launch and capture share the tree, and the
split reading, which takes every early arrival without fill and every
late one with it, bounds the rest. Peak power is read again on the
grounded-fill database (make fill-power), and the static drop and current
density of the sign-off run are scaled by its ratio, against 2% and 70% at
1.25 times the shared peak.

The hand-off views follow the bounds. The slow and typical corners' SPEF
and timing model come from the grounded-fill extraction and the fast
corner's from the unfilled one, so that the chip's setup and hold both
see the block's worse case, and check-views compares each corner with its
own parasitics. The LEF stays release 3.2's.

18.3 Keep-outs for timing
-------------------------

A miss at the bounds is fixed by keeping fill away from the nets on the
failing path, on their own layer and the layers next to it, and by no cell
change. At 16 slots the skew with fill everywhere else read 0.602 ns, from
the line buffers' clock pins without fill to u_core.u_mbist.line_rd_en and
line_wr_en with it. The 14 nets from core_clk to those two registers are
kept clear. A miss that keep-outs do not cure stays listed for a later
release, which needs cells and a change configuration of its own.

18.4 Density
------------

The kit's density rules run in make signoff on each level's final GDS, in
the density configuration of the level, and make takes the command's exit
status. Every rule on Activ to TopMetal1 must pass, globally and in every
window of 800 um. TopMetal2's global rule (TM2.c) is the one pending row of
the density configurations, because the chip fills that layer over the
block. The chip must not fill inside the outline below TopMetal2.

18.5 Release
------------

Release 3.3 is judged by make signoff with the release run in one clean
clone of the release commit, with an empty build folder and an empty HOME:
SIGNOFF PASS at both levels with nothing pending in the main
configurations, the density configurations with only TM2.c open, every
own check passing and make exiting 0.


19 Release 3.4
==============

Release 3.4 mends six faults of release 3.3's RTL at both levels and lays
both levels out anew with release 3.3's flow, fill included. The ports,
outline, pins, pin order and supply taps stay those of release 2.1
(section 16.2), and ID reads 0x57434504 (interface specification, section
3.1).

19.1 Mends
----------

==========================  ==============================================
Fault                       Mend
==========================  ==============================================
Two core events in          wce_bridge: each event toggle changes at most
consecutive cycles cancel   once in two core cycles, and an event in the
                            cycle after a change is held for one cycle
                            (section 7.2)
A core reset late in a      wce_pred: the catalog read data register takes
catalog read gives zero     no reset, and loads only for the catalog's own
                            read
Writes just after a lite    wce_lite: the port takes a request only once
reset are lost              the register bank's synchronous reset has
                            ended (bank_ready)
A CMD write during a core   wce_regs: a CMD write while STATUS.CORE_RESET
reset does nothing          reads 1 is answered with SLVERR and issues no
                            command
Memory BIST while a period  wce_cent: a period that waits for its swap
waits for its swap          when memory BIST starts is marked
                            (bist_waiting), and its readout is cut
Status and macro enables    wce_acc swept, wce_sched state, wce_cut's
on the raw core reset       period registers and form_a, form_b: the
                            synchronous core reset (section 7.3)
==========================  ==============================================

The testbench has a test of each fault that fails on release 3.3's RTL
and passes on release 3.4's (stream, catalog, reset_lite, reset_core and
mbist). make check-raw-resets reads the synthesized netlist and lists
every register on a raw reset whose output reaches the other clock domain
or an SRAM macro's enable, address or mask pin. The lockstep check against
release 2.1 keeps its stimulus clear of the changed behaviours: no core
reset meets a pending CMD write or a catalog read past its fourth cycle,
and no request is presented before the seventh lite_clk edge after a lite
reset.

19.2 Layout
-----------

Both levels are laid out by the main flow from synthesis to fill. The
joints stage finds no net in pieces at either level, so the fill stage
reads the main flow's final files. The Activ fill is drawn again for the
new cell outlines (make activ-fill-draw) and committed per level.

With no clock keep-out, make fill-timing read a core_clk skew across the
fill's bounds of 0.634 ns at wce and 0.613 ns at wce_s16, over 0.6 ns at
the slow corner, from the accumulator's read and port B registers and the
sum wrappers. The fill adds up to 0.048 pF to the trunk nets on their
path. Every clock net on the paths from core_clk to 25 or more of the
sinks that read over 0.58 ns was kept clear of fill as in section 18.3: 26
nets at wce and 31 at wce_s16. No cell changed.

19.3 Release
------------

Release 3.4 is judged as release 3.3 (section 18.5), by make signoff in one
clean clone of the release commit, after a recording run of the new
layouts has renewed runs/signoff.csv.

19.4 Power targets
------------------

On release 3.4's RTL the workload run's lines start two core cycles
earlier than on release 1.1's RTL under its own bench, and probe runs with
release 3.3's wce_lite and wce_core put them back, so the shift comes with
the register port's mend. Windows placed by one release's RTL run are
therefore not those of the other's netlist run, and power targets place
release 1.1's windows by release 1.1's own RTL under its own bench
(section 17.1).


20 Release 3.5
==============

Release 3.5 mends one fault of release 3.4's RTL at both levels and lays
both levels out anew from synthesis, with two changes to the flow (section
20.2). The ports, outline, pins, pin order and supply taps stay those of
release 2.1 (section 16.2), and ID reads 0x57434505 (interface
specification, section 3.1).

20.1 Mend
---------

The mend is given in the table below.

==========================  ==============================================
Fault                       Mend
==========================  ==============================================
A stream error on the       wce_cut: in the cycle of period_fresh the
pix_sof beat that begins a  period's stream-error flag takes that beat's
period after parsing        stream error (its own early pix_eol) as well
starts is lost from the     as active_used
period's records
==========================  ==============================================

No other period flag has the cause. The window flags change on
frame_done, one cycle after a frame's last beat, and never on the beat
that begins a period. The testbench's stream run goes on, after its
stream-error checks and a power-on reset, with a one-beat line 0 (pix_sof
and pix_eol together) in the first frame after ENABLE rises, after core
resets of 8 to 11 cycles and after memory BIST. Every record of the
period that this frame begins must have STREAM 1 and VALID 0. These checks
fail on release 3.4's RTL and pass on release 3.5's at both levels.

20.2 Layout
-----------

Both levels are laid out by the main flow from synthesis to fill, and the
joints stage finds no net in pieces at either level. Two rules of the flow
are new:

* Macro clock lead (section 15.4, item 3). A move that makes the latest
  register later is undone.
* Scan chains. The output gate at each chain's last flop is sg13g2_and2_2,
  because its wire to the port buffer crosses the die and can carry over
  the 0.3 pF limit of the one-drive gate with fill at the upper bound.

make clock-keep-out lists the clock nets of section 18.3 from a
fill-timing run with the level's list empty. With the new layouts no sink
reads over 0.58 ns with fill everywhere (0.566 ns at wce, 0.551 ns at
wce_s16), so no clock net is kept clear of fill (flow/fill_rules.toml).
The Activ fill is drawn again for the new cell outlines and committed per
level.

20.3 Release
------------

Release 3.5 is judged as release 3.3 (section 18.5), by make signoff in
one clean clone of the release commit, after a recording run of the new
layouts has renewed runs/signoff.csv.
