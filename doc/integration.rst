.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the chip
.. ----------------------------------------------------------------------------

==============================================
Window Coaddition Engine: Integration Notes
==============================================

1 Outline and Pins
==================

The window coaddition engine is handed to chip integration as a hard
block in IHP SG13G2. The hand-off holds the GDS, a LEF abstract with the
supply taps and blockages, a timing model with its parasitics and
constraints, and the peak-power figure with its stimulus. Release 3.0 is
current. It comes in two levels from one RTL and one flow, wce with 12
star slots and wce_s16 with 16, which have the same ports, outline, signal
pins, pin order and supply taps as release 2.1, so a chip takes either
level without a change to its floorplan, grid or constraints (section 9).
Both levels are laid out anew on new base layers. Release 2.1 is release
2.0 with the revision byte of ID at 0x02 (interface specification,
section 3.1), made as a metal-only change of release 2.0's routed layout
with twelve of its spare cells (section 8).
Release 2.0 clocks its registers through 185 clock gates, against five in
release 1.1, selects each SRAM only for a used access and adds a timed
capture mode, and its ports and registers behave as release 1.1's. Release
2.0 was laid out anew inside release 1.1's footprint, with the same
outline, signal pins, pin order and supply taps, and release 2.1 keeps
every cell of release 2.0 where it is. The sign-off of release 2.1 is run
35 on commit a2ecd20 (final DEF SHA-256 49d13263...), which ended in
SIGNOFF PASS (run record release_2_1). The power, drop, current, clock,
port timing, scan, spare cell and view figures in sections 2 to 7 are run
35's, the 12-slot layout of release 2.1. Each level of release 3.0 has a
layout of its own, so these figures move, and each level's own figures
stand in the run record release_3_0 and in its peak-power file. Figures that
rest on the SRAMs' Liberty are marked as estimates. The ports are
specified in the Window Coaddition Engine Interface, and the floorplan and
clocking in the Window Coaddition Engine Specification.

The footprint is frozen, so sections 1.1, 1.2 and 2.1 keep the figures of
run 12, the layout of release 1.0. Release 1.1 is an ECO of that layout and
kept them, and release 2.0 was held to release 1.1's. For release 2.1
they are held in two ways. Sign-off's frozen check compares run 35's
final DEF with release 2.0's final DEF (runs 27 and 28) on ports,
outline, pins, pin order, placement, base layers and clock tree, and found
0 changes. ``make check-views`` compares the hand-off LEF, pins and taps
included, with the LEF that the same abstract script writes from release
2.0's layout, and found them equal on run 35's views (section 7.3). Both
levels of release 3.0 are held to release 2.1 in the same two ways
(section 9.2).

1.1 Outline and layers
----------------------

The die of run 12 is 2820 x 2185 um (6,161,700 um2) with its origin at the
south-west corner. The core is 2780.16 x 2139.48 um and starts at
(20.16, 22.68) um. In run 35 signals are routed on Metal2 to Metal5, and
the cells use Metal1. The power grid uses Metal1, Metal5 and TopMetal1.
TopMetal2 is left to the chip.

The LEF abstract blocks Metal1 to Metal5 and TopMetal1 over the whole
outline. The chip can therefore route over the block on TopMetal2 alone,
and reaches the signal pins from outside the die edge.

1.2 Pins
--------

The signal pins of run 12 are listed by edge in the next table. West and
east pins are numbered from south to north, and south pins from west to
east, in the order given.

======  =============================================  ====  =========  ==========  ======================
Edge    Ports                                          Pins  Layer      Pitch (um)  Span (um)
======  =============================================  ====  =========  ==========  ======================
West    pix_valid, pix_sof, pix_eol, pix_data[0:23]    27    Metal3     5           y 1088.22 to 1218.42
East    cen_tvalid, cen_tready, cen_tlast,             67    Metal3     10          y 762.30 to 1422.54
        cen_tdata[0:63]
South   lite_awvalid to lite_irq (AXI4-Lite)           107   Metal2     5           x 563.04 to 1092.96
South   core_clk, core_rst_n, lite_rst_n, lite_clk     4     Metal2     10          x 1185.60 to 1215.84
South   test_mode, scan_en, scan_in[0:7],              18    Metal2     10          x 1488.48 to 1658.40
        scan_out[0:7]
North   VDD and VSS taps (section 2.1)                 10    TopMetal1  564         x 272 to 2548
======  =============================================  ====  =========  ==========  ======================

The AXI4-Lite pins run through the write address, write data, write
response, read address and read data channels, and end with lite_irq. Each
pitch is nominal. Pins are snapped to the routing grid of their layer, so
neighbouring pins can lie up to 0.4 um off the pitch. The LEF gives the
exact place of each pin. A signal pin is a rectangle 0.2 um wide along the
edge and 0.72 um deep.

The pins were placed for the logic of release 1.0. The stream enters on
the shifter corridor between the line buffers, the records leave at the
core's mid-height, and the clocks and resets enter under the column channel
of the sum array. AXI4-Lite lies west of that channel and the test ports
east of it. The north edge carries only the supply taps. Release 2.0 holds
the register port to the east region with the register bank, beside and
above the catalog (Specification, section 13.5). The AXI4-Lite wires
therefore run east along the south strip and north through the passage
beside the catalog. Their port timing passes with the margins of section
4.1.

2 Power
=======

2.1 Taps
--------

Each rail enters the block only at five TopMetal1 taps on the north edge.
A tap is the end of the block's TopMetal1 strap nearest one tenth, three
tenths, half, seven tenths and nine tenths of the die width, so each VDD
and VSS pair is centred on one of those points. Each tap is 8 um wide and
10 um deep, from y 2175 to 2185 um. The taps of run 12 are listed below.
Run 35's final DEF places them at the same points.

===  ==========  ==================  ==================
Tap  Pair (um)   VDD x (um)          VSS x (um)
===  ==========  ==================  ==================
1    282         272 to 280          284 to 292
2    846         836 to 844          848 to 856
3    1410        1400 to 1408        1412 to 1420
4    1974        1964 to 1972        1976 to 1984
5    2538        2528 to 2536        2540 to 2548
===  ==========  ==================  ==================

Behind the taps, TopMetal1 straps 8 um wide run over the whole height at a
pitch of 70.5 um, and a band of dense Metal5 straps under the north edge
spreads each tap's current to the straps of its rail (Specification,
section 11).

2.2 Chip straps
---------------

The chip must drop a TopMetal2 strap of the right rail onto each of the ten
taps through TopVia2. The taps are the only place where the chip contacts
the block's grid. A TopVia2 elsewhere over the block would land on its
TopMetal1 straps, which the LEF blocks.

The block draws nothing on TopMetal2. The GDS of run 35 holds no TopMetal2
shape (check-tm2). The chip must keep Metal1 to TopMetal1 off the outline
and may run TopMetal2 anywhere over it. Note that the two taps of a pair
are 4 um apart. Where the chip's VDD and VSS straps over a pair run side
by side for more than 50 um and either is wider than 5 um, they must keep
5 um apart (the kit's TM2.bR). Straps centred on their taps therefore may
be at most 7 um wide there.

The current is checked at the grid's load of 52.24 mW, 1.25 times the
higher peak reading of section 2.3. At that load the TopMetal1 strap just
below the second tap of each rail (x 840 um for VDD, x 852 um for VSS)
carries 12.8 mA on VDD and 12.7 mA on VSS, the most of any TopMetal1 strap
(run 35, check-current, estimate). The worst current density in the block
is 20.0% of the DC limit (VDD on Metal1, run 35, estimate), against the
specification's 70%. From release 3.0 on, both levels' grids are checked
at 1.25 times the peak figure that the two levels share (section 9.3).

2.3 Peak power
--------------

The peak load is the peak window of the workload run, in which all windows
lie in one row band while the predictor scans the catalog and the centroid
unit reads the idle set. The stimulus is the testbench tb/wce_tb.sv with
+test=workload and the case file tests/cases/workload.hex, and the bench
checks that the window holds all three loads. The bench's window runs from
2,678,762 to 2,679,753 ns of that run (991 ns). The stages behind the
cutter take its beats some cycles later, so the peak is also read in the
same window moved later by the pipeline's depth, from 2,678,847 to
2,679,838 ns (102 cycles). In that window every stage holds a beat of the
footprints in every cycle (Specification, section 13.6).

The activity of both windows comes from a zero-delay simulation of the
final netlist, so glitch power is left out. Power is read with the
extracted parasitics at the slow corner (1.08 V, 125 C). The SRAMs' share
rests on their Liberty, so all figures below are estimates. The sign-off
command reads the bench's window on run 35's layout. The router's power
engine reads both windows by line kind (``make power-lines``), and the
sign-off reading of the moved window is the router's reading plus the
flops' internal-power groups without a condition, which only the sign-off
command counts (see below). The next table gives both windows, with the
router's reading before the slash and the sign-off reading after it where
they differ.

=========================  ===============  ===============
Group (run 27, estimate)   Bench window     Moved window
                           (mW)             (mW)
=========================  ===============  ===============
SRAM macros                25.85            28.19
Sequential cells           4.93 / 7.32      4.94 / 7.40
Clock tree                 4.41             4.47
Combinational cells        1.71             1.64
Leakage                    0.08             0.08
Total                      36.98 / 39.37    39.33 / 41.79
Sign-off command           39.45
=========================  ===============  ===============

The groups are those of run 27, release 2.0's layout. On run 35's layout
the totals read 36.99 / 39.38 mW in the bench window and 39.33 / 41.79 mW
in the moved one, and the sign-off command reads 39.45 mW, so the change
moved them by at most 0.01 mW.

The hand reading of the bench's window (39.37 mW) agrees with the
command's own (39.45 mW) within 0.2%. The moved window reads higher,
because the sum macros' writes of its last beats fall inside it. The grid
is therefore checked at 1.25 times the higher sign-off reading, 1.25 x
41.79 = 52.24 mW, which is the load of the drop and current figures in
sections 2.2 and 2.4.

The two engines differ in the scan flops' internal power. Each flop's
clock pin has seven internal-power groups with a ``when`` condition and one
without. The Liberty format takes the group without a condition only in a
state that no condition covers, which here is a clock edge that captures a
new value. The router's engine reads the groups that way, while the
sign-off command adds the unconditioned group to the conditioned ones on
every edge, which nearly doubles the clock pin's energy. The run record
peak_power_reading computes both readings by hand from the slow Liberty on
release 1.1's layout, where the difference was 9.6 mW. Release 2.0 stops
the clock of most flops that hold their value, so the difference falls to
2.39 mW in the bench's window and 2.46 mW in the moved one. The chip may
size its supply for the sign-off figure, which is the safe side.

``make views`` writes the peak-power file
build/LEVEL/views/LEVEL_peak_power.rpt with the activity file of the
bench's window (build/LEVEL/views/LEVEL_peak_activity.vcd), where LEVEL
is wce or wce_s16. In release 2.1 the file was headed by the grid's
figure, the higher of the sign-off command's reading of the bench's window
and the moved window's sign-off reading from ``make power-targets``, here
41.79 mW, with 1.25 times it. In release 3.0 it is headed by the figure
shared by both levels, with the level's own figure beside it (section
9.3). ``make signoff`` must therefore run first.
The file refuses a sign-off run whose DEF differs from the final DEF, and a
grid figure below the command's own reading. Beside it the file gives
the router's own power engine at each corner for the bench's window, as the
next table gives for run 35 (estimates).

======================  ==========  ==========  ==========
Figure (mW)             Slow        Typical     Fast
======================  ==========  ==========  ==========
Internal                32.63       41.58       53.03
Switching               4.27        5.03        5.81
Leakage                 0.09        0.02        0.04
Standard cells          11.10       13.55       16.35
SRAM macros             25.89       33.08       42.53
Total                   36.99       46.63       58.88
======================  ==========  ==========  ==========

The file gives 4.8 mW as the difference between the two engines. That
figure sets the moved window's sign-off reading against the bench window's
router reading, and within one window the engines differ by the amounts
given above.

2.4 Static IR drop
------------------

The specification allows a static drop of 2% per rail at 1.25 times peak
power, divided between the block and the chip, because their drops add. The
sign-off computes the block's drop at the bench window's power (39.45 mW)
with ideal supplies at the five taps of each rail, against a limit of
1.6%, which is 2% at 1.25 times that power. Static drop is linear in
current, so the drop at the grid's load of 52.24 mW is the sign-off figure
times 52.24 / 39.45 = 1.324 (``make power-targets``). Both rails stay
below 2% at that load. The rest of the 2% is the chip's share, from its
supply pads to the taps. The next table gives run 35's figures as
percentages of 1.08 V. They rest on the peak power, so they are estimates.

====  ===================  ===================  ===================
Rail  Block, 39.45 mW      Block, 52.24 mW      Left to the chip
====  ===================  ===================  ===================
VDD   0.59% (6.37 mV)      0.78% (8.43 mV)      1.22% (13.17 mV)
VSS   0.84% (9.02 mV)      1.11% (11.95 mV)     0.89% (9.65 mV)
====  ===================  ===================  ===================

3 Clocks
========

3.1 Entry and modes
-------------------

core_clk enters on the south edge at x 1185.60 um and lite_clk at
x 1215.84 um, both on Metal2 under the column channel. A trunk of buffers
carries core_clk north up the channel to the centre of its tree. The 185
clock gates (180 register-group gates and 5 unit gates) take the root clock
of their domain, 162 on core_clk and 23 on lite_clk, and each drives a tree
of its own, so no register lies behind more than one gate. The 492
registers of lite_clk sit in the east region beside and above the catalog,
apart from the eight of its reset synchronizers in the south strip. Seven
delay buffers at the root of lite_clk, beside its pin, bring its mean
arrival near that of core_clk. The clocks of each mode are given below.

=======  ========  ======================  ========================================
Mode     Clock     Period                  Source
=======  ========  ======================  ========================================
func     core_clk  9.708 ns (103 MHz)      Chip clock
func     lite_clk  19.416 ns (51.5 MHz)    core_clk divided by 2 outside the block
shift    core_clk  40 ns (25 MHz)          Tester
shift    lite_clk  40 ns (25 MHz)          Tester, in phase with core_clk
capture  core_clk  40 ns (25 MHz)          Tester
capture  lite_clk  40 ns (25 MHz)          Tester, in phase with core_clk
=======  ========  ======================  ========================================

3.2 Insertion delay
-------------------

The insertion delay from each clock port of run 35 is given in the next
table for balancing with the sensor receiver and the attitude processor.
Earliest and latest are the late arrivals, with the 5% derate, at the
first and last sink (check-clock-tree). core_clk has 7,193 sinks, of which
21 are macro clock pins, and lite_clk has 492. Registers behind a clock
gate count as sinks of their port's clock, and their arrival includes the
gate. The 75 spare flip-flops have their clock tied low and are not sinks.
The mean is the sign-off's mean arrival over the registers, taken midway
between early and late arrival, and is the arrival from which the port
budgets count (section 4). For lite_clk, whose sinks lie close together,
the mean therefore falls below the earliest late arrival. Scan shift and
capture give the same figures, since all modes use the same tree.

=======================  ========  ============  =========  ============  =========
Corner                   Clock     Earliest      Mean       Latest        Skew
                                   (ns)          (ns)       (ns)          (ns)
=======================  ========  ============  =========  ============  =========
slow, 1.08 V, 125 C      core_clk  2.051         2.110      2.355         0.304
slow, 1.08 V, 125 C      lite_clk  2.231         2.178      2.313         0.082
typical, 1.20 V, 25 C    core_clk  1.330         1.365      1.527         0.197
typical, 1.20 V, 25 C    lite_clk  1.419         1.381      1.470         0.051
fast, 1.32 V, -40 C      core_clk  0.920         0.937      1.069         0.149
fast, 1.32 V, -40 C      lite_clk  0.968         0.936      1.003         0.035
=======================  ========  ============  =========  ============  =========

The specification caps the insertion delay at 3.0 ns and the skew at
0.6 ns at the slow corner. Over both clocks the slow corner spans 2.051 to
2.355 ns, a skew of 0.304 ns. At the slow corner the mean arrival of
lite_clk is 0.068 ns after that of core_clk, within the tree stage's aim of
0.1 ns (Specification, section 10). At the fast corner the SRAMs are timed
with their Liberty at -55 C, since the kit has none at -40 C.

3.3 Phase of lite_clk
---------------------

lite_clk is core_clk divided by two outside the block, with its rising
edge on every second rising edge of core_clk. The constraints generate
lite_clk from the core_clk port with no latency between the two ports, and
time the paths between the domains as synchronous paths on that relation.
They allow no skew between the two clock ports. The chip must therefore
bring each lite_clk edge to its port together with the matching core_clk
edge at its port, and any skew between them must fit in the clock
uncertainty of the constraints (0.3 ns for setup and 50 ps for hold), which
also holds the jitter. In scan shift and capture both ports carry the same
25 MHz clock in phase.

4 Port Budgets
==============

4.1 Block constraints
---------------------

The port budgets are the specification's, set per interface in the
constraints of each mode. Each budget counts from the mean clock arrival at
the block's registers. The sign-off sets it against the register nearest
that mean and checks that the port registers lie close to it. In run 35
the port registers lie within 0.129 ns of the mean for core_clk and
0.034 ns for lite_clk at the slow corner, against 0.5 and 0.58 ns. The
budgets of functional mode are given in the next table.

==================  ==========================================  ========  ==============  ==============
Interface           Ports                                       Clock     Input (ns)      Output (ns)
                                                                          min / max       min / max
==================  ==========================================  ========  ==============  ==============
Sensor stream       pix_valid, pix_sof, pix_eol, pix_data       core_clk  0.0 / 3.9
Centroid records    cen_tready in, cen_tvalid, cen_tdata,       core_clk  0.0 / 4.9       0.0 / 4.9
                    cen_tlast out
AXI4-Lite           lite_* without lite_clk and lite_rst_n      lite_clk  0.0 / 8.7       0.0 / 8.7
Test ports          test_mode, scan_en, scan_in, scan_out       core_clk  0.0 / 3.883     0.0 / 3.883
Core reset          core_rst_n                                  core_clk  0.0 / 3.883
Register reset      lite_rst_n                                  lite_clk  0.0 / 8.7
==================  ==========================================  ========  ==============  ==============

The test ports and the core reset take 40% of the core_clk period. In scan
shift and capture each port takes 0.0 ns to 16.0 ns, 40% of the 40 ns
period, against its clock. Some inputs also reach the enable of a clock
gate (cen_tready and the AXI4-Lite valid inputs), and the sign-off times
those paths within the same budgets. The conditions below hold at all
ports in every mode.

============================  ==============================================
Condition                     Value
============================  ==============================================
Driver of each input          sg13g2_buf_4
Load on each output           20 fF
Fanout limit                  8
Derate, cells and nets        0.95 early, 1.05 late
Clock uncertainty             0.3 ns setup, 50 ps hold
============================  ==============================================

The worst port slack of each interface in run 35 is given below, for setup
in functional mode at the slow corner and for hold at the fast corner.
Capture leaves more than 20 ns of setup slack at every port.

==================  ===========  ==============================  ==========  ==============================
Interface           Setup (ns)   Port                            Hold (ns)   Port
==================  ===========  ==============================  ==========  ==============================
Sensor stream in    2.360        pix_data[8]                     0.198       pix_data[1]
Centroid in         1.672        cen_tready                      0.215       cen_tready
Centroid out        2.111        cen_tdata[16]                   0.162       cen_tdata[54]
AXI4-Lite in        7.472        lite_wvalid                     0.121       lite_wdata[30]
AXI4-Lite out       8.390        lite_rdata[10]                  0.264       lite_rdata[17]
==================  ===========  ==============================  ==========  ==============================

4.2 Hand-off constraints
------------------------

The chip sees the clock at the block's clock ports and not at its
registers. The hand-off constraints, one file for each mode and corner
(build/LEVEL/views/sdc/LEVEL_MODE_CORNER.sdc), therefore move each budget
onto the clock port by the clock arrival of the reference register at that
corner.
An input delay grows by that arrival, early for the minimum and late for
the maximum. An output delay shrinks by it, late for the minimum and early
for the maximum. Each file holds the mode's clocks, uncertainty, derates,
case values, loads, fanout limit, reset bounds and hold exceptions. The
driving cells are left out, because the chip drives the ports with its
cells.

5 Resets
========

Both resets are asynchronous and active low. Each asserts at once and is
released through a two-stage synchronizer in each clock domain. They may
be asserted in any order and at any time, alone or together. The next
table gives the minimum length and the bound on the path from each port.

==========  ========  ===================  ==========================================
Reset       Clock     Minimum low          Port bound, func / shift and capture
==========  ========  ===================  ==========================================
core_rst_n  core_clk  8 core_clk cycles    9.708 ns / 40 ns
lite_rst_n  lite_clk  4 lite_clk cycles    19.416 ns / 40 ns
==========  ========  ===================  ==========================================

The two minimum lengths are equal, since a lite_clk cycle is two core_clk
cycles. The port bound is one period of the port's clock, input delay
included, and stands in place of a recovery check. No hold check is taken
from the resets. The timing model does not hold these bounds, so the chip
must take them from the hand-off constraints.

After core_rst_n is released, the block clears its sums (1024 cycles) and
then sets STATUS.READY. Beats that arrive before READY are ignored. An
AXI4-Lite request presented in the first lite_clk cycle after lite_rst_n
is released is accepted two cycles later, when the synchronized reset
ends. The effect of each reset is given in the Window Coaddition Engine
Interface, section 5. In test mode the synchronizers are bypassed, and the
reset ports drive the registers directly.

6 Scan and Memory BIST
======================

6.1 Scan
--------

The test ports are used as follows. test_mode and scan_en are 0 in
functional operation.

==========  ==============================================================
Port        Use
==========  ==============================================================
test_mode   1 throughout test, bypasses the reset synchronizers
scan_en     1 while the chains shift, which opens every clock gate, and 0
            in a capture cycle, where the gates follow their enables
scan_in     Input of chain i on scan_in[i]
scan_out    Output of chain i on scan_out[i], 0 while test_mode is 0
==========  ==============================================================

Shift and capture run at 25 MHz with both clocks in phase, and both are
timed modes of the sign-off. The 7,663 flops of release 2.0 are stitched by
location after global placement, core_clk first and lite_clk last, into
the eight chains below. The scan shift simulation passed through all eight
chains of run 35's final netlist in 11,781 shift cycles (sim-scan). The
spare flip-flops join no chain. From release 3.0 on, the chains of each
level are ordered again after the clock tree, within each run of one
clock domain (specification, section 15.4). Their lengths, the lockup
latch and the scan ports stay as stitched, but the order is the level's
own, so test patterns are made on each level's final netlist.

=====  ======  ==================================================
Chain  Flops   Clocks
=====  ======  ==================================================
0      957     core_clk
1      958     core_clk
2      958     core_clk
3      958     core_clk
4      958     core_clk
5      958     core_clk
6      958     core_clk
7      958     466 flops on core_clk, then 492 flops on lite_clk
=====  ======  ==================================================

Chain 7 passes from core_clk flops of the predictor to the lite_clk flops
of the reset synchronizers, the register port and the register bank. A
lockup latch (scan_lockup_0) sits at that point and is open while the
launching core_clk branch is low, so the first lite_clk flop keeps half a
shift period of hold margin against the skew between the trees. Apart from the latches inside the clock gates,
it is the only latch in the block, and the sign-off allows it by name.

6.2 Memory BIST
---------------

The macros' BIST ports are driven by the block's memory BIST controller,
so the chip needs no memory test port. Software starts memory BIST in
functional operation by writing CMD.MBIST_START over AXI4-Lite. The test runs March C-
on all eleven macros at once for 10 x 1024 x 2 cycles plus at most 40,
then clears the sum macros (1024 cycles) and sets READY again. The result
stands in STATUS.MBIST_PASS and in MBIST_FAIL, which holds a flag for each
macro. Frames that arrive meanwhile are ignored. A readout that meets
MBIST_START still sends every record, with the slots whose sums the BIST
takes cut (VALID and the six flags at 0) and STATUS.BIST_CUT set (Interface,
section 3.4), so the chip needs no rule on when BIST may start. On run
27's final netlist, memory BIST passed with fault-free macros in 20,520
cycles and flagged each of the eleven macros alone when it was made faulty
(sim-mbist-gate, sim-mbist-fault).

6.3 Spare cells
---------------

Release 2.0 holds 726 spare cells (1.57% of the logic cells) and 258 tie
cells in 51 clusters (instances spare_* and tie_spare_*), with their
inputs tied and their outputs open, so they serve no function. Mix, cluster
rules and reach follow release 1.1 (Specification, section 12.3), and the
cells are placed at the end of the clock tree stage, after its repair. The
next table gives the spares of each region.

==============  ========  ======  =====================================
Region          Clusters  Spares  Of which flip-flops (sg13g2_dfrbp_1)
==============  ========  ======  =====================================
East            21        424     41
West            8         107     12
South strip     4         28      4
Sum array       18        167     18
Total           51        726     75
==============  ========  ======  =====================================

Every kind of spare reaches all logic clear of placement blockages within
322 um, and the cells under the blockages within 562 um, against limits of
400 and 600 um (check-spares). A later metal-only change reconnects them on Via1 to
Metal5 alone and leaves the pins, taps and blockages of the LEF abstract as
they are. The GDS, netlist and timing views of such a change are handed
off again.

A spare flip-flop that comes into use must take its clock from a leaf on
the root of its domain or from a leaf under the gate of the group that it
joins, never merely the nearest leaf. Most leaves of release 2.0 lie behind
a group gate that opens only for its own group. The clock tree check must
then be run again, because the flop adds load to its leaf.

7 Views
=======

7.1 Files
---------

``make views`` writes the views below into build/LEVEL/views from the
level's final database, and every file and cell carries the level's name
(LEVEL is wce or wce_s16). ``make check-views`` holds the LEF's pins and
taps to the final DEF and to the footprint reference (section 7.3), the
use of each LEF pin to the clocks of the hand-off constraints, the Liberty
pins to the LEF, the derates that the timing model states to those of the
hand-off constraints, and each interface arc of the timing model to the
routed block's port timing, derates included, within 10 ps. In release
2.1, ``make check-views-release`` also held every arc of the timing model
to release 2.0's model (section 7.4).

=======================  ==============================  ================  ===========
View                     File                            Corners           Modes
=======================  ==============================  ================  ===========
GDS                      gds/LEVEL.gds
LEF abstract             lef/LEVEL.lef
Netlist                  verilog/LEVEL.v
Netlist with supplies    verilog/LEVEL_pg.v
Timing model (Liberty)   lib/LEVEL_CORNER.lib            slow, typ, fast   func
Parasitics (SPEF)        spef/LEVEL_CORNER.spef          slow, typ, fast
Constraints (SDC)        sdc/LEVEL_MODE_CORNER.sdc       slow, typ, fast   func, shift,
                                                                           capture
Peak power               LEVEL_peak_power.rpt            slow, typ, fast   func
Peak-window activity     LEVEL_peak_activity.vcd                           func
=======================  ==============================  ================  ===========

The LEF gives the signal pins with their antenna areas, VDD and VSS as five
TopMetal1 taps each, and obstructions on Metal1 to Metal5 and TopMetal1
over the outline. core_clk and lite_clk, the ports on which the constraints
define clocks, are USE CLOCK, and every other signal pin is USE SIGNAL. The
netlist with supplies leaves out the fill cells and keeps the antenna
diodes. The peak-power file and its activity file are described in section
2.3. ``make check-views`` passed on the views of run 35. Every interface
arc of the timing model agreed with the routed block within 4.7 ps at
every corner, and the footprint check found the size, the 223 signal pins,
the 10 supply taps and the 6 obstructions equal to release 2.0's LEF.
``make check-views-release`` compared 421 arcs at each corner with release
2.0's models, and the largest change was +2.99 ps at the slow corner (setup
of lite_araddr[2]), +1.92 ps at the typical and +1.04 ps at the fast. The
corners of the views are listed below.

======  ====================  ====================  =====================
Corner  Standard cells        SRAMs                 Capacitance scale
======  ====================  ====================  =====================
slow    1.08 V, 125 C         1.08 V, 125 C         1.12
typ     1.20 V, 25 C          1.20 V, 25 C          1.00
fast    1.32 V, -40 C         1.32 V, -55 C         0.88
======  ====================  ====================  =====================

7.2 Derates in the timing model
-------------------------------

The timing model carries the block's on-chip variation derates, 0.95 early
and 1.05 late on cells and nets, on every arc, and its library comment
states them. The setup and hold arcs take them from the block's own timing
as the model is written. The writer leaves them off the clock-to-output and
clock tree arcs, which came out the same with the derates at 1.0, at
0.95 and 1.05, and at 0.90 and 1.10. Those tables are therefore scaled
afterwards, the early groups (the ones with an sdf_cond, and
min_clock_tree_path) by 0.95 and the others by 1.05. Slews are not
derated.

The chip must therefore leave the block's cell (wce or wce_s16) out of
its own cell derates,
for example with ``set_timing_derate -cell_delay -early 1.0`` and
``-late 1.0`` on the library cell, or the block's arcs are derated twice.
With propagated clocks, one wce instance driving a port through
cen_tdata[19] at 20 fF reads as given below at the slow corner (views of
run 27).

==========================================  ==========  ==========
Chip timing of cen_tdata[19], slow corner   Late (ns)   Early (ns)
==========================================  ==========  ==========
Routed block, derates included              2.846       2.497
Model, wce cell not derated by the chip     2.85        2.50
Model, wce cell derated again by the chip   2.99        2.37
Model as written, before scaling            2.711       2.629
==========================================  ==========  ==========

7.3 Footprint
-------------

Release 2.1 keeps release 2.0's footprint, which is release 1.1's, and
both levels of release 3.0 keep release 2.1's. ``make check-views``
therefore compares each level's LEF, pin by pin, with the LEF that the
same abstract script writes from release 2.1's final layout, as ``make
release-2.1`` rebuilds it (in release 2.1 the reference was release
2.0's layout, rebuilt by ``make release-2.0``). A reference layout whose
final DEF is not that release's, byte for byte, is refused.
The size, each signal pin's direction, use, layer, shape and position, the
five taps of each rail and the obstructions must be equal. The LEF is
compared rather than the DEF, because the chip's floorplan and grid were
made with that LEF, and a change made in writing the abstract would not
show in the DEFs. Sign-off's frozen check covers the DEFs already.

7.4 Timing against release 2.0
------------------------------

This check belongs to release 2.1. Release 3.0 has new base layers, so
the comparison with release 2.0's models no longer applies, and the chip
times each level with that level's own models.

Release 2.1 changes only metal, and the chip was timed with release 2.0's
timing models. ``make check-views-release`` writes those models from
release 2.0's rebuilt database by the views rules of this checkout, into
build/views_2_0, and compares release 2.1's model with them at each
corner. Both must hold the same pins with the same directions and the same
arcs. An arc is a timing group, named by its pin, related pin, timing
type, timing sense and sdf_cond. Each table of an arc is read at the index
points of both releases' tables, between points as a timer reads it, and
may change by no more than the tolerance of section 7.1. The check prints,
for each corner, the arcs compared and the largest change with its arc,
and fails on a missing or extra pin or arc or on a larger change.

7.5 Caveats
-----------

The views leave the following to the chip.

* The timing model carries the derates (section 7.2). The chip must not
  derate the block's cell again.
* The set_max_delay bounds on the resets are not in the timing model. The
  chip must carry them from the hand-off constraints (section 5).
* The hand-off output budgets can be stricter than the block's own by up
  to the reference register's spread between early and late clock arrival,
  because the block's own timing credits the clock path that a port
  register shares with the reference.
* The SPEF of each corner scales the capacitance of the platform's nominal
  extraction rules by 1.12, 1.00 or 0.88. The kit's minimum, nominal and
  maximum rule sets for other flows are not used for the views. The peak-
  power file scales the same nominal rules by the ratio of those sets
  measured on this layout (1.1145 and 0.8855), within 0.7% of the views.
* The timing model covers functional mode alone. Scan shift and capture are
  handed off as constraints.
* The fast corner takes the SRAMs' Liberty at -55 C, since the kit has none
  at -40 C.

8 Metal-Only Change of Release 2.1
==================================

Release 2.1 changes the metal and via layers of release 2.0 alone. Twelve
spare cells of one cluster in the east region (specification, section
14) form the decode of word address 0 and change bits 0 and 1 of ID's
read data. They take their inputs from the read request register's
unused Q_N outputs, and 29 nets changed: 20 new nets, two address nets
and two read data nets that gained or lost pins, and five tie nets. The
changed nets carry 3,382 um of wire on Metal2 to Metal5, 2,716 um more
than before, and every other net keeps release 2.0's wires. The final GDS,
compared layer by layer with release 2.0's (make eco-masks), differs on
Via1 to Via4 and Metal2 to Metal5 alone, so only those eight masks
change. Metal1, on which the new vias land inside the cells' pins, the
layers below it, the cells, fill and taps, the TopVia1 and TopMetal1 grid
and the LEF abstract are release 2.0's.

For the chip this means the following.

* The floorplan, the grid and the TopMetal2 straps stay. The LEF is equal
  to release 2.0's (section 7.3).
* The GDS, the netlists, the parasitics, the timing models and the
  peak-power file are handed off again. The chip's GDS merge, DRC and LVS
  must be run with the new GDS and netlist.
* Every arc of the timing models lies within 3.0 ps of release 2.0's at
  every corner (section 7.4), so the chip's timing changes by no more than
  that at the block's ports. It should still be timed again with the new
  models.
* Scan chains and their order stay, but in a capture cycle at word
  address 0 the read response register takes the new ID bits, so test
  patterns made on release 2.0's netlist must be made again on release
  2.1's.
* Software reads ID as 0x57434502. Every other register and every port
  behaves as in release 2.0.

A later revision on the same base layers follows the same procedure
(specification, section 14.5). It needs a spare gate or two for each ID
bit that changes, from clusters next to the one used here, and new metal
and via masks, views and chip checks as above. Release 3.0, which
changes the base layers, drives each revision bit from a tie cell of its
own placed on its read-data input, with a free tie of the other level
beside it (specification, section 15.5), so that a later revision of
either level moves one short wire or via for each bit that changes.

9 Levels of Release 3.0
=======================

9.1 Choosing a level
--------------------

Release 3.0 is built in two levels from one RTL and one flow. They differ
only in the number of star slots, and both take one beat in every cycle
of core_clk. The next table gives what tells them apart.

=======================  =====================  =====================
Item                     wce                    wce_s16
=======================  =====================  =====================
Star slots (N_STARS)     12                     16
Records a period         12                     16
CONFIG read value        0x0200100C             0x02001010
ID read value            0x57434503             0x57434503
Cell and module name     wce                    wce_s16
Views                    build/wce/views        build/wce_s16/views
Sign-off configuration   signoff/wce.toml       signoff/wce_s16.toml
=======================  =====================  =====================

A chip that tracks more than 12 stars takes wce_s16. Its attitude
processor then receives 16 records a period, slots 0 to 15, and the
centroid readout takes 16 x 128 read cycles a period plus the per-slot
overhead (specification, section 15.1). Software tells the levels apart by
CONFIG.SLOTS, because ID is the same in both (interface specification,
section 2.5). The chip instantiates the cell of its level and reads that
level's views. The two levels' views cannot be exchanged, although their
pins match.

9.2 Pin compatibility
---------------------

Both levels sit on release 2.1's footprint: the outline of 2820 x 2185
um, every signal pin with its layer, shape and position, the pin order and
the five taps of each rail. The chip's floorplan, grid, TopMetal2 straps
and constraints therefore take either level. Three checks hold this:

* Each level's sign-off configuration holds a frozen check against release
  2.1's final DEF, rebuilt from commit e118790 by ``make release-2.1`` with
  its SHA-256 checked (49d13263...f077). It keeps ports, outline, pins and
  pin order, with no exception.
* ``make check-views`` compares each level's LEF pins and taps with
  release 2.1's LEF (section 7.3).
* ``make check-level-pins`` compares the two levels' LEFs with each other,
  pin by pin (name, layer, shape, position, direction and use) and tap by
  tap. ``make check-level-pins-bad`` moves one pin of one level's LEF by a
  pitch and must fail on that pin alone.

The timing models, parasitics and netlists are each level's own. The
check against release 2.0's timing models (section 7.4) no longer applies,
because the base layers are new.

9.3 Shared peak figure
----------------------

A chip that sized its straps and its share of the drop from one level
draws more through the same taps from the other. Both levels therefore
hand off one peak figure, the higher of the two levels' readings (the
bench's window and the moved window of section 2.3), and both grids are
checked at 1.25 times that figure for static drop (2%) and current density
(70% of the DC limit). ``make peak-power`` forms the shared figure from
both levels and fails when a level's figure or its source is missing.

The figure heads each level's peak-power file
(build/LEVEL/views/LEVEL_peak_power.rpt), which gives the level's own
figure and stimulus beside it. The stimulus is the workload run of the
testbench, with the define WCE_S16 and tests/cases/workload_s16.hex for
wce_s16 and tests/cases/workload.hex for wce. The chip should size its
supply and its share of the drop from the shared figure in the
peak-power file of the release, whichever level it takes.

The figures of the release run (run 44) are given below. They are the
sign-off readings at the slow corner and rest on the SRAMs' Liberty
energies, so they are estimates.

==================================  ===============  ===============
Figure                              wce              wce_s16
==================================  ===============  ===============
Bench window (mW)                   39.284           39.542
Moved window (mW)                   41.628           41.104
Shared peak figure (mW)             41.628           41.628
Load of the grid check, 1.25 x      52.035 mW        52.035 mW
Static drop at that load            1.134%           0.672%
Current density at that load        27.0% (Metal1)   18.6% (Metal1)
==================================  ===============  ===============

The shared figure comes from the 12-slot level. The 16-slot level's
windows are longer (136 beats against 102 in the bench's window), so its
mean power over them is lower.

9.4 Changes for the chip
------------------------

Against release 2.1 a chip sees the following.

* The floorplan, grid, TopMetal2 straps, pins and taps stay (section 9.2).
* The block's GDS, netlists, parasitics, timing models, hand-off
  constraints and peak-power file are new and carry the level's name. The chip's GDS merge, DRC, LVS
  and timing must be run with the level's views.
* Test patterns are made on the level's own netlist (section 6.1).
* Software reads ID as 0x57434503 and CONFIG as the level's value. Every
  other register and every port behaves as in release 2.1, apart from the
  slot count.

10 Open Items
=============

The open items of the block stand as follows.

* The measured figures of sections 2 to 7 are those of release 2.1 (run
  35). Both levels' figures of release 3.0 stand in the run record
  release_3_0 and in their peak-power files.
* With the design's own bench alone, which binds at a release, two
  mutants survive (run record release_2_1). Survivor 25 gives extra reads
  of one sum macro while idle and changes only the CX, CY and MZERO of
  cut records, which hold no measurement. Survivor 104 weakens memory
  BIST's line-buffer compare. Both are caught by extra benches of the
  sign-off's mutant check (tests/enables and tests/mbist_force), and 104
  also by the faulty-macro bench.
* The comparison of the final netlist with the RTL is not a full proof.
  141 of its 26,269 compare points (bits of u_pred.product among them)
  rest on 64 random runs of 20,000 cycles, which found no difference. The
  final netlist is proved equal to the synthesized netlist. Both
  comparisons hold scan_en and test_mode at 0.
* The sign-off reading of the moved peak window is formed by hand (router
  reading plus the flops' unconditioned clock-pin groups), since the
  sign-off command reads only the bench's own window. On that window the
  hand reading agrees with the command's within 0.2% (section 2.3).
* The sign-off command adds the scan flops' unconditioned clock-pin power
  to the conditioned groups, so its peak figure is about 2.4 mW above the
  Liberty's reading (section 2.3). The grid and the peak-power file use the
  higher figure.
* The kit's density rules and the stricter antenna deck were not run. The
  extra DRC rules ran once on release 2.1's GDS (run record release_2_1).
* A spare flip-flop that comes into use needs a leaf on its domain's root
  or under its group's gate, and the clock tree check must be run again
  (section 6.3).
