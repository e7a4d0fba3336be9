.. ----------------------------------------------------------------------------
.. freeze_signoff.rst  Frozen outline and the passing sign-off
.. ----------------------------------------------------------------------------

=================================
Run: Frozen Outline and Sign-off
=================================

1. Changes
==========

Run 11 is the first layout of the frozen RTL (12 slots, BEATS widened to
22 bits, in-range slot selects) on the frozen outline. The outline was
sized from that synthesis: 3,091,663 um2 of cells and macros at 52% gives a
core of 2780.16 x 2139.48 um and a die of 2820 x 2185 um, against 2760 x
2132 um before (54.5% starting utilization). Nothing else changed in the
flow. ``make clean finish`` took 2 min 12 s on eight threads.

2. Results
==========

The layout before and after the outline change compares as follows (flow
figures with the flow's extraction, sign-off figures from
``signoff run signoff/wce.toml -j 8 --record``).

==================================  ==============  ==============
Figure                              Run 10          Run 11
==================================  ==============  ==============
Die (um)                            2760 x 2132     2820 x 2185
Starting utilization                54.5%           52.0%
Global route overflow (tracks)      85              146
Router violations                   0               0
Setup slack, sign-off (ns)          +0.823          +1.091
Hold slack, sign-off (ns)           +0.034          +0.040
Clock insertion, slow (ns)          1.84 - 2.19     2.00 - 2.32
Clock skew, sign-off (ns)           0.342           0.312
Power in the peak window (mW)       57.7            57.7
Static IR drop                      0.77%           0.66%
==================================  ==============  ==============

The whole sign-off run took about 28 minutes and ended as below.

::

  PASS  structure    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          12 of 12 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  gatesim      24 of 24 items passed
  SIGNOFF PASS wce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks ran on the same layout afterwards, as below.

==========================  ================================================  ======
Check                       Result                                            Verdict
==========================  ================================================  ======
check-tm2                   no TopMetal2 shape, no TM2.bR case                pass
check-current               worst 25.9% of the DC limit (Metal1, VDD)         pass
check-clock-tree            slow: 2.00 to 2.32 ns, skew 0.32 ns, both modes   pass
check_floorplan             52.0%, halos, pin sides, 8 chains within 0.10%    pass
sim-scan                    8 chains of 955 or 956 flops shifted              pass
sim-xprop                   no control output unknown, RTL and netlist        pass
sim-mbist-gate              memory BIST passes on the final netlist           pass
equiv-place                 placed netlist equal to the RTL                   pass
==========================  ================================================  ======

3. Open
=======

The global route still ends with 146 tracks of overflow on Metal2, most
of it at the east edge of the south-east sum macro (tightest area at
1915 to 1944 um, 202 to 230 um, 122% of capacity), and the detailed router
cleared it with no violation. The kit's extra DRC rules, the density rules
and the stricter antenna deck of the closing notes were not run. Hold at
the fast corner has 40 ps of margin, because the repair after routing runs
without the flow's hold margin, which the flow clears after the tree.
