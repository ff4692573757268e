==============================================================
r07 Hold Cells: Scan Chains by Clock Group, SRAM Clock Lead
==============================================================

.. Trials on the clock tree and global-route stages of the r05 placement

1. Cause
========

Release 1.0 (r05) holds 8,712 hold cells in 89,237 routed cells, 4.34% of
the cell area: 2.46% on scan paths, 1.16% at SRAM inputs and 0.71% on
other paths. The r05 scripts were run again on the r05 placement at four
threads as the baseline of this record, and gave the r05 figures at the
clock tree and global-route stages (6,008 hold cells, 3.21%, at global
route).

1.1 Scan Paths
--------------

The chains are stitched by location after the first global placement,
before the tree exists. In the baseline 7,987 of the 16,736 links join
flops behind different clock gates, and 9,569 join flops on different leaf
buffers. A link between two gate groups shares the tree only down to the
point where their branches part, so at FF the derate acts on most of both
branches and little of it is given back as common path. The links of the
baseline global-route database are counted below by kind, with the hold
cells on them.

======================================  ========  ==========
Link                                    Links     Hold cells
======================================  ========  ==========
same leaf buffer                        7,167     0
same clock gate, other leaf buffer      1,582     5
other clock gate                        7,987     3,095
======================================  ========  ==========

1.2 SRAM Inputs
---------------

The hold paths into the 2,048 SRAM input pins were read at FF on the
baseline clock-tree database, with parasitics estimated from the placement
and before the repair at FF. 1,183 pins miss the 5 ps margin of the
repair, by 25.2 ns in sum. Most are written from one of four register
groups through a single inverter, as in the path shown below. These are
``hold_data`` of the position buffers (511 pins), ``pair_word`` of the
stage buffer (256), ``word_data`` of the packer (196) and ``entry_beat``
of the index builder (128). The figures below are means over the worst
path of each pin.

=============================================  ==============  ==============
Figure at FF                                   Baseline        SRAM lead 25
=============================================  ==============  ==============
SRAM clock (late) less launch clock (early)    23.7 ps         12.1 ps
                                               (14.5 to 36.0)  (1.0 to 24.4)
data delay from the launch clock               78.9 ps         77.9 ps
hold time, uncertainty less common path        48.1 ps         48.1 ps
pins below the 5 ps margin                     1,183           1,047
sum of the shortfall                           25.2 ns         14.9 ns
=============================================  ==============  ==============

A worst path of the baseline is shown below (FF, ps).

::

   102.9 ^ u_stage_buffer.u_gate_pair.u_cell/GCLK (ICGx2_ASAP7_75t_L)
   140.6 ^ u_stage_buffer.pair_word[184]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   172.4 ^ u_stage_buffer.pair_word[184]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   188.4 v u_stage_buffer.g_memory[2].u_memory.u_macro/wd_in[56] (fakeram_256x64)
   150.3 ^ u_stage_buffer.g_memory[2].u_memory.u_gate.u_cell/GCLK (ICGx2_ASAP7_75t_L)
   169.3 ^ u_stage_buffer.g_memory[2].u_memory.u_macro/clk (fakeram_256x64)
     8.0   clock uncertainty
   -10.6   clock reconvergence pessimism
    50.0   library hold time
   -28.3   slack (VIOLATED)

The tree builder balances each SRAM pin to the flop mean, and at FF the
writing registers arrive with the rest (their means lie at 144 to 150 ps
against a flop mean of 146 ps, early arrivals). The hold check takes the
SRAM pin late and its writer early, and with the 5% derate the spread
between the two over some 150 ps of tree is about 24 ps for one SRAM pin
(148.7 to 172.3 ps). Only the part over the common path, 4 to 11 ps, is
given back, because the SRAM branch parts from its writers' a few levels
below the root. The data arrives about 45 ps after the writer's clock
against 50 ps of hold, so a balanced SRAM pin leaves each write path
short by about the derate spread. The cause is the SRAM clock arrival,
not the data path, and the pin needs a lead of that size. With the lead
of section 2.2 the four write-data registers still account for nearly
all of the remaining shortfall, since a lead of about 30 ps at FF would
be needed to clear them and the skew limit allows about half of that.

2. Fix
======

2.1 Scan Chains after the Tree
------------------------------

The chains are stitched again right after the tree is built, before the
repair of the clock-tree stage. The group of a flop is the first cell
above its clock pin that is not a buffer or inverter (a clock gate, or the
clock port for the 508 flops of the free tree), and its leaf is the cell
that drives its clock pin, so the groups follow any gate levels that the
RTL adds. The flops are sorted by the mean x of their group and cut into
16 stripes of the r05 lengths, so that only groups on a cut are split.
Each chain runs north through the groups west of its stripe's middle and
back south through the rest, taking leaf clusters and then flops nearest
first. The first synchronizer stage is followed by the second and never
ends a chain. Each chain keeps its ``scan_in`` and ``scan_out`` ports and
its length (1,047 flops), and the 152 buffers that served only the old
links are removed. Links across gate groups fall from 7,987 to 213 and
across leaf buffers from 9,569 to 1,022. The link wire falls from 62.5 to
49.8 mm (Manhattan distance between flops).

The same order was also tried at the placement stitch, where a group is
the gate that drives the flop's clock net (214 links across groups). The
new placement led the tree builder to clock the SRAM branches up to 87 ps
before the flop mean, which gave 108.9 ps of skew at global route, so the
stitch after placement was left as it was.

2.2 SRAM Clock Lead
-------------------

After the tree, the clock gate of each SRAM is moved up to the net above
it (up to three levels) that brings the SRAM pin closest to 25 ps before
the flop mean at SS, and tree buffers left without a load are removed
(a trial script, not adopted, section 5). All 36 gates moved one level, and two buffers
that had fed only SRAM gates were removed. The lead is bounded by skew.
The flops spread over about 40 ps at global route, so a lead of 25 ps
gives about 51 ps of skew against the specification's 60 ps. Two other
forms were dropped at the clock-tree stage. Leaving out the buffer between
each gate and its SRAM left the gate to drive the SRAM pin, and the pins
arrived at 245 to 310 ps (skew 64.6 ps). Moving the top of each branch
that serves SRAMs alone made the flops later (mean 269.1 ps against
265.4 ps) and put the SRAM pins at 224.5 to 263.8 ps (skew 60.2 ps).

3. Trials
=========

All trials started from the r05 placement except the placement stitch, ran
at four threads, and were judged at the clock tree (4_cts) and global
route (5_1_grt). Slacks and skew are from the stage reports, hold-cell
shares from the own hold-buffer check on each stage's database. The table
gives global route unless noted. The lead is the SRAM clock lead in ps,
and "idle" marks the trial that kept the two tree buffers left without a
load. The trial at placement ran on its own placement.

=====================  =======  ========  ========  ========  ========  ======  =====  =====  =====  =====  =======  ======
Trial                  Links    Setup     Setup     Hold      Hold      Hold    Scan   SRAM   Other  Total  Skew     Cells
                       across   4_cts     5_1_grt   4_cts     5_1_grt   cells   (%)    (%)    (%)    (%)    (ps)
                       groups
=====================  =======  ========  ========  ========  ========  ======  =====  =====  =====  =====  =======  ======
baseline (r05)         7,987    +15.1     +9.7      +5.1      +5.0      6,008   1.48   1.15   0.58   3.21   41.0     86,533
after the tree         213      +12.1     +21.4     +5.5      +5.0      2,747   0.02   1.16   0.51   1.68   40.2     84,027
at placement           214      +1.2      +19.1     +5.2      +5.0      2,316   0.02   0.66   0.70   1.39   108.9    81,857
tree, lead 15          213      +11.4     +19.1     +5.0      +5.0      2,397   0.02   0.94   0.50   1.46   53.5     84,037
tree, lead 25 (idle)   213      +12.0     +19.9     +5.1      +5.0      2,158   0.02   0.72   0.59   1.33   55.5     83,469
tree, lead 25          213      -20.1     +23.0     +5.1      +5.0      2,222   0.02   0.70   0.64   1.36   51.1     83,182
=====================  =======  ========  ========  ========  ========  ======  =====  =====  =====  =====  =======  ======

The scan-path hold cells fall from 3,119 to 29, and the chains alone take
the hold cells from 3.21% to 1.68% of cell area, with 11.7 ps more setup
slack at global route and the same skew. The SRAM lead of 25 ps takes them
to 1.36%. The moved gates load the nets above them, and the latest flop
clock rose from 277.4 to 284.7 ps at the clock-tree stage. That stage then
ended with -20.1 ps of setup, on a path from ``u_input.issue_position``
into ``g_lane[3].u_quantizer``, which the repair at global route mended.
Hold slack is the baseline's at both stages. The floorplan check passes on
the placed DEF, and its chain test passes on DEFs of the restitched
clock-tree and global-route databases (16 chains of 1,047 flops, no chain
ending on ``u_sync.stage1``).

4. Not Run
==========

No trial was taken to detailed routing, so the ECO, sign-off hold at FF,
the routed hold-cell share and the scan shift check were not run. In r05
the ECO added 2,704 hold cells after global route, 2,324 of them on scan
paths, 52 at SRAM inputs and 328 on other paths. The shift check reads the
chain lengths from the placement log, which the restitch keeps. Skew and
insertion are the flow's estimates at global route. The routed skew of r05
at sign-off was 5.8 ps below its global-route estimate, which has not been
checked for the SRAM lead.

5. Decision
===========

The stitch after the tree was adopted. The SRAM clock lead was not, since
its skew of 51.1 ps at global route lies above the aim of 45 ps and the
lead must be judged on a routed layout. The SRAM-input hold cells keep
their cause, the late SRAM pin against early writing flops under the 5%
derate, which a lead within the skew limit cannot remove. The adopted
stitch was taken to the release layout with the unit gates (r08, r09).
