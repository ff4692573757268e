==========================================================
r09 Release 1.1: Idle Power, Clock Tree and Hold Cells
==========================================================

.. The signed-off layout of release 1.1, its release run and its figures against release 1.0

1. Runs
=======

The layout of release 1.1 was built from a fresh clone of commit
``85d3181`` beside the project's locked limits, with an empty ``build/``
and an empty ``HOME``. The sign-off command was first run on it with
``--record`` alone, since the release bars compare the figures with the
committed record and refuse to write it in the same run. That run gave
SIGNOFF PASS with the lock check passed (28 checks, 1,665 s), and its
``runs/signoff.csv`` was committed as ``de4f1fe``. A second fresh clone of
``de4f1fe`` was then built the same way with one command::

   make signoff SIGNOFF_ARGS="-j 8 --release"

It ended with exit status 0 after 2,323 s (39 minutes). The sign-off
command gave SIGNOFF PASS with the release bars, 29 checks passed and the
rest not applicable, the lock and record checks included, with both goals
met (die area 47,215.9 um2, lane throughput 0.995). Every own check
passed in the same run, and ``make handoff`` built every view. The
threshold swap of the flow is the batched pass of r07.

2. Sign-off
===========

The verdict lines of the release run are in ``excerpts/r09_signoff.txt``.
Setup is +38.1 ps at SS, from ``u_input.read_slot_data`` to
``u_input.configuration_base[46]``, and hold +9.4 ps at FF in both modes,
from ``scan_in[6]``. The static drop is 1.21% (8.4 mV) on ``VSS`` and
1.11% on ``VDD``. Two of sign-off's 30 drawn mutants survive. Mutant 16
is the position buffer address bit of release 1.0. Mutant 15 holds the
reset term of every wake flag at 1, which keeps the unit gates open and
changes no output; ``make check-unit-gates`` fails on it (its case
``unit_gates_always_awake``).

The worst setup path of r05's predecessor r04 ran through the reset
fanout from ``u_sync.logic_reset_q``. In r05 and r09 the worst paths lie
elsewhere, so the reset is not distributed through registered copies.

Sign-off's DRC deck reads 96 of the die's 480 windows of 10 um in a run.
The drc check was run again on the release layout with four other seeds,
each with its own output folder, as below.

=======  =======  ===========  ======  ==============================
Seed     Windows  Rules        Result  Time (s)
=======  =======  ===========  ======  ==============================
default  96       258          PASS    1,136 (in the release run)
2        96       258          PASS    1,495
3        96       258          PASS    1,384
4        96       258          PASS    1,455
5        96       258          PASS    1,504
=======  =======  ===========  ======  ==============================

The four seeded runs ran on the build of the ``--record`` run, whose
layout the release run rebuilt. Each run checks 96 windows drawn by its
seed; how far the draws overlap was not computed. Every run found no
marker outside the rule classes that stock blocks break, and no wire or
cell missing from the GDS.

3. Before and After
===================

The figures of release 1.1 against release 1.0 are below. Power is
standard-cell power at 100 C from the own idle-power check and ``make
power-groups`` on the routed layout, clock network power is the tree and
the gates with the wire they drive, and sign-off figures are at SS for
setup and FF for hold.

=============================================  ==============  ==============
Figure                                         r05 (1.0)       r09 (1.1)
=============================================  ==============  ==============
full-load power, TT                            36.01 mW        35.51 mW
full-load power, SS                            29.77 mW        29.52 mW
idle power, TT                                 3.63 mW         0.98 mW
idle power, SS                                 3.80 mW         1.70 mW
idle ratio, TT and SS                          10.08%, 12.75%  2.75%, 5.76%
clock network power at full load, TT           10.45 mW        9.57 mW
clock skew at SS (FF)                          35.2 (25.9) ps  43.2 (27.5) ps
clock insertion at SS (FF)                     297.9 (177.1)   322.4 (191.7)
hold cells, share of cell area                 8,712, 4.34%    5,072, 2.98%
SLVT share of cells                            7.48%           9.31%
leakage at full load, TT and SS                0.12, 0.90 mW   0.13, 0.95 mW
sign-off setup at SS                           +30.4 ps        +38.1 ps
sign-off hold at FF, both modes                +8.1 ps         +9.4 ps
routed cells (taps and fill not counted)       89,237          85,190
=============================================  ==============  ==============

4. Aims
=======

The aims of the release are listed below with their results.

==========================================  ===================================  =====
Aim                                         Result                               Met
==========================================  ===================================  =====
idle power at least 30% below r05           -73% at TT, -55% at SS               yes
clock network power 15% below r05, TT       -8.5%                                no
skew at most 45 ps at SS                    43.2 ps                              yes
insertion at most 340 ps at SS              322.4 ps                             yes
hold cells at most 3% of cell area          2.98%                                yes
sign-off hold at least +8 ps at FF          +9.4 ps in both modes                yes
batched swap with the same leakage          1.5% more at SS, 3.5 times faster    no
sign-off setup at least +30 ps              +38.1 ps                             yes
==========================================  ===================================  =====

The clock power aim was met only with trees whose routed skew reached
55.9 ps, and three such attempts are in r08. The swap's loss of leakage
came from which half of a failing batch is undone; five and eight tries
a cell gave the same figure (r07).

5. Not Run
==========

The extraction comparison (``make compare-extraction``) was not run on
this layout. No top has read the LEF abstract or the timing models.
