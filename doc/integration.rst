.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the chip
.. ----------------------------------------------------------------------------

==============================================
Window Coaddition Engine: Integration Notes
==============================================

1 Outline and Pins
==================

The window coaddition engine (wce) is handed to chip integration as a hard
block in IHP SG13G2. The hand-off holds the GDS, a LEF abstract with the
supply taps and blockages, a timing model with its parasitics and
constraints, and the peak-power figure with its stimulus. Release 1.1 is
an ECO of release 1.0's routed layout (run 12, commit 7860d61), which keeps
its outline, pins, taps, placement and clock tree. Sign-off's frozen check
holds them to run 12, so the figures of sections 1 and 2.1 to 2.2 are run
12's. Power, drop, clock arrival, port timing and scan figures come from
run 14, the sign-off of release 1.1, which ended in SIGNOFF PASS (run
record release_1_1). Figures that rest on the SRAMs' Liberty are marked as
estimates. The ports are specified in the Window Coaddition Engine
Interface, and the floorplan and clocking in the Window Coaddition Engine
Specification.

1.1 Outline and layers
----------------------

The die of run 12 is 2820 x 2185 um (6,161,700 um2) with its origin at the
south-west corner. The core is 2780.16 x 2139.48 um and starts at
(20.16, 22.68) um. Signals are routed on Metal2 to Metal5 and the cells use
Metal1. The power grid uses Metal1, Metal5 and TopMetal1. TopMetal2 is left
to the chip.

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

The pins face the logic that uses them. The stream enters on the shifter
corridor between the line buffers, the records leave at the core's
mid-height, and the clocks and resets enter under the column channel of the
sum array. AXI4-Lite lies west of that channel and the test ports east of
it. The north edge carries only the supply taps.

2 Power
=======

2.1 Taps
--------

Each rail enters the block only at five TopMetal1 taps on the north edge.
A tap is the end of the block's TopMetal1 strap nearest one tenth, three
tenths, half, seven tenths and nine tenths of the die width, so each VDD
and VSS pair is centred on one of those points. Each tap is 8 um wide and
10 um deep, from y 2175 to 2185 um. The taps of run 12 are listed below.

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

The block draws nothing on TopMetal2. The GDS of run 14 holds no TopMetal2
shape (check-tm2). The chip must keep Metal1 to TopMetal1 off the outline
and may run TopMetal2 anywhere over it. Note that the two taps of a pair
are 4 um apart. Where the chip's VDD and VSS straps over a pair run side
by side for more than 50 um and either is wider than 5 um, they must keep
5 um apart (the kit's TM2.bR). Straps centred on their taps therefore may
be at most 7 um wide there.

At 1.25 times peak power the TopMetal1 strap under the middle tap of each
rail carries 14.9 mA, the most of any tap (run 14, check-current,
estimate). The worst current density in the block at that load is 18.6% of
the DC limit (VDD on Metal1, run 14, estimate), against the specification's
70%.

2.3 Peak power
--------------

The peak load is the peak window of the workload run, in which all windows
lie in one row band while the predictor scans the catalog and the centroid
unit reads the idle set. The stimulus is the testbench tb/wce_tb.sv with +test=workload
and the case file tests/cases/workload.hex, and the bench checks that the
window holds all three loads. The window runs from 2,678,762
to 2,679,753 ns of that run (991 ns). The sign-off of run 14 took the
window's activity from a zero-delay simulation of the final netlist, so
glitch power is left out, and read the power with the extracted parasitics
at the slow corner (1.08 V, 125 C). The SRAMs' share rests on their
Liberty, so all figures below are estimates.

=========================  ==========
Group (run 14, estimate)   Power (mW)
=========================  ==========
SRAM macros                26.01
Sequential cells           22.38
Clock tree                 7.28
Combinational cells        1.61
Peak window, total         57.28
1.25 times peak            71.60
=========================  ==========

``make views`` writes the peak-power file build/views/wce_peak_power.rpt
with the activity file of the same window (build/views/wce_peak_activity.vcd,
from a zero-delay run of the final netlist). Its peak figure is the sign-off
command's power check on the same layout, which is the figure that the
drop and current checks take, so ``make signoff`` must run first. The file
refuses a sign-off run whose DEF differs from the final DEF. Beside it the
file gives the router's own power engine at each corner, as the next table
gives for run 14 (estimates).

======================  ==========  ==========  ==========
Figure (mW)             Slow        Typical     Fast
======================  ==========  ==========  ==========
Internal                40.69       51.82       65.70
Switching               6.90        8.35        9.94
Leakage                 0.09        0.02        0.04
Standard cells          21.77       27.08       33.06
SRAM macros             25.91       33.10       42.62
Total                   47.68       60.18       75.68
======================  ==========  ==========  ==========

The router's engine reads 9.6 mW less than the sign-off at the slow corner,
and the difference lies in the scan flops' internal power. Each flop's
clock pin has seven internal-power groups with a ``when`` condition and one
without. The Liberty format takes the group without a condition only in a
state that no condition covers, which here is a clock edge that captures a
new value (2.4% of rising edges in the window). The router's engine reads
the groups that way, while the sign-off command adds the unconditioned
group to the conditioned ones on every edge, which nearly doubles the clock
pin's energy. The internal power of the 7,529 sg13g2_sdfrbp_1 flops was
computed by hand from the slow Liberty and the window's activity
(``make power-registers``) on the layout of commit e7dad64, as the next
table gives (run record peak_power_reading).

=============================================  ==========
Reading of sg13g2_sdfrbp_1 (slow corner)       Power (mW)
=============================================  ==========
Conditioned groups by state, Liberty rule      12.08
Router's power engine                          12.05
Conditioned groups by duty, plus default       21.47
Sign-off command                               21.47
=============================================  ==========

On that layout the sign-off read 57.33 mW for the whole window and the
router's engine 47.74 mW, and on run 14's 57.28 and 47.68 mW. The sign-off figure therefore overstates the
peak by about 9.6 mW (20%), and the grid and its checks hold at that higher
figure. The chip may size its supply for the sign-off figure, which is the
safe side.

2.4 Static IR drop
------------------

The specification allows a static drop of 2% per rail at 1.25 times peak
power, divided between the block and the chip, because their drops add. The
sign-off computes the block's drop at the window's power with ideal
supplies at the five taps of each rail. Static drop is linear in current,
so the block's drop at 1.25 times peak is 1.25 times the sign-off figure,
and the sign-off limit of 1.6% at the window's power is 2% at 1.25 times
peak. The rest of the 2% is the chip's share, from its supply pads to the
taps. The next table gives run 14's figures as percentages of 1.08 V. They
rest on the peak power, so they are estimates.

====  ===================  ===================  ===================
Rail  Block, peak window   Block, 1.25 x peak   Left to the chip
====  ===================  ===================  ===================
VDD   0.74% (7.96 mV)      0.92% (9.94 mV)      1.08% (11.66 mV)
VSS   0.73% (7.88 mV)      0.91% (9.85 mV)      1.09% (11.75 mV)
====  ===================  ===================  ===================

3 Clocks
========

3.1 Entry and modes
-------------------

core_clk enters on the south edge at x 1185.60 um and lite_clk at
x 1215.84 um, both on Metal2 under the column channel (run 12). A trunk of
buffers carries core_clk north up the channel to the centre of its tree.
The 489 registers of lite_clk sit in the south strip, and delay buffers at
the root of lite_clk bring its mean arrival near that of core_clk. The
clocks of each mode are given below.

=====  ========  ======================  ========================================
Mode   Clock     Period                  Source
=====  ========  ======================  ========================================
func   core_clk  9.708 ns (103 MHz)      Chip clock
func   lite_clk  19.416 ns (51.5 MHz)    core_clk divided by 2 outside the block
shift  core_clk  40 ns (25 MHz)          Tester
shift  lite_clk  40 ns (25 MHz)          Tester, in phase with core_clk
=====  ========  ======================  ========================================

3.2 Insertion delay
-------------------

The insertion delay from each clock port of run 14 is given in the next
table for balancing with the sensor receiver and the attitude processor.
Earliest and latest are the late arrivals, with the 5% derate, at the
first and last sink (check-clock-tree). core_clk has 7,180 sinks, of which
21 are macro clock pins, and lite_clk has 492. The 88 spare flip-flops
have their clock tied low and are not sinks. The mean is the sign-off's
mean arrival over the registers, taken midway between early and late
arrival, and is the arrival from which the port budgets count (section 4).
For lite_clk, whose sinks lie close together, the mean therefore falls
below the earliest late arrival. Scan shift gives the same figures, since
both modes use the same tree.

=======================  ========  ============  =========  ============  =========
Corner                   Clock     Earliest      Mean       Latest        Skew
                                   (ns)          (ns)       (ns)          (ns)
=======================  ========  ============  =========  ============  =========
slow, 1.08 V, 125 C      core_clk  2.002         2.039      2.319         0.318
slow, 1.08 V, 125 C      lite_clk  2.191         2.152      2.285         0.095
typical, 1.20 V, 25 C    core_clk  1.297         1.326      1.507         0.209
typical, 1.20 V, 25 C    lite_clk  1.372         1.358      1.436         0.064
fast, 1.32 V, -40 C      core_clk  0.899         0.918      1.036         0.137
fast, 1.32 V, -40 C      lite_clk  0.933         0.931      0.994         0.060
=======================  ========  ============  =========  ============  =========

The specification caps the insertion delay at 3.0 ns and the skew at
0.6 ns at the slow corner. At the fast corner the SRAMs are timed with
their Liberty at -55 C, since the kit has none at -40 C.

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
also holds the jitter. In shift mode both ports carry the same 25 MHz clock
in phase.

4 Port Budgets
==============

4.1 Block constraints
---------------------

The port budgets are the specification's, set per interface in the
constraints of each mode. Each budget counts from the mean clock arrival at
the block's registers. The sign-off sets it against the register nearest
that mean and checks that the port registers lie close to it. In run 14
the port registers lie within 0.085 ns of the mean for core_clk and
0.025 ns for lite_clk at the slow corner, against 0.5 and 0.58 ns. The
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
shift each port takes 0.0 ns to 16.0 ns, 40% of the 40 ns period, against
its clock. The conditions below hold at all ports in both modes.

============================  ==============================================
Condition                     Value
============================  ==============================================
Driver of each input          sg13g2_buf_4
Load on each output           20 fF
Fanout limit                  8
Derate, cells and nets        0.95 early, 1.05 late
Clock uncertainty             0.3 ns setup, 50 ps hold
============================  ==============================================

4.2 Hand-off constraints
------------------------

The chip sees the clock at the block's clock ports and not at its
registers. The hand-off constraints, one file for each mode and corner
(build/views/sdc/wce_MODE_CORNER.sdc), therefore move each budget onto the
clock port by the clock arrival of the reference register at that corner.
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

==========  ========  ===================  =========================
Reset       Clock     Minimum low          Port bound, func / shift
==========  ========  ===================  =========================
core_rst_n  core_clk  8 core_clk cycles    9.708 ns / 40 ns
lite_rst_n  lite_clk  4 lite_clk cycles    19.416 ns / 40 ns
==========  ========  ===================  =========================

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
scan_en     1 while the chains shift
scan_in     Input of chain i on scan_in[i]
scan_out    Output of chain i on scan_out[i], 0 while test_mode is 0
==========  ==============================================================

Shift runs at 25 MHz with both clocks in phase. The 7,643 flops of run 12
are stitched by location after global placement, and the release 1.1 ECO
put each of its seven new registers into the chain behind the nearest
register of its clock domain, which gives the eight chains below. The scan
shift simulation passed through all eight chains of run 14's final netlist
(sim-scan). The spare flip-flops join no chain.

=====  ======  ==================================================
Chain  Flops   Clocks
=====  ======  ==================================================
0      955     core_clk
1      955     core_clk
2      956     core_clk
3      959     core_clk
4      955     core_clk
5      956     core_clk
6      955     core_clk
7      959     core_clk, then 492 flops on lite_clk
=====  ======  ==================================================

Chain 7 passes from core_clk flops of the memory BIST to the lite_clk
flops of the register port and bank. A lockup latch (scan_lockup_0) sits
at that point and is open while the launching core_clk branch is low, so
the first lite_clk flop keeps half a shift period of hold margin against
the skew between the trees. It is the only latch in the block, and the
sign-off allows it by name.

6.2 Memory BIST
---------------

The macros' BIST ports are driven by the block's memory BIST controller,
so the chip needs no memory test port. Software starts memory BIST in functional
operation by writing CMD.MBIST_START over AXI4-Lite. The test runs March C-
on all eleven macros at once for 10 x 1024 x 2 cycles plus at most 40,
then clears the sum macros (1024 cycles) and sets READY again. The result
stands in STATUS.MBIST_PASS and in MBIST_FAIL, which holds a flag for each
macro. Frames that arrive meanwhile are ignored. A readout that meets
MBIST_START still sends every record, with the slots whose sums the BIST
takes cut (VALID and the six flags at 0) and STATUS.BIST_CUT set (Interface,
section 3.4), so the chip needs no rule on when BIST may start. On run
14's final netlist, memory BIST passed with fault-free macros and flagged a
faulty macro of each kind alone (sim-mbist-gate, sim-mbist-fault).

6.3 Spare cells
---------------

Release 1.1 holds 860 spare cells and 284 tie cells in 48 clusters
(instances spare_* and tie_spare_*), with their inputs tied and their
outputs open, so they serve no function (Specification, section 12.3). A
later metal-only change reconnects them on Via1 to Metal5 alone and leaves
the pins, taps and blockages of the LEF abstract as they are. The GDS,
netlist and timing views of such a change are handed off again.

7 Views
=======

7.1 Files
---------

``make views`` writes the views below into build/views from the final
database. ``make check-views`` holds the LEF's pins and taps to the final
DEF and to release 1.1's LEF (section 7.3), the use of each LEF pin to the
clocks of the hand-off constraints, the Liberty pins to the LEF, the
derates that the timing model states to those of the hand-off constraints,
and each interface arc of the timing model to the routed block's port
timing, derates included, within 10 ps.

=======================  ==============================  ================  ===========
View                     File                            Corners           Modes
=======================  ==============================  ================  ===========
GDS                      gds/wce.gds
LEF abstract             lef/wce.lef
Netlist                  verilog/wce.v
Netlist with supplies    verilog/wce_pg.v
Timing model (Liberty)   lib/wce_CORNER.lib              slow, typ, fast   func
Parasitics (SPEF)        spef/wce_CORNER.spef            slow, typ, fast
Constraints (SDC)        sdc/wce_MODE_CORNER.sdc         slow, typ, fast   func, shift,
                                                                           capture
Peak power               wce_peak_power.rpt              slow, typ, fast   func
Peak-window activity     wce_peak_activity.vcd                             func
=======================  ==============================  ================  ===========

The LEF gives the signal pins with their antenna areas, VDD and VSS as five
TopMetal1 taps each, and obstructions on Metal1 to Metal5 and TopMetal1
over the outline. core_clk and lite_clk, the ports on which the constraints
define clocks, are USE CLOCK, and every other signal pin is USE SIGNAL. The
netlist with supplies leaves out the fill cells and keeps the antenna
diodes. The peak-power file and its activity file are described in section
2.3. ``make check-views`` passed on the views of run 14. The corners of the views are listed
below.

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

The chip must therefore leave the wce cell out of its own cell derates,
for example with ``set_timing_derate -cell_delay -early 1.0`` and
``-late 1.0`` on the library cell, or the block's arcs are derated twice.
With propagated clocks, one wce instance driving a port through
cen_tdata[19] at 20 fF reads as given below at the slow corner.

==========================================  ==========  ==========
Chip timing of cen_tdata[19], slow corner   Late (ns)   Early (ns)
==========================================  ==========  ==========
Routed block, derates included              3.230       2.803
Model, wce cell not derated by the chip     3.23        2.80
Model, wce cell derated again by the chip   3.39        2.66
Model as written, before scaling            3.077       2.950
==========================================  ==========  ==========

7.3 Footprint
-------------

Release 2.0 must fit release 1.1's footprint. ``make check-views``
therefore compares the LEF, pin by pin, with the LEF that the same abstract
script writes from release 1.1's final layout, as ``make release-1.1``
rebuilds it. A reference layout whose final DEF is not release 1.1's, byte
for byte, is refused.
The size, each signal pin's direction, use, layer, shape and position, the
five taps of each rail and the obstructions must be equal. The LEF is
compared rather than the DEF, because the chip's floorplan and grid were
made with release 1.1's LEF, and a change made in writing the abstract
would not show in the DEFs. Sign-off's frozen check covers the DEFs
already.

7.4 Caveats
-----------

The views leave the following to the chip.

* The timing model carries the derates (section 7.2). The chip must not
  derate the wce cell again.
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
  measured on this layout (1.114 and 0.884), within 0.6% of the views.
* The timing model covers functional mode alone. Scan shift and capture are
  handed off as constraints.
* The fast corner takes the SRAMs' Liberty at -55 C, since the kit has none
  at -40 C.

8 Open Items
============

The open items of the block stand as follows.

* The plan of record is the trial synthesis at 12 slots (38,288 logic
  cells), 23% above the first estimate of 31,000, since 12 is the smallest
  allowed slot count (Specification, section 8).
* Four mutants survive in run 14 (run record release_1_1). None of them
  changes a value that the interface defines, and the one in memory BIST
  is caught by the faulty-macro bench.
* At the slow corner the mean arrival of lite_clk is 0.113 ns later than
  that of core_clk (2.152 against 2.039 ns, run 14), where the tree stage
  aims at 0.1 ns (Specification, section 10). Sign-off timing passes.
* Only functional operation and scan shift are timed. A capture cycle,
  with test_mode at 1 and scan_en at 0, is constrained by neither mode.
* The kit's density rules and the stricter antenna deck were not run.
* The sign-off command adds the scan flops' unconditioned clock-pin power
  to the conditioned groups, so its peak figure is about 9.6 mW above the
  Liberty's reading (section 2.3). The grid and the peak-power file use the
  higher figure.
