.. ----------------------------------------------------------------------------
.. release_3_1.rst  Release 3.1: hand-off of both levels
.. ----------------------------------------------------------------------------

=================================================
Run Record: Release 3.1 (Runs 45 to 49)
=================================================

1. Change
=========

Release 3.1 takes both levels of release 3.0 through the sign-off
command's release run, in which the extra benches do not count towards
the mutant bars and no pending item may stand (specification, section 17).
The RTL is release 3.0's. Three things change: a metal-only stage after
the main flow routes again the nets that an extraction of the routed DEF
reads in pieces, the design's own testbench takes over the stimulus of the
extra benches, and the testbench prints a peak window that the sign-off
command's power check reads itself.

2. The Split Net of Release 3.0
===============================

2.1 What the extraction read
----------------------------

Run 44's parasitics check failed at 16 slots on one net at every corner::

    FAIL  parasitics  1 of 53884 loaded nets have no or partial parasitics
                      (unrouted or open?): tie_spare_west_20_lo_net

The net ties the inputs of four spare cells low. Its DEF text in release
3.0 (wce_s16 6_final.def, SHA-256 e06e35e4...) begins with the 0.42 um
wrong-way Metal3 jog that release 3.0's record named, and its Metal2 part
meets at the pin A1 of spare_west_64_a21oi_1::

      + ROUTED Metal3 ( 354720 783720 ) ( * 784140 )
      NEW Metal3 ( 343200 783720 ) ( 354720 * )
      ...
      NEW Metal2 ( 343200 777000 ) ( * 783720 )
      NEW Metal2 ( 343200 772800 ) ( * 777000 )
      NEW Metal2 ( 343200 777000 ) ( 343680 * )
      NEW Metal2 ( 342240 777000 ) ( 343200 * )
      ...
      NEW Metal1 ( 343680 777000 ) Via1_XY
      NEW Metal1 ( 343200 777000 ) Via1_YY
      NEW Metal1 ( 342240 777000 ) Via1_YY

The same extraction as sign-off's (the kit's OpenRCX rules on the DEF read
afresh), written with node places, gives two pieces. The first runs from
the tie cell's output through the jog to node 16, the second holds all
eight loads::

    *N *14854:12 *C 343.200000 783.720000
    *N *14854:16 *C 343.200000 777.000000
    *N *14854:57 *C 343.200000 777.000000
    1 *258231:L_LO *14854:12 46.7188
    2 *14854:12 *14854:16 23.0448
    ...
    10 *14854:57 *257940:A1 20

Nodes 16 and 57 stand at the same point, so the break is not at the jog,
which the extraction joins inside the first resistor, but at the point
(343.20, 777.00) on Metal2. There five things meet, all by stated points:
the Metal2 run from the north (the trunk from the jog), the run from the
south, the two short runs to the pins A2 and B1 of the same cell, and the
via down to A1. The joint is therefore neither a router patch nor a
segment end without a shared point. It is a stated point that the
extraction's connection builder does not join, at a pin via where the
same cell's other pins on the net are tied through short Metal2 runs.

2.2 Trials on copies of the DEF
-------------------------------

Scratch copies of release 3.0's DEF, each with one change to this net's
text and extracted in the same way, narrowed the cause. None of them is a
layout.

==========================================================  ==============
Copy                                                        Pieces
==========================================================  ==============
As routed                                                   2
The two collinear Metal2 runs at x = 343.2 joined into one  2
The runs and vias to A2 and B1 taken out                    1
The via to A1 taken out                                     1
==========================================================  ==============

The router's own extraction reads the net whole, from its database and
from the DEF, so the stage takes its pieces from the open extraction,
which reads the DEF as sign-off does.

3. Joints Stage (Runs 45 to 47)
===============================

3.1 Method
----------

The stage (scripts/joints.mk) starts from the main flow's final DEF,
which is release 3.0's at both levels (make release-3.0-check, run 44's
hashes). It lists the loaded nets that the extraction reads in more than
one piece with the place where two pieces meet (scripts/spef_pieces.py),
and by query the nets whose pins are not joined by the stated points of
their paths and vias but only by a patch, a path end inside another path
or overlapping wires (flow/joint_list.tcl). These nets are routed again in
a scratch database in which every other net is held as special wiring
(release 2.1's splice method, flow/joint_route.tcl), with the shape that
joins them kept out. A rerouted net must end with no router violation, no
antenna violation and no wire closer to a clock net than the clock rule's
spacing. Its wiring is spliced into the start DEF, the flow writes the
final database, netlist and GDS of the variant joints from it, and the
result is extracted and listed again. The stage stops if a net is still in
pieces or joined by a patch, if a cell, pin or supply wire changed, or if
the changed nets differ from the frozen exceptions of the level's sign-off
configuration. A level with no listed net keeps the main flow's final
files byte for byte.

The listing fails on its bad cases (make joints-list-bad): a copy of the
12-slot DEF with one Metal2 run of cen_tdata[15] cut short and joined by a
patch, and one with a Metal3 run of cen_tdata[10] extended past the point
where another path meets it. The piece check fails on release 3.0's
16-slot layout (make joints-pieces-bad).

3.2 Keep-out
------------

=====  ==============================================  ==========  ==========
Run    Kept out for the rerouted net                   Router      Pieces
                                                       violations  after
=====  ==============================================  ==========  ==========
45     0.4 um box over the joint, Metal2 and Metal3    2
46     Metal2 between the three pins of the cell       4
47     Metal2 north and south of the joint             0           0
=====  ==============================================  ==========  ==========

In runs 45 and 46 the router drew the via to A1 and the short runs to A2
and B1 at y = 777.00 through the keep-out, since the pin has its access
there and the three pins are tied by the shortest runs. Both runs stopped
on the router violations, and run 46 was made on a scratch copy by hand.
In run 47 the Metal2 tracks that reach the joint from north and south are
kept out from 0.36 um (beyond the via's landing and the layer's spacing) to
0.8 um away. The router then kept the pin runs, brought the trunk in at
A2's via from Metal4 and Metal5, and the net extracted whole::

    joints: tie_spare_west_20_lo_net keeps out of Metal2 (343.100 777.360 343.300 777.800)
    joints: tie_spare_west_20_lo_net keeps out of Metal2 (343.100 776.200 343.300 776.640)
    joints: 0 router violations on the listed nets
    joints: 0 listed nets closer to a clock net than its rule's spacing
    pieces: 53884 nets read, 0 loaded nets in more than one piece
    joints: 1 nets changed, every cell, pin and supply wire as at the start

At 12 slots the stage found no net (48,923 nets of two or more pins) and
kept release 3.0's final DEF (12d7efd1...). The stage takes about 1.5
minutes a level.

3.3 Frozen and layout checks
----------------------------

The 16-slot level is now frozen against its own release 3.0 DEF (make
release-3.0-start, hash checked), with ports, outline, pins, pin order,
netlist, placement, base layers and clock tree kept, every routing and cut
layer named under layers and the rerouted net alone under except. The
12-slot level keeps its frozen check against release 2.1. A quick
sign-off run of the 16-slot layout gave::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       23 of 23 items passed
            note: layer/Metal1: frozen.except allows 1 changes
    PASS  parasitics   3 of 3 items passed
    PASS  routing      6 of 6 items passed

Metal1 changed under the except because one of the net's Via1 landings
moved from (346.92, 772.87) to (347.04, 772.80) on the pin A1 of
spare_west_65_a21oi_1.

4. Testbench
============

4.1 Own bench and the mutant bars
---------------------------------

In run 44 the design's own bench caught 25 of the 30 mutants of the full
draw at 12 slots and 26 at 16, against a bar of 26 that a release run
binds without the extra benches. Two of the draw were caught by an extra
bench alone at both levels: tbl_settle stuck at 1 in wce_sched.sv:203
(the hand-over bench) and the catalog macro's BIST read enable stuck at 1
(wce_sram_cat.sv:28, the enable bench). In the control draw the extra
benches alone caught the BIST read enable of the sum macros stuck at 0
(wce_mbist.sv:200, the forced-read bench) and the centroid unit's clock
enable in reset (wce_cent.sv:101, the enable bench).

The own bench takes over the hand-over stimulus in its catalog run: an
ordinary table is completed in the cycle of a period boundary's
hand-over, found by halving the boundary frame's offset down to one
cycle, and must be taken at the next frame end. Its stream driver gains
frames with short lines for it. Fourteen trials halve the boundary
frame's offset from the commit between 2,600 and 6,700 cycles down to one
cycle, and the table is late up to an offset of 3,488 cycles and taken
from 3,489 at 12 slots (3,604 and 3,605 at 16). The hand-over bench's bad
copy, which is the drawn mutant, fails the catalog run at both levels. The
tracking case writes the attitude of a step while the last scan before it
still runs, and that scan must still rotate by the committed attitude. The
attitude bench's bad copy fails the tracking run.

The enable bench watches the macros' enable pins through a bind into the
macro models, and the forced-read bench forces a read data bit inside a
macro. The bench's rule against reaching inside the design forbids both,
so they stay in the extra benches alone. No port or register shows an
enable in an idle cycle, and the kit's macro models never fail, so no test
at the ports can make memory BIST see a mismatch. The mutants that only
these two benches caught (wce_sram_cat.sv:28, wce_mbist.sv:200 and
wce_cent.sv:101) were read through the RTL and the kit's models, and none
was found to reach a port. The catalog read enable adds a write-through to
A_DOUT in BIST write cycles, which BIST takes before the write lands, and
the centroid unit's clock enable keeps stale stage registers after a core
reset until a swap that reads a period holding no slot.

The bench's twelve runs took 95 s in all at each level in run 48 (78 s in
run 44), against the command's advice of 40 s, which was exceeded before
this release too. The catalog run grew by about 141,000 cycles to 152,564
(172,076 at 16 slots) with the hand-over trials. A later change of the
bench, which declares the peak frame's window lists ahead of their first
use because the four-state simulator warned of it, came after the release
commit and is not in release 3.1.

4.2 Survivors
-------------

The four survivors of release 3.0 were taken to proofs (make
prove-survivors, run record survivor_proofs). slot_key never reset
(wce_sched.sv:769) is proved equivalent at 12 and 16 slots. discard stuck
at 0 (wce_sched.sv:272), form_b_4 never reset (wce_shift.sv:384) and
read_done stuck at 1 (wce_sram_acc.sv:86) are not equivalent at their
module's ports, each with a counterexample that a reset or a swap in
mid-traffic reaches from the top. Whether they change an output of the
block is not proved, so they stay listed. make prove-survivors fails for
that reason and is not among the sign-off checks.

5. Peak Window and Power
========================

The testbench's new peak window (specification, section 16.3) is 90
cycles at both levels, from 2,678,850 to 2,679,724 ns of the workload
run, and the sign-off command's power check reads it through the FIGURE
lines that the configuration's power window names. Run 48 read it as
follows at the slow corner (power/instances.tsv of each level, summed by
unit and macro).

==================================  ==========  ==========
Reading (mW)                        wce         wce_s16
==================================  ==========  ==========
Sum macros of set s0, star group 0  7.79        4.27
Sum macros of set s0, star group 1  1.27        3.42
Sum macros of set s1, star group 1  15.06       15.06
Other sum macros and the catalog    0.03        0.03
Line buffers                        5.61        5.61
Clock tree buffers                  4.27        4.23
Centroid unit                       2.22        2.20
Accumulator logic                   1.96        1.92
Shifter logic                       1.72        1.75
Predictor                           1.23        1.27
Cutter                              1.07        1.13
Scheduler                           0.18        0.21
Other logic                         0.99        1.07
Total (power_mw)                    43.40       42.15
==================================  ==========  ==========

Both levels write 11 slots in the window into set s0 while the centroid
unit reads the idle set s1, whose star group 1 macros take 7.53 mW each
at both levels. The logic units agree within 0.1 mW, slightly higher at
16 slots. The order of the two levels comes from the written set alone.
At 12 slots eight of the eleven windows written lie in star group 0 (slots
0 to 7) and three in group 1, and at 16 slots six lie in group 0 and five
in group 1. The write power of set s0 was 9.06 mW at 12 slots against
7.69 mW at 16. The number of writes per macro in the window was not
counted, so the reason why the same number of slots costs more at 12
slots is not measured. The shared figure is therefore wce's 43.40 mW,
up from release 3.0's 41.63 mW, the by-hand reading of wce's moved window.
Static drop and current density at 1.25 times it are in section 6.

The old window is printed as band_start_ns and band_end_ns. The power
lines and the power targets against release 1.1 are meant to keep release
2.0's windows and method on it, with power-targets comparing both
releases at the same run, line and bounds. In run 49 it failed on
release 1.1's side (section 6.2).

6. Sign-off
===========

6.1 Recording run (run 48)
--------------------------

A release run compares its figures with runs/signoff.csv and cannot
record, so run 48 recorded the final layouts first, in this checkout. It
was made as two partial runs at each level with --record, the two levels
side by side on seven and six threads each: the lock, design, size, logic,
layout, timing and deck checks at commit 2235cc5 (23 passed at each level,
27 minutes), then the bench, power and drop on the new window at db6e190,
which added the testbench changes (3 passed at each level, 17 minutes). The first left runs/signoff.csv as run 44 had written it, since
the layouts and their figures did not move. The second wrote the new
window's bounds and power (commit b62dfd8)::

    wce      power_mw=43.396  bench_peak_start_ns=2.6788e+06  bench_peak_cycles=90
    wce_s16  power_mw=42.152  bench_peak_start_ns=2.6788e+06  bench_peak_cycles=90

6.2 Release run (run 49)
------------------------

Run 49 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh
clone of b62dfd8 with an empty build folder and an empty HOME. It
synthesized and laid out both levels (10 minutes), ran the joints stage at
each, rebuilt release 2.1 from e118790 (hash checked) and checked release
3.0's 16-slot DEF by its hash, and then ran the two sign-off runs side by
side, which took 76 and 81 minutes::

    PASS  frozen       23 of 23 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS wce: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS wce_s16: 31 passed; not applicable: rebuilt, levels, faults

Both final DEFs equal run 48's byte for byte (wce 12d7efd1..., wce_s16
47ee49b4...). The mutant check, in which the extra benches do not count,
gave the following.

=======  ===================  ===================  ==========================================
Level    Full draw            Control draw         Survivors
=======  ===================  ===================  ==========================================
wce      26 of 30 (86.7 %)    17 of 20 (85.0 %)    wce_sram_cat.sv:28, wce_sched.sv:272,
                                                   wce_shift.sv:384, wce_sched.sv:769;
                                                   wce_sram_acc.sv:86, wce_mbist.sv:200,
                                                   wce_cent.sv:101
wce_s16  27 of 30 (90.0 %)    17 of 20 (85.0 %)    wce_sram_cat.sv:28, wce_sched.sv:272,
                                                   wce_shift.sv:384; wce_sram_acc.sv:86,
                                                   wce_mbist.sv:200, wce_cent.sv:101
=======  ===================  ===================  ==========================================

The shared peak-power check read both levels' sign-off runs::

    grid_peak_mw 43.396 (wce)
    grid_load_mw 54.245
    ir_drop_pct_at_load_wce 1.113
    ir_drop_pct_at_load_wce_s16 0.683
    current_pct_at_load_wce 25.9 (VSS Metal1)
    current_pct_at_load_wce_s16 23.3 (VDD Metal1)
    peak_power: PASS

The shared checks passed with their bad cases (peak-power, peak-power-bad,
check-level-pins, check-level-pins-bad). Each level's own checks ran
after them, the two levels side by side. At 16 slots every own check
passed, among them the clock tree at every mode and corner (insertion
2.44 ns, skew 0.49 ns at the slow corner), the clock spacing, TopMetal2,
spare (812) and revision tie checks on the new final layout, the joints
bad cases, hold buffers (1,302), the hit test (+1.585 ns), the netlist
simulations, the views with the SPEF read back at three corners, and the
power fault cases. At 12 slots every own check passed but two. make
power-targets and power-targets-bad failed::

    python3 scripts/power_lines.py check --windows build/power_lines_1_1/windows.txt
      --name peak_bench --figures peak --rtl-log build/power_lines_1_1/rtl/workload.log
    FAIL build/power_lines_1_1/peak_bench/netlist_run.log holds 0 lines FIGURE peak_end_ns, not one
    FAIL FIGURE peak_end_ns is 2679753.0 in build/power_lines_1_1/peak/netlist_run.log
         and 2679724.0 in build/power_lines_1_1/rtl/workload.log

Release 1.1's power lines simulate its netlist under this tree's
testbench, but power-targets told them to read release 1.1's windows under
the figure names peak_start_ns and peak_end_ns, which this testbench now
gives to the new window. Both releases must read the band window's names.
(Correction from release 3.2, run record release_3_2, section 2: that
account is wrong. Release 1.1's netlist runs under its own testbench,
which prints the band window as peak_start_ns and peak_end_ns, and both
releases take their windows from this tree's RTL run, which prints it as
band_*. Reading band_* for both would fail on release 1.1's log.)
The fix was not made and run before the session closed, so the power
targets against release 1.1 were not measured in release 3.1 (release
3.0 met them on the same layout under the old bench). The lockstep check
at 12 slots passed (13 runs, 16,900,518 cycles, no mismatch) with its bad
copies failing. make signoff took 145 minutes in all and ended in an error
for these two targets alone.

6.3 Extra DRC rules
-------------------

The kit's extra rules ran once on the 16-slot level's new final GDS, by
the make full-drc recipe with its own output folder, on two threads::

    PASS  drc          3 of 3 items passed, 7742 s
          deck pass ran 862 KLayout rules

The 12-slot level's final DEF is release 3.0's, whose GDS passed the same
rules in release 3.0, and they were not run on it again. Density was not
checked, and the macros are black boxes to the deck.

7. CI
=====

CI took 28 min 11 s on 67553eb with every check in sequence (ci: 25
passed, 0 failed), the sign-off command's bench, mutant and coverage
checks alone 16 min 18 s and the lockstep check 4 min 17 s. The sign-off
command's checks now run beside the others from the start, and the
lockstep check against release 2.1's RTL moved out of CI to make signoff,
where sim-lockstep and its bad case already ran at 12 slots. ci-handover
runs at both levels. On 4cb4da0, in a fresh clone with an empty HOME and
run beside the release run's own checks, CI gave "ci: 24 passed, 0 failed
in 1052 s" (17 min 32 s).

8. Before and After
===================

The table gives the figures of release 3.0 (run 44) and release 3.1 (runs
48 and 49) that moved or that this release decides.

=======================================  ====================  ====================
Figure                                   Release 3.0 (run 44)  Release 3.1 (run 49)
=======================================  ====================  ====================
wce sign-off verdict                     PASS                  PASS (release run)
wce_s16 sign-off verdict                 FAIL (parasitics)     PASS (release run)
wce_s16 loaded nets in pieces            1                     0
wce_s16 nets rerouted                    -                     1
wce final DEF                            12d7efd1...           12d7efd1...
wce_s16 final DEF                        e06e35e4...           47ee49b4...
Own bench mutants, wce (all / control)   25/30, 17/20          26/30, 17/20
Own bench mutants, wce_s16               26/30, 17/20          27/30, 17/20
Peak window                              102 / 136 beats       90 cycles, both
wce peak power (sign-off)                39.28 mW (band)       43.40 mW
wce_s16 peak power (sign-off)            39.54 mW (band)       42.15 mW
Shared peak figure                       41.63 mW (by hand)    43.40 mW (wce)
Static drop at 1.25 x shared, wce        1.13 %                1.11 %
Static drop at 1.25 x shared, wce_s16    0.67 %                0.68 %
Current density, wce / wce_s16           27.0 % / 18.6 %       25.9 % / 23.3 %
Setup slack func, wce / wce_s16          +1.043 / +1.273 ns    +1.043 / +1.273 ns
Hold slack fast, wce / wce_s16           +0.059 / +0.037 ns    +0.059 / +0.037 ns
Pending rows                             1                     0
=======================================  ====================  ====================

9. Not Run and Open
===================

The density rules and the stricter antenna deck were not run. The extra
DRC rules were not run again on the 12-slot level, whose DEF is release
3.0's. make prove-survivors fails on three survivors and is not a
sign-off check. The number of sum writes per macro in the peak window was
not counted. The keep-out of a split at a stated point was tried on one
net only. At a level with no rerouted net the joints stage copies the
main flow's files with their dates, so its final DEF is older than the
stage's net list and make runs the copy and its check again at every
call; the result is the same files. The testbench's runs take about 95 s
in all, over the command's advice of 40 s.
