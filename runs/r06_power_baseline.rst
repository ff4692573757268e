==========================================================
r06 Power of Release 1.0 by Group
==========================================================

.. Standard-cell power of layout r05 split by clock and logic group

1. Method
=========

The routed layout of release 1.0 (r05, commit ``4838e06``) was priced
with ``make power-groups`` on the activity that the idle-power check had
recorded in that build. The method is that of the specification's idle
power section: the ``workload`` and ``idle`` runs of the testbench on the
routed netlist, every net inside ``psw`` annotated from the start of each
run's measured window, and the routed parasitics, at TT and SS, 100 C.
The script traces the clock network from the ``clk`` port. A buffer is
counted in the tree above the gates until the first clock gate, and in
the tree behind the gates after it. Register and SRAM clock pins end the
branches. Hold cells are the delay cells of hold repair, and the SRAMs are
left out, as in the idle-power check. Dynamic power is the internal and
switching power of each cell, the switching power of a net being counted
at its driver, so the tree's figures include the wire and pin load that
it drives. Leakage is given for all cells together.

2. Results
==========

The table below gives the dynamic power of each group in mW, and the
leakage and totals of the four cases.

=========================================  ======  ========  ========  ========  ========
Group                                      Cells   Load TT   Load SS   Idle TT   Idle SS
=========================================  ======  ========  ========  ========  ========
Clock tree from the port to the gates      123     2.436     1.930     2.436     1.930
Clock gates                                250     0.424     0.353     0.161     0.154
Clock tree behind the gates                1,145   7.592     6.015     0.004     0.003
Flops on the ungated tree                  508     1.112     0.892     0.897     0.717
Flops behind the gates                     16,244  12.879    10.284    0.007     0.005
Hold cells                                 8,712   0.608     0.488     0.000     0.000
Other logic                                62,115  10.842    8.908     0.001     0.001
Leakage, every cell                                0.120     0.901     0.125     0.985
Standard-cell total                                36.013    29.770    3.631     3.795
Clock network (tree and gates)                     10.452    8.298     2.601     2.087
=========================================  ======  ========  ========  ========  ========

The totals equal those of the idle-power check of r05 (36.01 and 3.63 mW
at TT, 29.77 and 3.80 mW at SS, ratios 10.08% and 12.75%). Flop power is
the flops' internal power, which at idle is their clock pins alone.

3. Reading
==========

At idle, the 123 buffers above the gates take 2.44 mW at TT, two thirds
of the idle power. They drive the clock across the die to the 250 gates
and to the 508 flops on the ungated tree, and those flops take another
0.90 mW. The gates themselves take 0.16 mW and leakage 0.13 mW at TT
(0.99 mW at SS, a quarter of the idle power there). The 508 ungated flops
are control state (valid bits, FIFO pointers, credit and occupancy
counters, draw counters and pending flags) and the three flops of the
reset synchronizer. A second gating level that stops the tree of each
unit at idle would remove most of the first, second and fourth rows.

At full load the clock network takes 10.45 mW at TT, 29% of the
standard-cell power, three quarters of it in the 1,145 buffers behind the
gates. Every buffer of the tree is a BUFx12f.

4. Not Covered
==============

The SRAMs' clock and access power is outside these figures, as in the
idle-power check. The split of a flop's internal power between its clock
pin and its data is not made at full load.
