.. ----------------------------------------------------------------------------
.. release_1_0.rst  Release 1.0 from a fresh clone
.. ----------------------------------------------------------------------------

==========================
Run: Release 1.0
==========================

1. Run
======

Release 1.0 is commit fc71b1c. Run 13 is its rebuild in a fresh clone of
that commit with an empty build folder, on eight threads. Each step below
was a make target run in turn, so that each has its own time. ``make
signoff`` found the layout built and ran the sign-off command's whole run
and the project's own checks.

============================  ========  =======================================================
Step                          Time (s)  Result
============================  ========  =======================================================
``make synth``                7         netlist of 41,520 cells
``make place``                29        floorplan, grid, scan, placement
``make cts``                  26        clock trunk and tree
``make grt``                  14        global route, 0 tracks of overflow
``make route``                27        detailed route and repair, 0 violations
``make finish``               34        fill, final DEF, GDS
``make signoff``              2,229     SIGNOFF PASS, 30 checks, and every own check passes
``make views``                122       every view and the peak-power file
``make check-views``          5         pass
``make check-views-bad``      6         both bad views fail, as they must
``make power-fail-cases``     5         each power-file check fails on its bad input
============================  ========  =======================================================

The final DEF of run 13 is byte for byte that of run 12, and its GDS
equals run 12's apart from the dates in its headers. Sign-off's figures
are those of run 12, and its record check compared them with
runs/signoff.csv and passed.

The command's summary is below.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  bench        16 of 16 items passed, 93 s
  PASS  crossings    4 of 4 items passed, 125 s
  PASS  placement    3 of 3 items passed, 168 s
  PASS  grid         7 of 7 items passed, 168 s
  PASS  antenna      1 of 1 items passed, 179 s
  PASS  equiv        6 of 6 items passed, 200 s
  PASS  coverage     3 of 3 items passed, 215 s
  PASS  parasitics   3 of 3 items passed, 264 s
  PASS  electrical   19 of 19 items passed, 265 s
  PASS  slack        39 of 39 items passed, 267 s
  PASS  corners      12 of 12 items passed, 268 s
  PASS  exceptions   3 of 3 items passed, 632 s
  PASS  clocks       16 of 16 items passed, 634 s
  PASS  constrained  19 of 19 items passed, 651 s
  PASS  sdc          21 of 21 items passed, 657 s
  PASS  routing      6 of 6 items passed, 683 s
  PASS  macros       15 of 15 items passed, 1066 s
  PASS  power        4 of 4 items passed, 1147 s
  PASS  lvs          12 of 12 items passed, 1378 s
  PASS  rtl          7 of 7 items passed, 1452 s
  PASS  ir           2 of 2 items passed, 1539 s
  PASS  drc          3 of 3 items passed, 1607 s
  PASS  gatesim      24 of 24 items passed, 1742 s
  PASS  mutants      2 of 2 items passed, 1948 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS wce: 30 passed; not applicable: frozen, rebuilt, levels, faults

Among its notes, the rtl check rests 142 of its 26,749 compare points (the
predictor's products) on 20,000 random cycles rather than a proof, power
has no glitch power, and the kit's macros are black boxes to DRC and LVS.

2. Views
========

``make views`` built the following into build/views: the GDS, the LEF
abstract, the netlist and the netlist with supplies, the Liberty timing
model at slow, typical and fast, the SPEF at each corner, the hand-off SDC
of each mode at each corner, the peak-power file and its activity file.
The slack of the block against the view constraints in each view session
was as follows.

=======  ==========  ==========
Corner   Setup (ns)  Hold (ns)
=======  ==========  ==========
slow     +0.69       +0.27
typ      +2.56       +0.15
fast     +3.27       +0.09
=======  ==========  ==========

The peak-power file reads 47.60 mW at slow, 60.09 mW at typical and
75.57 mW at fast, where sign-off reads 57.19 mW at slow. The difference
lies in the registers' internal power (run record closure_signoff and the
tool notes).

3. Full DRC
===========

The kit's extra DRC rules are left out of the sign-off configuration, as
at a release. They were run once on a copy of run 12's layout (the same
as run 13's) with ``signoff/wce_full_drc.toml``, on two threads, in
90 min 34 s::

  PASS  drc          3 of 3 items passed, 5432 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist,
        RM_IHPSG13_2P_1024x32_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
        note: density was not checked

The deck ran 862 rules, against 590 without the extra ones, and the
maximal rule set reported no error (``Number of DRC errors for maximum
rule set: 0``). No marker was found, so nothing went to signoff/pending.

4. CI
=====

CI was run once in another fresh clone of commit 0156be8 (release 1.0 and
two records after it), with an empty HOME, through ``.ci/run``. It ended
with ``ci: 9 passed, 0 failed`` in 560 s (9 min 20 s), under the aim of
20 minutes. The sign-off command's lock, design, bench, mutant and
coverage checks took most of it.

5. Not Run
==========

The kit's density rules and the stricter antenna deck were not run. The
views were checked by the project's own view check only; no chip-level
top was built from them.
