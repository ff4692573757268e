==========================================================
r15 Release 2.0: One Layout at 1.6 GHz and 1.45 GHz
==========================================================

.. The layout of release 2.0, its sign-off at both grades and its figures against release 1.3

1. Runs
=======

The layout is the flow of trial T6 (record r14) with the threshold
swap's tolerance at 2 ps, built from synthesis to the GDS at 625 ps and
8 threads. It was signed off with ``--record`` on both configurations,
``signoff/psw_1600.toml`` (SIGNOFF PASS, 28 checks passed, 31 minutes at
``-j 8``) and ``signoff/psw.toml`` (SIGNOFF PASS, 28 checks passed, 36 minutes), and the figures of
both runs are in ``runs/signoff.csv``. The own checks, the pin check, the
clock cases and the hand-off views with their read-back passed on the
same build.

The release run was one ``make signoff SIGNOFF_ARGS="-j 8 --release"``
from a fresh clone of commit ``b234ab4`` beside the locked limits, with
an empty ``build/`` and an empty ``HOME``. It ended with exit status 0
after 4,016 s, and rebuilt the same final DEF (SHA-256 ``2040dfb0...``).
Both configurations gave SIGNOFF PASS with the release bars, 29 checks
each with the lock and the record, and all thirteen bench runs, the own
checks at both grades, the pin check, the clock, floorplan, abstract,
model and reset cases (19 caught) and the view checks passed. Its lines
are in ``runs/excerpts/r15_release.txt``. CI on the same commit passed
its fourteen steps in 1,170 s (``runs/runs.rst``).

2. Figures
==========

The figures of release 2.0 are compared below with those of release 1.3
(r11). Setup, hold and IR drop are sign-off's; the clock, SLVT, hold-cell,
utilization and power figures come from the own checks, and leakage from
the flow's report after the swap.

=================================  =========================  =========================
Figure                             r11 (release 1.3)          r15 (release 2.0)
=================================  =========================  =========================
setup at 690 ps, SS                +34.2 ps                   +63.3 ps
setup at 625 ps, SS                not signed off             +16.0 ps
hold, FF                           +9.6 ps                    +7.6 ps
clock insertion, SS                319.7 ps                   339.8 ps
clock skew, SS                     44.5 ps                    57.1 ps
clock-path slew, SS                82.2 ps                    82.4 ps
hold cells                         2.54% of cell area         2.97%
SLVT cells                         9.09%                      15.05%
cell leakage, SS, flow             0.890 mW                   1.295 mW
idle power, 1.45 GHz, TT and SS    3.06%, 6.02%               2.56%, 6.71%
idle power, 1.6 GHz, TT and SS     3.03%, 5.71%               2.51%, 6.28%
full-load cell power, 1.45 GHz     36.15 mW TT, 30.03 mW SS   37.15 mW TT, 31.49 mW SS
full-load cell power, 1.6 GHz      39.90 mW TT, 33.05 mW SS   40.99 mW TT, 34.62 mW SS
block power, sign-off, TT          161.8 mW at 1.45 GHz       171.6 mW at 1.6 GHz
IR drop, worst rail, 1.6 GHz       not signed off             1.23% (VDD)
IR drop, worst rail, 1.45 GHz      1.47% (VSS)                1.12% (VDD)
utilization, floorplan and routed  62.03%, 64.7%              62.43%, 65.4%
cells, synthesized and routed      70,212, 85,774             71,577, 89,379
wire length                        791,782 um                 808,870 um
flow, synthesis to GDS             391 s (CI of ffee33d)      347 s
=================================  =========================  =========================

The figures of r11 at 1.6 GHz are the own check's pricing of release
1.3's layout at that grade. The idle and full-load powers of release 1.3
and 2.0 come from the same check, whose 1.6 GHz pricing scales the
recorded activity to the grade's period (Hollandite-PSW Specification,
section 13).

3. Worst Paths
==============

Sign-off's worst setup path at 1.6 GHz runs from ``packed_ready`` into a
load select of the packed output register. Hold is the smaller side on
the same kind of end, since ``packed_ready`` has no minimum input delay
and the register is clocked late on purpose. Sign-off's figures are::

    figures: period_ns=0.625 setup_slack_ns=0.015987 hold_slack_ns=0.007634
    SIGNOFF PASS psw_1600: 28 passed

4. Not Run
==========

No chip top was timed with the views. ``make compare-extraction`` was
not run on this layout, and the largest difference between the flow's
and sign-off's extraction at 625 ps is that of trial T4b (17.8 ps,
record r14).
