==========================================================
r11 Release 1.3: Spare Cells in the Base Layers
==========================================================

.. The layout of release 1.3 with its spare groups, its sign-off and its figures against release 1.1

1. Runs
=======

The spare groups of the Hollandite-PSW Specification, section 15, were
added to the placement stage (``flow/spares.tcl``, commit ``8b348a4``),
and the flow was run again from placement to the GDS at 8 threads. The
layout was signed off with ``--record`` (SIGNOFF PASS, 28 checks passed
with the lock, about 25 minutes at ``-j 8``), and its figures were committed with the record of
the ECO (r12). A fresh clone with an empty ``build/`` and an empty
``HOME`` rebuilt the same final DEF byte for byte in 6 minutes 40
seconds (SHA-256 ``84ca1fb2...``, kept in ``eco/base_release.sha256``),
and so did a second rebuild of the flow from the clock tree on, after
the synthesis threads were fixed in ``tools/tools.mk``.

A first version placed 66 groups on a square grid of 19.44 um that
dropped the points on macros, swapped the spares to RVT and clocked the
spare flops from ``clk`` ahead of the gates. The plan's review (design
review, findings 23 to 26) and that trial called for the changes below.

=============================  ==================  ==================
Item                           Trial               r11
=============================  ==================  ==================
groups, spares                 66, 1,056 (1.24%)   80, 1,280 (1.49%)
grid                           19.44 um, dropped   10 x 8, each moved
                               points on macros    to a free row
flavour                        RVT                 LVT
spare flop clock               ``clk``             unit clock
tree ahead of the gates        99 buffers          61 buffers
idle power, TT                 1.68 mW             1.11 mW
=============================  ==================  ==================

2. Spares
=========

``make spare-report`` on the final layout gives the spares below. The
reach is the largest distance from a standard-cell row position to the
nearest spare of the type, sampled every 1.08 um along every fourth row.

==========  ======  =========  ==========
Type        Count   Area um2   Reach (um)
==========  ======  =========  ==========
NAND2x1     160     14.00      27.4
NOR2x1      160     14.00      27.5
AOI21x1     80      9.33       27.6
OAI21x1     80      9.33       27.7
AND2x2      80      7.00       27.8
OR2x2       80      7.00       27.6
XOR2x1      80      14.00      27.8
INVx2       160     9.33       27.3
BUFx4       80      8.16       27.6
HB2xp67     80      5.83       27.6
DFFHQNx1    80      23.33      27.6
TIELOx1     80      3.50       27.7
TIEHIx1     80      3.50       27.9
total       1,280   128.30     27.9
==========  ======  =========  ==========

The 1,280 spares are 1.49% of the 85,774 standard cells and 0.96% of
the cell area. The largest reach of every type lies at about (70, 71) um,
beside a stage SRAM whose grid cell's centre falls on the macro. Where a
grid cell's centre is free, every type lies within 20.2 um (floorplan
check, bound 25.6 um). Every spare is LVT, every input is on its group's
tie, every output is open, and all 80 spare flops are clocked behind a
unit gate: the idle run counts 16,827 flops behind the gates, the
16,747 functional ones and the 80 spares.

3. Before and After
===================

The figures of release 1.3 against release 1.1 are below. Sign-off
figures are setup at SS and hold at FF, and power is standard-cell power
at 100 C from the own idle-power check and ``make power-groups``.

=============================================  ==============  ==============
Figure                                         r09 (1.1)       r11 (1.3)
=============================================  ==============  ==============
setup, sign-off                                +38.1 ps        +34.2 ps
hold, sign-off                                 +9.4 ps         +9.6 ps
clock skew, flops and SRAMs, SS                43.2 ps         44.5 ps
clock insertion, SS                            322.4 ps        319.7 ps
hold cells                                     5,072, 2.98%    4,324, 2.54%
idle power, TT                                 0.98 mW         1.11 mW
idle power, SS                                 1.70 mW         1.81 mW
full-load power, TT                            35.51 mW        36.15 mW
full-load power, SS                            29.52 mW        30.03 mW
tree ahead of the gates, idle, TT              49, 0.76 mW     61, 0.90 mW
SLVT share of cells                            9.31%           9.09%
utilization, floorplan and routed              62.03%, 64.5%   62.03%, 64.7%
standard cells, routed                         85,190          85,774
cell area                                      13,343 um2      13,422 um2
wire length                                    790,525 um      791,780 um
static drop, VSS and VDD                       1.21%, 1.11%    1.47%, 1.11%
=============================================  ==============  ==============

Setup is +34.2 ps from ``u_hash.result_mask[1]`` to
``u_emitter.emit_position[133]``, where the flow's extraction read 38.0
ps, and hold +9.6 ps from ``scan_in[13]`` into a hash valid bit's scan
input. The tree ahead of the gates grew from 49 to 61 buffers, which
gives the rise in idle power. The spare flops stand behind the gates, so
the cause lies in the new placement of the gates rather than in the
spares' own sinks, and was not traced further. Two of sign-off's 30
drawn mutants survive, the known mutants 15 and 16 of release 1.1.

4. Checks
=========

Every own check passed on the layout: reset, scan shift, clock report
(319.7 ps, 44.5 ps), utilization (62.03%), SLVT share (9.09%), hold
buffers (2.54%), idle power (6.02% at SS), lost edges and unit gates.
The floorplan check holds the count (1,280 of 1,280 planned), the spread
and the ties of the spares, and its three cases were caught (a group
removed: 1,264 spares; two grid columns moved: 35.8 um against 25.6 um;
a spare output used: 3 faults). The equivalence of the routed netlist
with the RTL passes with the spare flops in it. The release run of both
releases is in r12.
