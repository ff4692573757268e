==========================================================
r17 Release 2.1: Throughput on Every Mesh-Ordered Stream
==========================================================

.. The RTL repair of the throughput, its layout in the frozen outline and its sign-off at both grades

1. Cause and Fix
================

The widened ``workload`` run of the testbench gave 0.738 vertices per
lane per cycle on release 2.0, against the target of 0.875. Two causes
were traced. Meshes whose quads put two new vertices 16n indices apart
took a second issue for every quad, since the bank was the low four bits
of the fold, and a reader could not use a bank that the issue three
cycles before had read. Draws back to back left one more row in every
position buffer per draw, because the index builder held its result
input for the beat of pads, and at nine rows a bank could no longer give
a row a cycle.

The hash unit now takes the bank as ``h[3:0]`` XOR a table offset of the
set and parks a write that meets a read in a one-entry register of the
bank, which reserves the bank only when that register may overflow. Two
other repairs were tried in the cycle model on meshes of widths from 3
to 2,049, by a short script that is not part of the project: a bank
function alone with the old reservation (lowest 0.885 to 0.904 with
random tables, 0.794 with an XOR of the set's nibbles), and the table
with the reservation limited to misses (0.913), which would have put the
resolve stage into the grant path.
Each position buffer bank has a two-entry output stage, and the index
builder pushes both beats of a draw end at once.

================================  ===================  ===================
Measure                           Release 2.0 RTL      Release 2.1 RTL
================================  ===================  ===================
bench ``workload``, lowest part   0.738                0.970
rate sweep, 832 streams, seed 1   0.716, 149 below     0.943, 0 below
rate sweep, seed 2                0.712, 152 below     0.932, 0 below
cycle model sweep, 1,280 meshes   0.750, 61 below      0.944, 0 below
back to back, rows of width 9     0.907                0.989
================================  ===================  ===================

The cycle model's release 2.0 figure is that of the new model with the
bank table set to zero, which keeps the write register.

2. Layout
=========

The first layout of the new RTL (commit ``c51012d``) grew the die to
242.78 x 203.04 um, since the outline script sized the core from the
netlist's area, and sign-off's goal failed::

    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 49295 (at most 47216)

That run was stopped before the 1.45 GHz sign-off. With
``FROZEN_DIE_UM`` the flow keeps release 1.3's die of 237.60 x 198.72 um,
and the layout of commit ``8765ce1`` was built from synthesis to the GDS
at 8 threads in 398 s of CI's flow step (final DEF SHA-256
``be64188eb49976fa...``, the same in the project's build and in CI). The
netlist holds 79,149 standard cells and 18,194 flops, against 71,577 and
16,762 in release 2.0. Global routing left 14 edges over their adjusted
capacity, all with free tracks, and detailed routing no violation. The
flow's ECO closed at +7.7 ps of setup and +7.6 ps of hold, and the
threshold swap kept both.

3. Sign-off
===========

``make signoff SIGNOFF_ARGS="-j 8 --record"`` ran on the project's build
and ended with exit status 0 after 82 minutes, with all thirteen bench
runs, the rate sweep, the cycle model, ten own checks (the utilization
as its listed miss), 21 cases caught and every hand-off view check. Its
lines are in ``runs/excerpts/r17_signoff.txt``.
``signoff/psw_1600.toml`` gave SIGNOFF PASS with 28 checks (record not
compared, since the run wrote it), and ``signoff/psw.toml`` gave
SIGNOFF PASS with 28 checks as well. The throughput goal passed without its pending row. Sign-off's
figures are::

    psw_1600: period_ns=0.625 setup_slack_ns=0.002119 hold_slack_ns=0.007164 bench_lane_throughput=0.97
    psw:      period_ns=0.69 setup_slack_ns=0.067119 hold_slack_ns=0.007164 bench_lane_throughput=0.97

The worst setup end at 625 ps is ``packed_ready`` into
``u_stage_buffer.header_read[2]``. The figures of release 2.1 are compared
below with those of release 2.0 (r15).

=================================  =========================  =========================
Figure                             r15 (release 2.0)          r17 (release 2.1)
=================================  =========================  =========================
setup at 690 ps, SS                +63.3 ps                   +67.1 ps
setup at 625 ps, SS                +16.0 ps                   +2.1 ps
hold, FF                           +7.6 ps                    +7.2 ps
clock insertion, SS                339.8 ps                   350.7 ps
clock skew, SS                     57.1 ps                    49.2 ps
clock-path slew, SS                82.4 ps                    81.7 ps
hold cells                         2.97% of cell area         2.35%
SLVT cells                         15.05%                     16.59%
idle power, 1.45 GHz, TT and SS    2.56%, 6.71%               3.16%, 7.60%
idle power, 1.6 GHz, TT and SS     2.51%, 6.28%               3.11%, 7.15%
full-load cell power, 1.45 GHz     37.15 mW TT, 31.49 mW SS   39.10 mW TT, 33.29 mW SS
full-load cell power, 1.6 GHz      40.99 mW TT, 34.62 mW SS   43.14 mW TT, 36.59 mW SS
block power, sign-off, TT          171.6 mW at 1.6 GHz        169.9 mW at 1.6 GHz
IR drop, worst rail, 1.6 GHz       1.23% (VDD)                1.45% (VSS)
IR drop, worst rail, 1.45 GHz      1.12% (VDD)                1.32% (VSS)
utilization, floorplan and routed  62.43%, 65.4%              64.95%, 67.9%
cells, synthesized and routed      71,577, 89,379             79,149, 97,491
scan chains                        1,047 to 1,048 flops       1,137 to 1,138 flops
=================================  =========================  =========================

The mutant run left survivors 11, 15, 16, 28 and 97 (Hollandite-PSW
Specification, section 14). Planted by hand in a copy of the RTL, 28
failed ``make bench`` on the bank's overflow assertion, while 11 and 97
changed no output, and 97 in every bank lowered the rate sweep's lowest
case to 0.875. The new own check ``make check-buffer-schedule`` binds
schedule monitors into the hash banks and the position buffers. It
passes on the RTL in 12 bench runs and fails on both faults planted in
every bank (439,120 and 1,004 cycles flagged in two runs).

4. Not Run
==========

No release run from a fresh clone was made, so the release bars were not
applied. ``make compare-extraction`` was not run on this layout. No chip
top was timed with the views. The locked testbench's fill monitor counts
one output register a bank, and the position buffers' fill was not
measured again.
