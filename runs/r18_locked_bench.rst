==============================================================
r18 Release 2.1 with the Testbench That Follows the Bank Table
==============================================================

.. Sign-off of release 2.1's layout with the copied locked testbench

1. Change
=========

The locked testbench was changed to follow the bank table of the
Hollandite-PSW Interface, section 4.2, and copied at commit ``10678e7``.
Its model takes the set's table offset in ``fold_bank`` and gives
``bank_mate``, an index of the same tag and bank in a later set. The
``repeat`` run's cases of four lanes on one bank and the ``random`` run's
group use it, so they meet on one bank again, where release 2.1's table
had put indices 16 apart into different banks. The fill monitor counts
both entries of each bank's output stage. The RTL, the constraints and
the flow are those of release 2.1 (commit ``8765ce1``).

2. Runs
=======

All runs were made on commit ``f91cd77``, which adds documents to the
copy, in a build folder that began empty.

- ``make bench``: 13 of 13 runs pass, ``workload`` gives
  ``lane_throughput`` 0.970.
- The fill monitor, compiled with the bench, one run each:

  ==================  ====  ==========  =====
  Run                 Rows  Macro rows  Beats
  ==================  ====  ==========  =====
  ``repeat``          17    6           17
  ``index_stall``     15    5           15
  ``packed_stall``    13    4           13
  ``workload``        6     1           9
  ==================  ====  ==========  =====

  The figures are the same in every lane.
- Sign-off's lock, design and bench checks pass at both grades, and its
  coverage and mutant checks at 1.6 GHz leave the survivors of r17: 11,
  15, 16, 28 and 97.
- ``make final`` rebuilt the layout from synthesis to the GDS in 453 s at
  8 threads, with the final DEF of r17 (SHA-256 ``be64188eb49976fa...``).
- ``make signoff SIGNOFF_ARGS="-j 8"`` ended with exit status 0 after
  93 minutes. ``signoff/psw_1600.toml`` and ``signoff/psw.toml`` each gave
  SIGNOFF PASS with 29 checks, the record check included, so every
  figure lies within 2% of r17's. The sign-off figures equal r17's:
  setup +2.1 ps and hold +7.2 ps at 625 ps, setup +67.1 ps at 690 ps,
  throughput 0.970, power 169.89 mW at 1.6 GHz. The bench runs, the
  rate sweep (lowest 0.943), the cycle model (lowest 0.944), the ten own
  checks (utilization as its listed miss), 23 cases, the pin check and
  the hand-off view checks gave r17's figures. The schedule cases flag
  448,544 and 976 cycles with the copied bench, against 439,120 and
  1,004 with the bench of release 2.1. The lines are in
  ``runs/excerpts/r18_signoff.txt``.

The clock arrivals of the rebuilt layout at SS, from the clock report,
give the status of section 16.8 of the Hollandite-PSW Specification. The
packed output register's data flops are clocked at 346.9 to 350.7 ps,
21.1 ps behind the flop mean of 328.2 ps, and its header pointer 4.6 ps
behind. The latest other sink is a hash bank's write register at
349.0 ps and the earliest the reset synchronizer's last flop at
301.5 ps. Sign-off's SS timing of the ``func`` mode at 625 ps gives
+26.5 ps at the ``vertex_valid`` ends on the input entry gates' enables.

3. Not Run
==========

The sign-off run was not recorded with ``--record``, and no release run
from a fresh clone was made. The locked testbench's table of largest fills in its own
README gives figures of an earlier release (10 rows in ``workload``, 13
in ``index_stall``), and was left as copied.
