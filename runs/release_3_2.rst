.. ----------------------------------------------------------------------------
.. release_3_2.rst  Release 3.2: sign-off of both levels by one rebuild
.. ----------------------------------------------------------------------------

==================================================
Run Record: Release 3.2 (Runs 50 to 58)
==================================================

1. Change
=========

Release 3.2 signs off both levels of release 3.1 by one clean rebuild
(specification, section 17). The RTL, the placement, the clock tree, the
routing and every cell are release 3.1's. Four things change: the power
targets hold each release's netlist run to the band window by name, the
testbench declares the peak frame's lists ahead of their first use, the
joints stage copies the main flow's files with new dates, and two decks
that had never run, the kit's density rules and a stricter antenna deck,
run on both final GDS files. Three mutant survivors are followed to the
modules that read them (section 3).

=====  ==================================================  ==============================
Run    What                                                 Where
=====  ==================================================  ==============================
50     make power-targets power-targets-bad LEVEL=wce       run 49's build, scripts of
       THREADS=4                                            a14c7f2
51     density and stricter antenna decks on run 49's       working checkout, Makefile of
       final GDS of both levels                             a338335
52     release run: make signoff THREADS=8                  clean clone of 1bbc625,
       SIGNOFF_ARGS=--release                               empty build folder and HOME
53     make density and make antenna-strict on run 52's     commit 458621d, DECK_SOURCE
       final GDS of both levels                             naming run 52's files
54     release run as run 52, cut off during the own        clean clone of 1bbc625,
       checks when the machine was shut down                empty build folder and HOME
55     the decks on run 54's final GDS, cut off with it     commit 458621d
56     release run: make signoff THREADS=8                  fresh clone of 1bbc625 on the
       SIGNOFF_ARGS=--release                               replacing machine, empty build
                                                            folder and HOME
57     make density and make antenna-strict on run 56's     commit 056eb26, DECK_SOURCE
       final GDS of both levels                             naming run 56's files
58     make full-drc-copy (the kit's extra DRC rules) on    commit 9b492ec, DECK_SOURCE
       run 56's final GDS of both levels                    naming run 56's files
=====  ==================================================  ==============================

2. Power Targets
================

2.1 Cause
---------

In run 49 make power-targets failed at 12 slots. Release 1.1's netlist
runs under release 1.1's own testbench (POWER_LINES_BENCH names its
rtl/wce_pkg.sv and tb/wce_tb.sv), which prints its band window as
FIGURE peak_start_ns and peak_end_ns. Both releases take their windows
from this tree's RTL workload run, which since release 3.1 prints that
window as band_start_ns and band_end_ns and gives peak_* to the 90-cycle
window. power-targets passed POWER_LINES_FIGURES=peak, so release 1.1's
windows came from the 90-cycle window, and the netlist check compared
release 1.1's peak_* with this tree's peak_*. Run 49's release 1.1 log
holds peak_end_ns 2679753, which is this tree's band end::

    power_lines_1_1/peak/netlist_run.log:  FIGURE peak_end_ns 2679753
    power_lines_1_1/rtl/workload.log:      FIGURE band_end_ns 2679753
                                           FIGURE peak_end_ns 2679724

The peak_bench run, which stops at its window's end, stopped before
release 1.1's bench printed peak_end_ns at 2,679,753 ns, hence "holds 0
lines FIGURE peak_end_ns". Release 3.1's record, README and pending row
said that release 1.1's netlist ran under this tree's testbench and that
both releases must read band_*. That was wrong, and reading band_* for
both fails on release 1.1's log as well.

2.2 Fix
-------

Both releases take the band window of this tree's RTL run (band_*), with
release 2.0's method unchanged. scripts/power_lines.py check takes the
names under which the netlist's bench prints that window
(--netlist-figures, POWER_LINES_NETLIST_FIGURES) and holds each of them
to the RTL run's name of the same window: release 1.1's peak_start_ns and
peak_end_ns against band_start_ns and band_end_ns, this tree's band_*
against band_*. A netlist log that prints a name of the RTL run's other
window fails. power-targets-bad adds three cases to the releases swapped
and the window moved: release 1.1's band start one cycle (9.708 ns) late
in its netlist log, the start line removed, and the log read against the
90-cycle window's names.

2.3 Result
----------

Run 50 ran the fixed scripts on run 49's build of b62dfd8 (both releases'
layouts and release 1.1's rebuild as run 49 left them), which reran both
releases' power lines. It took 23 minutes on four threads::

    window               baseline           release   change   router / sign-off (mW)
    peak_bench    47.68 /   57.23   36.82 /   39.22   -22.8%
    peak          49.94 /   59.51   39.16 /   41.63   -21.6%
    idle          10.45 /   16.20    2.71 /    3.09   -74.1%
    ...
    ok   peak 39.16 mW against at most 42.45 mW (0.85 of 49.94)
    ok   idle 2.71 mW against at most 7.32 mW (0.70 of 10.45)
    power_targets: PASS

and power-targets-bad failed each case for its reason::

    FAIL peak 49.94 mW against at most 33.29 mW (0.85 of 39.16)
    FAIL idle 10.45 mW against at most 1.89 mW (0.70 of 2.71)
    FAIL window peak_bench is workload 4 1 2678849.372 2679753.000 in the release
         and workload 4 1 2678762.000 2679753.000 in the baseline
    FAIL FIGURE peak_start_ns (the RTL run's band_start_ns) is 2678771.708 in
         .../late.log and 2678762.0 in build/power_lines_1_1/rtl/workload.log
    FAIL .../lines.log holds 0 lines FIGURE peak_start_ns, not one
    FAIL FIGURE peak_end_ns is 2679753.0 in .../peak_bench/netlist_run.log
         and 2679724.0 in build/power_lines_1_1/rtl/workload.log

The figures equal release 3.0's (run 44) on the same layout, as the
method and window are the same. The pending row was removed in the
release commit 1bbc625.

3. Survivors
============

The three survivors that release 3.1 left not equivalent at their
module's ports were followed to every module that reads the differing
output (run record survivor_proofs, commit 5e0cc77 and later). make
prove-survivors took 33 min on six jobs, beside run 52.

======================  =====================================  ==========================================
Survivor                Method                                 Outcome, both slot counts
======================  =====================================  ==========================================
wce_sched.sv:272        the cutter, unmutated, proved equal    proved (155 + 40 s at 12 slots, 170 + 47 s
discard                 at every output when tbl_settle        at 16); off the open list
                        differs only while tbl_ready is low,
                        then the qualified scheduler proof
wce_shift.sv:384        the shifter, accumulator, eight sum    counterexample in cycle 6 at sum macro
form_b_4                wrappers, centroid unit and memory     s0_g0_odd, A_MEN and A_REN (an extra port
                        BIST composed, every macro pin         A read inside a core reset); internal,
                        compared                               stays listed
wce_sram_acc.sv:86      the same composition without the       proof undecided at 1800 s (PDR frame 15);
read_done               shifter                                a simulation of the composition with a
                                                               free swap input differs in CX, CY and
                                                               MZERO of one cut record at cen_tdata; the
                                                               replay on the block from reset gave equal
                                                               records; stays listed
======================  =====================================  ==========================================

read_done's difference at the block's port rests on a readout started
during the clear that follows a core reset, from a free swap input, and
shows only in fields that a cut record leaves without a measurement. The
replay on the real block from reset (make replay-read-done) did not
reproduce it, so it is not a testbench gap, and no test was added. A
second way by which it might reach the port, memory BIST's first reads
inside a slot whose group was not read since the reset, was not built.
The replay and the simulation read signals inside the design to time the
swap and print values, which the design's own bench may not do. make
prove-survivors fails on form_b_4 and read_done and stays outside make
signoff. Its bad cases (make prove-survivors-bad, 4 min 22 s) end on a
counterexample each: the scheduler with frame_last stuck at 0, a cutter
that takes tbl_settle without tbl_ready, and an accumulator that writes
back its read data on every write.

4. Density and Antennas
=======================

4.1 Runs
--------

make density runs the sign-off command with the kit's density rules in a
configuration of its own per level (signoff/LEVEL_density.toml, --only
drc, own --out), and make antenna-strict a copy of the kit's antenna deck
made at run time in build/, with the four edits of the sign-off command's
closing notes for the kit, so that a gate whose driver is joined to it
only through a higher metal counts as having no diode. Both copy the
final DEF and GDS first and print the GDS's SHA-256. Each ran once on run
49's GDS (run 51), and again on the GDS of the release runs (runs 53 and
57), each level's density and antenna decks one after the other, the two
levels side by side on two threads each.

=====  =======  ============================  ===================  ======================
Run    Level    GDS SHA-256                   Density (s), result  Stricter antenna (s)
=====  =======  ============================  ===================  ======================
51     wce      d6b0a2c3b341... (run 49)      2,388, 13 rules      1,315, 0 markers
51     wce_s16  42d6803fc41f... (run 49)      2,334, 13 rules      1,421, 0 markers
53     wce      d85005204f3d... (run 52)      3,553, 13 rules      2,176, 0 markers
53     wce_s16  3f70e87a33ef... (run 52)      4,069, 13 rules      2,035, 0 markers
57     wce      3f7ac1da9cc3... (run 56)      2,302, 13 rules      1,221, 0 markers
57     wce_s16  ad5cbd1394f7... (run 56)      2,307, 13 rules      1,300, 0 markers
=====  =======  ============================  ===================  ======================

The final DEFs of runs 49, 52 and 56 are equal byte for byte (wce
12d7efd1..., wce_s16 47ee49b4...), and the GDS files differ in their
SHA-256 from run to run, since the GDS carries the time at which it was
written. Run 57 gave the figures of runs 51 and 53, rule by rule and
layer by layer (sections 4.2 and 4.3). The decks of run 57 read these
files, whose SHA-256 equals that of the release run's final GDS::

    3f7ac1da9cc33ee4f0527ce09364a8a634fac69c0207ed4cba8b6d88f5d5cc37  wce
    ad5cbd1394f7c5ae3a6db1b895f00ac367657e582363c1c1fca55de856b896fe  wce_s16

The commands were, from the project's root, for LEVEL wce and wce_s16 and
with R the release run's build folder::

    make density LEVEL=$LEVEL \
      DECK_SOURCE=$R/$LEVEL/orfs/results/ihp-sg13g2/$LEVEL/joints \
      DECK_NETLIST=$R/$LEVEL/synth/$LEVEL.v
    make antenna-strict LEVEL=$LEVEL \
      DECK_SOURCE=$R/$LEVEL/orfs/results/ihp-sg13g2/$LEVEL/joints

make density exits 2 at both levels, since the deck fails, and
make antenna-strict exits 0.

4.2 Density
-----------

The main rules passed with the density rules at both levels, and 13
density rules failed, every one below its minimum. The macros' own
layouts are merged into the GDS and were counted. The table gives each
rule's windows and coverage at wce (wce_s16 in brackets where it
differs), from scripts/density_windows.py on the deck's markers::

    rule       windows  lowest %  highest %   limit %
    AFil.g           1     32.78      32.78   35.000 (min)    (33.00)
    M1.j             1     25.01      25.01   35.000 (min)    (25.52)
    M1Fil.h         12     18.50      24.82   25.000 (min)    (9, 18.52 to 24.96)
    M2.j             1     18.71      18.71   35.000 (min)    (18.86)
    M2Fil.h         23      6.08      23.73   25.000 (min)    (23, 6.96 to 23.70)
    M3.j             1     22.09      22.09   35.000 (min)    (22.55)
    M3Fil.h         20      9.39      24.88   25.000 (min)    (19, 10.38 to 22.91)
    M4.j             1     21.91      21.91   35.000 (min)    (22.05)
    M4Fil.h         20      7.80      24.77   25.000 (min)    (20, 8.14 to 24.56)
    M5.j             1     16.90      16.90   35.000 (min)    (17.08)
    M5Fil.h         35     12.03      21.80   25.000 (min)    (35, 12.03 to 21.77)
    TM1.c            1     22.21      22.21   25.000 (min)
    TM2.c            1      0.00       0.00   25.000 (min)

The windows are 800 x 800 um, stepped by 400 um with extra windows on the
north and east edges, 35 on the die. The cause is the absence of fill: the
flow places none, so every layer holds only the cells' and macros'
shapes, the routes and the grid. The lowest Metal2 windows lie east of
the sum array (x from 2000 um). The block's hand-off LEF obstructs Metal1
to TopMetal1 over the whole outline, so no chip fill can reach these
windows, and every miss below TopMetal2 is the block's. TopMetal2, which
the block leaves to the chip, is the chip's to fill. The fix, fill inside
the block on Activ and Metal1 to TopMetal1 with its extraction and
timing signed off again, is a later release. The integration notes
(section 1.3) give the figures and the fill rule for the chip.

4.3 Antennas
------------

The stricter deck found no marker at either level, in runs 51, 53 and
57. Its bad case (make antenna-strict-bad) draws a 0.4 um2 gate with 300
um2 of Metal1 whose diode is joined only on Metal2: the stricter copy
breaks Ant.b_Metal1 to Ant.b_TopMetal2 on it, where the kit's deck gives
no marker, and the marker listing fails on a marker planted on the first
placed cell (named with its cell and net) and on a report cut short.

4.4 Extra DRC rules
-------------------

Run 58 ran the kit's extra DRC rules (signoff/LEVEL_full_drc.toml, --only
drc, own --out) on the same copies of run 56's final GDS, beside run 57's
last deck and CI, the two levels side by side on two threads each, with
``make full-drc-copy LEVEL=$LEVEL DECK_SOURCE=... DECK_NETLIST=...`` as
in section 4.1. Both GDS files had the SHA-256 of section 4.1::

    wce      PASS  drc  3 of 3 items passed, 5192 s
             ran 862 KLayout rules; 0 shapes of the database are missing
             from the GDS; 0 cells differ between the GDS and the database
    wce_s16  PASS  drc  3 of 3 items passed, 5505 s (862 rules, 0 markers)

The deck leaves the kit's SRAM macros as black boxes and does not check
density (make density does, section 4.2). The 12-slot level's GDS of this
release had not been checked with these rules before; its DEF is release
3.0's, which passed them in run 44.

5. Testbench and Joints Stage
=============================

The testbench declared the peak frame's window lists (peak_count,
peak_x0, peak_y0 and the rest) and the memory BIST start cycle below the
functions that first use them, and the simulator warned twelve times
(tools notes). They now stand ahead of their first use, and a run of the
old and the new bench shows the warnings gone. The bench's checks and
figures are unchanged.

At a level with no rerouted net the joints stage copied the main flow's
final files with their dates, so make ran the copy and its check again at
every call. The copy now takes new dates, and make gds at 12 slots finds
the stage done.

6. Release Runs
===============

6.1 First release run (run 52)
------------------------------

Run 52 was made in a clean clone of 1bbc625 with an empty build folder and
an empty HOME, beside the survivor proofs (six jobs), the density and
antenna decks of run 53 and a CI run. Both final DEFs were rebuilt byte
for byte. The 12-slot sign-off run failed on the mutant bar alone::

    FAIL  mutants      1 of 2 items passed, 5333 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
          equivalent, 1 set aside)
          note: survivor 12 (all): rtl/wce_sram_line.sv:87:
          u_core.u_shift.u_line_even.read_done is never reset
    SIGNOFF FAIL wce (not signed off): 30 passed; failed: mutants

The draw was run 49's. Mutant 12 had been set aside by the command's rule
in run 49 and redrawn, and here it survived. The command sets a mutant
aside when a model-checker run on its difference, under a CPU-time limit
of 20 seconds, proves that the difference dies before any output. In run
49 that run ended with "Property proved. Time = 11.32 sec". In run 52 the
same run passed the same frames at about two thirds of that speed (frame
130 at 15.08 s against 10.20 s), with the other runs sharing the machine,
and reached its limit with no verdict, so the mutant counted as a
survivor. Run 52 was stopped while the 16-slot level's mutant check still
ran, and no own check was made.

6.2 Run cut off (runs 54 and 55)
--------------------------------

Run 54 repeated run 52 in a fresh clone of 1bbc625 with an empty build
folder and an empty HOME, with nothing else on the machine while its two
sign-off runs ran. Its log showed SIGNOFF PASS at both levels (mutant 12
set aside in 14.83 s) and the 16-slot level's own checks passing. The
machine was shut down while the 12-slot level's own checks still ran, and
with it the decks of run 55 on run 54's GDS. Its build folder and logs
were lost, make's exit status was never seen, and run 54 is not the
release run. Neither run's figures are used here.

6.3 Release run (run 56)
------------------------

Run 56 repeated run 54 on the machine that replaced it: a fresh clone of
1bbc625, an empty build folder and an empty HOME, ``make signoff
THREADS=8 SIGNOFF_ARGS=--release``, with nothing else on the machine
while its two sign-off runs ran (the decks of run 57 and CI started after
them). It took 2 h 3 min 27 s (11:49 to 13:52) and make exited 0::

    PASS  mutants      2 of 2 items passed, 3931 s
          note: all: set aside by rule, without proof, and redrawn: 12, 21.
          ...
    SIGNOFF PASS wce: 31 passed; not applicable: rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 4159 s
    SIGNOFF PASS wce_s16: 31 passed; not applicable: rebuilt, levels, faults
    ...
    own checks of wce: PASS
    own checks of wce_s16: PASS

The layouts and release 2.1's rebuild took 12 minutes, the two sign-off
runs 66 and 70 minutes side by side (12:01 to 13:11), and the own checks
41 and 18 minutes, beside the decks of run 57 and CI. Both final DEFs are
run 49's byte for byte (wce 12d7efd1...4c9c, wce_s16 47ee49b4...02c9),
and the joints stage rerouted tie_spare_west_20_lo_net at 16 slots and no
net at 12. The GDS files are 3f7ac1da...5cc37 (wce) and ad5cbd13...96fe
(wce_s16). The command set mutants 12 and 21 of the whole draw and 99
and 105 of the control draw aside by its rule (idle RAM pins, unused
reads), and the own bench caught 26 of 30 and 17 of 20 at 12 slots (bars
85 % and 70 %, 86.7 % and 85.0 %), and 27 of 30 and 17 of 20 at 16, as in
run 49, with the same survivors. Every sign-off figure equals run 49's:
setup slack +1.043 / +1.273 ns (func, slow), hold slack +0.059 / +0.037
ns (fast), peak power 43.40 / 42.15 mW, logic cells 31,273 / 35,222,
coverage 99.3 % of lines and 98.1 % of branches at both. The bench's
twelve runs took 79 s and 89 s. The own checks gave run 49's figures as
well: hit test +2.38 / +1.58 ns, hold buffers 1,360 / 1,302, clock
insertion 2.28 / 2.44 ns and skew 0.44 / 0.49 ns at the slow corner.
power-targets passed at 12 slots in the clean clone with run 50's
figures (build/wce/checks/power_targets.rpt)::

    window               baseline           release   change   router / sign-off (mW)
    peak_bench    47.68 /   57.23   36.82 /   39.22   -22.8%
    peak          49.94 /   59.51   39.16 /   41.63   -21.6%
    idle          10.45 /   16.20    2.71 /    3.09   -74.1%
    ok   peak 39.16 mW against at most 42.45 mW (0.85 of 49.94)
    ok   idle 2.71 mW against at most 7.32 mW (0.70 of 10.45)
    power_targets: PASS

7. CI
=====

CI ran in a fresh clone of 1bbc625 with an empty HOME (.ci/run), beside
run 56's own checks and run 57's decks, and ended with "ci: 24 passed, 0
failed in 979 s" (16 min 19 s). The same in fresh clones of bbcf9cb and
9b492ec, the commits that recorded run 56 and added make full-drc-copy,
gave "ci: 24 passed, 0 failed" in 820 s and 710 s, the second beside run
58. 9b492ec is the release's last commit that changed a file that CI
runs.

8. Before and After
===================

The table gives the figures of release 3.1 (run 49) and release 3.2 (run
56, run 50 for the power targets, run 57 for the decks) that moved or
that this release decides.

=======================================  ======================  ======================
Figure                                   Release 3.1 (run 49)    Release 3.2 (run 56)
=======================================  ======================  ======================
wce sign-off verdict                     PASS (release run)      SIGNOFF PASS    
wce_s16 sign-off verdict                 PASS (release run)      SIGNOFF PASS    
make signoff exit status                 not 0 (power-targets)   0
wce own checks                           power-targets and its   all pass, exit 0
                                         bad case failed
wce_s16 own checks                       all passed              all pass, exit 0
Pending rows                             1 (power-targets)       0
Peak power against 1.1, router reading   not measured            39.16 mW (<= 42.45)
Idle power against 1.1, router reading   not measured            2.71 mW (<= 7.32)
wce final DEF                            12d7efd1...             12d7efd1... (equal)
wce_s16 final DEF                        47ee49b4...             47ee49b4... (equal)
Own bench mutants, wce (all / control)   26/30, 17/20            26/30, 17/20
Own bench mutants, wce_s16               27/30, 17/20            27/30, 17/20
Setup slack func, wce / wce_s16          +1.043 / +1.273 ns      +1.043 / +1.273 ns
Hold slack fast, wce / wce_s16           +0.059 / +0.037 ns      +0.059 / +0.037 ns
Peak power (sign-off), wce / wce_s16     43.40 / 42.15 mW        43.40 / 42.15 mW
Simulator warnings, testbench            12                      0
Survivors proved with their readers      none                    wce_sched.sv:272
Density rules, wce / wce_s16             not run                 13 / 13 under minimum
Stricter antenna markers                 not run                 0 / 0
Extra DRC rules on release GDS, markers  wce_s16 only, 0         0 / 0 (862 rules)
=======================================  ======================  ======================


9. Not Run and Open
===================

Not run: a second
route by which read_done's difference might reach a port (memory BIST's
first reads in a slot whose group was not read since a reset); the
number of sum writes per macro in the peak window.

Open, each also in the README:

* Density fails at both levels below its minimum, since the block has no
  fill (section 4.2). Fill is a later release's.
* wce_shift.sv:384 and wce_sram_acc.sv:86 stay listed (section 3); make
  prove-survivors fails for them and stays outside make signoff.
* The 12-slot level meets the mutant bar of 26 with no margin, and the
  sign-off command's proof that sets mutant 12 aside runs under a
  CPU-time limit of 20 s that it missed when other runs shared the
  machine (run 52). A release run must therefore have the machine to
  itself while its sign-off runs run.
* The testbench's twelve runs took 79 s and 89 s in run 56 (92 s and 101 s
  in run 49), against the command's advice of 40 s.
* The replay and the simulation of read_done read signals inside the
  design, which the design's own bench may not do.
* The GDS is not reproducible byte for byte, as it carries the time at
  which it was written; the final DEFs are. The decks must therefore run
  again on each release run's GDS, as run 57 did.
* Run 54 and run 55 were lost with the machine; the release run was
  repeated in full (run 56).

