.. ----------------------------------------------------------------------------
.. floorplan_passages.rst  Global route overflow at the passages
.. ----------------------------------------------------------------------------

======================================
Run: Global Route Overflow at Passages
======================================

1. Starting point
=================

Run 11, rebuilt at the start of this work from the same commit, ended its
last global route with 146 tracks of overflow, almost all on Metal2, and
the detailed router cleared it. The congestion sat at the south-east corner
of the sum array, beside the catalog.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          679271         88234           12.99%             0 /  3 / 134
  Metal3          794902        179002           22.52%             2 /  0 / 11
  Metal4          988537        160090           16.19%             0 /  0 /  0
  Metal5         1464814        177600           12.12%             1 /  0 /  1
  Total          3927524        604926           15.40%             3 /  3 / 146
  [INFO GRT-9011] Tightest area (1915.2, 201.6) (1944.0, 230.4) um: 122% of what
  detailed routing can fill

Two causes were read from the congestion reports and the placement.

- The grid's via stacks from every Metal1 rail up to TopMetal1 were as wide
  as the 8 um strap, so each strap closed every Metal2 and Metal4 track
  under it. In the column channel the straps took about a third of the
  vertical tracks, which the low layer adjustments of ``flow/global_route.tcl``
  had to make up.
- Every wire between the south strip (register port, memory BIST) and the
  east region (predictor, catalog access, centroid unit) passes between the
  sum array and the catalog. That passage was 75 um wide, and 313 nets
  had pins on both sides of it. Logic of the register port and the
  predictor stood on both sides of it and in it.

2. Trials
=========

Each trial below was judged at the end of the flow's global route stage,
on four threads in a scratch copy of the checkout, with the frozen netlist.
Each row adds its change to the row above unless it says otherwise. The
layer adjustments are Metal2 0.2, Metal3 0.3, Metal4 0, Metal5 0.05 unless
given.

=====  ===============================================================  =========  ==============================================
Trial  Change                                                           Overflow   Where the overflow stood
=====  ===============================================================  =========  ==============================================
a      Via stacks four cuts wide, run 11 floorplan                      16         passage beside the catalog
b      Catalog in the north-east corner (with d's settings)             603        over the sum array (1123, 1037), where only
                                                                                   Metal5 crosses the macros
c      West region 440 um (was 490)                                     187        west edge beside the even line buffer
d      pix_* pins on the shifter corridor at 5 um                       41         west edge (29 edges), passage corner (11)
e      Soft blockage over the passage (west 440)                        4          west edge beside the even line buffer
f      As e with west region 490 um                                     4          passage, at the sum array's bottom edge
g      West region 465 um, line buffers against the sum array           1          10 um channel between line buffer and array
h      Line buffers on the core's west edge                             1          passage, under the TopMetal1 pair at 1974 um
i      Via stacks two cuts wide (run 12)                                0
=====  ===============================================================  =========  ==============================================

The catalog in the north-east corner (trial b) sent the predictor's traffic
to the scheduler over the sum array on Metal5, so the catalog stayed in the
south-east corner. The west width decides how the spare width of the west
region and the east region is shared. At 440 um the line buffers left 30 um
at the die edge for the north-south traffic of the west region, and at
490 um the passage beside the catalog was too narrow. At 465 um with the
line buffers on the west edge, the west region keeps one channel of
44.7 um beside the sum array and the passage is 99.8 um wide. The last
track (trial h) stood under the TopMetal1 pair of the tap at seven tenths
of the die width, which runs through the passage, and stacks two cuts wide
freed it.

The layer adjustments were tried again on the final floorplan.

=======================================  =========  ==============================================
Adjustments (Metal2/3/4/5)               Overflow   Where
=======================================  =========  ==============================================
0.3 flat, the platform's (trial g)       774        Metal2 341, Metal4 431, west channel and
                                                    passage
0.2 / 0.3 / 0 / 0.3 (trial h)            19         Metal5 at the sum array's west edge
0.2 / 0.3 / 0 / 0.05 (run 12)            0
=======================================  =========  ==============================================

Metal2 and Metal4 carry all north-south traffic through three narrow ways,
and Metal5 all east-west traffic over the macros, so these keep their low
adjustments. Each now has this written reason in ``flow/global_route.tcl``.

3. Run 12
=========

Run 12 is the flow on eight threads at commit 7860d61, with every change
above. Its last global route has no overflow.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  Metal2          833888        102792           12.33%             0 /  0 /  0
  Metal3          796454        164637           20.67%             0 /  0 /  0
  Metal4         1046918        143481           13.71%             0 /  0 /  0
  Metal5         1494498        152464           10.20%             0 /  0 /  0
  Total          4171758        563374           13.50%             0 /  0 /  0

The narrower stacks gave Metal2 23% more resource and Metal4 6% more. The
detailed router ended with 0 violations, and again after the repair that
follows it.

The table below compares the flow's own figures of the two runs.

=====================================  ==============  ==============
Figure                                 Run 11          Run 12
=====================================  ==============  ==============
Global route overflow (tracks)         146             0
Passage beside the catalog (um)        75              99.8
Channel beside the line buffers (um)   80 and 10       44.7
Setup slack after routing, slow (ns)   +1.064          +0.876
Hold slack after routing, fast (ns)    +0.074          +0.129
Hold buffers of the routed repair      1               1,435
Worst clock net, routed / span         2.84            1.90
Standard-cell area (um2)               925,066         933,122
=====================================  ==============  ==============

The worst clock net of run 11 was a branch of three loads whose driver
stood above the catalog and one load in the south strip: 1,873 um of wire
for a span of 659 um, led round the catalog's corner through the crowded
passage. In run 12 no clock net is routed longer than 1.9 times its span,
so the repair after routing no longer moves clock loads between branches.
A check in that stage stops the flow on any clock net over three times its
span, and ``make check-clock-routes`` repeats it on the final database.

4. Not checked here
===================

The trials ran global routing only, so their timing and detailed routing
were not compared. The sign-off figures of run 12 are in the run record
closure_signoff.
