==========================================================
r08 Unit Clock Gates: Clock Tree Trials
==========================================================

.. The clock tree of the second gating level, judged at the tree and at global route

1. Change
=========

Release 1.1 adds a second level of clock gating (Hollandite-PSW
Specification, section 5.1). Each unit has a gate at the root of its
subtree, enabled by an awake flag one cycle ahead, and 503 of the 508
flops of the free tree now stop with their unit. The RTL synthesized to
70,400 cells with 15 more gates and 10 more flops, and the placed setup
slack was +21.7 ps against +21.4 ps for release 1.0. The testbench of
release 1.0 passed unchanged on it (14 of 14 bench items, coverage 3 of
3, lane throughput 0.995).

2. Trials
=========

Every trial started from the same placement, built the tree at four
threads and ran to global route with the stage's repairs. The first skew
and insertion columns are from the clock report (``make clock-report``
on the stage's database, late arrivals with the 5% derate), which times
a database before routing with parasitics estimated from the placement.
The column "GRT skew" is the flow's own figure at global route, from the
mean of early and late arrivals with global-route parasitics (r05: 41.0
ps there, 35.2 ps in the clock report after routing). Clock power is the
tree and the gates at TT, 100 C, full load, from ``make power-groups`` on
the workload activity of the first trial. The baseline is the r05 tree at
global route, 10.92 mW (r07). The trials are listed below.

=====  ==========================================  =========  =========  =========  ========  ======  ===========
Trial  Tree                                        Skew       Insertion  GRT skew   Setup     Hold    Clock power
                                                   (ps)       (ps)       (ps)       (ps)      cells   (mW)
=====  ==========================================  =========  =========  =========  ========  ======  ===========
t1     r05 tree, SRAM gates under the unit gates   117.2 (c)  371.8 (c)  n/a        n/a       n/a     n/a
t2     t1 with a skew limit of 30 ps               21.7 (e)   361.2 (e)  n/a        n/a       n/a     n/a
t3     r05 tree, SRAM gates on the free clock      112.2 (c)  319.9 (c)  n/a        n/a       n/a     n/a
t4     sized tree, leaves BUFx4f to BUFx8, 50 ps   38.1 (c)   333.6 (c)  48.2       +19.6     2.37%   10.12
t6     leaves BUFx4f to BUFx12f, 50 ps             35.4       327.3      55.5       +17.2     2.70%   9.75
t7     leaves BUFx4f to BUFx12f, 65 ps             42.9       330.4      58.2       +16.9     2.10%   9.18
t8     leaves BUFx4f to BUFx8, 65 ps               48.6       344.1      62.2       +15.9     2.00%   9.57
t9     leaves BUFx4f to BUFx12f, 80 ps             44.7       357.7      72.5       +12.6     2.81%   8.90
t10    leaves BUFx4f to BUFx8, 80 ps               44.2       327.9      72.5       +16.2     2.12%   9.25
=====  ==========================================  =========  =========  =========  ========  ======  ===========

Figures marked (c) are from the clock tree stage, and (e) from the tree
builder's own estimate. The slew in the tree column is the aim at the
register clock pins. The sized trees have a BUFx16f root, BUFx12f on the
trunk and no skew on purpose, as in r07.

3. Reading
==========

With the r05 tree, the builder clocked 14 of the 16 hash SRAMs and all
four index SRAMs 82 to 92 ps before the flop mean when their gates sat
under the unit gates (t1). A skew limit balanced them but raised the
insertion by about 40 ps and the buffers from 1,203 to 1,740 (t2). With
the SRAM gates on the free clock two hash SRAMs were still 94 ps early
(t3). Their gates hung on the second level of the tree, and the builder
had left that skew on purpose. Once skew on purpose is turned off (t4 and
after), every SRAM pin lies within 22 ps of the flop mean, so no SRAM
branch needs moving by script. The SRAM gates stay on the free clock,
which costs their 36 clock pins at idle.

At idle the unit gates leave 55 buffers of the tree, 53 gates and 15
flops clocked. With the tree of t4 the standard-cell power at idle fell
from 3.63 to 1.14 mW at TT and from 3.80 to 2.44 mW at SS at global
route, before the threshold swap (idle ratio 3.14% and 7.75%).

The leaves' slew aim sets most of the clock power. At 50 ps the leaves
of the nested tree cost 9.75 mW at global route (11% below the r05 tree),
and at 65 ps 9.18 mW (16%). At 80 ps the power fell further but the
insertion rose to 358 ps or the hold cells grew. The skew that the flow
reads at global route grows with the slew aim, because small leaf cells
drive long nets whose routed delay differs most from the estimate.

4. Routed Trials
================

Four trees were taken through routing, the ECO and the threshold swap at
four threads, with the routed setup margin of 38 ps (section 5). The
figures are from the own checks on the final layout, with the flow's
extraction, at SS for skew and insertion and at TT, full load, for clock
power. r05 is the routed baseline.

=====  ==========================================  =========  =========  ======  ===========  ========
Run    Tree                                        Skew       Insertion  Hold    Clock power  Change
                                                   (ps)       (ps)       cells   (mW)
=====  ==========================================  =========  =========  ======  ===========  ========
r05    BUFx12f alone, 33 ps                        35.2       297.9      4.34%   10.45
t7     leaves BUFx4f to BUFx12f, 65 ps             55.9       324.9      2.24%   8.98         -14.1%
rA     t7 with clusters of at most 25 um           58.8       344.0      2.68%   n/a
rB     leaves BUFx4f to BUFx8, 50 ps               46.3       323.8      2.54%   9.93         -5.0%
rC     leaves BUFx4f to BUFx12f, 50 ps             43.2       322.4      2.98%   9.57         -8.5%
=====  ==========================================  =========  =========  ======  ===========  ========

Routing moved the tree of t7 from 42.9 ps of skew at global route (clock
report) to 55.9 ps, within the limit of 60 ps by only 4 ps. The flops of
the u_input entries and of the position buffers came earliest and the
hash unit's H2 and H3 registers latest. A repair of the routed tree by
the tree builder was tried on t7 and undone by the builder itself (skew
67.2 to 71.9 ps in its own measure). Smaller leaf clusters (rA) did not
help. With the slew aim at 50 ps (rC) the routed skew is 43.2 ps, and the
clock network takes 9.57 mW, 8.5% below r05.

5. Decision
===========

The tree of rC was adopted: BUFx16f at the root, BUFx12f on the trunk,
leaves from BUFx4f to BUFx12f with a slew aim of 50 ps, no skew on
purpose. It meets the aims of at most 45 ps of skew, at most 340 ps of
insertion and at most 3% of hold cells, and misses the aim of 15% less
clock power at full load, with 8.5%. Three well-founded attempts (the
65 ps aim, smaller clusters, the 50 ps aim with smaller leaves) met the
power aim only at a skew of 55.9 ps, 4 ps from the limit. The cause is
the second gating level itself: the unit gates add a level and a trunk
inside each unit, so that the clock network below the gates is larger
than in r05, and the leaf sizing that would pay for it widens the routed
skew.

The routed setup margin was raised from 34 to 38 ps. With 34 ps the tree
of t7 read +29.6 ps of setup at sign-off, on a repair chain of weak
inverters into ``u_input.configuration_base``; with 38 ps the same layout
up to the ECO read +38.4 ps.

The restitched scan chains first ended on an inverter of the old last
flop's link, so chain 15 inverted and the scan shift check failed on it
(15 of 16 chains). The chains now end at the scan_out buffer.

4. Not Covered
==============

Sign-off was run in full on none of these trials. The routed figures of
the adopted tree in the release build are in the release record (r09).
