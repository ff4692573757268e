============================================================
r04 Clock Tree Built in the Slow Corner, Hold Repair by Miss
============================================================

.. Study of the r03 clock tree, the trials that followed and the new layout

1. The r03 Tree
===============

The r03 tree was read level by level on the routed layout with its own
extraction at SS (func constraints, propagated clock, late rising
arrival at each cell's clock input). It holds 1,044 BUFx12f buffers from
the tree builder, 89 BUFx2 pads put in front of the SRAM gates after the
tree, and the RTL's 250 clock gates (ICGx2). Every flop but 508 sits
behind a gate. The table below gives each level of the tree.

=====  ==============================  ==============================
Level  Cells                           Arrival at the input (ps)
=====  ==============================  ==============================
0-3    18 trunk buffers                4.5 to 126.2
4      38 buffers, 7 gates             144.5 to 161.6
5      64 buffers, 32 gates            166.4 to 208.7
6      97 buffers, 135 gates           185.3 to 249.6
7      498 buffers, 67 gates           204.2 to 286.1
8      409 buffers, 9 gates            228.1 to 294.6
8-9    16,752 flop clock pins          280.4 to 325.6
8-10   36 SRAM clock pins              269.9 to 290.5
=====  ==============================  ==============================

The 45.2 ps spread of the flops comes from the gate groups, not from
inside them. The mean arrival of the 251 groups (each gate's flops and
the ungated flops) ranges from 269.9 to 321.6 ps, while no group spreads
over more than 28.2 ps and most over less than 8. The gates themselves
are clocked between 150.2 and 266.5 ps. The five gates with over 300
flops (``u_input`` entries and issue, the hash queue, the packer's place
register) span up to 99 x 182 um of the die and sit 130 to 150 ps above
their flops, the small gates about 60 ps. The latest group, the hash
unit's ``u_gate_stage4`` (184 flops over 115 x 88 um), arrives at 315.5
to 325.6 ps. The gates stand within 1 to 18 um of the centre of their
flops, except ``u_input.u_gate_configuration`` (38 um), so moving them
would gain little.

The cause lay in the tree builder's session rather than in the floorplan.
The flow's clock tree stage loads the slow and the fast libraries, and
the builder then balanced the branches with the fast corner's delays.
Built again on the placed r03 netlist with estimated wires, the same
command gave the results below.

================================  =========  ===========  ==========  =========  ==========
Session and options               Buffers    Flop spread  SRAM lead   Skew       Insertion
================================  =========  ===========  ==========  =========  ==========
slow and fast (r03)               1,044      32.0 ps      29 to 102   120.4 ps   329.4 ps
fast and slow, reversed           1,242      35.0 ps      38 to 115   135.4 ps   329.7 ps
slow alone                        1,268      25.7 ps      -10 to 7    25.7 ps    300.3 ps
slow alone, skew limit 25 ps      1,047      23.8 ps      -12 to 10   23.8 ps    327.8 ps
slow alone, skew limit 20 ps      1,500      17.3 ps      -12 to 4    18.3 ps    335.2 ps
slow alone, four buffer sizes     1,179      30.1 ps      -15 to 108  122.7 ps   308.3 ps
slow alone, BUFx24 root           1,017      28.8 ps      -8 to 102   119.2 ps   314.9 ps
slow alone, BUFx16f tree          964        30.3 ps      -10 to 65   81.0 ps    319.6 ps
================================  =========  ===========  ==========  =========  ==========

The SRAM lead is the SRAM pin's arrival before the flop mean, in ps. In
the r03 session the one-pin SRAM branches came 29 to 102 ps early, which
the pads then had to delay. Built in the slow corner alone, the builder
balances those branches itself (within 12 ps of the flop mean), and the
pads are no longer needed. Mixed buffer sizes, a larger root buffer or a
single larger tree buffer unbalanced the SRAM branches again, so the tree
keeps the one BUFx12f type.

2. Trials to Global Route
=========================

Four trees were taken to global route at four threads, with the stage's
repairs (setup at SS, hold at FF). A non-default rule of double width and
double spacing on the 501 trunk nets (every net of the tree that drives
no register or SRAM clock pin) was tried on the plain tree. The figures
below are from the global-route stage's report, with estimated wires.

=============================  ========  ========  ==========  ==========  ==========
Tree                           Setup     Hold      Hold cells  Skew        Insertion
=============================  ========  ========  ==========  ==========  ==========
r03                            +21.9     +7.3      5.18%       59.6 ps     329.3 ps
slow alone (t1)                +21.7     +7.3      4.34%       40.8 ps     299.2 ps
skew limit 20 ps (t2)          +19.4     +5.0      5.26%       33.0 ps     325.4 ps
skew limit 25 ps (t3)          +19.9     +5.3      4.73%       37.6 ps     318.5 ps
t1 with trunk rule (t4)        +18.9     +7.2      4.08%       44.1 ps     307.1 ps
=============================  ========  ========  ==========  ==========  ==========

The plain tree of the slow corner was kept. The skew limits bought 4 to
8 ps of skew with 25 to 35 ps more insertion, up to 230 more buffers and
more hold cells. The wider trunk raised skew and insertion at global
route, since its capacitance outweighs the lower resistance on these
lengths, so no rule beyond the tree builder's own double spacing on the
root levels is applied.

3. Hold Repair
==============

Taken through routing, the plain tree (t1) read -8.1 ps of hold at FF
after extraction, at 29 ends. The ECO's hold repair then added 3,083
delay cells, since it pads by default every end near the margin as well,
and hold cells rose from 4.34% to 5.59% of cell area, above r03's 5.18%.
With hold repair limited to the ends that miss the margin (a tool
option, set in ``tools/tools.mk``) the same ECO added 24 cells (t5). Applied to
the clock tree and global route stages as well (t6), the repair left
3.21% of hold cells at global route instead of 4.34%.

One round of ECO repair and rerouting did not reach its hold margin after
the new wires were extracted (2.3 ps for 5). The ECO now extracts again
after each round and repeats, for up to three rounds. The hold margin was
raised from 5 to 10 ps, from the comparison of section 4. The table gives
the ECO's result with both margins (t7, t8).

=================  ========  ========  ==========  ===========
ECO                Setup     Hold      Hold cells  Rounds
=================  ========  ========  ==========  ===========
hold margin 5      +30.4     +5.1      3.35%       2
hold margin 10     +30.4     +10.1     4.34%       2
=================  ========  ========  ==========  ===========

4. Routed Layout and Sign-off
=============================

The plain tree of the slow corner, with hold repaired by miss and the
ECO's rounds to a 10 ps hold margin, was rebuilt at eight threads and
signed off in full (commit ``c335373``, flow settings as committed
there). Its ECO met both margins after two rounds (5,661 and 36 nets
routed again). The full run of the sign-off command ended SIGNOFF PASS,
with 28 checks passing and the rest not applicable, and every own check
passed.

::

   figures: synth_cells=71339 die_area_um2=47216 core_area_um2=45350 cell_area_um2=13594
            wire_length_um=7.9789e+05 power_mw=161.71 period_ns=0.69 setup_slack_ns=0.026646
            hold_slack_ns=0.008151 timed_endpoints=68872
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS psw: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off read 3.8 ps less setup slack than on r03, so the layout did not
yet meet the rule that nothing may be worse than r03. The worst path ran
from the reset register ``u_sync.logic_reset_q`` through a chain of
repair inverters to ``u_stage_buffer.commit_position[1]``, a long net of
high fanout. Every endpoint of the layout was then timed with the flow's
and with sign-off's parasitics (``make compare-extraction``). Sign-off's
parasitics gave up to 10.9 ps less setup slack (3.8 ps more on average)
and up to 7.9 ps less hold slack (0.8 ps less on average), close to the
figures of r03 in the specification's section on margins. The routed
setup margin was raised from 30 to 34 ps. That layout (t9, built at six
threads) read +30.4 ps of setup and +8.1 ps of hold in a sign-off run of
the slack check alone, and was adopted.

5. Result
=========

The table compares r03 with the r04 layouts. Flow figures are the final
report's, with the flow's extraction. Sign-off figures are the sign-off
command's, skew and insertion the own clock report's at SS, idle power
the own check's at SS, which is the worse corner.

==========================  ==========  ==============  ==============
Figure                      r03         r04, margin 30  r04, margin 34
==========================  ==========  ==============  ==============
clock buffers               1,133       1,268           1,268
skew at SS                  55.7 ps     35.2 ps         35.2 ps
insertion at SS             325.6 ps    297.9 ps        297.9 ps
setup, flow                 +28.7 ps    +30.0 ps        +30.3 ps
hold, flow                  +7.7 ps     +10.1 ps        +10.0 ps
setup, sign-off             +30.4 ps    +26.6 ps        +30.4 ps
hold, sign-off              +7.4 ps     +8.2 ps         +8.1 ps
hold cells                  5.18%       4.34%           4.34%
idle power, SS              13.36%      12.66%          12.75%
SLVT share                  7.36%       7.02%           7.48%
cells, routed               90,973      89,241          89,237
==========================  ==========  ==============  ==============

The tree meets the aim of at most 45 ps of skew and 340 ps of insertion
at SS, and no figure of r04 with the 34 ps margin is worse than r03's.
It replaces r03 as the baseline. The layout that is signed off for the
release is built from the committed files by one ``make signoff`` (r05).

6. Not Done
===========

Clock gates were not moved or cloned, since they stand within 18 um of
their flops' centre, and the tree was not built by hand from a trunk.
The skew limit of the tree builder and a wider trunk rule were tried and
dropped, as section 2 shows. The t-layouts of sections 2 and 3 ran at
four or six threads in separate build folders, and only their reports
were read. The layout with the 34 ps margin was signed off for slack
alone before the release run.
