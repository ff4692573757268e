==========================================================
Hollandite-PSW Metal-Only ECO
==========================================================

.. Scripts and start checksum of the block's metal-only ECO

1. Design
=========

The scripts of this folder build a functional change into a routed base
layout as a metal-only ECO, by the procedure of the Hollandite-PSW
Specification, section 15.4. The change is a set of patches to the RTL,
the testbench and the reference model, which ``make eco`` applies to a
copy in the build folder, so the committed ``rtl/``, ``tb/`` and
``model/`` stay those of the base release.

Release 1.4 was built this way from the layout of release 1.3, with the
lane-mask change of section 15.6. Release 2.0 holds that change in its
RTL, so its patches have left this folder. Release 1.4 builds from its
own commit, ``ffee33d`` (``make signoff``, which then runs the ECO and
its sign-off configuration). An ECO of release 2.1 starts by writing the
checksum of release 2.1's final DEF into ``base_release.sha256`` and its
patches into this folder, and adds a sign-off configuration with a
frozen table, as release 1.4 did. Without a patch, ``make eco`` stops.

The files are listed below.

=============================  ================================================
File                           Content
=============================  ================================================
``base_release.sha256``        checksum of the final DEF of the base release
                               that the ECO must start from (release 1.3's)
``eco.mk``                     the stage and its checks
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
