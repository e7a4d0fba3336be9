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
frames with short lines for it. The tracking case writes the attitude of a
step while the last scan before it still runs, and that scan must still
rotate by the committed attitude. The stimulus of the enable bench and of
the forced-read bench looks at macro pins inside the design or forces a
macro's read data, which the bench's rule against reaching inside the
design forbids, so they stay in the extra benches alone.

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
lines and the power targets against release 1.1 keep release 2.0's
windows and method on it, and power-targets compares both releases at the
same run, line and bounds (make power-targets).
