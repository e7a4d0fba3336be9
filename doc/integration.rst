.. ----------------------------------------------------------------------------
.. integration.rst  Integration notes for the chip
.. ----------------------------------------------------------------------------

==============================================
Window Coaddition Engine: Integration Notes
==============================================

1 Outline and Pins
==================

The window coaddition engine is handed to chip integration as a hard block
in IHP SG13G2. The hand-off holds the GDS, a LEF abstract with the supply
taps and blockages, a timing model with its parasitics and constraints,
and the peak-power figure with its stimulus. Release 3.5 is current. It
mends one fault of release 3.4's RTL (ID 0x57434505, interface
specification, section 3.1) and lays out both levels anew, fill included.
It comes in two levels from one RTL and one
flow, wce with 12 star slots and wce_s16 with 16, which have the same
ports, outline, signal pins, pin order and supply taps as release 2.1, so
a chip takes either level without a change to its floorplan, grid or
constraints (section 9). Section 8 gives what changes for the chip and
release 3.5's main figures, and the other sections point to it rather than
repeat them.

Unless a figure names another run, the figures of sections 1.3 to 10 are
those of release 3.5's release run, run 91, made by ``make signoff`` in a
clean clone of 193e605 (run record release_3_5). It ended in SIGNOFF PASS
at both levels and passed every own check, and its layouts equal those of
run 83 byte for byte. The sign-off command's figures and those of the
project's own checks come from the same run, and the text names the check
behind them. The lowest density windows were measured on run 91's GDS
(run 92). Where the levels differ both are given. Figures that rest on the
SRAMs' Liberty are marked as estimates. The ports are specified in the
Window Coaddition Engine Interface, and the floorplan and clocking in the
Window Coaddition Engine Specification.

Earlier releases stand in their run records. Release 2.0 gated the
registers' clocks, selected each SRAM only for a used access and added a
timed capture mode inside release 1.1's footprint. Release 2.1 set the
revision byte of ID to 0x02 by a metal-only change of release 2.0 and was
signed off in run 35 (final DEF SHA-256 49d13263...). Release 3.0 built
both levels on new base layers and was signed off in run 44, where wce
passed and wce_s16 stopped on the extraction of one net, which release 3.1
routes again.

The footprint is frozen, so sections 1.1, 1.2 and 2.1 keep the figures of
run 12, the layout of release 1.0. Release 1.1 is an ECO of that layout and
kept them, release 2.0 was held to release 1.1's, and release 2.1 to
release 2.0's. Both levels of release 3.5 are held to release 2.1 in two
ways. The first is sign-off's frozen check, which compares each level's
final DEF with release 2.1's final DEF (49d13263...) on ports, outline,
pins and pin order (section 9.2). It found 0 changes at both levels in
run 91. The second is ``make check-views``, which compares each level's
hand-off LEF, pins and taps included, with the LEF that the same abstract
script writes from release 2.1's layout, and found them equal on both
levels' views of run 91 (section 7.3).

1.1 Outline and layers
----------------------

The die of run 12 is 2820 x 2185 um (6,161,700 um2) with its origin at the
south-west corner. The core is 2780.16 x 2139.48 um and starts at (20.16,
22.68) um. In run 91 signals are routed on Metal2 to Metal5 at both levels,
and the cells use Metal1. The power grid uses Metal1, Metal5 and TopMetal1.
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

1.3 Metal density and fill
--------------------------

The block is filled on Activ and on Metal1 to Metal5 and TopMetal1
(specification, section 18). Its LEF abstract obstructs Metal1 to
TopMetal1 over the whole outline, as before, so the chip must not fill
inside the outline on Activ, GatPoly or any metal up to TopMetal1. The
chip fills TopMetal2 over the block like the rest of the die, since the
block draws nothing on that layer. Every fill shape keeps its layer's
spacing to non-fill from the outline (0.42 um on Metal1 to Metal5, 3.0 um
on TopMetal1 and 1.1 um on Activ), so a chip shape that abuts the outline
stays clear of it.

Metal fill lies in the DEF (FILLS section) and the GDS, on datatype 22.
Activ fill lies in the GDS alone, in the top cell, also on datatype 22. The
fill is not in the hand-off SPEF as metal of its own: the slow and typical
corners' SPEF and timing model were extracted with the fill as grounded
metal, and the fast corner's without fill (section 7.1).

The kit's density rules ran on each level's final GDS in run 91 (the
density configurations of ``make signoff``), with the macros' own layouts
merged and counted. Every rule on Activ to TopMetal1 passed, globally and
in every 800 um window (35 windows stepped by 400 um). TopMetal2's global
rule (TM2.c) is the one open item, and it is the chip's. Section 8.2 gives
the global density of Activ, Metal1 to Metal5 and TopMetal1. GatPoly
reads 23.89 % at wce and 23.47 % at wce_s16 against a minimum of 15 %, and
TopMetal2 reads 0.00 % at both levels.

The kit's deck reports only the windows that break a rule. The lowest and
highest window of each layer were measured by scripts/density_lowest.py on
run 91's GDS (run 92) and are given in the next table.

===========  ==========================  ============================
Layer        wce lowest / highest (%)    wce_s16 lowest / highest (%)
===========  ==========================  ============================
Activ        33.28 / 37.81               33.35 / 37.84
GatPoly      19.15 / 27.26               19.05 / 27.22
Metal1       39.28 / 54.46               39.19 / 54.33
Metal2       28.98 / 50.44               27.30 / 50.53
Metal3       28.62 / 51.65               26.22 / 52.06
Metal4       27.46 / 52.04               26.42 / 52.04
Metal5       31.14 / 49.05               29.83 / 49.56
TopMetal1    45.92 / 47.35               45.92 / 47.35
===========  ==========================  ============================

The east logic (x from 2000 um) holds the lowest windows on Metal2 to
Metal5, which the thin bars and small squares of the fill stage raise
above 25 %. The lowest of all is the Metal3 window centred at (2400, 800)
um, at 26.22 % in wce_s16, so the east edge has little margin left.

The stricter antenna deck, the kit's antenna rules counting a gate whose
driver is joined to it only through a higher metal, found no marker on
either level's filled GDS of release 3.5 (run 88 on run 83's GDS, make
antenna-strict), as on the earlier releases' GDS. The kit's extra DRC
rules, the fill rules among them (make full-drc-copy), have not been run
on release 3.5's GDS. They found no error on release 3.4's GDS (run 77).

2 Power
=======

2.1 Taps
--------

Each rail enters the block only at five TopMetal1 taps on the north edge. A
tap is the end of the block's TopMetal1 strap nearest one tenth, three
tenths, half, seven tenths and nine tenths of the die width, so each VDD
and VSS pair is centred on one of those points. Each tap is 8 um wide and
10 um deep, from y 2175 to 2185 um. The taps of run 12 are listed below.
Both levels' final layouts place them at the same points (check-views of
run 91).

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

The block draws nothing on TopMetal2. Neither level's GDS of run 91 holds a
TopMetal2 shape (check-tm2). The chip must keep Metal1 to TopMetal1 off the
outline and may run TopMetal2 anywhere over it. Note that the two taps of a
pair are 4 um apart. Where the chip's VDD and VSS straps over a pair run
side by side for more than 50 um and either is wider than 5 um, they must
keep 5 um apart (the kit's TM2.bR). Straps centred on their taps therefore
may be at most 7 um wide there.

Both levels' grids are checked at the grid's load, 1.25 times the peak
figure that the two levels share (sections 2.3 and 8.2). The TopMetal1
strap just below the second tap of each rail (x 840 um for VDD, x 852 um
for VSS) carries the most current of any TopMetal1 strap, and it is the
current that the chip's strap on that tap delivers. check-current scales
the sign-off command's drop reading of the peak window to that load and
holds the current density of every layer against the specification's 70%
of the DC limit. Section 8.2 gives the VSS strap's current and the worst
current density without fill. The next table gives the other figures of
run 91 at that load, with fill at its upper bound from make fill-power.

=========================================  ===================  ===================
Figure (run 91, estimate)                  wce                  wce_s16
=========================================  ===================  ===================
TopMetal1 strap under tap 2, VDD, no fill  13.39 mA             13.41 mA
Worst current density, fill upper bound    19.2% (VSS Metal1)   19.6% (VSS Metal1)
=========================================  ===================  ===================

Releases 3.1 to 3.3 kept the same layouts, apart from release 3.3's fill,
and the same sign-off power. In them the VDD strap under tap 2 carried
13.40 mA at wce and 13.58 mA at wce_s16 at the grid's load (run 49). A
chip that sized its straps for those currents must check them for the
figures above.

2.3 Peak power
--------------

The peak load is the peak window of the workload run. In it every stage
from the cutter to the accumulator holds a beat of the windows' footprints
in one row band, while the predictor scans the catalog and the centroid
unit reads the idle set. The stimulus is the testbench tb/wce_tb.sv with
+test=workload and the case file tests/cases/workload.hex for wce, or with
the define WCE_S16 and tests/cases/workload_s16.hex for wce_s16. The bench
checks all three loads over the window and fails if one is missing.

The window is 90 core_clk cycles long at both levels, so the two levels'
readings compare. It opens in the cycle in which the band's first footprint
beat reaches the sum macros' write, 9 cycles after that beat entered the
cutter, and it closes before the band's last beat has entered. At both
levels the window writes the four sum macros of one set while the centroid
unit reads the other four (Specification, section 16.3). The bench prints
its bounds in the workload run (FIGURE peak_start_ns, peak_end_ns and
peak_cycles), and the sign-off command reads the power in that window
itself. In run 91 the window is the same at both levels, as section 8.2
gives it.

The activity comes from a zero-delay simulation of the final netlist, so
glitch power is left out. Power is read with the extracted parasitics at
the slow corner (1.08 V, 125 C). The SRAMs' share rests on their Liberty,
so all figures below are estimates. The next table gives the sign-off
command's reading of each level by group in run 91. The groups add up to
the sign-off power of section 8.2.

===========================  ========  ============
Group (run 91, estimate)     wce (mW)  wce_s16 (mW)
===========================  ========  ============
SRAM macros                  29.740    28.372
Sequential cells             7.506     7.540
Clock tree                   4.184     4.702
Combinational cells          1.605     1.706
All groups, internal         38.641    37.838
All groups, switching        4.312     4.391
All groups, leakage          0.083     0.091
===========================  ========  ============

The shared peak figure is the higher of the two levels' sign-off readings,
which in run 91 is that of wce (section 8.2). Both grids are checked at
1.25 times it for static drop (2%) and current density (70% of the DC
limit), which are the load of sections 2.2 and 2.4. Section 8.2 gives
the change of the shared figure from release 3.4. At the new load the
block draws 49.810 mA from its taps at 1.08 V (run 91, peak-power file),
against 50.384 mA in release 3.4 (run 73).

At both levels the router's power engine reads less than the sign-off
command in the same window, 2.3 mW at both levels in run 91,
nearly all in the scan flops' internal power (peak-power file). Each flop's
clock pin has seven internal-power groups with a ``when`` condition and one
without. The Liberty format takes the group without a condition only in a
state that no condition covers, which here is a clock edge that captures a
new value. The router's engine reads the groups that way, while the
sign-off command adds the unconditioned group to the conditioned ones on
every edge. The run record peak_power_reading computes both readings by
hand. The chip may size its supply for the sign-off figure, which is the
safe side.

``make views`` writes the peak-power file
build/LEVEL/views/LEVEL_peak_power.rpt with the activity file of the window
(build/LEVEL/views/LEVEL_peak_activity.vcd), where LEVEL is wce or wce_s16.
The file is headed by the shared figure and the level that sets it, with
the level's own figure and stimulus beside it, so ``make signoff`` must run
first. It refuses a sign-off run whose DEF differs from the final DEF, and
a sign-off run of another window. Beside it the file gives the router's own
power engine at each corner, as the next table gives for run 91
(estimates).

==============  ========  ======  ======  ============  ======  ======
Figure (mW)     wce slow  typ     fast    wce_s16 slow  typ     fast
==============  ========  ======  ======  ============  ======  ======
Internal        36.131    46.157  58.912  35.295        45.045  57.506
Switching       4.527     5.344   6.202   4.606         5.400   6.217
Leakage         0.083     0.017   0.041   0.091         0.019   0.044
Standard cells  10.991    13.410  16.165  11.612        14.151  17.062
SRAM macros     29.750    38.107  48.990  28.381        36.312  46.705
Total           40.741    51.518  65.155  39.993        50.463  63.767
==============  ========  ======  ======  ============  ======  ======

2.4 Static IR drop
------------------

The specification allows a static drop of 2% per rail at 1.25 times peak
power, divided between the block and the chip, because their drops add. The
sign-off computes each level's drop at that level's own reading of the peak
window (section 8.2) with ideal supplies at the five taps of each rail,
against a limit of 1.6%, which is 2% at 1.25 times that power. Static drop
is linear in current, so the drop at the grid's load is the sign-off figure
times the ratio of the two powers (1.2500 for wce, 1.2712 for wce_s16, make
peak-power in run 91). Section 8.2 gives the drop of the worse rail at that
load, and both rails of both levels stay below 2% there. The rest of the
2% is the chip's share, from its supply pads to the taps. The next table
gives run 91's sign-off figures at each level's own power as percentages
of 1.08 V. They rest on the peak power, so they are estimates.

============================  ================  ================
Rail (run 91, estimate)       wce               wce_s16
============================  ================  ================
VDD at the level's own power  0.59% (6.42 mV)   0.69% (7.41 mV)
VSS at the level's own power  0.58% (6.25 mV)   0.62% (6.66 mV)
============================  ================  ================

With fill at its upper bound the drop at the grid's load reads 0.747% at
wce and 0.876% at wce_s16 (make fill-power in run 91).

3 Clocks
========

3.1 Entry and modes
-------------------

core_clk enters on the south edge at x 1185.60 um and lite_clk at x 1215.84
um, both on Metal2 under the column channel. A trunk of buffers carries
core_clk north up the channel to the centre of its tree. The clock gates,
185 at wce and 205 at wce_s16 in run 91 (gate-groups), take the root clock
of their domain, and each drives a tree of its own, so no register lies
behind more than one gate. At each level 23 of them are on lite_clk. The
492 registers of lite_clk sit in the east region beside and above the
catalog, apart from the eight of its reset synchronizers in the south
strip. Delay buffers at the root of lite_clk, beside its pin, bring its
mean arrival near that of core_clk (8 at wce and 7 at wce_s16, clock tree
stage of run 91). The clocks of each mode are given below.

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

The insertion delay from each clock port of run 91 is given in the next
table for balancing with the sensor receiver and the attitude processor.
Earliest and latest are the late arrivals, with the 5% derate, at the first
and last sink (check-clock-tree). core_clk has 7,208 sinks at wce and 8,360
at wce_s16, of which 21 are macro clock pins, and lite_clk has 492 at both
levels. Registers behind a clock gate count as sinks of their port's clock,
and their arrival includes the gate. The spare flip-flops (73 at wce, 81 at
wce_s16) have their clock tied low and are not sinks. The mean is the
sign-off's mean arrival over the registers, taken midway between early and
late arrival, and is the arrival from which the port budgets count (section
4). For lite_clk, whose sinks lie close together, the mean therefore falls
below the earliest late arrival. Scan shift and capture give the same
figures, since all modes use the same tree. The figures are read on the
sign-off command's parasitics, which hold no fill. Section 8.2 gives the
slow corner's insertion and skew across the fill's bounds (make
fill-timing).

=======  =======  ========  =============  =========  ===========  =========
Corner   Level    Clock     Earliest (ns)  Mean (ns)  Latest (ns)  Skew (ns)
=======  =======  ========  =============  =========  ===========  =========
slow     wce      core_clk  2.090          2.288      2.482        0.393
slow     wce      lite_clk  2.418          2.361      2.525        0.107
slow     wce_s16  core_clk  2.004          2.141      2.371        0.367
slow     wce_s16  lite_clk  2.367          2.270      2.408        0.041
typical  wce      core_clk  1.314          1.445      1.580        0.267
typical  wce      lite_clk  1.488          1.456      1.558        0.070
typical  wce_s16  core_clk  1.267          1.371      1.530        0.264
typical  wce_s16  lite_clk  1.484          1.427      1.509        0.026
fast     wce      core_clk  0.886          0.978      1.083        0.197
fast     wce      lite_clk  0.984          0.962      1.038        0.054
fast     wce_s16  core_clk  0.838          0.937      1.052        0.214
fast     wce_s16  lite_clk  0.995          0.959      1.018        0.023
=======  =======  ========  =============  =========  ===========  =========

The specification caps the insertion delay at 3.0 ns and the skew at 0.6 ns
at the slow corner. Over both clocks the slow corner spans 2.090 to 2.525
ns at wce and 2.004 to 2.408 ns at wce_s16. At the slow corner the mean
arrival of lite_clk lies after that of core_clk at both levels, by 0.073 ns
at wce, within the tree stage's aim of 0.1 ns (Specification, section 10),
and by 0.130 ns at wce_s16, beyond it. At the fast corner the SRAMs are
timed with their Liberty at -55 C, since the kit has none at -40 C.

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
that mean and checks that the port registers lie close to it. In run 91 the
port registers lie within 0.076 ns (wce) and 0.087 ns (wce_s16) of the mean
for core_clk, and within 0.058 and 0.012 ns for lite_clk, at the slow
corner against 0.5 and 0.58 ns. The budgets of functional mode are given in
the next table.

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

The worst port slack of each interface in run 91 is given below, for setup
in functional mode at the slow corner and for hold at the fast corner. The
figures come from the sign-off's endpoint table, which keeps the worst path
into each register and output. Each is the lowest slack of the kept paths
that start at an input of the interface or end at one of its outputs. The
resets are bounded apart (section 5). In capture the lowest such setup
slack is 20.536 ns at wce (pix_data[11]) and 20.734 ns at wce_s16
(cen_tready).

================  =======  ==========  ==============  =========  ===============
Interface         Level    Setup (ns)  Port            Hold (ns)  Port
================  =======  ==========  ==============  =========  ===============
Sensor stream in  wce      2.344       pix_data[11]    0.157      pix_eol
Sensor stream in  wce_s16  2.905       pix_data[6]     0.158      pix_eol
Centroid in       wce      2.019       cen_tready      0.187      cen_tready
Centroid in       wce_s16  1.542       cen_tready      0.332      cen_tready
Centroid out      wce      2.205       cen_tdata[5]    0.143      cen_tdata[54]
Centroid out      wce_s16  1.881       cen_tdata[16]   0.155      cen_tdata[56]
AXI4-Lite in      wce      7.615       lite_awvalid    0.110      lite_awaddr[6]
AXI4-Lite in      wce_s16  7.851       lite_awvalid    0.132      lite_wstrb[1]
AXI4-Lite out     wce      8.487       lite_rdata[25]  0.290      lite_rdata[30]
AXI4-Lite out     wce_s16  8.363       lite_rresp[1]   0.262      lite_rdata[29]
================  =======  ==========  ==============  =========  ===============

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
AXI4-Lite request presented from the first lite_clk cycle after
lite_rst_n is released is accepted at the sixth rising edge of lite_clk
after the release, once the register bank has left reset. The effect of each reset is given in the Window Coaddition Engine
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
timed modes of the sign-off. The flops (7,678 at wce, 8,830 at wce_s16) are
stitched by location after global placement, core_clk first and lite_clk
last, into the eight chains below. After the clock tree the chains are
ordered again within each run of one clock domain (specification, section
15.4). Their lengths, the lockup latch and the scan ports stay as stitched,
but the order is each level's own, so test patterns are made on the level's
final netlist. The scan shift simulation passed through all eight chains of
run 91's final netlists, in 11,797 shift cycles at wce and 12,949 at
wce_s16 (sim-scan). The spare flip-flops join no chain. The chains of run
91 are listed below.

=====  =========  =============  ============================================================
Chain  wce flops  wce_s16 flops  Clocks
=====  =========  =============  ============================================================
0      959        1,103          core_clk
1      960        1,104          core_clk
2      960        1,104          core_clk
3      960        1,104          core_clk
4      959        1,103          core_clk
5      960        1,104          core_clk
6      960        1,104          core_clk
7      960        1,104          core_clk, then the 492 flops of lite_clk
=====  =========  =============  ============================================================

Chain 7 passes from core_clk flops of the predictor to the lite_clk flops
of the reset synchronizers, the register port and the register bank. A
lockup latch (scan_lockup_0) sits at that point and is open while the
launching core_clk branch is low, so the first lite_clk flop keeps half a
shift period of hold margin against the skew between the trees. Apart from
the latches inside the clock gates, it is the only latch in the block, and
the sign-off allows it by name.

6.2 Memory BIST
---------------

The macros' BIST ports are driven by the block's memory BIST controller, so
the chip needs no memory test port. Software starts memory BIST in
functional operation by writing CMD.MBIST_START over AXI4-Lite. The test
runs March C- on all eleven macros at once for 10 x 1024 x 2 cycles plus at
most 40, then clears the sum macros (1024 cycles) and sets READY again. The
result stands in STATUS.MBIST_PASS and in MBIST_FAIL, which holds a flag
for each macro. Frames that arrive meanwhile are ignored. A readout that
meets MBIST_START still sends every record, with the slots whose sums the
BIST takes cut (VALID and the six flags at 0) and STATUS.BIST_CUT set
(Interface, section 3.4), so the chip needs no rule on when BIST may start.
On run 91's final netlists, memory BIST passed with fault-free macros in
20,520 cycles at both levels, and flagged each of the eleven macros alone
when it was made faulty (sim-mbist-gate, sim-mbist-fault).

6.3 Spare cells
---------------

The spare cells (718 at wce and 795 at wce_s16 in run 91, 1.61% and 1.59%
of the logic cells) and their tie cells sit in clusters (instances spare_*
and tie_spare_*), with their inputs tied and their outputs open, so they
serve no function. Mix, cluster rules and reach follow release 1.1
(Specification, section 12.3), and the cells are placed at the end of the
clock tree stage, after its repair. The next table gives the spares of each
region (check-spares, with the clusters from the clock tree stage's log),
the flip-flops being sg13g2_dfrbp_1.

===========  ============  ======  ==========  ================  ======  ==========
Region       wce clusters  spares  flip-flops  wce_s16 clusters  spares  flip-flops
===========  ============  ======  ==========  ================  ======  ==========
East         21            415     38          21                495     47
West         8             112     13          8                 107     12
South strip  4             28      4           3                 21      3
Sum array    18            163     18          19                172     19
Total        51            718     73          51                795     81
===========  ============  ======  ==========  ================  ======  ==========

Every kind of spare reaches all logic clear of placement blockages within
314.7 um at wce and 306.7 um at wce_s16, and the cells under the blockages
within 593.0 and 582.3 um, against limits of 400 and 600 um
(check-spares). A later metal-only change reconnects them on Via1 to
Metal5 alone and leaves the pins, taps and blockages of the LEF abstract as
they are. The GDS, netlist and timing views of such a change are handed
off again.

A spare flip-flop that comes into use must take its clock from a leaf on
the root of its domain or from a leaf under the gate of the group that it
joins, never merely the nearest leaf. Most leaves lie behind a group gate
that opens only for its own group. The clock tree check must then be run
again, because the flop adds load to its leaf.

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
routed block's port timing, derates included, within 10 ps. It also reads
each corner's SPEF back with the hand-off netlist, one corner at a time,
and fails where a loaded net is not annotated whole.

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
2.3. ``make check-views`` passed on both levels' views of run 91. Every
interface arc of the timing model agreed with the routed block within 4.22
ps at wce and 4.11 ps at wce_s16 at every corner (410 arcs a corner). The
footprint check found the size, the 223 signal pins, the 10 supply taps and
the 6 obstructions equal to release 2.1's LEF at both levels. The read-back
of the 6 SPEF files found every loaded net annotated whole. The corners of
the views are listed below.

======  ====================  ====================  ==================  ==================
Corner  Standard cells        SRAMs                 Capacitance scale   Fill in extraction
======  ====================  ====================  ==================  ==================
slow    1.08 V, 125 C         1.08 V, 125 C         1.12                grounded metal
typ     1.20 V, 25 C          1.20 V, 25 C          1.00                grounded metal
fast    1.32 V, -40 C         1.32 V, -55 C         0.88                none
======  ====================  ====================  ==================  ==================

From release 3.3 the GDS and the DEF of the views carry the fill, and the
LEF of the filled layout equals that of the unfilled one byte for byte
(make check-fill-lef in run 91). The extraction of the sign-off command
does not see fill, so the views take each corner's worse bound instead:
fill as grounded metal at the slow and typical corners, for the chip's
setup, and no fill at the fast corner, for its hold at the ports.
check-views compares each corner's timing model with the block timed on
that corner's own SPEF.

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
its own cell derates, for example with ``set_timing_derate -cell_delay
-early 1.0`` and ``-late 1.0`` on the library cell, or the block's arcs
are derated twice. A chip-level reading of a port through the model, with
and without the chip's own derate on the cell, was not made on release
3.5's views.

7.3 Footprint
-------------

Both levels keep release 2.1's footprint, which is release 1.1's. ``make
check-views`` therefore compares each level's LEF, pin by pin, with the
LEF that the same abstract script writes from release 2.1's final layout,
as ``make release-2.1`` rebuilds it. A reference layout whose final DEF is
not that release's, byte for byte, is refused. The size, each signal pin's
direction, use, layer, shape and position, the five taps of each rail and
the obstructions must be equal. The LEF is compared rather than the DEF,
because the chip's floorplan and grid were made with that LEF, and a
change made in writing the abstract would not show in the DEFs.
Sign-off's frozen check covers the DEFs already, against release 2.1 at
both levels (sections 1 and 9.2).

The comparison of the timing models with release 2.0's (``make
check-views-release``) belonged to release 2.1's metal-only change. It
does not apply to releases 3.0 to 3.5, whose base layers differ from
release 2.0's, so the chip times each level with that level's own models.

7.4 Caveats
-----------

The views leave the following to the chip.

* The timing model carries the derates (section 7.2). The chip must not
  derate the block's cell again.
* The set_max_delay bounds on the resets are not in the timing model. The
  chip must carry them from the hand-off constraints (section 5).
* The hand-off output budgets can be stricter than the block's own by up to
  the reference register's spread between early and late clock arrival,
  because the block's own timing credits the clock path that a port
  register shares with the reference.
* The SPEF of each corner scales the capacitance of the platform's nominal
  extraction rules by 1.12, 1.00 or 0.88. The kit's minimum, nominal and
  maximum rule sets for other flows are not used for the views. The peak-
  power file scales the same nominal rules by the ratio of those sets
  measured on each level's layout in run 91 (1.1173 and 0.8841 at wce,
  1.1174 and 0.8840 at wce_s16), beside the views' 1.12 and 0.88.
* The timing model covers functional mode alone. Scan shift and capture are
  handed off as constraints.
* The fast corner takes the SRAMs' Liberty at -55 C, since the kit has none
  at -40 C.

8 Release 3.5
=============

8.1 Changes for the chip
------------------------

Release 3.5 changes the RTL at both levels, so both layouts are new: every
cell, wire, via and fill shape may differ from release 3.4's. The outline,
signal pins, pin order, taps, TopMetal1 straps and the LEF abstract's
size, pins, taps and obstructions stay (sections 7.3 and 9.2). For the chip this means the following.

* The GDS, netlists, parasitics, timing models, hand-off constraints and
  peak-power file of both levels are new. The chip's GDS merge, DRC, LVS,
  timing and test patterns must be run again with them.
* The chip's straps must be checked against the new shared peak figure
  (section 8.2).
* Software reads ID 0x57434505 and sees the change of revision 0x05
  (interface specification, section 3.1): a stream error on the pix_sof
  beat that begins a period, which can only be that beat's own pix_eol,
  sets the period's stream-error flag, so every record of that period has
  STREAM set and VALID clear. Revision 0x04's changes stay: no event is
  lost, a core reset late in a catalog access leaves it OKAY, a register
  request right after a lite reset is held until the register bank leaves
  reset, a CMD write while STATUS.CORE_RESET reads 1 is answered with
  SLVERR, and a period that waits for its swap when memory BIST starts
  sends cut records.
* The chip's reset timing is unchanged: the resets' bounds in the hand-off
  constraints stay (section 5).

8.2 Figures
-----------

The figures below are those of release 3.5's release run, run 91 in a
clean clone of 193e605, whose layouts equal run 83's byte for byte (filled
GDS SHA-256 f25f18a2... at wce and 3acbd99d... at wce_s16, filled DEF
dcfe1413... and eff9f7af...). Power, drop and current rest on the SRAMs'
Liberty, so they are estimates.

=========================================  ===================  ===================
Figure                                     wce                  wce_s16
=========================================  ===================  ===================
Sign-off power in the peak window (mW)     43.036               42.319
Shared peak figure (mW)                    43.036               43.036
Load of the grid check, 1.25 x (mW)        53.795               53.795
Static drop at that load, no fill          0.743%               0.872%
Current density at that load, no fill      19.1% (VSS Metal1)   19.5% (VSS Metal1)
TopMetal1 strap under tap 2, VSS (mA)      13.29                13.31
Setup slack func, sign-off (ns)            +1.160               +1.088
Hold slack func, sign-off, fast (ns)       +0.073               +0.056
Setup slack func with fill (ns)            +1.003               +1.081
Hold with fill, lowest, fast (ns)          +0.043               +0.020
Clock skew with fill (ns)                  0.566                0.551
Clock insertion with fill (ns)             2.655                2.555
Density, Activ / Metal1 to 5 / TopMetal1   35.67 / 40.10 to     35.94 / 39.43 to
(%)                                        46.11 / 46.78        45.49 / 46.78
=========================================  ===================  ===================

The peak window is the same 90 cycles as before (2,678,830 to 2,679,704
ns), and the shared figure falls from 43.532 mW in release 3.4 to 43.036
mW, so the grid's load falls from 54.416 to 53.795 mW. No clock net is
kept clear of fill at either level (specification, section 20.2), and the
skew with fill reads 0.566 ns at wce and 0.551 ns at wce_s16 (make
fill-timing). The chip still must not fill inside the outline below
TopMetal2, which the LEF obstructs.

8.3 Metal-Only Change of Release 3.1
------------------------------------

Release 3.1 changes the wiring of one net of wce_s16 and nothing else of
either layout. A chip's extraction of the hand-off layout reads the DEF
afresh, and a net whose connection rests on a router patch, or on a joint
that its wiring does not state, can read as open there. The joints stage
after the main flow therefore reads each level's routed DEF as sign-off
does. It routes again every loaded net that the extraction reads in more
than one piece, and every net whose pins are joined only by a patch, by a
path end inside another path or by overlapping wires, with the shape that
joins the net kept out and every other wire held (Specification, section
16). No cell is added, removed, moved or resized. The stage's result is the
layout that sign-off, the views and the peak-power files read. Its result
in run 48 is given below.

===============================  ===========  ========================
Figure                           wce          wce_s16
===============================  ===========  ========================
Nets routed again                none         tie_spare_west_20_lo_net
Nets of two or more pins listed  48,923       53,884
Nets joined by a patch, after    0            0
Loaded nets in pieces, after     0            0
Final DEF (SHA-256)              12d7efd1...  47ee49b4...
===============================  ===========  ========================

The rerouted net ties the inputs of four spare cells low and carries no
timing. Its old wiring met at a pin via where the same cell's other pins on
the net were tied through short Metal2 runs, and the extraction did not
join the pieces there, although the routing check and LVS found the net
whole. The stage kept Metal2 out north and south of that joint for the new
route, which extracts in one piece. Sign-off's frozen check of run 48 found
the net changed on Metal1 to Metal5 and Via1 to Via4, each change allowed
by the exception for that net, and nothing else changed. Every other net,
every cell, pin and supply wire, and the LEF abstract are release 3.0's.
wce's final DEF is release 3.0's (12d7efd1...), and wce_s16's release 3.0
final DEF was e06e35e4...

For the chip this means the following.

* The floorplan, the grid, the TopMetal2 straps, the pins and the taps
  stay at both levels (section 9.2).
* wce_s16's GDS and parasitics change in that net alone, and all its views
  are handed off again. The chip's GDS merge, DRC and LVS must be run with
  the new GDS.
* wce's GDS is release 3.0's. Its views are written again from the same
  layout, and its peak-power file changes with the new window.
* Software saw no change. ID read 0x57434503 at both levels.

Release 2.1 was a metal-only change of release 2.0, which reconnected
twelve spare cells on Via1 to Metal5 to set the revision byte of ID to
0x02 (run record release_2_1). Release 3.0 drives each revision bit from a
tie cell of its own placed on its read-data input, with a free tie of the
other level beside it (specification, section 15.5), so that a later
revision of either level moves one short wire or via for each bit that
changes (specification, section 15.6). The chip then receives new metal
and via masks and new views as above.

9 Levels of Release 3.5
=======================

9.1 Choosing a level
--------------------

Release 3.5 is built in two levels from one RTL and one flow. They differ
only in the number of star slots, and both take one beat in every cycle
of core_clk. The next table gives what tells them apart.

=======================  =====================  =====================
Item                     wce                    wce_s16
=======================  =====================  =====================
Star slots (N_STARS)     12                     16
Records a period         12                     16
CONFIG read value        0x0200100C             0x02001010
ID read value            0x57434505             0x57434505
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
and constraints therefore take either level. The following checks hold
this.

* wce's sign-off configuration holds a frozen check against release 2.1's
  final DEF, rebuilt from commit e118790 by ``make release-2.1`` with its
  SHA-256 checked (49d13263...f077). It keeps ports, outline, pins and pin
  order, with no exception.
* wce_s16's sign-off configuration holds the same frozen check against a
  copy of that DEF whose DESIGN statement alone is named wce_s16 (make
  release-2.1-start), since the check loads the start under the level's
  top.
* ``make check-views`` compares each level's LEF pins and taps with
  release 2.1's LEF (section 7.3).
* ``make check-level-pins`` compares the two levels' LEFs with each other,
  pin by pin (name, layer, shape, position, direction and use) and tap by
  tap. ``make check-level-pins-bad`` moves one pin of one level's LEF by a
  pitch and must fail on that pin alone.

The timing models, parasitics and netlists are each level's own.

9.3 Shared peak figure
----------------------

A chip that sized its straps and its share of the drop from one level
draws more through the same taps from the other. Both levels therefore
hand off one peak figure, the higher of the two levels' sign-off readings
of the peak window (section 2.3), and both grids are checked at 1.25 times
that figure for static drop (2%) and current density (70% of the DC
limit). ``make peak-power`` forms the shared figure from both levels'
sign-off runs, names the level that sets it, and fails when a level's
figure or run is missing, when a run was made on another layout, or when
the two windows differ in length.

The figure heads each level's peak-power file
(build/LEVEL/views/LEVEL_peak_power.rpt), which gives the level's own
figure and stimulus beside it. The chip should size its supply and its
share of the drop from the shared figure in the peak-power file of the
release, whichever level it takes. Release 3.5's figures are those of
section 8.2, from make peak-power and check-current in run 91. They are
sign-off readings at the slow corner and rest on the SRAMs' Liberty
energies, so they are estimates. The shared figure comes from wce, whose
reading lies above that of wce_s16 in a window of the same length.

9.4 Changes for the chip
------------------------

Against release 3.4 a chip sees the changes of section 8.1. Against
release 2.1 it sees the following.

* The floorplan, grid, TopMetal2 straps, pins and taps stay (section 9.2).
* The block's GDS, netlists, parasitics, timing models, hand-off
  constraints and peak-power file are new and carry the level's name. The
  chip's GDS merge, DRC, LVS and timing must be run with the level's
  views.
* Test patterns are made on the level's own netlist (section 6.1).
* Software reads ID as 0x57434505 and CONFIG as the level's value. Every
  other register and every port behaves as in release 2.1, apart from the
  slot count and the changes of revisions 0x04 and 0x05 (section 8.1).

10 Open Items
=============

The open items of the block stand as follows.

* In release run 91 the design's own bench caught 26 of 30 (86.7%, bar
  85%) of the whole draw at wce and 28 of 30 (93.3%) at wce_s16, and 17 of
  20 (85.0%, bar 70%) of the control draw at both levels. The survivors of
  the whole draw are wce_sram_cat.sv:28 and wce_shift.sv:384 at both
  levels, with wce_sram_line.sv:87 and wce_sched.sv:769 at wce. The
  command set wce_sram_line.sv:87 aside by its rule at wce_s16 and counted
  it as a survivor at wce. Those of the control draw are
  wce_sram_acc.sv:86, wce_mbist.sv:200 and wce_cent.sv:102 at both levels.
  On release 3.4's RTL the survivor proofs left slot_key
  (wce_sched.sv:769) and read_done (wce_sram_acc.sv:86) undecided and
  found form_b_4 (wce_shift.sv:384) not equivalent at a sum macro's port A
  enable (run 79, run record release_3_4). They were not run on release
  3.5's RTL, so every survivor stays listed.
* The comparison of the final netlist with the RTL is not a full proof. In
  run 91, 132 of 26,324 compare points at wce and 141 of 29,770 compare
  points at wce_s16 rest on 64 random runs of 20,000 cycles (bits of
  u_pred.product among them), which found no difference. The final netlist
  is proved equal to the synthesized netlist. Both comparisons hold scan_en
  and test_mode at 0.
* The sign-off command adds the scan flops' unconditioned clock-pin power
  to the conditioned groups, so its peak figure lies above the Liberty's
  reading (section 2.3). The grid and the peak-power file use the higher
  figure.
* From release 3.3 the block is filled and the kit's density rules pass
  on Activ to TopMetal1 at both levels (run 91, section 1.3). TopMetal2's
  global rule (TM2.c) is the chip's, which fills that layer over the
  block.
* The sign-off command's extraction does not see fill, so the timing,
  power and views with fill rest on the project's own bounds (fill
  grounded, no fill). Section 8.2 gives the lowest hold margin and the
  skew across them. In release 3.5 no clock net is kept clear of fill,
  since make clock-keep-out found no sink over 0.58 ns with fill
  everywhere (specification, section 20.2). The skew with fill reads 0.566
  ns at wce and 0.551 ns at wce_s16 (make fill-timing), against 0.6 ns.
* A spare flip-flop that comes into use needs a leaf on its domain's root
  or under its group's gate, and the clock tree check must be run again
  (section 6.3).
