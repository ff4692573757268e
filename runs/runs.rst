==========================================================
Hollandite-PSW Runs
==========================================================

.. Table of flow runs and their results

1. Run Table
============

Each run of the flow that decided something is listed below with the
stage it reached. Slack is setup at SS with 5% OCV and 20 ps uncertainty,
and hold at FF. Area is standard-cell area without macros.

===  =========  ==========  =========  =========  =========  ========  =====  =========  ==========================
Run  Commit     Stage       WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area um2   Record
===  =========  ==========  =========  =========  =========  ========  =====  =========  ==========================
r01  e762757    placement   +41.7      0.0        n/a        n/a       n/a    12,975     ``r01_trial_placement.rst``
===  =========  ==========  =========  =========  =========  ========  =====  =========  ==========================

Placement slack uses an ideal clock. Hold is judged only after the clock
tree. From r03 on, overflow counts global-route edges over their adjusted
capacity, all of which still had free tracks.

Later runs are listed below.

===  =========  ==========  =========  =========  =========  ========  =====  =========  ==========================
Run  Commit     Stage       WNS (ps)   TNS (ns)   Hold (ps)  Overflow  DRC    Area um2   Record
===  =========  ==========  =========  =========  =========  ========  =====  =========  ==========================
r02  f9612b2    sign-off    +30.8      0.0        +1.4       0         0      13,698     ``r02_first_signoff.rst``
r03  3b340e2    sign-off    +30.4      0.0        +7.4       4         0      13,670     ``r03_eco_and_leakage.rst``
r04  c335373    sign-off    +26.6      0.0        +8.2       5         0      13,594     ``r04_clock_tree.rst``
r05  4838e06    sign-off    +30.4      0.0        +8.1       5         0      13,593     ``r05_release.rst``
r06  4838e06    power       n/a        n/a        n/a        n/a       n/a    13,593     ``r06_power_baseline.rst``
r07  n/a        global      +17.0      0.0        +5.0       7         n/a    13,439     ``r07_clock_power.rst``
r07  n/a        global      +21.4      0.0        +5.0       n/a       n/a    n/a        ``r07_hold_cells.rst``
r08  85d3181    routed      +38.1      0.0        +9.4       20        0      13,343     ``r08_unit_gates.rst``
r09  de4f1fe    sign-off    +38.1      0.0        +9.4       20        0      13,343     ``r09_release.rst``
r10  740021f    sign-off    +38.1      0.0        +9.4       20        0      13,343     ``r10_release.rst``
r11  8b348a4    sign-off    +34.2      0.0        +9.6       10        0      13,422     ``r11_release.rst``
r12  22fb4ad    ECO         +34.2      0.0        +9.4       n/a       0      13,422     ``r12_eco_release.rst``
r13  ffee33d    clock tree  n/a        n/a        n/a        n/a       n/a    n/a        ``r13_free_tree.rst``
r14  n/a        sign-off    +15.3      0.0        +7.2       5         0      13,747     ``r14_1600_trials.rst``
r15  b234ab4    sign-off    +16.0      0.0        +7.6       5         0      13,747     ``r15_release.rst``
r16  1e19245    GDS         n/a        n/a        n/a        5         0      13,747     ``r16_handoff_views.rst``
r17  8765ce1    sign-off    +2.1       0.0        +7.2       14        0      14,892     ``r17_throughput_release.rst``
r18  f91cd77    sign-off    +2.1       0.0        +7.2       14        0      14,892     ``r18_locked_bench.rst``
===  =========  ==========  =========  =========  =========  ========  =====  =========  ==========================

The r04 row is the tree of the slow corner with a routed setup margin of
30 ps, signed off in full. Its trials are listed in its record. r05 is the
release: one ``make signoff`` from a fresh clone with an empty build
folder, on the routed setup margin of 34 ps.

r06 prices the r05 layout by group and builds nothing. The two r07 rows
are the best trials on the r05 netlist at global route, of the clock tree
sized by level and of the scan chains stitched again after the tree; the
threshold swap of r07 ran on the routed r05 database alone. r08 is the
routed trial of the adopted tree with the unit gates (rC, sign-off's
slack check alone), and r09 the release 1.1: the flow of commit
``85d3181`` (the same files as ``de4f1fe``, which adds the record of
sign-off's figures), signed off with the release bars. The overflow of
r08 and r09 is 20 global-route edges over their adjusted capacity, all
with free tracks. r10 is release 1.2, which changes only the hand-off
views. Its flow rebuilt the layout of r09 from commit ``740021f``, with
the same final DEF, and it was signed off with the release bars. An
earlier release run of commit ``1ab372e`` passed as well, before a review
of the views called for the changes that its record lists. r11 is the
layout of release 1.3 with its spare groups, and r12 the metal-only ECO
of release 1.4 on it, whose row gives sign-off's figures of the ECO
layout. Its record lists the four attempts of the ECO and the release
run of both. r13 traces the tree ahead of the unit gates of release 1.3
on fixed placements. From r14 on, WNS is setup at the 1.6 GHz grade
(625 ps). r14 is the best trial at 625 ps (trial T6, sign-off's slack
check alone), and r15 the release 2.0 layout, signed off at both grades
(+63.3 ps of setup at 690 ps). r16 rebuilt the layout of r15 from
commit ``1e19245``, with the same final DEF, and was not signed off. It
holds the scan chain order view, the shared timing inputs and the
extraction comparison at both grades, read on that layout. r17 is
release 2.1, the throughput repair of the RTL laid out in the frozen die
and signed off at both grades in the project's build. A first layout of
the same RTL, whose die the outline script had grown, failed the die
goal and is in the record. r18 signs off the layout of r17, rebuilt with
the same final DEF, with the locked testbench that follows the bank
table, at both grades and without ``--record``.

2. CI Time
==========

CI (``.ci/run``) was timed on commit ``b234ab4`` (release 2.0, the
commit of its release run) from a fresh clone, with an empty ``HOME``
and no other environment than the search path, at eight threads and the
lowest scheduling priority, while the release run used the machine. All
fourteen steps passed in 1,170 s (19.5 minutes), within the aim of 30
minutes, with the flow at 625 ps and the early sign-off of both speed
grades. A first run of the same steps on ``c4b23b2`` failed the
floorplan check (64.1% placed against 62% +-2) and the routed-slack
case, which no longer found the period on ``create_clock``; ``0e95536``
and ``ab1b123`` mend them. The steps took the times below, beside those
of commit ``8765ce1`` (release 2.1, record r17: sixteen steps with the
throughput step, 1,559 s at the lowest priority beside the sign-off
run of ``psw_1600``, whose flow built the same final DEF as the
project's build; CI of commit ``2b7a1e3``, which adds the schedule step
and the documents, passed seventeen steps in 1,530 s on an otherwise
idle machine, and CI of commit ``f91cd77`` with the copied locked
testbench of record r18 passed them in 1,606 s, with the same final
DEF), of commit ``2325a7f`` (the hand-off additions of record r16, fifteen
steps with the scan step, 1,105 s on an otherwise idle machine, whose
flow rebuilt the final DEF of r15), ``ffee33d`` (releases 1.3 and 1.4,
1,337 s) and ``cb6d446`` (release 1.2, 1,093 s for twelve steps).

================  ==========================================================  ========  ========  ========  ========  ========
Step              Command                                                     r17 (s)   r16 (s)   2.0 (s)   1.4 (s)   1.2 (s)
================  ==========================================================  ========  ========  ========  ========  ========
model             ``make model-test``                                         1         0         0         0         1
model-cases       ``make model-cases``                                        0         0         1         1         0
function          sign-off of lock, design, bench, coverage and mutants       323       198       200       173       185
bench             ``make bench``, all thirteen bench runs                     2         1         1         n/a       n/a
throughput        ``make rate-sweep model-throughput``                        19        n/a       n/a       n/a       n/a
unit-gates        ``make check-unit-gates check-unit-gates-case``             30        21        22        21        29
flow              ``make final``, synthesis to GDS                            398       290       350       391       392
scan              ``make check-scan-shift check-scan-shift-case``             44        32        n/a       n/a       n/a
lost-edges        ``make check-lost-edges check-lost-edges-case``             176       129       137       131       138
early             ``make early``, both grades from release 2.0                318       237       251       152       145
floorplan         ``make check-floorplan check-floorplan-cases``              13        10        10        12        2
route             ``make check-route``                                        15        10        10        11        10
route-cases       ``make check-route-cases``                                  99        74        79        77        86
abstract          the abstract at a top and against the layout, with cases    90        83        87        96        86
equivalence       ``make equivalence``                                        26        16        18        17        19
pins              ``make check-pins check-pins-case``                         5         4         4         n/a       n/a
eco               ``make eco eco-check eco-check-case eco-base-case``         n/a       n/a       n/a       178       n/a
eco-bench         sign-off of design and bench on the ECO configuration       n/a       n/a       n/a       77        n/a
================  ==========================================================  ========  ========  ========  ========  ========

An earlier timing of commit ``1ab372e``, whose abstract step held only
the top check and its cases (37 s), passed in 952 s on an idle machine.

In release 1.0 the threshold swap took 14 of the flow step's 16 minutes.
It spent nearly all of them in about 39,000 timing updates of its
bisection undo (record r07). The batched pass undoes only the swapped
cells on failing paths, and took 243 s of the flow in the release build
of r09, at eight threads.
