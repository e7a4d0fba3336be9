.. ----------------------------------------------------------------------------
.. README.rst  Table of the layout runs
.. ----------------------------------------------------------------------------

=================================
Layout Runs
=================================

1. Runs
=======

Each run below was made from the project's root with the make target named, on
eight threads. Slack is the worst at the slow corner (setup) and at the
slow and fast corners (hold), from ``build/flow/reports/*_timing.rpt``:
placement estimates up to the tree, global routes at the global route, and
extraction with the flow's nominal rules after detailed routing. Placement
hold is with ideal clocks. Netlist (b) is the 12-slot RTL as changed after
run 8 (41,531 cells, 7,643 registers). Overflow is that of the last global
route in tracks, DRC the detailed router's markers after its last pass, and
area the standard-cell area without fill (the utilization counts the
macros). Run 14 is ``make signoff`` of release 1.1, the ECO of run 12's
layout (make eco), whose global routes were incremental (c: no overflow
left, run record release_1_1).

=====  ============  ========  =======  ========  ==============  ========  =====  ==========  ======
Run    Netlist       Stage     WNS      TNS       Hold slow/fast  Overflow  DRC    Cell area   Util.
                               (ns)     (ns)      (ns)                             (um2)
=====  ============  ========  =======  ========  ==============  ========  =====  ==========  ======
1      16 slots      place     +0.867   0         -0.69 / -0.29                                60%
2      16 slots      cts       +0.974   0         +0.11 / +0.10                    1,039,673   60%
3      16 slots      grt       +0.492   0         +0.01 / -0.10   13,588           1,058,748   61%
4      16 slots      grt       +0.496   0         -0.13 / -0.25   6,060            1,069,643   61%
5      12 slots      grt       -0.261   -0.26     +0.16 / +0.09   45               927,284     58%
6      12 slots      finish    -0.600   -1.05     +0.14 / +0.01   45        0      927,436     58%
7      12 slots      finish    +0.932   0         +0.19 / +0.07   164       0      927,206     58%
8      12 slots      finish    +1.153   0         +0.15 / +0.07   189       0      921,363     58%
9      12 slots (b)  finish    +1.005   0         +0.13 / -0.03   85        0      932,043     58%
10     12 slots (b)  finish    +0.843   0         +0.13 / -0.03   85        0      932,043     58%
11     frozen        finish    +1.064   0         +0.13 / +0.07   146       0      925,066     56%
12     frozen        finish    +0.876   0         +0.32 / +0.13   0         0      933,122     56%
13     frozen        finish    +0.876   0         +0.32 / +0.13   0         0      933,122     56%
14     ECO 1.1       eco       +0.872   0         +0.32 / +0.12   (c)       0      951,261     56%
=====  ============  ========  =======  ========  ==============  ========  =====  ==========  ======

The clock tree of each run measured as follows at the slow corner, over
the registers and the 21 macro clock pins of both clocks.

=====  ==========================  ===============  ==========
Run    Stage                       Insertion (ns)   Skew (ns)
=====  ==========================  ===============  ==========
2      cts                         1.92 - 2.24      0.32
5      cts                         1.76 - 2.08      0.32
6      finish (extracted)          1.55 - 2.40      0.85
7      cts                         1.98 - 2.26      0.27
7      finish (extracted)          1.78 - 2.34      0.56
8      cts                         1.95 - 2.25      0.29
8      finish (extracted)          1.72 - 2.27      0.55
9      cts                         2.03 - 2.20      0.17
9      finish (extracted)          1.84 - 2.39      0.54
10     finish (extracted)          1.84 - 2.19      0.35
11     finish (sign-off SPEF)      2.00 - 2.32      0.32
12     finish (sign-off SPEF)      2.00 - 2.32      0.32
13     finish (sign-off SPEF)      2.00 - 2.32      0.32
14     eco (sign-off SPEF)         2.00 - 2.32      0.32
=====  ==========================  ===============  ==========

The runs of release 2.0 follow. Runs 16 to 19 laid out release 1.1's
netlist with the main flow, and the later ones the gated RTL, each from
``make finish`` (``make cts`` for runs 16 to 19). Slack is from the
flow's own reports as above, insertion and skew from its clock report at
the slow corner, and overflow from the last global route's congestion
report in tracks. Runs 27 and 28 are ``make signoff`` of the release
(run record release_2_0).

=====  ============  ========  =======  ==============  ============  ========  =====
Run    Netlist       Stage     WNS      Hold slow/fast  Insertion /   Overflow  DRC
                               (ns)     (ns)            skew (ns)
=====  ============  ========  =======  ==============  ============  ========  =====
16     1.1           place     -11.296  -0.68 / -0.28
17     1.1           place     -1.668
18     1.1           cts       -0.181   +0.05 / -0.01   5.30 / 3.23
19     1.1           cts       +1.044   +0.15 / +0.10   2.35 / 0.25
20     2.0, 7 units  finish    +1.110   +0.32 / +0.13   2.46 / 0.30   1,262     0
21     2.0, 7 units  grt                                              8
22     2.0, 7 units  finish    +1.076   +0.28 / +0.13   2.12 / 0.31   0         0
23     2.0           finish    +1.150   +0.33 / +0.13   2.25 / 0.33   0         0
24     2.0           finish    +1.136   +0.29 / +0.13   2.31 / 0.36   1         0
25     2.0           finish    +1.132   +0.33 / +0.13   2.32 / 0.49   2         0
26     2.0           finish    +1.123   +0.34 / +0.13   2.33 / 0.49   0         0
27     2.0           finish    +1.073   +0.29 / +0.13   2.23 / 0.30   0         0
28     2.0           finish    +1.073   +0.29 / +0.13   2.23 / 0.30   0         0
=====  ============  ========  =======  ==============  ============  ========  =====

The runs of release 2.1 follow, each ``make eco`` on release 2.0 rebuilt
from its commit (runs 29 to 34) or ``make signoff`` (runs 33, 35 and 36).
No cell moves, so the clock tree and the stage reports keep run 27's
figures, and the table gives the change's own figures: nets routed again,
their wire, router violations on them and the largest change of a timing
model arc against release 2.0's at the slow corner (run record
release_2_1).

=====  ============================  ======  ==========  =====  ===========
Run    Change                        Nets    Wire after  DRC    Arc change
                                             (um)               (ps)
=====  ============================  ======  ==========  =====  ===========
29     Decode from Q, all anew       27      5,619       0
30     Tie nets kept                 29      5,619       0      -42.96
31     Decode from Q_N               29      3,361       0      -51.81
32     Gaining nets keep wires       29      3,360       0      -6.72
33     make signoff of run 32        29      3,360       0      -6.72
34     Clock keep-outs               29      3,382       0      +2.99
35     make signoff --record         29      3,382       0      +2.99
36     Clean-clone rebuild           29      3,382       0      +2.99
=====  ============================  ======  ==========  =====  ===========

The runs of release 3.0 follow, each ``make gds`` at each level (runs 37
to 42) or the sign-off of both levels (runs 43 and 44). Slack and hold
are from the flow's final report, insertion and skew from its clock report
at the slow corner, overflow from the last global route, and hold buffers
count what the repair stages inserted. Runs 43 and 44 give sign-off's
slack, check-clock-tree at the slow corner and make hold-buffers (run
record release_3_0).

=====  ========  ========  =======  ==============  ============  ========  =====  =======
Run    Level     Stage     WNS      Hold slow/fast  Insertion /   Overflow  DRC    Hold
                           (ns)     (ns)            skew (ns)                      buffers
=====  ========  ========  =======  ==============  ============  ========  =====  =======
37     wce       finish    +1.097   +0.14 / +0.10   2.40 / 0.31   1         0      1,671
37     wce_s16   finish    +1.086   +0.20 / +0.05                 1         0      1,908
38     wce       finish    +1.090   +0.13 / +0.10                 1         0      2,439
39     wce       finish    +1.277   +0.21 / +0.10   2.15 / 0.42   0         0      1,951
39     wce_s16   finish    +0.677   +0.20 / +0.09   2.29 / 0.46   0         0      1,855
40     wce       finish    +1.061   +0.21 / +0.10   2.16 / 0.44   1         0      1,932
40     wce_s16   finish    +1.282   +0.21 / +0.09   2.30 / 0.51   0         0      1,414
42     wce       finish    +1.336   +0.21 / +0.10   2.15 / 0.44   0         0      1,389
42     wce_s16   finish    +1.276   +0.21 / +0.09   2.28 / 0.50   0         0      1,319
43     wce       signoff   +1.333   +0.20 / +0.05   2.26 / 0.43   0         0      1,373
43     wce_s16   signoff   +1.240   +0.20 / +0.05   2.45 / 0.50   0         0      1,293
44     wce       signoff   +1.043   +0.20 / +0.06   2.28 / 0.44   0         0      1,360
44     wce_s16   signoff   +1.273   +0.20 / +0.04   2.44 / 0.49   0         0      1,302
=====  ========  ========  =======  ==============  ============  ========  =====  =======

The runs of release 3.1 follow. Runs 45 to 47 are the joints stage on the
16-slot level with three keep-outs for the rerouted net (run 46 by hand
on a scratch copy), and run 47 is make joints at both levels. Run 48 is
the recording run, made as two partial runs with --record at each level,
and run 49 the release run, make signoff SIGNOFF_ARGS=--release in a clean
clone (run record release_3_1).

=====  ========  ===================================  ======  ==========  ==========  ===========
Run    Level     Change                               Nets    Router      Pieces      Sign-off
                                                              violations  after
=====  ========  ===================================  ======  ==========  ==========  ===========
45     wce_s16   Keep-out over the joint              1       2                       stopped
46     wce_s16   Keep-out between the cell's pins     1       4                       stopped
47     wce_s16   Keep-out north and south of joint    1       0           0           frozen, parasitics, routing, antenna pass
47     wce       make joints, no net found            0       0           0           final DEF as release 3.0
48     wce       --record, new peak window            0       0           0           26 of 26 run passed
48     wce_s16   --record, new peak window            1       0           0           26 of 26 run passed
49     wce       make signoff --release, clean clone  0       0           0           SIGNOFF PASS, 31
49     wce_s16   make signoff --release, clean clone  1       0           0           SIGNOFF PASS, 31
=====  ========  ===================================  ======  ==========  ==========  ===========

The runs of release 3.2 follow; none changed a layout (run record
release_3_2). Runs 54 and 55 were cut off when their machine was shut
down, and their results were lost. No figure of runs/signoff.csv moved,
so it still holds those of recording run 48.

=====  ========  ==============================================  ==========================================
Run    Level     What                                            Result
=====  ========  ==============================================  ==========================================
50     wce       make power-targets power-targets-bad, run 49's  PASS, bad cases fail for their reasons
                 build
51     both      density and stricter antenna decks, run 49's    13 density rules under minimum each,
                 GDS                                             0 antenna markers
52     both      make signoff --release, clean clone             wce FAIL (mutants 25/30), stopped
53     both      decks on run 52's GDS                           as run 51
54     both      make signoff --release, clean clone             cut off, lost
55     both      decks on run 54's GDS                           cut off, lost
56     both      make signoff --release, clean clone             SIGNOFF PASS, 31 each, own checks pass, exit 0
57     both      decks on run 56's GDS                           as run 51
58     both      extra DRC rules on run 56's GDS                 862 rules, 0 markers each
=====  ========  ==============================================  ==========================================

Release 3.3 (runs 59 to 65, run record release_3_3) adds the fill stage.
Its sign-off figures equal release 3.2's, since the command's extraction
does not see fill, so no recording run came first.

=====  ========  ==============================================  ==========================================
Run    Level     What                                            Result
=====  ========  ==============================================  ==========================================
59     both      make density, first fill                        global rules pass, 7 to 8 windows each on
                                                                 Metal2 to Metal4 under 25 %
60     wce       sign-off parasitics and slack on the filled     SPEF equal to run 56's but the date,
                 layout (probe), routing, lvs, clocks            every check run passes
61     both      final fill: make density, fill-timing, fill-    density PARTIAL with TM2.c open; every
                 power, views, fill checks, own checks           fill check passes
62     both      extra DRC rules, stricter antenna, lowest       0 errors, 0 markers each
                 windows on run 61's GDS
63     both      make signoff --release, clean clone             stopped: a bad case did not fail
64     both      make signoff --release, clean clone             wce_s16 SIGNOFF PASS, wce run killed
                                                                 (memory), make exit 2
65     wce       signoff run --release again in run 64's clone,  SIGNOFF PASS, 31 passed; reruns pass on
                 then the checks that read peak power            44ae82d
66     both      new tests and raw-reset check on 09df6e3 and    each test fails on 09df6e3; check: 14
                 7f46350, scratch copies                         findings, then 2 (form_a, form_b)
67     both      make synth gds of 7f46350, fill-timing          superseded; skew 0.687 / 0.632 ns
68     both      signoff run --only lock,design,bench, 3144fa5   bench 16 of 16 at both levels
69     both      make synth gds of 3144fa5, fill-timing, own     skew 0.634 / 0.613 ns with no keep-out;
                 layout checks, sim-lockstep                     other checks pass, lockstep no mismatch
70     both      signoff run --record, all but coverage,         wce 27 passed; wce_s16 frozen failed
                 mutants, gatesim, faults                        (start's top), then passed
71     both      Activ fill drawn again, clock keep-outs, fill,  skew 0.550 / 0.524 ns, PASS; density
                 fill-timing, fill checks, density               PARTIAL, TM2.c open
72     both      .ci/run in a fresh clone of 734edb2             24 passed, 0 failed in 981 s
73     both      make signoff --release, clean clone of          SIGNOFF PASS both; own checks pass but
                 30f2a06                                         power-targets at wce; make exit 2
74     wce       power-targets with release 1.1's own RTL runs,  PASS, peak 39.48 and idle 2.86 mW; bad
                 bad cases, power-lines-fail-cases, run 73's     cases fail for their reasons
                 build
75     both      make signoff --release, clean clone of          SIGNOFF PASS both, own checks pass,
                 892fb35                                         density PARTIAL (TM2.c); make exit 0
76     both      stricter antenna deck on run 73's GDS           0 markers each
77     both      extra DRC rules on run 75's GDS                 0 errors each (3 of 3 items)
78     both      .ci/run in a fresh clone of 7b8a836             24 passed, 0 failed in 705 s
79     both      make prove-survivors, prove-survivors-bad on    scheduler harness mended; discard
                 release 3.4's RTL                               proved, slot_key and read_done
                                                                 undecided, form_b_4 not equivalent
80     both      stream_start test on 50de9a1 and 5e3c42a,       9 errors each on 50de9a1; pass on
                 scratch copies                                  5e3c42a
81     both      make synth gds of 5e3c42a, fill-timing          superseded; skew 0.669 / 0.798 ns
82     both      from the tree, macro clock lead rule,           superseded; wce max_capacitance at a
                 fill-timing                                     scan gate, wce_s16 skew 0.667 ns
83     both      from placement, scan gate and2_2, Activ fill,   skew 0.566 / 0.551 ns with no keep-out,
                 fill, fill-timing, sign-off timing              PASS; slack, electrical, clocks pass
84     both      CI of the landing at d80ce10                    ci-bench failed: 13 bench runs, at most 12
85     both      stream checks folded into the stream run,       9 errors each on 50de9a1; 12 of 12 runs
                 12 runs, design check                           pass on the mend, design 14 of 14
86     wce       sim-lockstep, sim-lockstep-bad, c08f8ca         no mismatch in 13 runs; bad copies fail
87     both      signoff run --record, all but coverage,         27 passed at each level
                 mutants, gatesim, faults
88     both      stricter antenna deck on run 83's GDS           0 markers each
89     both      make signoff --release, clean clone of 193e605  wce run killed (memory, run 90 beside
                                                                 it), stopped
90     both      extra DRC rules on run 83's files               stopped, no result
91     both      make signoff --release, clean clone of 193e605  SIGNOFF PASS both, own checks pass,
                                                                 density PARTIAL (TM2.c); make exit 0
92     both      lowest density windows on run 91's GDS          27.46 % (Metal4) / 26.22 % (Metal3)
=====  ========  ==============================================  ==========================================

2. Records
==========

The records below hold the runs that decided something.

==============================  =====================================================
Record                          Subject
==============================  =====================================================
``trial_synthesis.rst``         Slot count from the trial synthesis
``clock_tree_trial.rst``        Trial trees, and the trunk and tree of the flow
``global_route_channels.rst``   Overflow in the column channel (runs 3 to 5)
``route_first.rst``             First routed layout and its timing sign-off (run 6)
``route_eco.rst``               Repair after routing, and the whole sign-off (runs 7 to 10)
``freeze_signoff.rst``          Frozen RTL and outline, whole sign-off passed (run 11)
``floorplan_passages.rst``      Global route overflow cleared at the passages (run 12)
``closure_signoff.rst``         Whole sign-off of the closed layout (run 12)
``release_1_0.rst``             Release 1.0 rebuilt in a fresh clone, full DRC, CI (run 13)
``peak_power_reading.rst``      The registers' internal power in the two power engines
``release_1_1.rst``             Release 1.1 as an ECO of release 1.0, spare cells (runs
                                14 and 15)
``line_power_release_1_1.rst``  Power by line kind of release 1.1's layout
``release_2_0.rst``             Release 2.0, power recovery at release 1.1's footprint
                                (runs 16 to 28)
``release_2_1.rst``             Release 2.1, ID revision by a metal-only change of
                                release 2.0 (runs 29 to 36)
``release_3_0.rst``             Release 3.0, the 12-slot and 16-slot levels on new
                                base layers (runs 37 to 44)
``survivor_proofs.rst``         Equivalence proofs of the mutant survivors of release
                                3.0
``release_3_1.rst``             Release 3.1, joints stage, new peak window and the
                                release run (runs 45 to 49)
``release_3_2.rst``             Release 3.2, power targets by window name, survivors
                                with their readers, density and antenna decks, the
                                release run (runs 50 to 58)
``release_3_3.rst``             Release 3.3, fill inside the block, timing at the
                                fill's bounds, the release run (runs 59 to 64)
``release_3_4.rst``             Release 3.4, six RTL faults mended, both levels laid
                                out anew, power targets from each release's own RTL
                                runs, survivor proofs, the release runs (runs 66 to 79)
``release_3_5.rst``             Release 3.5, a stream error on a period's first beat
                                mended, both levels laid out anew, the release run
                                (runs 80 to 92)
==============================  =====================================================
