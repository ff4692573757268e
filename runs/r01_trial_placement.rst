==========================================================
r01 Trial Placement
==========================================================

.. First placement of the full netlist at 690 ps

1. Run
======

The full RTL at ``LANES`` = 4 was synthesized (70,932 cells, 16,752
registers, 250 clock gates) and placed on the derived outline (core
233.28 x 194.40 um) with scan flops swapped in after the floorplan and
16 chains stitched after the first global placement. Timing is at SS with
5% OCV, 20 ps uncertainty and an ideal clock.

2. Results
==========

The slack at each step of placement is given below.

===================================  ==========  ==========
Step                                 WNS (ps)    TNS (ns)
===================================  ==========  ==========
after global placement               -132        -10.2
after electrical repair              -87         -7.8
after setup repair and legalization  +41.7       0.0
===================================  ==========  ==========

Before repair the worst paths were these:

- the index builder's buffer state, through the result fork's ready, into
  the hash unit's outcome counters (16 cells, -132 ps),
- the configuration exponent into the fixed-point minimums of the input
  unit (19 cells, -107 ps),
- the fixed-point minimums into the quantizers' second stage (28 cells,
  -93 ps), and
- the H5 slot from the centre to the bank SRAM write data (wire, -104 ps).

After repair the worst path runs from the emitter's position register to
the delta coder's field width (24 cells, +41.7 ps), followed by the
repeat filter into the leader registers (about +49 ps).

3. Outcome
==========

The trial netlist meets the period at placement with the repair, inside
the 5% target. The result fork path depends on repair buffering and is
the first candidate for an RTL change if the clock tree eats the margin.
Utilization is 61.9% at the floorplan and 64.1% after placement.

Not checked in this run: hold, the clock tree, routing and sign-off
timing. An excerpt of the placement report is in
``excerpts/r01_placed_timing.txt``.
