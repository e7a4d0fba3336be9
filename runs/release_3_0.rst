.. ----------------------------------------------------------------------------
.. release_3_0.rst  Release 3.0: the 12-slot and 16-slot levels
.. ----------------------------------------------------------------------------

=================================================
Run Record: Release 3.0 (Runs 37 to 45)
=================================================

1. Change
=========

Release 3.0 builds two levels from one RTL and one flow on new base
layers: wce at N_STARS = 12 and wce_s16 at 16, the requirements' planned
slot count (specification, section 15). The count is a parameter of the
shared core wce_core, which the tops wce and wce_s16 instantiate, each in
its own file with the ports of release 2.1. ID reads 0x57434503 in both
levels, and the new read-only register CONFIG at 0x074 gives the slot
count, the window side and the catalog size. Each revision bit of ID comes
from a tie cell of its own beside the read data logic, with a free tie of
the other level next to it. Both levels keep release 2.1's ports, outline,
macro places, signal pins, pin order and supply taps, which each level's
frozen check holds against release 2.1's final DEF, rebuilt from e118790
by ``make release-2.1`` (SHA-256 49d13263...f077, 3 min 18 s with release
2.0 inside it).

2. Trial Synthesis
==================

Both levels were synthesized before any layout (``make synth`` at each
level, commit 4de57f2), and scripts/cell_counts.tcl counted the logic
cells, registers and clock gates of each unit and summed the cell area
from the slow Liberty, with the macros' area from their LEF. The flops are
still sg13g2_dfrbp_1 here, and the scan swap after the floorplan makes
them sg13g2_sdfrbp_1 (52.6 against 68.9 um2).

==========  ========  =========  =====  ==========  ========  =========  =====  ==========
Unit        wce                                     wce_s16
----------  --------------------------------------  --------------------------------------
\           Cells     Registers  Gates  Area (um2)  Cells     Registers  Gates  Area (um2)
==========  ========  =========  =====  ==========  ========  =========  =====  ==========
u_pred      6,397     1,885      42     146,262     7,497     2,265      50     174,413
u_sched     6,993     1,636      30     139,472     8,959     2,144      38     181,576
u_cut       3,400     905        24     72,710      4,134     1,121      28     89,408
u_shift     4,467     396        12     62,844      4,481     396        12     62,774
u_acc       2,184     677        19     50,585      2,198     677        19     50,738
u_cent      4,523     938        18     84,777      4,626     986        18     88,006
u_lite      560       102        3      10,505      580       102        3      10,501
u_regs      1,092     382        20     27,745      1,082     382        20     27,570
u_mbist     978       409        4      27,295      977       409        4      27,262
wrappers    679       333        13     24,087      688       333        13     24,023
Total       31,273    7,663      185    646,281     35,222    8,815      205    736,271
==========  ========  =========  =====  ==========  ========  =========  =====  ==========

With the eleven macros (2,378,482 um2) the starting utilization of the
2780.16 x 2139.48 um core is 50.9% at 12 slots and 52.4% at 16, and
check_floorplan read the same on both placed databases. The east region
holds the predictor, scheduler, cutter, centroid unit, register bank and
register port: 481,471 um2 and 5,848 registers at 12 slots, 571,474 um2
(+18.7%) and 7,000 registers at 16. The region is the core east of the
sum array and its halo less the catalog, about 1.72 mm2, so its share by
area rises from about 34% to 40% once the flops take their scan form.
The trial showed no need to move the outline, the macros or the region
edge, and the layout runs below confirm it: the only change the 16-slot
level needed in the regions was the strip along the array's east edge.

3. Layout Runs
==============

Each run below is ``make gds`` at each level, judged at global route
before its detailed route was taken as a candidate. Slack, hold, the
clock tree and the overflow are read as in the run table (runs/README),
and hold buffers count what each repair stage inserted.

=====  ========  ============================================  =======  ============  ========  =======
Run    Level     Change                                        WNS      Hold slow /   Overflow  Hold
                                                               (ns)     fast (ns)               buffers
=====  ========  ============================================  =======  ============  ========  =======
37     wce       First layouts of both levels (4de57f2)        +1.097   +0.14/+0.10   1         1,671
37     wce_s16   as above                                      +1.086   +0.20/+0.05   1         1,908
38     wce       Revision ties kept through the floorplan      +1.090   +0.13/+0.10   1         2,439
39     wce       East-edge strip, scan order after the tree,   +1.277   +0.21/+0.10   0         1,951
                 macro clock lead (455c577)
39     wce_s16   as above                                      +0.677   +0.20/+0.09   0         1,855
40     wce       Macro drivers sized, pins moved only where    +1.061   +0.21/+0.10   1         1,932
                 that gains time (eba244c)
40     wce_s16   as above                                      +1.282   +0.21/+0.09   0         1,414
41     both      ``signoff run`` of run 40 at both levels      see text
42     wce       Hold repaired after detailed routing, clock   +1.336   +0.21/+0.10   0         1,389
                 nets from Metal3, no move onto a net at the
                 fanout limit (four threads)
42     wce_s16   as above                                      +1.276   +0.21/+0.09   0         1,319
=====  ========  ============================================  =======  ============  ========  =======

In run 37 global routing ended one Metal2 track over the adjusted
capacity on one gcell edge at each level, with raw tracks free, and the
detailed router left no violation. At 16 slots the edge lay at x 1930 um,
in the first gcell column of the east region beside the sum array, where
the east units' own pins had taken the last track, and at 12 slots at x
1901 um in the same column. The strip of 20 um along the array's east
edge that logic keeps off (flow/channel_blockage.tcl) cleared both in run
39.

Run 38 kept the eight revision tie cells through the floorplan's tie
repair, which in run 37 had replaced them with cells named after their
loads, so that the first layouts had no revision tie cell at all. The
change moved the placement, and the tree's repair put 1,798 hold buffers
where run 37 had 1,323, which showed how much the count moved between
runs with the same measures and led to the measures of section 4.

In run 39 one sum macro's clock pin of wce_s16 lagged the registers' mean
by 0.44 ns: the pins had been moved up their branch onto a net driven by
an sg13g2_buf_1, which took 0.9 ns to drive six loads. Run 40 sizes such
drivers up and moves a pin only where that gains time, and the lead then
lay between 0.01 and 0.29 ns. At 12 slots run 40 ended one track over
again, at x 1354 um under sum macro u_sum_s0_g0_odd, where an accumulator
gate's clock net crossed the pin escapes beside the tie cells of the
macro's mask pins.

Run 41 ran the sign-off command on run 40's layouts at both levels. At 12
slots electrical failed on two clock buffers with nine loads each, over
the kit's fanout limit of 8, because the macro clock lead had moved macro
pins onto their nets. Run 42 moves no pin onto a net at that limit, and
the flow now stops on any limit broken in its final report.

4. Hold Buffers
===============

The repair margin of release 2.0 (HOLD_SLACK_MARGIN 0.1 ns) and the
sign-off uncertainty of 0.05 ns are kept at every stage. Each class of
hold miss got its own measure first (specification, section 15.4).

Repair settings. On release 2.0's own routed database the repair after
detailed routing found 46 ends under the margin and inserted 1,886
buffers, because it also padded ends that met the margin. Limited to the
ends that miss it, the same call inserted 54, and every end met the
margin. The setting is that of every repair stage (tools/tools.mk).

Trial tree. The tree stage was run three times on run 40's placed
12-slot database with the measures added one at a time, and
make hold-classes read the tree before its repair.

=====  ============================  ==========  ===========  ===============  ======
Tree   Measures                      SRAM ends   Across-gate  Scan ends        Tree
                                     (mean       ends         across branches  stage
                                     short, ns)                                buffers
=====  ============================  ==========  ===========  ===============  ======
T1     none                          461 (0.48)  69           31               1,672
T2     scan order after the tree     458 (0.49)  77           0                1,332
T3     T2 and macro clock lead       449 (0.41)  77           0                1,298
=====  ============================  ==========  ===========  ===============  ======

The scan order took the shift pairs across clock branches from 5,151 to
378, and 340 buffers off the tree stage. The SRAM inputs bind at the
slow corner, where their hold time grows (418 of T3's 526 ends are worst
there), and the lead of 0.16 to 0.28 ns covers only part of their
shortfall, so they keep most of the tree stage's buffers. The register
paths across gates were 77 ends, 0.26 ns of skew at the fast corner and
0.12 ns short on average.

Global routing. The repair after global routing of run 40 (12 slots)
counted 788 ends under the margin, where the estimate read by
hold-classes on the same database put one, and inserted 607 buffers,
since it takes the wires to come as somewhat worse than their estimate.
Run on the same tree with hold left to the repair after detailed routing,
which works on extracted wires with the same margin, the flow inserted 38
there and ended with hold at +0.101 ns at the fast corner, as before.
That trial still ended one track over at x 1354 um, and with the clock
nets held to Metal3 and up, which leaves Metal2 to the pin escapes, the
overflow was gone with no detailed-route violation.
