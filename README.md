# Hollandite-PSW

Hollandite-PSW is the compressed position stream writer of one geometry
front end of a mobile GPU's binning pass. It takes four transformed
vertices per cycle on a 512-bit valid/ready input, removes vertices whose
index was seen recently with a 16-bank hash table, quantizes and
delta-codes the positions of the remaining vertices, and packs them at bit
granularity into a 256-bit stream. Every vertex also leaves a 16-bit
reference on a 128-bit index stream to the binner. The block is one flat
level in ASAP7 with 36 SRAM macros, full scan and clock gating. From
release 2.0 one layout serves two speed grades, 1.6 GHz (625 ps) and
1.45 GHz (690 ps).

![Routed layout](runs/psw_routed.png)

The outline is frozen at RTL freeze: a die of 237.60 x 198.72 um
(47,215.9 um2), sized for 62% utilization of the frozen netlist
(Hollandite-PSW Specification, section 11). Release 1.1 changed the RTL
for idle power, after a split of release 1.0's power by group (record
r06) and a design review of the change (Hollandite-PSW Design Review,
findings 15 to 21).

**Release 2.0** (layout r15, commit `b234ab4`, `runs/r15_release.rst`)
closes the layout for a 1.6 GHz grade in the outline of release 1.3,
with every pin where release 1.3 has it, and keeps the 1.45 GHz grade.
Its RTL holds release 1.4's lane-mask rule, and the packed output
register selects its load from `packed_ready` at the flops' inputs, not
at a clock gate's enable (Hollandite-PSW Specification, section 16). The
period of each grade is chosen in `constraints/psw_func.sdc`, and
`signoff/psw_1600.toml` and `signoff/psw.toml` sign off the same layout
at 625 ps and 690 ps. The trials that closed it are in
`runs/r14_1600_trials.rst`. One `make signoff` with the release bars,
from a fresh clone of commit `b234ab4` beside the project's locked
limits, with an empty `build/` and an empty `HOME`, built the layout
and gave SIGNOFF PASS on `signoff/psw_1600.toml` and on
`signoff/psw.toml`, and every bench run, own check, case and view check
passed (4,016 s, `runs/excerpts/r15_release.txt`).

**Releases 1.3 and 1.4.** Release 1.3 adds 80 groups of 16 spare
cells (1,280 cells, 1.49% of the standard cells) to the base layers, on a
grid of 10 x 8 over the core, with their inputs tied, their outputs open
and their flops on the unit clocks (Hollandite-PSW Specification, section
15). Its layout is closed again at the same limits (`runs/r11_release.rst`).
Release 1.4 takes a lane mask that is not contiguous from lane 0 as its
run of ones (Hollandite-PSW Interface, section 3.1). It was built as a
set of patches, which `make eco` applied to a copy and built into
release 1.3's routed layout with 8 spares and metal alone: no cell is
added, removed or moved, and the masks differ on M2 to M5 and V1 to V4
only (`runs/r12_eco_release.rst`). One `make signoff` with the release
bars, from a fresh clone of commit `ffee33d` beside the project's locked
limits, with an empty `build/` and an empty `HOME`, built both layouts
and gave SIGNOFF PASS on release 1.3's configuration and on the ECO's,
whose frozen table starts from release 1.3's layout, and every own check
and view check of both passed (4,388 s, `runs/r12_eco_release.rst`).
Releases 1.3 and 1.4 build from that commit.

**Release 1.2** (layout r09, commit `740021f`, `runs/r10_release.rst`).
The routed layout r09 of release 1.1 was signed off again, unchanged, with hand-off views that a chip top can read. The LEF
abstract leaves each pin open on its own layer, the Liberty models carry
the OCV derates and cover the `shift` mode as well, and `make handoff`
reads every view back: a top routed to every signal pin from the abstract
alone, and every model arc against flat timing. Figures that involve the
SRAMs rest on their typical-only timing views and on 2 mW of power for
each macro, and are estimates.

**Release 1.1** (layout r09, commit `de4f1fe`, `runs/r09_release.rst`)
added a second clock gating level that stops each unit's tree at idle
(specification section 5.1), a clock tree sized by level, scan chains
stitched again after the tree by clock gate, and a batched threshold
swap. **Release 1.0** (layout r05, commit `4838e06`,
`runs/r05_release.rst`). Releases 1.0 to 1.4 stay buildable from their
commits.

## Targets

The targets of the specification are compared with the measured figures
of release 2.0 (r15) below, with a column for each speed grade. A figure
that does not depend on the period stands in both columns. The release
run gave every figure again. The figures of release 1.3 (r11) are in
`runs/r15_release.rst`, beside those of release 2.0.

| Target | Limit | 1.6 GHz (625 ps) | 1.45 GHz (690 ps) | Run |
|---|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.995 (bench `workload`) | 0.995 | sign-off, r15 |
| Outline and pins | die at most 47,216 um2, pins of release 1.3 | 237.60 x 198.72 um, 956 pins equal to release 1.3's | same layout | sign-off goal, `make check-pins`, r15 |
| Clock | the grade's period at SS, 100 C, 5% OCV | setup +16.0 ps (SS), hold +7.6 ps (FF), both modes | setup +63.3 ps, hold +7.6 ps | sign-off, r15 |
| Cells | about 80,000 (ceiling 160,000) | 71,577 standard cells and 36 SRAMs synthesized, 89,379 routed, of them 1,280 spares and 5,289 hold cells | same layout | r15 |
| Utilization | 62% at the start, 1.2:1 outline | 62.43% floorplan, 65.4% routed | same layout | own check, r15 |
| SLVT share | at most 35% of cells | 15.05% routed | same layout | own check, r15 |
| Clock insertion | at most 380 ps | 339.8 ps at SS (203.1 ps at FF) | same tree | own check, r15 |
| Clock skew | at most 60 ps, flops and SRAM clock pins | 57.1 ps at SS (33.1 ps at FF) | same tree | own check, r15 |
| Clock-path slew | at most 100 ps at every tree pin, corner and mode | 82.4 ps (SS, a trunk buffer input) | same tree | own check, r15 |
| Hold buffers | under 7% of cell area | 2.97% (SRAM inputs 1.42, scan 0.05, other 1.50) | same layout | own check, r15 |
| Idle power | at most 15% of full-load cell power | 2.51% at TT, 6.28% at SS, 100 C | 2.56% at TT, 6.71% at SS | own check, r15 |
| Full-load cell power | none | 40.99 mW TT, 34.62 mW SS | 37.15 mW TT, 31.49 mW SS | own check, r15 |
| IR drop | at most 3% per rail | 1.23% (8.63 mV, VDD; VSS 1.16%), static | 1.12% (7.87 mV, VDD; VSS 1.09%) | sign-off, r15 |
| Scan | 16 chains | 16 chains, shift passes | same layout | own check, r15 |

## Hand-off

`make handoff` writes every view from the final routed database into
`build/handoff/`: the GDS, a LEF abstract, Liberty timing models of both
modes at SS and FF, the netlist with and without physical cells, SPEF for
SS, TT and FF, and the SDC of both modes as read after the tree, the
`func` mode at both speed grades (`psw_func.sdc` at 1.6 GHz,
`psw_func_1450.sdc` at 1.45 GHz). The Liberty models serve both grades,
since none of their arcs depends on the period. It then
reads the views back. It checks the pin order of the LEF against the
floorplan, routes a top to every signal pin from the technology LEF and
the abstract alone (`make check-abstract`), holds the abstract against
every shape of the routed block (`make check-abstract-layout`), compares
every arc of the models with flat timing, failing on one that is
optimistic by more than 1 ps, and reads the reset constraint of the
integration notes at a top that holds the model
(`make check-reset-constraint`) at each grade. Each of these checks runs with its bad
inputs, among them the abstract and the models of release 1.1. The Hollandite-PSW Integration
Notes list the views, the pins, the port budgets, the clock latency to
give the chip-level tree, reset, scan and supplies. The clock report of
the release, with every SRAM clock pin at SS, FF and TT and the largest
clock-path slews, is `runs/psw_clock_report.txt` (made by
`make clock-report`).

## Open items

The items below are known and not closed. The open items of release 1.4's
ECO are listed in `runs/r12_eco_release.rst`.

| Item | Figure | Run |
|---|---|---|
| `packed_ready` into the load select of the packed output register is closed against sign-off, not against the flow's routed margin of 38 ps. Its capture is moved about 20 ps later by a buffer ahead of each of the register's two gates, and hold on the same ends is the smaller side, since `packed_ready` has no minimum input delay. | setup and hold at sign-off of the release layout in `runs/r15_release.rst` | sign-off, r15 |
| `vertex_valid` into the enable of the input entry gates is closed against sign-off only. The gate is clocked 162 ps ahead of the reference register, and the flops behind it hold the layout's tightest hold ends, so its clock cannot be delayed. | +12.4 ps at sign-off of trial T4b | sign-off, r14 |
| The clock skew is close to its limit, because the packed output register is clocked late on purpose. | 57.1 of 60 ps at SS | own check, r15 |
| At 625 ps sign-off reads up to 17.8 ps less setup than the flow at single ends, more than the 10.9 ps of release 1.3's layouts. | 17.8 ps at `u_input.g_header[*].header_word[182]` | review of trial T4b, r14 |
| The threshold swap still sends some batches to bisection: ends with no swapped cell on their paths, nets or clock nets lose up to 1.6 ps in a pass, and the cause was not traced. | 19 bisections | flow log, r15 |
| Mutant 15 of sign-off's draw on release 2.0's RTL (`u_index_builder.port_reset` stuck at 1) survives. The fault lands on the branch of the reset into the wake terms (`in_reset`), so every unit gate stays awake and no output changes; the same fault planted by hand in a copy of the RTL passes the `masks` and `workload` runs. `make check-unit-gates` catches a gate held awake (case `unit_gates_always_awake`). | survivor 15 | sign-off, r15 |
| Mutant 16 (address bit 4 of a position buffer macro stuck at 1) survives sign-off's mutant run. No input can fill a macro past 9 unread entries (specification, sections 4 and 7). | survivor 16 | sign-off, r15 |
| The wake terms of the unit gates rest on simulation with lost-edge monitors, not on a proof (specification, section 14). | 0 lost edges | `make check-lost-edges`, r15 |
| The position buffers hold at most 17 of their 256 rows, because the hash unit's 16-beat queue stops the input first. | 17 rows (`repeat`) | bench fill monitor, commit `6ad357e` |
| The clock network at full load misses release 1.1's aim of 15% less power than release 1.0. | 9.57 mW against 10.45 (-8.5%) | r08, r09 |
| No chip top has been timed with the Liberty models beyond the reset path (`make check-reset-constraint`). They equal derated flat timing within 1 ps. They time `rst_n` as a setup arc, which the top disables (integration notes, section 7.2). | | `make handoff`, r15 |
| The LEF abstract was read by a top that routes one straight wire to each signal pin. No chip top has routed to it. The three SPEF views hold the same parasitics, since the kit's extraction rules have one process corner. | 954 of 954 pins routed | `make check-abstract`, r15 |
| SRAM timing and power rest on typical-only views, so every figure that involves them is an estimate. | | |
| Twenty of the 80 spare flops stand 30 to 170 um from any other sink of their unit clock, which costs clock buffers and wire at full load. | 33 buffers in release 1.3 | r13 |
| Beside the macros a spare of each type lies up to 27.9 um from a row position. | 20.2 um in open rows | `make spare-report`, r11 |

## Contents

| Directory | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `psw` |
| `tb/` | self-checking testbench, SRAM and clock gate simulation models |
| `model/` | reference model of both output streams, cycle model of the hash issue rules |
| `eco/` | scripts of the metal-only ECO and the checksum of the layout it starts from |
| `constraints/` | SDC of the `func` and `shift` modes, with the period of each speed grade |
| `flow/` | flow settings, floorplan, pins, power grid, scan and stage scripts |
| `tools/` | tool commands, synthesis script and tool notes (see `tools/README.rst`) |
| `signoff/` | sign-off configurations of both speed grades, the specification's limits and own checks |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | test inputs written by the project |

## Use

The project needs the `signoff` command (the project's sign-off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan and placement in `build/orfs/` |
| `make final` | clock tree, routing, timing ECO, threshold swap, extraction and GDS |
| `make signoff` | every result to the GDS, then the sign-off command on both speed grades, every bench run, the own checks with their cases, the pin check and the hand-off views |
| `make bench` | all thirteen bench runs on the RTL, sign-off's twelve and the second random seed |
| `make check-pins`, `make check-pins-case` | the die and every pin of the final layout against release 1.3's list, and its bad input |
| `make check-clock-cases` | the clock report's bad inputs (a late SRAM clock, a weak leaf buffer) |
| `make eco` | a metal-only ECO on the final layout from patches in `eco/`: patched copy, its synthesis, changed registers, spare mapping, routing of the changed nets, GDS, layer comparison, timing and equivalence, with its report; it stops without a patch |
| `make eco-check`, `make eco-check-case`, `make eco-base-case` | the ECO's targets, and its bad inputs (a cell moved, a changed start layout) |
| `make spare-report` | spares by type, share and reach on the final layout |
| `make checks` | the own checks on the final layout |
| `make handoff` | the hand-off views in `build/handoff/`, read back by the pin-order, abstract, model and reset checks with their bad inputs |
| `make scan-chains`, `make check-scan-shift-case` | the order and polarity of every scan chain, `build/handoff/psw_scan_chains.txt`, from the hand-off netlist, and the scan shift check on two bad copies of it |
| `make clock-report` | the clock report, copied to `runs/psw_clock_report.txt` |
| `make compare-extraction` | every endpoint timed with the flow's and sign-off's parasitics |
| `make check-unit-gates` | the bench runs with the unit clock gates as designed and forced open, compared at the ports, and the gates' open share at idle |
| `make check-lost-edges` | lost-edge monitors on every clock gate and on the flops behind the unit gates, over the bench runs and the unit gate cases, on RTL and netlist |
| `make power-groups` | standard-cell power by clock and logic group, on the idle-power check's activity |
| `make check-pin-order-case`, `make compare-extraction-case`, `make check-unit-gates-case`, `make check-lost-edges-case` | bad inputs of those checks |
| `make routed-picture` | the layout picture `runs/psw_routed.png` |
| `make early` | early sign-off of the placed DEF on both speed grades |
| `make check-floorplan`, `make check-floorplan-cases` | floorplan, outline, scan and spare targets of the placed design, and the spare cases |
| `make check-route`, `make check-route-cases` | routed-layout gate and its bad inputs |
| `make check-abstract`, `make check-abstract-case` | a top routed to every signal pin of the LEF abstract, from the abstract alone, and its bad inputs |
| `make check-abstract-layout`, `make check-abstract-layout-case` | the LEF abstract against every shape of the routed block, and its bad input |
| `make check-model-case` | the model comparison on each model as the writer leaves it, without the OCV derates, and on a model and flat timing that both lack one port |
| `make check-reset-constraint`, `make check-reset-constraint-case` | the reset constraint of the integration notes at a top that holds the model, and its bad input |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make model-test`, `make model-throughput` | reference model tests, throughput table |
| `bash .ci/run` | the CI steps in order (19.5 minutes from a fresh clone, `runs/runs.rst`) |

A stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere.
