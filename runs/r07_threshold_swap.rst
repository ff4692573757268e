==========================================================
r07 Threshold Swap as a Batched Pass
==========================================================

.. Run time and result of the leakage recovery on the r05 ECO database

1. Run
======

The threshold swap of ``flow/leakage.tcl`` moves cells of the routed
Hollandite-PSW layout from SLVT to LVT and RVT by slack. In release 1.0
(r05) it took about 14 of the 16 minutes of the flow in CI. Both the r05
script and the new one were run on the r05 ECO database
(``5_4_eco.odb``, MD5 ``62f96cc0``) with four threads, in the environment
of the Makefile's ``leakage`` rule. The clock-tree, global-route and ECO
stamps changed when the hold-repair option moved into ``tools/``, so
``make leakage`` would have rebuilt those stages. The stage's recipe was
therefore run alone, on a copy of the database. The machine was shared
with another flow run, so the r05 script took 17.6 minutes here against
about 12 in the r05 build.

2. Where the Time Went
======================

The r05 script was run once with a timer on each of its figures. Its
passes at 104, 64 and 44 ps took 378, 329 and 331 s, and the table below
gives the calls behind them.

==================================  ========  ========
Work                                Calls     Time (s)
==================================  ========  ========
load, extraction and SDC            1         12.2
candidate lists (slack per pin)     3         2.2
worst setup slack (timing update)   38,987    1,004.3
worst hold slack                    12,454    0.9
slew and capacitance counts         10,686    27.0
leakage report                      5         2.0
==================================  ========  ========

The 50 batches led to 38,982 trials, of which 28,298 failed and were
undone. The slack queries, the extraction and the reports are cheap.
Nearly all of the time went into incremental timing updates of about
26 ms each, almost all for the bisection. Even the first pass, which kept
51,511 of 52,704 candidates, needed 10,162 trials to find the other 1,193.

3. Change
=========

A batch is now checked once. If it misses a margin, the swapped cells on
the worst path of each failing endpoint are looked up, and the more
critical half of them is undone in one step for all such paths at once.
The check is repeated until the batch meets the margins. Undone cells go
to the front of the next batch and are tried up to four times more. Each
pass is cut into eight batches. A path that holds no swapped cell names
those on its nets, on the pins of its two registers and on their clock
tree. A newly broken slew or capacitance limit names the cell at the pin
or its driver. Where no cell is named, the batch falls back to bisection.

The port delays count from the clock arrival at one register pin (the
SDC's ``-reference_pin``). A swapped register on that pin's clock nets
shifts every port path, which gave a hold miss of 9.97 ps on a vertex
input that no path could name. The 44 cells on those nets are now kept
with the clock tree. A last pass
goes down to the 34 ps margin itself, since the passes are now cheap
enough. The stage's own log shows the passes below.

::

   threshold 104 ps:  52664 candidates,  50738 swaps so far, setup 34.0 ps, hold 10.0 ps, leakage 1.243 mW
   threshold  64 ps:  15063 candidates,  62726 swaps so far, setup 34.0 ps, hold 10.0 ps, leakage 0.975 mW
   threshold  44 ps:  11771 candidates,  67851 swaps so far, setup 34.0 ps, hold 10.0 ps, leakage 0.846 mW
   threshold  34 ps:  19734 candidates,  68544 swaps so far, setup 34.0 ps, hold 10.0 ps, leakage 0.831 mW

The new pass ran 102 batches with 3,251 rounds of undo. It fell back to
bisection 14 times, for 5,959 cells, of which 5,910 were kept.

4. Results
==========

The table below compares both scripts on the same input. Leakage is that
of the standard cells without the SRAMs. Counts are standard cells
without taps, fill and decap (89,237).

==================================  ==========  ==========  ==========
Figure                              ECO input   r05 script  New script
==================================  ==========  ==========  ==========
run time, four threads              n/a         17 min 33s  5 min 06s
leakage at SS (mW)                  1.860       0.819       0.831
leakage at TT (mW)                  0.247       0.107       0.109
SLVT cells                          15,722      6,678       6,819
LVT cells                           73,515      22,814      22,777
RVT cells                           0           59,745      59,641
SLVT share                          17.62%      7.48%       7.64%
worst setup at SS (ps)              +34.7       +34.0       +34.0
worst hold at FF (ps)               +10.1       +10.0       +10.0
slew and capacitance violations     0           0           0
==================================  ==========  ==========  ==========

The new script is 3.5 times faster, with the same worst slacks and no
violations. It leaves 1.5% more leakage at SS and 0.16 points more SLVT
share than the bisection, because cells that were undone five times are
given up although some of them would fit. Eight tries instead of five
gave 68,561 swaps and the same 0.831 mW in 8 min 12 s, so the limit of
tries is not what costs the leakage. The SLVT limit of the specification
is 35%.

Two runs of the new script gave the same ``5_route.odb`` (MD5
``2198f9d9``) and the same log, in 5 min 06 s and 5 min 04 s. The r05
script gave back the r05 database exactly (MD5 ``79b2dd16``). The undo by
slew or capacitance limit was not needed on this layout. It was tried
once with the limit set to 230 ps, where it named the driver of the two
violating pins and not the other swapped cell.

5. Not Run
==========

The final stage, the own checks and the sign-off command were not run on
the new database, so the sign-off setup and hold (+30.4 ps and +8.1 ps
in r05) and the idle-power ratio are not known for it. The last pass at
the margin leaves more endpoints near +34 ps, where sign-off read up to
10.9 ps less than the flow on r03 and r04. The 14 bisections are setup
misses of up to 0.7 ps in which no swapped cell lay on the failing path,
its nets, its registers or their clock tree, and their cause was not
found. CI was not run.
