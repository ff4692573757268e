==========================================================
r05 Release 1.0: One make signoff from a Fresh Clone
==========================================================

.. The signed-off layout of release 1.0 and the run that made it

1. Run
======

A fresh clone of commit ``4838e06`` was built with one command, as a new
user would, with an empty ``build/`` folder, an empty ``HOME`` and no
other environment than the search path::

   make signoff SIGNOFF_ARGS="-j 8 --record"

The command ran synthesis, the floorplan, placement, the clock tree,
global and detailed routing, the timing ECO, the threshold swap, the final
report and the GDS merge at the default eight threads, then the sign-off
command in full, the seven own checks and ``make handoff``. It ended with
exit status 0 after 47 minutes (2,805 s). The ``--record`` option wrote the
run's figures to ``runs/signoff.csv``, which was committed from it, so the
sign-off's record check was not applicable in this run.

The placed database was identical to that of the r04 build, and the ECO
met its margins after the same two rounds as the r04 trial with the 34 ps
margin (5,671 and 24 nets routed again, setup +34.7 ps and hold +10.1 ps
after extraction).

2. Sign-off
===========

The verdict and the figures of the sign-off command are below.

::

   PASS  slack        33 of 33 items passed, 359 s
   PASS  drc          3 of 3 items passed, 1150 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=71339 die_area_um2=47216 cell_area_um2=13593 power_mw=161.73
            period_ns=0.69 setup_slack_ns=0.030443 hold_slack_ns=0.008107
            bench_lane_throughput=0.995 timed_endpoints=68872
   SIGNOFF PASS psw: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that could judge passed, and the two goals were met: the die
area of 47,215.9 um2 against at most 47,216 um2, and 0.995 vertices per
lane per cycle against at least 0.875. Setup was +30.4 ps at SS and hold
+8.1 ps at FF, the same in the ``func`` and ``shift`` modes (+23.9 ps of
hold at SS). The static drop was 1.42% (9.9 mV) on ``VSS`` and 1.17% on
``VDD``. Mutant 14 survived, as the specification's known weaknesses
state. All verdict lines are in ``excerpts/r05_signoff.txt``.

The clone stood outside the project's home folder, so the lock check
found no locked limits to compare and was not applicable. The limits file
of the clone is the one that the r04 run and the CI run compared with the
locked copy and found equal.

3. Own Checks and Hand-off
==========================

The own checks gave the figures below.

====================  ==================================================
Check                 Result
====================  ==================================================
idle power            10.08% at TT, 12.75% at SS, 100 C (limit 15%)
clock report          insertion 297.9 ps, skew 35.2 ps at SS; 177.1 ps
                      and 25.9 ps at FF
hold buffers          4.34% of cell area (SRAM 1.16, scan 2.46, other 0.71)
SLVT share            7.48% of cells
utilization           62.19% on the floorplan
scan shift            16 chains of 1,047 flops
reset X               no control output unknown after reset
====================  ==================================================

``make handoff`` wrote every view of the Hollandite-PSW Integration Notes,
section 7. The pin-order check passed on the LEF abstract
(west 530 pins on M4, north 130 on M5, east 259 on M4, south 35 on M5,
supplies on M9). The timing models equal flat timing within 0.01 ps on every setup
and hold arc. The clock-to-output arcs carry no OCV derate and differ
from flat timing by up to 23.6 ps at SS and 13.4 ps at FF, as the integration notes describe.

4. Not Run
==========

The routed-layout gate, its bad-input cases and the equivalence of the
routed netlist are CI steps and were not part of this run. CI ran them
on commit ``8684064``, whose flow files equal those of ``4838e06``, from
a fresh clone (the CI time section of the run table). The layout picture was made
from this build with ``make routed-picture``.

After the run, the hold-repair option of the flow scripts was moved into
``tools/tools.mk`` (commits ``5775472`` and ``d386097``). The global-route
database built from those commits has the same checksum as r05's, so the
layout is unchanged.
