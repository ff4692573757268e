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
===  =========  ==========  =========  =========  =========  ========  =====  =========  ==========================

The r04 row is the tree of the slow corner with a routed setup margin of
30 ps, signed off in full. Its trials are listed in its record. r05 is the
release: one ``make signoff`` from a fresh clone with an empty build
folder, on the routed setup margin of 34 ps.

2. CI Time
==========

CI (``.ci/run``) was timed on commit ``8684064`` from a fresh clone, with
an empty ``HOME`` and no other environment than the search path, at
eight threads on an otherwise idle machine. All nine steps passed in
1,523 s (25.4 minutes), within the aim of 30 minutes. The steps took the
times below.

================  ==========================================================  ========
Step              Command                                                     Time (s)
================  ==========================================================  ========
model             ``make model-test``                                         1
model-cases       ``make model-cases``                                        0
function          sign-off of lock, design, bench, coverage and mutants       215
flow              ``make final``, synthesis to GDS                            986
early             ``make early``                                              187
floorplan         ``make check-floorplan``                                    1
route             ``make check-route``                                        13
route-cases       ``make check-route-cases``                                  97
equivalence       ``make equivalence``                                        23
================  ==========================================================  ========

The flow step costs the most, and within it the threshold swap on the
routed layout (14 minutes of the 16). Synthesis to the ECO took under
three minutes. CI stays within its aim, so the swap was left as it is,
and no step was dropped.
