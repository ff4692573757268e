==========================================================
r03 Timing ECO and Threshold Swap on the Routed Layout
==========================================================

.. Frozen netlist to GDS with the scripted ECO and leakage recovery

1. Run
======

The frozen netlist was taken from synthesis to the GDS with two new
stages after detailed routing. The ECO stage extracts the routed layout,
repairs setup at SS and hold at FF and routes the touched nets again. The
leakage stage extracts again and moves cells with setup slack one flavour
slower. Both stages are scripts on the routed database and run in every
build. All runs used eight threads. Four layouts were made on the way,
and the last one was signed off in full.

================  ==============================================================
Layout            Change
================  ==============================================================
A                 swap margin 10 ps, clock tree kept out of the swap
B                 ECO and swap margin 20 ps
C                 margin 30 ps, the SDC read again after routing
D                 as C, with the reset constraint of r02 restored
================  ==============================================================

2. Causes and Fixes
===================

On the first routed layout (r02) the idle power check gave 16.9% of
full-load power at SS, 100 C against a limit of 15%. Leakage was 2.17 mW
of the 5.63 mW idle power, and most of it came from SLVT and LVT cells
with slack to spare.

A first trial of the swap inside the flow at global route left the
extracted layout at -18.7 ps with 74 ps of clock skew. The cause was found
on the way to layout A. STA's clock flag marks the register clock pins but
not the tree's buffers, so the swap had moved 13,180 clock buffers to RVT.
That added 22 ps of insertion and broke the skew limit (62.7 ps). The
stage now traces the tree from the clock port through buffers and gates
and keeps its 1,386 cells out of the swap.

Before the ECO the routed layout read -2.0 ps of hold at FF, where global
route had estimated +7.7 ps. The ECO mended that with 2,704 more delay
cells (hold cells from 4.92% to 6.02% of cell area).

Sign-off's timing on layouts A and B failed setup by 1.9 ps at SS, on the
reset path from ``u_sync.stage2`` to ``u_index_builder.index_valid``, where
the flow had read +21.4 ps. Timing the same DEF against both SPEFs put the
whole difference in the extraction. Over all 36,102 endpoints sign-off's
parasitics gave 4.0 ps more slack than the flow's on average, but up to
10.3 ps less at one endpoint in a thousand and 23.2 ps less at this one,
on long nets of high fanout. The packed outputs came next, at up to
18.3 ps. The ECO therefore repairs setup up to 30 ps and the swap keeps
that margin (layout C).

::

   FAIL  slack        fail setup/func/SS: -0.001946 ns (at least 0), u_sync.stage2$_DFF_P_/QN
                      to u_index_builder.index_valid$_DFFE_PP_/D; 1 of 35698 endpoints miss
   FAIL  constrained  fail port_hold: 1 ports are timed against a clock for setup, with hold
                      cut (give an asynchronous one a set_max_delay): rst_n

The flow's own stages had read their port budgets from the SDC written
after the clock tree, so the swap had slowed the output path of
``scan_out[1]``, which sign-off then read at +7.1 ps. From layout C on the
ECO, the swap and the final report read the SDC again against the routed
tree, as sign-off does.

Layout B also failed the constrained check. From layout A on, the reset
input had been given the port budget of a synchronous input, so that the
routed-layout gate would find the synchronizer's first stage timed.
Sign-off wants an asynchronous input bounded by a path delay, as in r02,
so that constraint was restored (layout D), and the gate now counts an
endpoint that only a path delay bounds as timed. Its other failures were pending
rows for the hash registers and the drop, which now pass. The verdict and
the failing lines are in ``excerpts/r03_signoff_margin20.txt``.

3. Results
==========

Layout D is again the r02 layout up to detailed routing, since the
netlist and the constraints of the stages before it are those of r02. It
met both margins after extraction (setup +30.8 ps, hold +4.1 ps at FF), so
the ECO passed it on unchanged. The figures after each stage are below
(extracted parasitics, setup at SS, hold at FF, standard-cell leakage at
SS).

=======================  ===========  =========  =========  ========  ==========  ==========
Stage                    Setup (ps)   Hold (ps)  Insertion  Skew      Hold cells  Leakage
=======================  ===========  =========  =========  ========  ==========  ==========
routed, after the ECO    +30.8        +4.1       302.2 ps   51.2 ps   5.18%       1.98 mW
after threshold swap     +30.0        +4.3       302.1 ps   51.1 ps   5.18%       0.82 mW
final report             +28.7        +7.7       302.1 ps   51.1 ps   5.18%
=======================  ===========  =========  =========  ========  ==========  ==========

The swap moved 70,572 cells in three passes (slack above 100, 60 and
40 ps) and took 9 minutes. In a trial on layout A a further pass down to
the margin gave 8% less leakage and more than doubled the stage's run
time, so it was left out. The final report reads both corners in one
session. The routed-layout gate, one corner a session, read setup
+28.4 ps and hold +3.8 ps (func) and +2.4 ps (shift).

The project's own checks on the final layout all passed. The table below
lists their figures.

====================  ==================================================
Check                 Result
====================  ==================================================
idle power            10.72% at TT, 13.36% at SS, 100 C (limit 15%)
clock report          insertion 325.6 ps, skew 55.7 ps at SS
hold buffers          5.18% of cell area (SRAM 0.75, scan 3.19, other 1.24)
SLVT share            6,696 of 90,973 cells (7.36%)
utilization           62.19% on the floorplan, 63.4% placed
scan shift            16 chains of 1,047 flops
reset X               no control output unknown after reset
====================  ==================================================

All seven items of the routed-layout gate passed, and the routed netlist
was proved equal to the RTL. Excerpts are in ``excerpts/r03_routed.txt``.
The sign-off run on layout D is described in section 4.

4. Sign-off
===========

The full sign-off run on layout D, with ``--record``, ended SIGNOFF PASS
with 28 checks passing and the rest not applicable. It took 31 minutes on
eight threads. Its main figures are below, and its verdict lines are in
``excerpts/r03_signoff.txt``.

::

   setup_slack_ns=0.030367 hold_slack_ns=0.007388 die_area_um2=47216
   cell_area_um2=13670 power_mw=161.54 timed_endpoints=68872
   SIGNOFF PASS psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's setup slack (+30.4 ps) stands 1.7 ps above the flow's final
report on this layout. The own checks and the sign-off command were run
one after the other on the same build, not as one ``make signoff``.

5. Open
=======

Hold is thin at FF (+2.4 ps in the shift mode at the gate). The ECO fixes
negative hold only, with a 5 ps margin for the cells that it adds. The
flow's extraction differs from sign-off's by up to 23 ps on single long
nets, and the 30 ps margin rests on the one layout compared.
