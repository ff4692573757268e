==========================================================
Hollandite-PSW Release Notes
==========================================================

.. Releases of the block, their changes, runs and open items

1. Design
=========

Hollandite-PSW is the compressed position stream writer of one geometry
front end of the GPU's binning pass, one flat level in ASAP7 with 36 SRAM
macros, full scan and clock gating. Every release keeps the outline that
was frozen with the RTL, a die of 237.60 x 198.72 um, and from release
2.0 one layout serves a 1.6 GHz (625 ps) and a 1.45 GHz (690 ps) grade.

The releases are listed below. The layout is the run of the run table
(Hollandite-PSW Runs, section 1) whose routed layout the release hands
off, and the configurations are those that sign it off.

=======  =========  ======  ==================  ==================================================
Release  Commit     Layout  Configurations      Change
=======  =========  ======  ==================  ==================================================
1.0      4838e06    r05     ``psw``             first signed-off layout, with the clock tree
                                                built in the slow corner
1.1      de4f1fe    r09     ``psw``             second clock gating level for idle power, clock
                                                tree sized by level
1.2      740021f    r09     ``psw``             hand-off views that a chip top can read, read
                                                back by the flow
1.3      ffee33d    r11     ``psw``             1,280 spare cells in the base layers
1.4      ffee33d    r12     ``psw_eco``         lane masks that are not contiguous, by a
                                                metal-only ECO on release 1.3
2.0      b234ab4    r15     ``psw_1600``,       1.6 GHz grade in the outline and pins of
                            ``psw``             release 1.3, beside the 1.45 GHz grade
2.1      8765ce1    r17     ``psw_1600``,       throughput on every mesh-ordered stream, in
                            ``psw``             the frozen outline
=======  =========  ======  ==================  ==================================================

Releases 1.0 to 2.0 were built by one ``make signoff SIGNOFF_ARGS="-j 8
--release"`` from a fresh clone of their commit beside the project's
locked limits, with an empty ``build/`` and an empty ``HOME``. Release
2.1 was signed off in the project's build folder (section 8). The release bars compare the
sign-off figures with the committed record and refuse to write it in the
same run, so a run with ``--record`` writes the record first. Release 1.0
was built with ``--record`` in their place (section 2). Releases 1.0 to
1.4 stay buildable from their commits. Figures that involve the SRAMs
rest on their typical-only timing views and on 2 mW of power for each
macro, and are estimates.

The main figures of each release layout are given below. Setup and hold
are sign-off's, at SS and at FF. Insertion and skew are the own clock
report's at SS, over every flop and SRAM clock pin. The idle ratio is the
own check's at TT and SS, 100 C, and it and the static drop are at
1.45 GHz. Release 1.4 is given in section 6.

===============================  ===============  ===============  ===============  ===============  ===============
Figure                           r05 (1.0)        r09 (1.1, 1.2)   r11 (1.3)        r15 (2.0)        r17 (2.1)
===============================  ===============  ===============  ===============  ===============  ===============
setup at 690 ps                  +30.4 ps         +38.1 ps         +34.2 ps         +63.3 ps         +67.1 ps
setup at 625 ps                  not signed off   not signed off   not signed off   +16.0 ps         +2.1 ps
hold                             +8.1 ps          +9.4 ps          +9.6 ps          +7.6 ps          +7.2 ps
clock insertion                  297.9 ps         322.4 ps         319.7 ps         339.8 ps         350.7 ps
clock skew                       35.2 ps          43.2 ps          44.5 ps          57.1 ps          49.2 ps
hold cells, share of cell area   4.34%            2.98%            2.54%            2.97%            2.35%
SLVT share of cells              7.48%            9.31%            9.09%            15.05%           16.59%
idle ratio, TT and SS            10.08%, 12.75%   2.75%, 5.76%     3.06%, 6.02%     2.56%, 6.71%     3.16%, 7.60%
static drop, worst rail          1.42% (VSS)      1.21% (VSS)      1.47% (VSS)      1.12% (VDD)      1.32% (VSS)
cells, synthesized and routed    71,339, 89,237   70,212, 85,190   70,212, 85,774   71,577, 89,379   79,149, 97,491
===============================  ===============  ===============  ===============  ===============  ===============

2. Release 1.0
==============

Release 1.0 is the first signed-off layout of the frozen RTL. The first
routed layout (record r02) failed sign-off on a static drop of 4.85% on
``VDD``, on 979 registers of the hash unit that the RTL comparison could
not pair, and on a missing record. The straps on M6 and M7 then took the
5.4 um pitch of M5 under an M8 mesh of 10.8 um, the hash unit was listed
as restructured, and the ``packed_header`` output register, which was
unknown after reset, was given a reset. That layout's idle power, 16.9%
of full load at SS against the limit of 15%, called for the timing ECO
and the threshold swap on the routed layout (record r03). Record r04
then built the clock tree with the slow corner's libraries alone and
repaired hold only where it missed its margin, which took the skew from
55.7 to 35.2 ps, the insertion from 325.6 to 297.9 ps and the hold cells
from 5.18% to 4.34% of the cell area. Commit ``4838e06`` set the routed
setup margin to 34 ps, since sign-off read +26.6 ps on r04 with 30 ps, on
the reset fanout, and +30.4 ps with 34 ps.

The release run (record r05) built a fresh clone of ``4838e06``, with an
empty ``build/`` and an empty ``HOME``, by ``make signoff
SIGNOFF_ARGS="-j 8 --record"``. It ended with exit status 0 after
2,805 s. Sign-off gave SIGNOFF PASS on ``psw`` with 27 checks passed and
both goals met. The lock check was not applicable, because the clone
stood outside the project's home folder, and the record check was not
applicable, because the run wrote the record. The limits file was the
one that the r04 run and CI had found equal to the locked copy. Every
own check passed, and ``make handoff`` built every view. The routed-layout
gate, its cases and the equivalence of the routed netlist ran in CI on
commit ``8684064``, whose flow files equal those of ``4838e06``.

The items below stayed open in release 1.0.

- Mutant 14 (address bit 4 of a position buffer macro stuck at 1)
  survived sign-off's mutant run, since no input fills a macro past 9
  unread entries. It survives in every later release, as mutant 16.
- The position buffers hold at most 17 of their 256 rows, because the
  hash unit's 16-beat queue stops the input first (testbench fill
  monitor, commit ``6ad357e``).
- The routed margins rested on the extraction comparison of r03 and r04,
  which found up to 10.9 ps of setup and 7.9 ps of hold between the
  flow's extraction and sign-off's at single ends (Hollandite-PSW
  Specification, section 12).
- The clock-to-output arcs of the Liberty models carried no OCV derate
  and differed from flat timing by up to 23.6 ps at SS (r05), and the
  LEF abstract blocked M1 to M9 over the whole die, pins included.
  Release 1.2 mended both.
- The threshold swap took 14 of the flow's 16 minutes, nearly all of them
  in the timing updates of its bisection undo (record r07 on the
  threshold swap). Release 1.1 mended it.

3. Release 1.1
==============

Release 1.1 adds a second clock gating level. Each unit has a gate at the
root of its tree, enabled by an awake flag one cycle ahead, so 503 of the
508 flops of the free tree stop with their unit at idle (Hollandite-PSW
Specification, section 5.1). The SRAM clock gates stay on the free clock.
The clock tree is sized by level, from a BUFx16f at the root to leaves of
BUFx4f to BUFx12f chosen by their load (section 6.3). The scan chains are
stitched again after the tree, by clock gate, leaf cell and location
(section 5), and the threshold swap runs as a batched pass that undoes
only the swapped cells on failing paths. The routed setup margin rose
from 34 to 38 ps, since 34 ps left +29.6 ps at sign-off on a repair chain
of weak inverters (record r08).

Record r06 priced release 1.0 by group. At idle the 123 buffers of the
tree ahead of the gates took 2.44 mW of the 3.63 mW at TT, and the 508
flops on the ungated tree 0.90 mW more. At full load the clock network
took 10.45 mW, 29% of the standard-cell power. The change of the
clocking was reviewed before its RTL (Hollandite-PSW Design Review,
findings 15 to 21). Most hold cells of release 1.0 sat on scan paths,
2.46% of the cell area, since the chains were stitched before the tree
and about half of their links joined flops behind different clock gates
(record r07 on hold cells). The trials of the tree are in record r07 on
clock power and in record r08.

The flow of commit ``85d3181`` was signed off from a fresh clone with
``--record`` alone (SIGNOFF PASS with the lock check, 28 checks,
1,665 s), and that record was committed as ``de4f1fe``, which holds the
same flow files. The release run of ``de4f1fe`` (record r09) ended with
exit status 0 after 2,323 s. Sign-off gave SIGNOFF PASS on ``psw`` with
the release bars, 29 checks passed with the lock and record checks, and
both goals met. Every own check passed, ``make handoff`` built every
view, and the drc check passed again on the release layout with four
other seeds of its window draw. Against release 1.0 the idle power fell
from 3.63 to 0.98 mW at TT and from 3.80 to 1.70 mW at SS, and the clock
network at full load from 10.45 to 9.57 mW at TT.

The items below stayed open in release 1.1.

- The clock network at full load missed the aim of 15% less power than
  release 1.0, with 8.5%. Leaf sizing that met it widened the routed
  skew to 55.9 ps (records r08 and r09). It is still open.
- The batched swap leaves 1.5% more leakage at SS than the swap of
  release 1.0 on the same layout, at 3.5 times its speed (record r09).
- Mutant 15 holds the reset term of every wake flag at 1, so every unit
  gate stays open and no output changes. It survives sign-off's mutant
  run, and ``make check-unit-gates`` catches it.
- The wake terms rest on simulation with lost-edge monitors, not on a
  proof (Hollandite-PSW Specification, section 14).
- A chip top could not take the hand-off views as they stood (record
  r10, section 1), and the extraction comparison was not run on the
  layout. Release 1.2 mended both.

4. Release 1.2
==============

Release 1.2 hands off the routed layout r09 of release 1.1 again,
unchanged, with views that a chip top can read. The LEF abstract leaves
a cut-out around each pin in the obstruction of its own layer (0.072 um
on M4 and M5, 1.0 um around the M9 straps), in which the block metal of
other nets stays blocked. The Liberty models carry the OCV derates, which
the flow scales onto the clock-to-output and clock tree tables after the
writer, and two ``shift`` models are added. ``make handoff`` reads every
view back. It routes a top to every signal pin from the abstract alone,
holds the abstract against every shape of the block, compares every
model arc with flat timing and reads the reset constraint at a top, and
each check runs with its bad inputs, among them the views of release 1.1
(Hollandite-PSW Integration Notes, section 7).

Record r10 gives the cause. The abstract of release 1.1 blocked every
layer over the whole die, so each of the 954 signal pins lay under an
obstruction of its own layer and the supply straps under the M9
obstruction. The late clock-to-output arcs of its models were up to
25.6 ps shorter than flat timing at SS and the early ones up to 24.6 ps
longer, because the timing model writer leaves the OCV derates out of
those arcs. The models covered the ``func`` mode only, and no view had
been read back.

A first release run of commit ``1ab372e`` passed in 2,281 s. A review of
the views then found block metal of other nets inside the cut-outs beside
10 pins on M4, a model comparison that passed an arc that neither side
had, an abstract check that skipped vias and a reset constraint that
rested on a top that was not kept, and the abstract and the checks were
changed to cover them. The release run of commit ``740021f`` (record r10)
ended with exit status 0 after 2,415 s. Sign-off gave SIGNOFF PASS on
``psw`` with the release bars, 29 checks passed with the lock and record
checks, and both goals met. Every own check, view check and case passed.
Sign-off's figures equal those of r09, and the final DEF equals byte for
byte the one built from commit ``d0b3cbb`` of release 1.1, before the
view changes. The extraction comparison on this layout found up to
10.9 ps of setup and of hold between the two extractions at single ends
(Hollandite-PSW Specification, section 12).

The items below stayed open in release 1.2, and they are still open.

- No chip top has been timed with the models beyond the reset path. The
  models equal derated flat timing within 1 ps (worst -0.49 ps at SS,
  r10) at zero slew and the constraints' load, and they time ``rst_n`` as
  a setup arc, which the top disables (Hollandite-PSW Integration Notes,
  section 7.2).
- The abstract check routes one straight wire to each signal pin and
  none to the supply straps. No chip top has routed to the abstract.
- The three SPEF views hold the same parasitics, since the kit's
  extraction rules have one process corner.
- The largest hold difference between the extractions, 10.9 ps, exceeds
  the 10 ps hold margin, at an end that keeps over 100 ps of slack.

5. Release 1.3
==============

Release 1.3 adds 80 groups of 16 spare cells (1,280 cells, 1.49% of the
standard cells) to the base layers, on a grid of 10 x 8 over the core,
each group at the free row position nearest to its grid cell's centre.
Their inputs are tied and their outputs open. Every spare is LVT and
stays out of the threshold swap, and each spare flop is clocked from the
unit clock of the nearest functional flop (Hollandite-PSW Specification,
sections 15.1 to 15.3). The flow change is commit ``8b348a4``, and the
layout was closed again at the same limits (record r11).

The spares let a late functional change be made in metal alone
(Hollandite-PSW Specification, section 15). The plan was reviewed against
the layout of release 1.2 (Hollandite-PSW Design Review, findings 22 to
32). A first version placed 66 groups on a square grid, with RVT spares
and the spare flops on ``clk``, which took the tree ahead of the gates
from 49 to 99 buffers and the idle power at TT to 1.68 mW. That trial and
findings 23 to 26 gave the plan as built.

The layout was signed off with ``--record`` (SIGNOFF PASS, 28 checks with
the lock, about 25 minutes), and a fresh clone rebuilt its final DEF byte
for byte. That DEF's checksum is the start of the ECO of release 1.4.
Release 1.3 was released together with release 1.4, from commit
``ffee33d``, in the run of section 6. Against release 1.1 (record r11) it
reads 3.9 ps less setup at sign-off, takes 0.13 mW more idle power and
0.64 mW more full-load power at TT, and uses 0.2 points more of the core.

The items below stayed open in release 1.3.

- The tree ahead of the unit gates has 61 buffers against 49 in release
  1.1, which raised the idle power at TT from 0.98 to 1.11 mW (r11).
  Record r13 later traced it to the spread of the tree builder, which
  gives 39 to 67 buffers for the same 68 sinks, so it is not a fault and
  no fix was made.
- Twenty of the 80 spare flops stand 30 to 170 um from any other sink of
  their unit clock, which costs 33 clock buffers and about 2,100 um of
  clock wire at full load (record r13).
- Beside the macros a spare of each type lies up to 27.9 um from a row
  position, against 20.2 um in open rows (record r11).

6. Release 1.4
==============

Release 1.4 takes a lane mask that is not contiguous from lane 0 as its
run of ones, so 1101 is taken as 0001 and 0110 as 0000 (Hollandite-PSW
Interface, section 3.1). Up to release 1.3 such a beat gives undefined
output streams. The change was made as a set of patches to the RTL, the
testbench and the reference model, which ``make eco`` applied to a copy
and built into the routed layout of release 1.3 with 8 spares and 16
rerouted nets. No cell is added, removed or moved, and the masks differ
from those of release 1.3 on M2 to M5 and V1 to V4 only, so a chip whose
base layers hold release 1.3 can take release 1.4 with those eight masks
(Hollandite-PSW Integration Notes, section 8). The committed RTL,
testbench and model stayed those of release 1.3.

The targets of the ECO were set before its first run (Hollandite-PSW
Specification, section 15.5), and record r12 gives its four attempts. The
first cut at the port buffers' output nets and missed setup by 90.4 ps
through the hold cells of two ports in series, so the cut moved to the
changed registers' data pins (Hollandite-PSW Design Review, finding 22).
The third, with the changed nets at twice the normal spacing, gave
a hold slack of -0.13 ps at sign-off where the cut had left two hold cells
behind, so a new net whose registers had hold cells now keeps a spare
buffer as a hold delay. The fourth met every target, with +40.8 ps of
setup at sign-off on the mask registers.

Releases 1.3 and 1.4 were built and signed off by one release run from a
fresh clone of ``ffee33d`` (record r12). It ended with exit status 0
after 4,388 s. The flow rebuilt release 1.3's final DEF with the checksum
that the ECO starts from, and the ECO's final DEF equals that of the
record run byte for byte. Sign-off gave SIGNOFF PASS with the release
bars on ``psw`` (29 checks passed, lock and record included) and on
``psw_eco`` (30 checks passed, the frozen table, the seven goals and the
record included), whose frozen table starts from release 1.3's layout.
Release 1.4 reads +34.2 ps of setup and +9.4 ps of hold at sign-off, and
70,145 synthesized cells. Every own check passed on both layouts, and so
did the ECO check with its two cases, the patched bench in the four-state
simulator, the spare cases and every view check of both layouts (31
cases caught, none missed). CI passed its fourteen steps on the same
commit in 1,337 s.

The items below stayed open in release 1.4.

- The ECO meets its targets of spares and rerouted nets at their limits,
  8 spares and 16 nets, since the two registers whose hold cells the cut
  leaves behind each take a spare buffer. Four hold cells stay in place
  without a load.
- The ECO's hold delay follows from the base's hold cells, not from
  timing, and the stage makes no second round of repair. Its losses off
  the changed paths, 0.87 ps at most, are read with the flow's
  extraction, not with sign-off's.
- Sign-off's mutant run drew no mutant in the new mask logic. Seventeen
  faults planted by hand in that logic, in a copy, each failed the new
  bench runs, and are not part of a make target.
- Sign-off runs twelve bench runs at most, so the configuration of
  release 1.4 leaves ``+test=random +seed=2`` out, and ``make eco-bench``
  of its commit runs it.

Release 2.0 holds the change in its RTL, and the patches, the patched
design description and the configuration of release 1.4 have left
``eco/``, so release 1.4 builds from ``ffee33d`` alone.

7. Release 2.0
==============

Release 2.0 closes the layout for a 1.6 GHz grade (625 ps) in the outline
of release 1.3, with every pin where release 1.3 has it, and keeps the
1.45 GHz grade (690 ps) on the same layout. Its RTL holds the lane-mask
rule of release 1.4. The two clock gates of the packed output register
open whenever a word waits, and its load select,
``~packed_valid | packed_ready``, acts at the flops' inputs, so
``packed_ready`` reaches no clock gate's enable. After the tree a buffer
at the clock pin of each of those gates moves the register's capture
later (Hollandite-PSW Specification, section 16.3). The repairs before
routing aim at 30 ps, and the threshold swap keeps each end where it
starts, within 2 ps (section 16.4). The period of each grade is chosen
in ``constraints/psw_func.sdc``, and ``signoff/psw_1600.toml`` and
``signoff/psw.toml`` sign off the same layout at 625 ps and 690 ps.
``make handoff`` writes the functional constraints of both grades,
``make check-pins`` holds the die and every pin to the list of release
1.3, and the clock report fails on a clock-path slew over 100 ps.

The Hollandite-PSW Specification, section 16, is the closure plan, which
was reviewed against release 1.3's layout and the trials of record r14
(Hollandite-PSW Design Review, findings 33 to 37). In trial T1, the flow
of release 1.3 at 625 ps, ``packed_ready`` missed the enable of the
output register's gate by 33.2 ps after the routed repair, since that
gate is clocked ahead of its flops by the depth of their tree. Trials T2
to T7 gave the changes above, and layout r15 is the flow of trial T6 with
the swap's tolerance at 2 ps.

The layout was signed off with ``--record`` on ``psw_1600`` (SIGNOFF
PASS, 28 checks, 31 minutes) and on ``psw`` (SIGNOFF PASS, 28 checks,
36 minutes). The release run from a fresh clone of ``b234ab4`` (record
r15) ended with exit status 0 after 4,016 s and rebuilt the same final
DEF. Both configurations gave SIGNOFF PASS with the release bars, 29
checks each with the lock and record checks. All thirteen bench runs,
the own checks at both grades, the pin check, the clock, floorplan,
abstract, model and reset cases (19 caught) and the view checks passed.
The static drop at 1.6 GHz is 1.23% on ``VDD``. CI passed its fourteen
steps on the same commit in 1,170 s (Hollandite-PSW Runs, section 2).

The items below stayed open in release 2.0.

- ``packed_ready`` into the load select of the packed output register
  and ``vertex_valid`` into the enables of the input entry gates are
  closed against sign-off only, not against the routed margin of 38 ps
  (findings 33 and 34). The ``vertex_valid`` path read +12.4 ps at
  sign-off of trial T4b.
- The skew is 57.1 ps of the 60 ps allowed at SS, because the packed
  output register is clocked about 20 ps late on purpose (r15).
- At 625 ps sign-off reads up to 17.8 ps less setup than the flow at
  single ends (trial T4b, finding 36), and the extraction comparison was
  not run on the release layout (record r15).
- The threshold swap still sends some batches to bisection, since ends
  with no swapped cell on their paths, nets or clock nets lose up to
  1.6 ps in a pass, and the cause was not traced (records r14 and r15).
- Mutant 15 of sign-off's draw on the RTL of release 2.0
  (``u_index_builder.port_reset`` stuck at 1) survives, since the fault
  lands on the branch of the reset into the wake terms and no output
  changes. ``make check-unit-gates`` catches a gate held awake.
- No chip top has been timed with the views.

7.1 Hand-off additions
----------------------

After release 2.0, the scan chain order view, one shared script and make
block that read the libraries, and an extraction comparison at both
grades were added. The layout, the constraints and the limits are
unchanged, so no sign-off was planned, and the figures of release 2.0
stay those of r15 and commit ``b234ab4``. Record r16 rebuilt the layout
from commit ``1e19245``, whose flow inputs equal those of ``b234ab4``,
with the final DEF of r15, and read every figure below on that layout.
One sign-off run of ``psw_1600`` on that layout, started by mistake, gave
SIGNOFF PASS with the figures of r15 (record r16).

- ``make handoff`` writes ``psw_scan_chains.txt``, the order and polarity
  of the 16 chains (16,762 flops), and the scan shift check reads it back
  flop by flop. A copy with two flops exchanged and one with a flipped
  polarity fail it (Hollandite-PSW Integration Notes, section 5).
- The timing sessions of the clock report, idle power, power groups,
  hand-off and extraction comparison share one script that reads their
  libraries, constraints and parasitics. Every figure and verdict, and
  every hand-off view, equals that of r15.
- ``make compare-extraction`` compares both grades. Sign-off's extraction
  reads up to 14.8 ps less setup and 11.8 ps less hold than the flow's,
  at ends with over 85 ps of slack, and no end within 38 ps of zero
  differs by more than 9.8 ps of setup or 8.6 ps of hold.

8. Release 2.1
==============

Release 2.1 repairs the throughput on mesh-ordered streams, which release
2.0 missed in two ways. Meshes whose quads put two new vertices into one
hash bank (widths such as 15, 16, 31, 32 and 64) took three input beats
in four, and draws back to back settled at seven beats in eight, because
a draw that ended on a full index beat held the result input for a cycle
and left a backlog that the position buffers could not drain at a row a
cycle. The widened ``workload`` run of the testbench gave 0.738 vertices
per lane per cycle on release 2.0.

The RTL changes in three units, with no change of ports or of any
output stream.

- The hash unit picks a bank as ``h[3:0]`` XOR a fixed offset of the set
  (Hollandite-PSW Interface, section 4.2), a one-to-one map of the fold,
  so which indices replace which is unchanged. Each bank has a one-entry
  write register, and a bank is reserved only when that register may
  overflow (Hollandite-PSW Specification, section 3.2).
- Each bank of a position buffer has a two-entry output stage and
  decides every macro access from registers, so it gives a row a cycle
  at every fill (section 4).
- The index builder pushes both beats of a draw end in one cycle, and
  its ``result_ready`` falls only when the index output is backed up.

The netlist grew to 79,149 cells with 18,194 flops, and the flow
now keeps the frozen die of release 1.3 (237.60 x 198.72 um) in place of
sizing the core from the netlist, which had grown it by a group of rows
and failed the die goal. The utilization at the floorplan is 64.95%
against the 62% start, a listed miss. The layout is record r17.

The layout was signed off with ``--record`` on ``psw_1600`` (SIGNOFF PASS, 28 checks,
35 minutes) and on ``psw`` (SIGNOFF PASS, 28 checks, 36 minutes) in the
project's build folder, and ``make signoff`` ran the bench, the rate
sweep, the cycle model, the own checks, the cases, the pin check and
the hand-off views on the same build (exit status 0, all thirteen bench
runs, ten own checks with the utilization as its listed miss, 21 cases
caught, and every view check). No release run
from a fresh clone was made. CI passed its sixteen steps on commit
``8765ce1`` in 1,559 s, and its flow step built the same final
DEF.

The items below stay open in release 2.1.

- The floorplan utilization of the frozen die is 64.95% (66.9% placed,
  67.9% routed) against the 62% start.
- Setup at 625 ps is +2.1 ps at SS, less than release 2.0's
  +16.0 ps, on the ``packed_ready`` path into the packed output register.
- Mutants 11 (the position buffer's direct drain from the holding
  register held off) and 97 (a bank's write register held full) survive
  sign-off's mutant run, since neither changes an output. ``make
  check-buffer-schedule`` catches both, and ``make bench`` catches
  survivor 28 (one bank's write-register term left out of the
  reservation) on the bank's overflow assertion.
