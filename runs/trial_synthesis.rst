.. ----------------------------------------------------------------------------
.. trial_synthesis.rst  Trial synthesis and the slot count
.. ----------------------------------------------------------------------------

=================================
Run: Trial Synthesis
=================================

The RTL at its first complete state (all units, bench passing) was
synthesized at 9.708 ns against the slow corner with the technology LEF for
wire estimates, once at N_STARS = 16 and once at N_STARS = 12. The counts by
unit come from ``make synth``, which writes
``build/flow/synth/reports/unit_cells.rpt`` (logic cells without buffers and
ties).

The synthesis summary lines were as follows.

::

  16 slots: 47381 cells, 8793 of them registers, area 3196320.9;
            the clock of 9.71 ns is met with 0.24 ns to spare (layout estimate)
  12 slots: 41490 cells, 7641 of them registers, area 3092756.4;
            the clock of 9.71 ns is met with 0.19 ns to spare (layout estimate)

The logic-cell totals compare with the plan as below.

==========  ============  ==========  ==========
N_STARS     Logic cells   Registers   Against plan
==========  ============  ==========  ==========
16          43,631        8,793       +40%
12          38,288        7,641       +23%
==========  ============  ==========  ==========

Decision: N_STARS = 12, the value of the allowed range nearest 31,000 cells.
The count stays 23% over the plan. The causes are given in the
specification, section 8. The latest path at synthesis runs from a sum
macro's read-data register to the accumulator's port-B data register
through the 32-bit add, so that add is the first path to watch in layout.

Unchecked in this run: timing after placement (see the placement records)
and equivalence of the netlist with the RTL.
