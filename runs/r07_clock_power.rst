==========================================================
r07 Clock Tree Sized by Level for Clock Power
==========================================================

.. Cause of the unbalanced SRAM branches, the trials of a tree sized by level and their figures

1. Baseline
===========

The r05 tree is built in the slow corner alone from one cell type: 1,268
BUFx12f buffers over the RTL's 250 clock gates (ICGx2), 36 of which clock
an SRAM, and 508 flops on the free tree. Priced on the routed r05 layout
at TT, 100 C, with the activity of the sustained workload, its clock
network (tree buffers and clock gates with the wires they drive) takes
10.46 mW of the 36.0 mW of standard-cell power. The table splits it.

===============================  ======  ===========
Group                            Cells   Power (mW)
===============================  ======  ===========
tree above the gates (BUFx12f)   123     2.44
clock gates                      250     0.42
tree below the gates (BUFx12f)   1,145   7.60
flops                            16,752  14.0
all standard cells                       36.0
===============================  ======  ===========

The r05 scripts were run again at the clock tree (4_cts) and global route
(5_1_grt) stages in a copy of the r05 build, at four threads. Both stage
reports equal those of r05, and they are the baseline of the tables
below. For the trials, power is priced per instance with the same
activity at TT and SS on the stage's own estimated parasitics (placement
at 4_cts, global routes at 5_1_grt), so trials compare only at the same
stage. On that basis the baseline clock network takes 10.64 mW at 4_cts
and 10.92 mW at 5_1_grt, at TT.

2. Cause of the Unbalanced SRAM Branches
========================================

The trials of r04 with several buffer sizes were built again on the placed
r05 design, in the slow corner alone, and the tree was read level by level
at SS. With BUFx4f, BUFx6f, BUFx8 and BUFx12f the SRAM pins of all eight
position buffers and of hash banks 2, 6, 10 and 14 were clocked 75 to
94 ps before the flop mean. Their clock gates hung off a third-level trunk
buffer through a single fanout-1 BUFx4f or BUFx8 beside the gate, so those
branches held six cells where the balanced ones hold eight::

   BUFx12f  L3  fanout 4  in  73.9 ps  delay 32.0 ps
   BUFx4f   L4  fanout 1  in 111.8 ps  delay 25.5 ps  (beside the gate)
   ICGx2    L5  fanout 1  in 137.6 ps  delay 20.0 ps  u_hash.g_bank[10] table gate
   BUFx12f  L6  fanout 1  in 158.0 ps  delay 28.6 ps  (25 fF SRAM clock pin)
   SRAM clock pin at 189.2 ps, flop mean 283.4 ps

In the balanced tree the data paths from and to three of these SRAMs that
were checked had 133 to 345 ps of setup slack. Without a skew limit the
tree builder leaves skew on purpose where the data paths allow it and
cells are saved, and these one-pin branches were the cheapest place to
leave out delay cells. The
mix of sizes was not the cause: the one-size BUFx12f tree built with
larger sink clusters (48 pins over 60 um) clocked the same kind of SRAM
branches up to 88 ps early. Bounding the skew balanced every branch with
the four sizes, as the table shows.

==========================================  =======  ========  ==========  =========
Tree on the r05 placement, estimated wires  Buffers  Skew      Insertion   SRAM lead
==========================================  =======  ========  ==========  =========
BUFx12f (r05)                               1,268    23.6 ps   277.4 ps    -10 to 5
four sizes                                  1,666    109.1 ps  298.3 ps    -10 to 94
BUFx12f, clusters of 48 pins and 60 um      993      105.2 ps  278.9 ps    0 to 88
four sizes, skew limit 30 ps                1,323    15.7 ps   303.4 ps    -7 to 5
four sizes, data paths not timed            1,301    18.4 ps   304.8 ps    -10 to 6
==========================================  =======  ========  ==========  =========

The SRAM lead is the SRAM pin's arrival before the flop mean, in ps. The
fix is the tree builder's setting for no skew on purpose (a tool option,
set in ``tools/tools.mk``), which balances every branch against the
rest of the tree and also keeps the later timing repair off the tree.

3. Clock Wire Setting
=====================

The clock tree stage set the clock wire values of the estimate to those of
M5 before the tree was built. The place-and-route log of the stage states
that clock trunks are priced by the layers on which they will be routed,
not by the clock wire values, and the setting had no effect: without it
the tree, the 4_cts report and the 5_1_grt database were identical to r05
(same database checksum). The hook and ``CLOCK_WIRE_LAYER`` were removed
(t1).

4. Trials
=========

Every trial was built from the r05 placement at four threads, through the
clock tree and global route stages with their repairs. The table lists
the cells allowed at each level of the tree, the slew aimed at on the
register clock pins (33 ps is the default from the libraries) and the
buffers of the tree at global route. All trials from t5 on use no skew on
purpose, t2 to t4 a skew limit of 30 ps. In t7 to t17 the root, trunk and
leaf cells are given apart, so that the builder sizes each level from its
own list.

=====  ======================================  =====  ===========================================
Trial  Cells (root / trunk / leaves)           Slew   Buffers at global route
=====  ======================================  =====  ===========================================
base   BUFx12f                                 33     1,268 BUFx12f
t1     as base, clock wire setting removed     33     1,268 BUFx12f
t2     BUFx4f to BUFx16f, one list             50     335 x4f, 297 x6f, 115 x8, 220 x12f, 61 x16f
t3     BUFx6f to BUFx16f, one list             50     682 x6f, 385 x8, 293 x12f, 69 x16f
t4     BUFx4f to BUFx16f, one list             40     459 x4f, 596 x6f, 147 x8, 375 x12f, 57 x16f
t5     as t2                                   50     339 x4f, 297 x6f, 111 x8, 220 x12f, 60 x16f
t6     as t2                                   33     284 x4f, 233 x6f, 75 x8, 549 x12f, 24 x16f
t7     x16f / x12f / x4f, x6f, x8              50     645 x4f, 335 x6f, 5 x8, 64 x12f, 195 x16f
t8     as t7                                   40     535 x4f, 528 x6f, 39 x8, 99 x12f, 184 x16f
t9     x16f / x12f / x6f, x8                   50     932 x6f, 7 x8, 64 x12f, 186 x16f
t10    as t7                                   45     573 x4f, 442 x6f, 10 x8, 130 x12f, 190 x16f
t12    x16f / x12f / x4f, x6f, x8, x12f        50     194 x4f, 153 x6f, 65 x8, 261 x12f, 234 x16f
t13    as t7, leaf clusters of 32 pins         50     675 x4f, 297 x6f, 6 x8, 77 x12f, 178 x16f
t14    x16f / x16f / x4f, x6f, x8, x12f        50     468 x4f, 334 x6f, 30 x8, 26 x12f, 262 x16f
t15    x24 / x16f / x4f, x6f, x8, x12f         50     426 x4f, 329 x6f, 49 x8, 63 x12f, 66 x16f,
                                                      146 x24
t16    as t12                                  55     170 x4f, 224 x6f, 61 x8, 166 x12f, 243 x16f
t17    as t12                                  45     187 x4f, 147 x6f, 137 x8, 261 x12f, 208 x16f
=====  ======================================  =====  ===========================================

With the root, trunk and leaf cells given apart, the single list had no
effect: with a list of BUFx12f and BUFx16f alone, t11 gave the tree of t7.

The figures at the clock tree stage are below. Skew and insertion are
over all flops and SRAM clock pins, from the stage report at SS. Setup is
at SS and hold at FF, from the same report. Hold cells are those of the
stage's repair. Times are in ps and power in mW, at TT.

=====  ====  =========  ==========  =====  ====  ==========  ========
Trial  Skew  Insertion  SRAM lead   Setup  Hold  Hold cells  Clock TT
=====  ====  =========  ==========  =====  ====  ==========  ========
base   23.9  277.6      -10 to +5   +15.1  +5.1  898         10.64
t1     23.9  277.6      -10 to +5   +15.1  +5.1  898         10.64
t2     28.9  281.1      -15 to +6   +12.0  +5.3  1,355       8.57
t3     18.9  303.6      -11 to +5   +12.2  +5.3  1,185       9.97
t4     16.9  325.1      -10 to +1   +7.5   +5.1  1,615       10.36
t5     28.9  281.1      -16 to +5   +11.8  +5.3  1,356       8.53
t6     22.2  297.1      -11 to +8   +13.7  +5.5  1,446       9.36
t7     33.6  270.5      -7 to +17   +2.2   +5.5  770         8.38
t8     32.7  281.8      -4 to +14   -18.3  +5.2  1,683       8.85
t9     33.3  272.1      -10 to +13  -19.8  +5.0  1,077       8.64
t10    28.9  289.7      -14 to +13  +12.1  +5.3  1,065       9.01
t12    24.6  286.8      -10 to +12  +15.7  +5.4  1,281       8.82
t13    34.1  286.8      -10 to +20  -49.0  +5.5  1,144       8.51
t14    31.4  275.1      -15 to +13  +12.0  +5.3  1,146       8.49
t15    28.8  284.6      -11 to +14  +12.1  +5.4  719         8.55
t16    35.2  278.9      -15 to +14  +18.1  +5.0  1,055       8.44
t17    30.2  282.0      -11 to +7   +12.1  +5.0  1,481       8.64
=====  ====  =========  ==========  =====  ====  ==========  ========

The figures at global route follow, in ps and mW. FF skew and insertion
are read the same way as at SS, on the stage's global routes. The share is
that of hold cells in the cell area.

=====  =======  =======  =======  =======  ==========  =====  ====  ==========  =======  ========  ========
Trial  Skew SS  Ins. SS  Skew FF  Ins. FF  SRAM lead   Setup  Hold  Hold cells  Share %  Clock TT  Clock SS
=====  =======  =======  =======  =======  ==========  =====  ====  ==========  =======  ========  ========
base   41.0     299.1    29.7     180.2    -12 to +7   +9.7   +5.0  6,008       3.21     10.92     8.75
t1     41.0     299.1    29.7     180.2    -12 to +7   +9.7   +5.0  6,008       3.21     10.92     8.75
t2     57.9     314.7    37.5     189.5    -27 to +7   +17.8  +5.0  6,862       3.67     8.81      7.04
t3     41.7     333.7    32.0     210.0    -26 to +6   +18.0  +5.0  7,637       4.10     10.25     8.23
t4     49.2     361.7    37.8     225.4    -22 to +5   +18.6  +5.1  7,717       4.29     10.63     8.53
t5     58.4     316.2    34.5     186.8    -26 to +9   +22.1  +5.0  6,717       3.57     8.77      7.00
t6     40.4     322.9    36.6     207.2    -15 to +11  +20.7  +5.0  7,020       3.87     9.63      7.70
t7     43.7     291.6    36.6     183.4    -14 to +22  +5.7   +5.0  5,788       3.22     8.63      6.90
t8     48.8     311.0    38.0     195.3    -20 to +19  +11.5  +5.0  7,761       4.23     9.13      7.31
t9     39.4     290.6    34.0     185.5    -13 to +16  +21.5  +5.0  7,024       3.78     8.90      7.11
t10    46.3     317.6    33.0     202.6    -24 to +18  +16.3  +5.0  6,500       3.51     9.27      7.42
t12    42.0     315.0    36.2     203.1    -19 to +15  +17.0  +5.0  6,661       3.52     9.10      7.28
t13    55.7     314.1    45.3     198.6    -15 to +29  +10.0  +5.0  7,141       3.97     8.79      7.02
t14    41.9     296.5    35.8     188.6    -24 to +15  +18.8  +5.0  6,939       3.77     8.75      7.01
t15    58.8     312.1    51.3     203.0    -16 to +22  +14.3  +5.0  6,424       3.59     8.82      7.08
t16    46.0     295.3    36.8     182.6    -19 to +21  +21.2  +5.0  6,691       3.67     8.70      6.96
t17    44.8     307.8    38.6     199.4    -16 to +10  +20.9  +5.1  7,596       4.03     8.93      7.15
=====  =======  =======  =======  =======  ==========  =====  ====  ==========  =======  ========  ========

5. Reading of the Trials
========================

The leaves take most of the clock power, because they toggle with every
enabled cycle of their gate and drive 16,244 register pins. A 50 ps slew
at the registers instead of 33 ps lets a leaf drive more pins, so fewer
and smaller leaf buffers are needed (t6 against t5). Flop power rose by
0.1 mW with the slower edges. One list of five sizes (t2, t5) also put
BUFx4f and BUFx6f on the trunk, and its skew reached 58 ps at global
route. Without BUFx4f (t3) or with a 40 ps slew in one list (t4) the
builder made deeper trees, with 334 to 362 ps of insertion and little
saving.

Given apart by level, BUFx4f to BUFx8 leaves (t7) saved the most, 21% at
global route, but added 5 to 9 ps of delay below the large clock gates.
Those gates were then clocked that much earlier against the flop mean,
from which the port budgets count, and the paths from the ports into the
gate enables (``u_input.u_gate_configuration``,
``u_stage_buffer.u_gate_output`` and the header gates of ``u_input``) lost
setup: +2.2 ps at the clock tree stage and +5.7 ps at global route. With
BUFx12f among the leaves (t12) the heavy clusters take it, the same three
gates are clocked 9 to 10 ps later against the flop mean than in the
baseline, and setup is better than the baseline at both stages. A larger
trunk (t14) or root (t15), a 45 or 55 ps slew (t10, t16, t17) or smaller
leaf clusters (t13) gave no better set of figures. In every trial skew
grew by 6 to 30 ps from the clock tree stage to global route, against
17 ps in the baseline, most where a small cell drives a long net.

Hold cells varied by about 15% between trials of similar trees and
similar hold slack before repair (t12 and t17). Only t7 stayed below the
baseline's count. The other trees that met the power aim added 400 to
1,750 hold cells at global route, or 3.5 to 4.2% of cell area against
3.21%. The setup that the clock tree stage's repair reached also varied
widely between similar trees (t8, t9 and t13 ended below zero there and
above +10 ps at global route).

6. Result
=========

The recommended tree is t12, committed in the flow's and the tools'
settings: BUFx16f at the root, BUFx12f on the trunk, leaves sized by load
from BUFx4f to BUFx12f, a 50 ps slew at the register clock pins and no
skew on purpose. Built again from the committed files it gave the same
global-route database as the trial. The table compares it with the
baseline at global route.

==============================  ==============  ==============
Figure at global route          Baseline (r05)  t12
==============================  ==============  ==============
clock buffers                   1,268           907
clock network power, TT         10.92 mW        9.10 mW (-16.6%)
clock network power, SS         8.75 mW         7.28 mW (-16.8%)
standard-cell power, TT         37.66 mW        36.27 mW
skew, SS                        41.0 ps         42.0 ps
insertion, SS                   299.1 ps        315.0 ps
skew, FF                        29.7 ps         36.2 ps
SRAM lead on the flop mean      -12.5 to 6.9    -18.9 to 14.7
setup (SS)                      +9.7 ps         +17.0 ps
hold (FF)                       +5.0 ps         +5.0 ps
hold cells                      6,008 (3.21%)   6,661 (3.52%)
==============================  ==============  ==============

At the clock tree stage setup was +15.7 ps against +15.1 ps, hold +5.4 ps
against +5.1 ps, hold cells 1,281 against 898 and clock power 8.82 mW
against 10.64 mW (-17.1%). The tree meets the aims of at least 15% less
clock power, at most 45 ps of skew and at most 340 ps of insertion at SS,
with setup and hold no worse than the baseline. It misses the aim that
hold cells should not grow, by 653 cells (0.31% of cell area), which
remain far within the specification's limit of 7%. The tree of t7 keeps
the hold cells and saves 21%, but loses setup on the port paths into the
gate enables.

7. Not Done
===========

No trial was taken through detailed routing, the ECO or sign-off, so the
routed skew, insertion and clock power, the routed hold cells and the
clock slew at sign-off are not known. The figures at 4_cts and 5_1_grt are
on estimated parasitics. Power was not measured on the idle run, and the
idle-power ratio was not checked. The specification's description of the
tree (one cell type, levels and insertion split) still describes r05 and
is to be updated with the layout that adopts this tree. Clock gates were
not cloned, which could shorten the trees below the largest gates.

8. Decision
===========

The tree of t12 was adopted with the unit gates of release 1.1, whose
trials (r08) moved the leaves' slew aim from 50 to 65 ps. On that RTL the
50 ps aim gave 9.75 mW of clock power at global route, 11% below the r05
tree, and 65 ps gave 9.18 mW (16%) with 42.9 ps of skew.
