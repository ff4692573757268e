==========================================================
r02 First Routed Layout and Sign-off
==========================================================

.. Clock tree, routing, GDS and the first full sign-off run

1. Run
======

The trial netlist was taken through the project's clock script, repair at
SS (setup) and FF (hold), global and detailed routing on M2 to M7, fill
and the GDS merge, and one full sign-off run was made on it.

2. Results
==========

The flow's figures by stage are below (setup at SS, hold at FF).

=========================  ===========  =========  ==========  ========  ==========
Stage                      Setup (ps)   Hold (ps)  Insertion   Skew      Hold cells
=========================  ===========  =========  ==========  ========  ==========
clock tree, repaired       +6.6         +6.0       307.7 ps    35.4 ps   3.91%
global route, repaired     +21.9        +7.3       329.3 ps    43.7 ps   5.18%
final, extracted           +30.8        +3.6       302.2 ps    42.3 ps   5.18%
=========================  ===========  =========  ==========  ========  ==========

The full sign-off run ended SIGNOFF FAIL with 25 checks passing and three
failing:

::

   FAIL  ir    drop/VDD: 4.8539 % (at most 3), 34 mV at g_lane[2].u_position_buffer...
   FAIL  rtl   979 of 16719 registers' next states differ from the RTL: u_hash...
   ERROR record runs/signoff.csv has no row for psw

3. Fixes
========

The drop sat at the position-buffer SRAMs and came mostly from lateral
resistance in M6 and M7. Those straps now share the 5.4 um pitch of M5,
with an M8 mesh at 10.8 um; a sign-off run of the grid and drop checks
then gave 1.11% (VDD) and 1.30% (VSS). The unpaired registers are all in
the hash unit, whose netlist the equivalence check proves equal to the
RTL with registers free, so the unit is listed as restructured. The
record needs a full run with ``--record``, which was not completed.

4. Own checks
=============

On the same layout the project's checks gave: scan shift through all 16
chains of 1,047 flops, insertion 318.5 ps and skew 55.0 ps at SS, SLVT
17.2%, hold cells 5.84%, idle power 11.9% at TT and 16.9% at SS (limit
15%), and packed_header unknown after reset, which was then fixed in the
RTL.

A trial threshold swap on the routed DEF (cells with setup slack moved
from SLVT to LVT and LVT to RVT in batches, undone where the worst slack
fell below 10 ps) cut standard-cell leakage at SS from 1.88 to 0.58 mW.
Run inside the flow at global route with the same margin, it left the
extracted layout at -18.7 ps, so global-route parasitics read setup too
well here and the margin must be larger. It is not in the flow yet.
