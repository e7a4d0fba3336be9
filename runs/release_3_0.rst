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
41     both      ``signoff run`` of run 40 at both levels      -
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

Run 43 ran ``signoff-layouts`` and both levels' sign-off runs with
--record on commit 31527f9, side by side. Both failed gatesim on the
tracking run of the final netlist, which gave no verdict within 20
minutes while the two runs and the extra DRC rules shared the machine,
and the 16-slot level's frozen check stopped because it loads the start
DEF under the level's top, wce_s16, while release 2.1's DEF names wce.
Both configurations now set patience to 3, and the 16-slot level's start
is a copy of release 2.1's final DEF with its DESIGN statement alone named
wce_s16, made by ``make release-2.1-start`` after the hash check (the
frozen check then passed, 4 of 4 items). Every other check of the command
passed at both levels. The own checks on run 43's layouts then failed
only check-clock-tree, on leaf nets without a load: the macro clock lead
had moved every load of three leaf buffers at 12 slots and one at 16 up
their branch. The lead now takes such buffers out (commit 7620d70).

The mutant check of run 43 left five survivors at 12 slots and four at
16. The new bench tests/handover catches the first (the scheduler's
hand-over at a period boundary, wce_sched.sv:203), at both levels, and
fails on that mutant by its bad case. The other four were judged
equivalent from the RTL and from cycle-by-cycle trace comparisons of a
mutated copy against the RTL at both levels, which showed no output
difference: wce_sched.sv:272 (discard, whose effect every reader masks by
tbl_ready), wce_shift.sv:384 and wce_sched.sv:769 (registers never reset
whose readers reset two cycles later, or whose value every scan writes
before it is read) and wce_sram_acc.sv:86 (read_done stuck at 1, which
changes the read register only between a reset and the memory's first
read). They are not proved and stay listed as open (README).

5. Sign-off (Run 44)
====================

Commit 7620d70 was cloned afresh and built with ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` from an empty build folder and an empty HOME. The
target synthesized and laid out both levels, whose final DEFs equalled
those of the same flow at four and six threads (wce 12d7efd1..., wce_s16
e06e35e4...), rebuilt release 2.1 from e118790 (with release 2.0 inside)
and matched its DEF hash, and ran both levels' sign-off runs side by
side (``-j 7`` each), which wrote both levels' figures to runs/signoff.csv.

* wce: SIGNOFF PASS, 30 checks passed (rebuilt, levels, faults and record
  not applicable), 70 min to its last check.
* wce_s16: SIGNOFF FAIL on parasitics alone, 29 passed, 73 min. The
  extraction left tie_spare_west_20_lo_net in two pieces: its RC network
  runs from the tie cell's output to a Metal3 jog of 0.42 um and stops,
  and the rest of the net forms a second network, where the DEF has the
  jog's end on the next Metal3 run's end. The command's own routing check
  (no open, no short) and LVS passed on the same layout, and the project's
  check-net-connected, which builds the net from its wire, via and pin
  shapes, found it in one piece (79 shapes, 9 pins) and failed on a copy
  with the Metal3 run after the jog taken out. The item now stands in
  signoff/pending as a fault of the command, so the level reads SIGNOFF
  OPEN. The net is a spare tie net and carries no timing.

The sign-off figures of both levels follow (slack in ns, slow corner for
setup, fast corner for hold unless named).

==============================  ==================  ==================
Figure                          wce                 wce_s16
==============================  ==================  ==================
Setup, func                     +1.043              +1.273
Setup, shift and capture        +11.920             +13.546
Hold, fast                      +0.059              +0.037
Hold, typical                   +0.128              +0.137
Hold, slow                      +0.195              +0.202
Power, bench window (mW)        39.284              39.542
Static drop at that power       0.856% (9.24 mV)    0.510% (5.51 mV)
Logic cells                     31,273              35,222
Placed cells                    45,591              50,163
Cell area (um2)                 889,072             993,527
Utilization, macros included    54.9%               56.7%
Wire (m)                        4.27                4.55
Router violations, DRC          0, 0                0, 0
Coverage, lines / branches      99.3% / 98.1%       99.3% / 98.1%
Mutants, all / control          90.0% / 95.0%       93.3% / 95.0%
==============================  ==================  ==================

The mutant figures count the extra benches. The design's own bench alone
caught 83.3% and 85.0% at 12 slots and 86.7% and 85.0% at 16, which a
release run of the command binds. The survivors at 12 slots are
wce_sched.sv:272, wce_shift.sv:384 and wce_sched.sv:769 of the whole draw
and wce_sram_acc.sv:86 of the control draw, and at 16 slots the first two
and wce_sram_acc.sv:86, all judged equivalent above and not proved.

6. Hold Buffers of the Release
==============================

The next table counts the hold buffers of each final database by the pin
they feed (make hold-buffers, a buffer that feeds another counting as a
chain link), against release 2.0's.

====================  ===========  ========  ========
Fed pin               Release 2.0  wce       wce_s16
====================  ===========  ========  ========
SRAM inputs           484          462       452
Register scan input   1,085        29        45
Register D            1,004        345       384
Register scan enable  3            0         2
Chain links           1,438        504       397
Logic                 57           32        35
Buffers               3,896        1,360     1,302
Target                2,900        2,900     3,335
====================  ===========  ========  ========

The stages inserted them as follows.

================================  ===========  ========  ========
Stage                             Release 2.0  wce       wce_s16
================================  ===========  ========  ========
Floorplan                         16           16        19
Tree                              1,539        1,314     1,233
Global route (setup repair only)  471          11        17
After detailed routing            1,886        35        52
================================  ===========  ========  ========

Each count is under its target with every hold slack positive (+0.059
and +0.037 ns at the fast corner). The scan inputs fell by 97%, from the
scan order after the tree, the register inputs by two thirds, and the
later stages by 98%, from repairing only the ends under the margin and
repairing hold on extracted wires. The SRAM inputs kept almost all of
theirs: their hold time binds at the slow corner, where the lead of up to
0.29 ns covers only a part of it.

7. Own Checks (Run 44)
======================

The same target then ran the shared checks and each level's own checks
on run 44's layouts. The shared checks passed: peak-power and its bad
cases, and check-level-pins (223 signal pins and 10 tap shapes equal at
both levels) with its bad case. The disk of the build machine filled
while they ran, which stopped release 1.1's rebuild for the power targets
and one of the power file's bad cases. Once space was freed those three
targets were run again in the same clone and passed (power-fail-cases at
16 slots, power-targets and power-targets-bad at 12). Every other own
check passed at the first attempt, each bad case failing on its fault.

================================  ========================  ========================
Own check                         wce                       wce_s16
================================  ========================  ========================
Peak figure, bench / moved (mW)   39.284 / 41.628           39.542 / 41.104
Shared figure, load at 1.25 x     41.628 mW, 52.035 mW      41.628 mW, 52.035 mW
Static drop at that load          1.134%                    0.672%
Current density at that load      27.0% (VSS Metal1)        18.6% (VSS Metal1)
Clock insertion, latest (ns)      2.28                      2.44
Clock skew, worst mode/corner     0.44 ns                   0.49 ns
Clock nets at double spacing      1,843, none closer        2,222, none closer
Hit test, worst setup (slow)      +2.376 ns                 +1.585 ns
Hold skew across gates (fast)     0.30 ns, bound 0.45 ns    0.38 ns, bound 0.45 ns
Revision ties, free tie           1.9 to 3.8 um             1.9 to 3.8 um
Spare cells, reach clear          739 (1.66%), 312 um       812 (1.66%), 302 um
Registers on the final netlist    52 reads, 0 errors        52 reads, 0 errors
Scan chains                       8 of 957 to 958 flops     8 of 1,101 to 1,102
Lockstep against release 2.1      16.9 M cycles, none       not a target
================================  ========================  ========================

The shared peak figure comes from the 12-slot level's moved window, not
from the 16-slot level as the plan expected: the 16-slot level's bench
window is 136 beats long against 102, so its mean power over the window is
lower, and its moved window as well. The 16-slot level's worst hit-test
path, +1.585 ns at the slow corner, runs from the beat's start-of-frame
register through the 16-entry compare and priority select to an odd-word
register of stage 1. Every stage-1 register is listed with its slack in
the check's report (build/wce_s16/checks/hit_test_paths.rpt).

The kit's extra DRC rules ran once on each level's final GDS, copies of
run 44's (the recipe of ``make full-drc``, signoff/LEVEL_full_drc.toml with
its own output folder), beside run 44: drc passed 3 of 3 items at both
levels, and the maximum rule set found 0 errors in each (120 min at 12
slots, 124 min at 16).

8. Not Run
==========

The kit's density rules and the stricter antenna deck were not run. The
rebuild of the release commit itself, which adds run 44's records, the
pending row, the net check and the documents to 7620d70, was not run
again: the layouts and the sign-off command's inputs are those of run
44.
