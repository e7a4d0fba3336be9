.. ----------------------------------------------------------------------------
.. build.rst  Build targets, releases and folders
.. ----------------------------------------------------------------------------

=========================================
Window Coaddition Engine: Build Notes
=========================================

1 Build
=======

The block is built by make from the project's root. Most targets take
``LEVEL=wce`` (the default) or ``LEVEL=wce_s16`` and build in
``build/LEVEL``. ``make synth``, ``make place`` and ``make gds`` take a
level from the RTL to its final DEF and GDS, and ``make signoff`` builds
both levels and judges them.

1.1 Make targets
----------------

The main build targets are listed below.

==============================  ========================================================
Target                          Result
==============================  ========================================================
``make synth``                  Netlist, cell counts, area and utilization by unit
``make place``                  Floorplan, grid, scan, placement and its report
``make gds``                    Clock tree, spares, revision ties, routing, repair, filler
                                cells, DEF and GDS, then the joints and fill stages
``make joints``                 Nets that extraction reads in pieces or that rest on a
                                patch, routed again on the metal alone
``make fill``                   Metal fill into the database, DEF and GDS, and the
                                committed Activ fill into the GDS
``make activ-fill-draw``        The Activ fill file, drawn for each release laid out anew
``make fill-timing``            Every mode at the fill's bounds, slow and fast corners
``make clock-keep-out``         Clock nets to keep clear of fill, from a fill-timing run
                                with the level's list empty
``make fill-power``             Peak power with the fill grounded, drop and current
                                density scaled
``make check-fill-def``         Filled DEF against the unfilled one, line by line
``make check-base-layers``      Base layers of the GDS by XOR against a reference
``make check-fill-lef``         LEF of the filled layout against the unfilled one's
``make picture``                doc/layout_LEVEL.png
``make signoff``                Release 3.5: both levels' sign-off runs, density rules
                                and own checks
``make prove-survivors``        Sequential equivalence of the surviving mutants, with
                                their readers, a verdict per survivor and slot count
``make full-drc``               The kit's extra DRC rules on the level's final GDS
                                (``make full-drc-copy`` on another run's files)
``make density``                The kit's density rules on the level's final GDS, with
                                the missed windows by rule (TM2.c pending, the chip's)
``make antenna-strict``         The stricter antenna deck on the level's final GDS, each
                                marker with its cell and nets
``make views``                  Hand-off views in build/LEVEL/views (integration notes)
``make check-views``            Views against the final DEF, routed port timing and
                                release 2.1's LEF
``make check-level-pins``       LEF pins and taps of the two levels against each other
``make peak-power``             Each level's peak figure and the shared one, drop at
                                1.25 times it
``make power-targets``          Release 1.1's and the 12-slot level's power against the
                                targets
``make hold-buffers``           Hold buffers by the pin they feed and by stage, against
                                the level's target
``make hold-classes``           Ends under the hold margin before the tree's and global
                                routing's repairs, by class, and the skew across gates
``make hit-test-paths``         Setup of the stage-1 hit test by register, slow corner
``make check-revision-ties``    Revision tie cells of ID, their loads and free ties
``make check-raw-resets``       Registers on a raw reset that reach the other clock
                                domain or a macro's enable, address or mask pin
``make check-clock-spacing``    Double spacing of the clock nets on the final layout
``make gate-groups``            Registers behind each clock gate
``make check-spares``           Free spare cells by type and region, their reach and ties
``make check-tm2``              TopMetal2 presence and TM2.bR on the GDS
``make check-current``          Current density at the grid's load
``make check-clock-tree``       Insertion, skew and slew per mode and corner
``make check-clock-routes``     Clock nets against three times their span
``make sim-scan``               Scan shift through every chain of the final netlist
``make sim-xprop``              Four-state reset check on the RTL and the netlist
``make sim-mbist-gate``         Memory BIST on the final netlist
``make sim-mbist-fault``        Memory BIST against a faulty macro of each kind
``make sim-registers``          ID, CONFIG and every register read on the final netlist
                                (and ``sim-registers-bad`` on release 2.1's netlist)
``make sim-lockstep``           The 12-slot RTL beside release 2.1's, every port, ID and
                                CONFIG read data allowed to differ
``make sim-attitude``           Attitude written during a scan, on the RTL (and
                                ``sim-attitude-bad`` on a faulty copy)
``make sim-enables``            Macro enables low in idle cycles, on the RTL (and
                                ``sim-enables-bad`` on a faulty copy)
``make sim-mbist-force``        Memory BIST against forced read data bits, on the RTL
                                (and ``sim-mbist-force-bad`` on a faulty copy)
==============================  ========================================================

1.2 Test command
----------------

CI runs ``make ci`` through ``.ci/run``. It runs the model's self-test and
then, for the 16-slot level and then the 12-slot one, the flow through
placement with its constraint and macro checks, the floorplan check, the
gate-groups check, the early sign-off on the placed design, the
equivalence check of the placed netlist, the raw-reset check of the
synthesized netlist, and the attitude, enables,
hand-over, forced-read BIST, faulty-macro BIST and register benches on the
RTL, each with its bad case, and the failure cases of the project's own
checks, the raw-reset check's among them. Beside these from the start it runs the sign-off command's lock,
design and bench checks at both levels and its mutant and coverage checks
at 16 slots. The lockstep check against release 2.1's RTL runs in ``make
signoff`` alone.

2 Target Figures
================

The README's table of targets (section 1) takes each figure from the
check below, in the run that the README names. Rows that the README no
longer shows are judged by the same checks in release 3.5's release run,
whose own checks all pass or are listed in the README.

==============================  ==============================================
Row                             Check
==============================  ==============================================
Release run verdict             Sign-off command, release run
Own checks of make signoff      Own checks of the release run, make's exit
Throughput                      Bench workload run
Setup and hold slack            Sign-off slack
Hit test slack                  ``make hit-test-paths``
Clock insertion delay, skew     ``make check-clock-tree``
Clock nets' double spacing      ``make check-clock-spacing``
Hold buffers                    ``make hold-buffers``
Nets in pieces                  ``make joints-check``, sign-off parasitics
Peak power                      Sign-off power
IR drop, current density        ``make peak-power``
Peak, idle power against 1.1    ``make power-targets``
Density, lowest window          ``make density``, scripts/density_lowest.py
Setup, hold, skew with fill     ``make fill-timing``
Power, drop, current with fill  ``make fill-power``
Filled DEF, base layers, LEF    ``make check-fill-def``, ``make check-base-layers``,
                                ``make check-fill-lef``
Extra DRC, stricter antenna     ``make full-drc-copy``, ``make antenna-strict``
TopMetal2 in the block          ``make check-tm2``
Frozen footprint                Sign-off frozen check
Raw resets across domains       ``make check-raw-resets``
LEF pins and taps, SPEF nets    ``make check-views``, ``make check-level-pins``
Revision tie cells              ``make check-revision-ties``
Registers, final netlist        ``make sim-registers``
Ports against 2.1's RTL         ``make sim-lockstep``
Spare cells                     ``make check-spares``
Scan chains                     ``make check_floorplan``
Mutants, all / control          Sign-off mutants, caught by the own bench alone
Coverage, logic cells           Sign-off coverage and size
==============================  ==============================================

The rows with fill take the project's own timing run at the fill's
bounds, since the sign-off command's extraction does not see fill.

3 Releases
==========

Each release is built from a clean clone, which must hold the commits
named here (the build takes them by ``git archive``). Release 3.5's
release commit is named in the README. Releases 3.4 (commit 892fb35, run
record release_3_4), 3.3 (commit 44ae82d, run
record release_3_3), 3.2 (commit 1bbc625, run
record release_3_2), 3.0 (commit 495f459, run record release_3_0), 2.1
(e118790), 2.0 (5b40907), 1.1 (33d28cc) and 1.0 (fc71b1c) stay buildable
from their commits. The table gives the target that builds each release.

==========  ==============================  ============================================================
Release     Target                          Build
==========  ==============================  ============================================================
3.5         ``make signoff``                Both levels synthesized, laid out and taken through the
                                            joints and fill stages, release 2.1 rebuilt (below) with
                                            the 16-slot frozen start named wce_s16, the sign-off
                                            run of each level side by side, the shared peak power and
                                            level pin checks, then each level's own checks and hand-off
                                            views beside its density rules. ``SIGNOFF_ARGS=--release``
                                            makes it the release run. ``make full-drc`` and ``make
                                            antenna-strict`` (each with ``LEVEL=...``) need the layouts
3.4         ``make signoff`` in a clone of  Commit 892fb35, release 3.4's RTL and layouts with fill
            892fb35                         (run record release_3_4)
3.3         ``make signoff`` in a clone of  Commit 44ae82d, release 3.3's RTL and layouts with fill
            44ae82d                         (run record release_3_3)
3.2         ``make signoff`` in a clone of  Commit 1bbc625, the same layouts without fill (run record
            1bbc625                         release_3_2)
3.1         ``make signoff`` in a clone of  Commit b62dfd8, the same layouts, with the power targets
            b62dfd8                         against release 1.1 failing (run record release_3_1)
3.0         ``make signoff`` in a clone of  Commit 495f459, final DEFs checked against run 44 (run
            495f459                         record release_3_0)
2.1         ``make release-2.1``            Commit e118790 in build/release_2_1, which rebuilds release
                                            2.0 inside it and runs its metal-only change, final DEF
                                            checked against runs 34 to 36
2.0         ``make release-2.0``            Commit 5b40907 laid out by its own flow in
                                            build/release_2_0, final DEF checked against runs 27 and 28
1.1         ``make release-1.1``            Commit 33d28cc in build/release_1_1, which rebuilds release
                                            1.0 inside it, final DEF checked against run 14
1.0         ``make release-1.0``            Commit fc71b1c in build/release_1_0, final DEF checked
                                            against run 12
==========  ==============================  ============================================================

4 Folders
=========

The folders are listed below.

==================  ===============================================================
Folder              Content
==================  ===============================================================
rtl/                SystemVerilog RTL, one module per file, the two level tops
designs/            Design descriptions of the two levels
tb/                 Self-checking testbench and netlist benches
model/              Bit-exact reference model and the case generator
tests/cases/        Bench cases of both levels and bad inputs of the own checks
tests/attitude/     Bench of attitude writes during a catalog scan
tests/enables/      Bench of the macro enables in idle cycles
tests/mbist_force/  Bench of memory BIST against forced read data bits
tests/handover/     Bench of the table hand-over at a period boundary
tests/proofs/       Mutant survivor proofs
tests/lockstep/     Lockstep bench of the RTL against release 2.1's
tests/registers/    Bench of every register's read, on the RTL and netlists
constraints/        Timing constraints by mode
flow/               Layout flow settings and hooks
scripts/            Own checks and make includes
tools/              Tool commands, synthesis script, tool notes
signoff/            Sign-off configurations, locked limits and pending items
doc/                Specification, interface, integration notes, build notes, review,
                    pictures
runs/               Run table and run records
==================  ===============================================================
