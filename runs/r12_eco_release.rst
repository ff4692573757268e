==========================================================
r12 Release 1.4: Lane Masks by a Metal-Only ECO
==========================================================

.. The ECO of release 1.4 on the routed layout of release 1.3, its attempts, its sign-off and the release run of both

1. Targets
==========

The targets of the ECO were set in the Hollandite-PSW Specification,
section 15.5, before its first run: at most 8 spares and 16 rerouted
nets, no cell added, removed, moved or resized, GDS changes on M1 to M5
and V0 to V4 alone, sign-off setup and hold not negative, and no endpoint
off the changed paths losing more than 2 ps. ``signoff/psw_eco.toml``
holds the frozen table (base layers, pins, pin order, outline, ports,
clock tree, and V5 to M9) and the cell and net goals, and ``make
eco-check`` holds the rest.

2. Attempts
===========

Each attempt ran ``make eco`` on the routed layout of release 1.3 (r11),
whose DEF the stage holds against ``eco/base_release.sha256``. The
setup and hold columns give the least slack of the six mask registers,
from the ECO report with the flow's extraction, unless sign-off is
named.

====  ==========================================  ======  ====  ================  ================  ==========================
No.   Change                                      Spares  Nets  Setup SS (ps)     Hold FF (ps)      Result
====  ==========================================  ======  ====  ================  ================  ==========================
1     cut at the port buffers' output nets        7       13    -90.4             +21.6             setup missed
2     cut at the data pins, mapped for depth      6       13    +59.8             +7.1              3.59 ps lost off the paths
3     changed nets at twice the spacing           6       13    +62.5             +6.5              sign-off hold -0.13 ps
4     a spare buffer where hold cells stood       8       16    +37.5             +18.4             every target met
====  ==========================================  ======  ====  ================  ================  ==========================

The first attempt took the new logic's inputs and output at the port
buffers' nets, so the path from ``vertex_side[0]`` ran through that
port's hold cells, three levels of spare gates (NAND2, OR2, NOR2) and
then the hold cells of ``vertex_side[3]``. The cut moved to the
registers' data pins (design review, finding 22), and the mapper was
made to keep the mapping of least depth: two levels of one group's
NAND2, NOR2 and INV cells. An endpoint off the changed paths,
``g_lane[1].u_quantizer.stage3_position[38]``, then lost 3.59 ps of its
137.7 ps setup through coupling: its net runs beside a new net, and its
load rose from 2.05 to 2.34 fF. With the changed nets routed at twice
the normal spacing the largest such loss fell to 0.71 ps, but sign-off
read -0.13 ps of hold at FF on ``u_input.g_entry[1].entry[515]``, where
the cut had left two hold cells behind. A new net whose registers were
driven by hold cells now keeps a hold delay: the nearest spare buffer,
the function of most inputs first. The buffer gives about the 10 ps of
the flow's hold margin at FF, at half a delay cell's setup cost.

3. Result
=========

``make eco`` took 148 s in its timed steps (synthesis 13 s, comparison
5 s, mapping 24 s, routing 8 s, GDS 12 s, layer comparison 37 s,
timing 18 s, equivalence 19 s). The changed registers are the mask bits
1 to 3 of both pin-register entries, ``u_input.g_entry[0/1].entry[513]``
to ``[515]``, found by the register comparison of the base and patched
synthesis and no other. The spares used are below.

===================  =========  ================  ===============================
Spare                Cell       Place (um)        Function
===================  =========  ================  ===============================
``spare_0_nand2_1``  NAND2x1    (10.80, 14.72)    n0 = NAND(s0, s1)
``spare_0_nand2_0``  NAND2x1    (10.48, 14.72)    n1 = NAND(s2, s3)
``spare_0_inv_0``    INVx2      (13.72, 14.45)    n2 = INV(s2)
``spare_0_nor2_0``   NOR2x1     (10.64, 14.45)    n3 = NOR(n0, n1)
``spare_0_nor2_1``   NOR2x1     (11.50, 14.45)    entry[514] = NOR(n2, n0)
``spare_0_inv_1``    INVx2      (13.93, 14.45)    n4 = INV(n0)
``spare_0_buf``      BUFx4      (14.23, 14.45)    entry[515] = n3, hold delay
``spare_10_buf``     BUFx4      (14.55, 38.20)    entry[513] = n4, hold delay
===================  =========  ================  ===============================

The inputs s0 to s3 are the outputs of the input buffers of
``vertex_side[0]`` to ``[3]`` (``net828`` to ``net831``). The 16
rerouted nets are the three new data nets, five nets between the spares,
the four port buffer nets, the two old data nets that lost their pins
and the tie nets of groups 0 and 10. Four hold cells (``hold24821``,
``hold24824``, ``hold29913``, ``hold30167``) stay in place without a
load. The spare flops were not used, so the scan chains are unchanged.

The per-layer comparison of the two GDS files finds changes on M2 (69
areas), V1 (86), V2 (98), M3 (67), V3 (49), M4 (45), V4 (44) and M5 (22)
only, of the 42 layers compared. Those eight masks are made again for
release 1.4. Sign-off's frozen check found 0 changes of base layers,
pins, pin order, outline, ports, clock tree and every layer from V5 to M9,
and counts 16 nets rerouted.

=============================================  ==============  ==============
Figure                                         r11 (1.3)       r12 (1.4)
=============================================  ==============  ==============
setup, sign-off, SS                            +34.2 ps        +34.2 ps
hold, sign-off, FF                             +9.6 ps         +9.4 ps
setup, SS, ``entry[515]`` of entry 0 (1)       +180.8 ps       +37.5 ps
hold, FF, ``entry[515]`` of entry 1 (1)        +25.3 ps        +18.4 ps
largest loss off the changed paths (1)         n/a             0.87 ps
synthesized cells                              70,212          70,145
wire length                                    791,782 um      791,875 um
=============================================  ==============  ==============

(1) With the flow's extraction, from the ECO report. Sign-off reads
+40.8 ps of setup at ``entry[515]`` of entry 0, and no mask register
among the worst hold endpoints at FF.

The ECO netlist is proved equal to the patched RTL, and sign-off's
equivalence check proves the netlist against the patched synthesis
(16,798 registers). The patched bench, with the runs ``masks`` and
``masks_random``, passes on the patched RTL and in gate simulation of
the synthesized and the ECO netlists. Sign-off's mutant run on the
patched RTL caught 28 of 30 (mutants 15 and 16 as in release 1.3) and
20 of 20 in control logic.

4. Release Run
==============

Both releases were built and signed off by one command from a fresh clone
of commit ``ffee33d`` beside the project's locked limits, with an empty
``build/`` and an empty ``HOME``::

   make signoff SIGNOFF_ARGS="-j 8 --release"

It ended with exit status 0 after 4,388 s (73 minutes). The flow rebuilt
release 1.3's final DEF with the checksum that ``eco/base_release.sha256``
keeps, so the ECO started, and the ECO's final DEF equals that of the
record run byte for byte. The sign-off command gave SIGNOFF PASS with the
release bars on ``signoff/psw.toml`` (29 checks passed, lock and record
included) and on ``signoff/psw_eco.toml`` (30 checks passed, the frozen
table, the seven goals and the record included). Every own check passed
on both layouts, the ECO check and its two cases, the patched bench in
the four-state simulator, the floorplan check's spare cases, and every
view check of both layouts with its cases (31 cases caught, none
missed). The verdict lines are in ``excerpts/r12_release.txt``.

CI (``.ci/run``) passed its fourteen steps, the ECO among them, in
1,337 s from a fresh clone of the same commit, beside the release run
(``runs.rst``, section 2).
