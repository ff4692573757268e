==========================================================
Hollandite-PSW Metal-Only ECO
==========================================================

.. Patches, scripts and start checksum of the ECO of release 1.4

1. Design
=========

Release 1.4 is built as a metal-only ECO of the routed layout of release
1.3, by the procedure of the Hollandite-PSW Specification, section 15.4.
The patches of this folder change a copy of the RTL, the testbench and
the reference model, and ``make eco`` builds the change into the base
layout with its spare cells. The committed ``rtl/``, ``tb/`` and
``model/`` stay those of release 1.3.

The files are listed below.

=============================  ================================================
File                           Content
=============================  ================================================
``01_lane_mask_rtl.patch``     the lane-mask rule in the pin registers of
                               ``psw_input``
``02_lane_mask_model.patch``   the rule in the reference model, with its test
``03_lane_mask_bench.patch``   the rule in the bench's model, the runs
                               ``masks`` and ``masks_random``, and the cases
                               that the patched model writes
``design.json``                the patched copy as sign-off reads it
``base_release.sha256``        checksum of release 1.3's final DEF, which the
                               ECO must start from
``eco.mk``                     the stage, its checks and its sign-off
``eco_function.py``            new next-state functions of the changed
                               registers
``eco_liberty.py``             cell functions and netlists, read from Liberty
                               and Verilog
``eco_map.py``                 mapping of the functions onto free spares
``eco_splice.py``              the routed nets spliced into the patched DEF
``eco_xor.py``                 GDS of both layouts compared layer by layer
``eco_strip_spares.py``        unused spares taken off the equivalence copy
``eco_check.py``,              report and targets of the ECO
``eco_results.py``
=============================  ================================================

2. Running
==========

``make eco`` runs on a finished base layout (``make final``) and writes
its report to ``build/eco/eco_report.txt`` and its layout to
``build/orfs/results/asap7/psw/eco/``. The patches apply in name order
with ``patch -p1`` from the copy's root, ``build/eco/src``. The start
checksum changes only with a new base release.
