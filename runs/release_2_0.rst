.. ----------------------------------------------------------------------------
.. release_2_0.rst  Release 2.0: power recovery at release 1.1's footprint
.. ----------------------------------------------------------------------------

=============================================
Run Record: Release 2.0 (Runs 16 to 28)
=============================================

1. Change
=========

Release 1.1's peak window took 22.3 mW in the registers and 7.4 mW in the
clock tree of 57.3 mW in the sign-off reading, because its 7,650 registers
sat behind five unit-level gates that were all open in that window, and
most per-slot state took every edge through a feedback multiplexer while it
held its value. Release 2.0 gates every group of 8 or more registers that
share one enable with a clock gate of its own on the root clock, and
selects each SRAM only for a used access (specification, section 13). 180
group gates and the five unit gates hold 7,268 of the 7,663 registers
(94.8%, make gate-groups), and synthesis gives 31,219 cells against
release 1.1's 38,291, since the multiplexers are gone.

The change was made unit by unit, and the locked bench passed on each unit
alone and on the whole. The lockstep check (make sim-lockstep) then ran
release 1.1's RTL beside release 2.0's for 16.9 million core cycles (the
review's directed cases and 12 seeds) with no difference at any output
port. The review of the change (design review, section 4) worked ten cases
through the plan and judged the four cases of the architecture reading.

2. Layout Runs
==============

Release 2.0 is laid out anew by the main flow inside release 1.1's
footprint. The runs below were judged at placement, the tree and global
route before any detailed route was taken as a candidate (run table
runs/README.rst). Runs 16 to 19 used release 1.1's netlist, to set up the
flow before the gated RTL was ready.

=====  ======================================  ================================================
Run    Change                                  Result
=====  ======================================  ================================================
16     Main flow, placer free                  Setup -11.30 ns at placement: the cutter split
                                               between the south strip and the lower corridor,
                                               nets of 0.18 pF on its compare chain
17     Cutter and scheduler held to the east   -1.67 ns (scan_en's fanout), but the predictor
       region                                  and centroid unit pushed west of the array
18     Five east units held to the east        Tree 5.30 ns insertion, 3.23 ns skew: the repair
       region through legalization             and clock buffers, in no group, legalized
                                               outside the region, 705 ps slew at a register
19     Same region, released before            Tree +1.04 ns setup, 2.35 ns insertion, 0.25 ns
       legalization                            skew
20     RTL of seven units gated (143 gates)    Routed +1.11 ns, but 1,262 tracks of Metal3
                                               overflow at the lower corridor's east mouth,
                                               where the free register port sat
21     Register port and bridge held east      8 tracks; the route stage's clock check stopped
                                               on a gate's 8 um net over a 3 um span
22     Clock route ratio from a 10 um span     Routed +1.08 ns, no overflow
23     All nine units gated (185 gates)        Routed +1.15 ns, no overflow; sign-off failed
                                               rtl (an unpacked address array read as a memory)
24     Sum write addresses packed              One track of Metal2 over beside the even line
                                               buffer, where shifter cells stood
25     Logic kept out of the west channel      Two tracks of Metal3 over in single corridor
                                               gcells
26     Metal3 global-route adjustment 0.25     No overflow; sign-off passed but record;
                                               check-spares failed (480 um from the scan
                                               port buffers in the south strip)
27     Spares placed after the tree's repair   Release candidate, make signoff --record
28     Clean-clone rebuild of the release      Section 4
=====  ======================================  ================================================

In run 16 global placement pulled the cutter towards the pixel pins and
the shifter as much as towards the scheduler, and split it. Holding the
predictor, scheduler, cutter, centroid unit, register bank, register port
and bridge to the east region during global placement alone
(flow/unit_regions.tcl) keeps each unit together, and releasing the region
before legalization (flow/legalize_start.tcl) lets the buffers of the
later steps stand anywhere. The same script moves each clock gate to the
centroid of its registers, since global placement had put gates near
scan_en's buffer tree, up to 1,140 um from their registers
(u_shift.u_gate_form_3 in run 23).

The gated trees brought 1,813 clock nets against release 1.1's 1,327, all
with double spacing. Single corridor gcells then ended one or two tracks
over at the platform's Metal3 adjustment of 0.3, and at 0.25 global
routing ends without overflow (flow/global_route.tcl). The detailed router
left no violation in any run.

Placed after legalization, the spare clusters followed the logic of that
stage, and the scan port buffers that the tree stage adds in the south
strip lay 480 um from the nearest spares. The spares are now placed at the
end of the tree stage (flow/post_cts.tcl), after its repair.
