# Hollandite-PSW

Hollandite-PSW is the compressed position stream writer of one geometry
front end of a mobile GPU's binning pass. It takes four transformed
vertices per cycle on a 512-bit valid/ready input, removes vertices whose
index was seen recently with a 16-bank hash table, quantizes and
delta-codes the positions of the remaining vertices, and packs them at bit
granularity into a 256-bit stream. Every vertex also leaves a 16-bit
reference on a 128-bit index stream to the binner. The block is one flat
level in ASAP7 at 1.45 GHz (690 ps) with 36 SRAM macros, full scan and
clock gating.

![Routed layout](runs/psw_routed.png)

The outline is frozen at RTL freeze: a die of 237.60 x 198.72 um
(47,215.9 um2), sized for 62% utilization of the frozen netlist
(Hollandite-PSW Specification, section 11). Release 1.1 changed the RTL
for idle power, after a split of release 1.0's power by group (record
r06) and a design review of the change (Hollandite-PSW Design Review,
findings 15 to 21).

**Releases 1.3 and 1.4.** Release 1.3 adds 80 groups of 16 spare
cells (1,280 cells, 1.49% of the standard cells) to the base layers, on a
grid of 10 x 8 over the core, with their inputs tied, their outputs open
and their flops on the unit clocks (Hollandite-PSW Specification, section
15). Its layout is closed again at the same limits (`runs/r11_release.rst`).
Release 1.4 takes a lane mask that is not contiguous from lane 0 as its
run of ones (Hollandite-PSW Interface, section 3.1). The change is a set
of patches in `eco/`, which `make eco` applies to a copy and builds into
release 1.3's routed layout with 8 spares and metal alone: no cell is
added, removed or moved, and the masks differ on M2 to M5 and V1 to V4
only (`runs/r12_eco_release.rst`). The committed `rtl/`, `tb/` and
`model/` stay those of release 1.3. One `make signoff` with the release
bars, from a fresh clone of commit `ffee33d` beside the project's locked
limits, with an empty `build/` and an empty `HOME`, built both layouts
and gave SIGNOFF PASS on `signoff/psw.toml` and on `signoff/psw_eco.toml`,
whose frozen table starts from release 1.3's layout, and every own check
and view check of both passed (4,388 s, `runs/r12_eco_release.rst`).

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
`runs/r05_release.rst`). Releases 1.0 to 1.2 stay buildable from their
commits.

## Targets

The targets of the specification are compared with the measured figures
below. Unless another run is named, each figure comes from the layout of
release 1.3 (r11), and the release run gave it again. The ECO of release
1.4 (r12) leaves every figure as it is but the hold slack, +9.4 ps at
sign-off, and its own targets are listed in its record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.995 (bench `workload`), 0.919 worst mesh in the cycle model | sign-off, r11, r12; model `0b7f976` |
| Outline | die at most 47,216 um2 | 237.60 x 198.72 um = 47,215.9 um2 | sign-off goal, r11, r12 |
| Clock | 690 ps at SS, 100 C, 5% OCV | sign-off setup +34.2 ps (SS), hold +9.6 ps (FF, +9.4 ps in release 1.4), both modes | sign-off, r11, r12 |
| Cells | about 80,000 (ceiling 160,000) | 70,212 standard cells and 36 SRAMs synthesized (70,145 for release 1.4), 85,774 routed, of them 1,280 spares and 4,324 hold buffers | r11 |
| Utilization | 62% at the start, 1.2:1 outline | 62.03% floorplan, 64.7% routed | r11 |
| SLVT share | at most 35% of cells | 9.09% routed | own check, r11 |
| Clock insertion | at most 380 ps | 319.7 ps at SS (193.7 ps at FF) | own check, r11 |
| Clock skew | at most 60 ps, flops and SRAM clock pins | 44.5 ps at SS (30.9 ps at FF) | own check, r11 |
| Hold buffers | under 7% of cell area | 2.54% (SRAM inputs 1.35, scan 0.05, other 1.14) | own check, r11 |
| Idle power | at most 15% of full-load cell power | 3.06% at TT, 6.02% at SS, 100 C | own check, r11 |
| IR drop | at most 3% per rail | 1.47% (10.3 mV, VSS; VDD 1.11%), static | sign-off, r11 |
| Scan | 16 chains | 16 chains of 1,047 and 1,048 flops, shift passes | own check, r11 |

Against release 1.1, release 1.3 takes 0.13 mW more idle power at TT
and 0.64 mW more at full load, reads 3.9 ps less setup at sign-off and
uses 0.2 points more of the core (`runs/r11_release.rst`). In release
1.1, against release 1.0, the idle power fell from 3.63 to 0.98 mW at TT
and from 3.80 to 1.70 mW at SS, the hold cells from 4.34% to 2.98% of
cell area and the clock network's power at full load from 10.45 to 9.57
mW at TT (`runs/r09_release.rst`).

## Hand-off

`make handoff` writes every view from the final routed database into
`build/handoff/`: the GDS, a LEF abstract, Liberty timing models of both
modes at SS and FF, the netlist with and without physical cells, SPEF for
SS, TT and FF, and the SDC of both modes as read after the tree. It then
reads the views back. It checks the pin order of the LEF against the
floorplan, routes a top to every signal pin from the technology LEF and
the abstract alone (`make check-abstract`), holds the abstract against
every shape of the routed block (`make check-abstract-layout`), compares
every arc of the models with flat timing, failing on one that is
optimistic by more than 1 ps, and reads the reset constraint of the
integration notes at a top that holds the model
(`make check-reset-constraint`). Each of these checks runs with its bad
inputs, among them the abstract and the models of release 1.1. The Hollandite-PSW Integration
Notes list the views, the pins, the port budgets, the clock latency to
give the chip-level tree, reset, scan and supplies. The clock report of
the release, with every SRAM clock pin at SS, FF and TT, is
`runs/psw_clock_report.txt` (made by `make clock-report`).
`make eco-handoff` writes the views of release 1.4 from the ECO's routed
database into `build/eco/handoff/` and reads them back by the same
checks.

## Open items

The items below are known and not closed.

| Item | Figure | Run |
|---|---|---|
| The clock network at full load misses the release's aim of 15% less power than release 1.0. Leaf sizing that met it widened the routed skew to 55.9 ps of the 60 ps allowed. | 9.57 mW against 10.45 (-8.5%) | r08, r09 |
| The batched threshold swap leaves slightly more leakage than the swap of release 1.0 on the same layout, in a third of the time. | 0.831 against 0.819 mW at SS | r07 |
| Mutant 16 (address bit 4 of a position buffer macro stuck at 1) survives sign-off's mutant run. No input can fill a macro past 9 unread entries (specification, sections 4 and 7). | | sign-off, r09 |
| Mutant 15 (every unit gate held open) survives sign-off's mutant run, since no output changes. `make check-unit-gates` catches it. | | sign-off, r09 |
| The wake terms of the unit gates rest on simulation with lost-edge monitors, not on a proof (specification, section 14). | 0 lost edges in 24 runs | `make check-lost-edges`, r09 |
| The position buffers hold at most 17 of their 256 rows, because the hash unit's 16-beat queue stops the input first. | 17 rows (`repeat`) | bench fill monitor, commit `6ad357e` |
| The flow's extraction differs from sign-off's by up to 10.9 ps of setup and 10.9 ps of hold at single endpoints, more than the 10 ps hold margin, though at endpoints with over 100 ps of slack. The routed margins (38 ps setup, 10 ps hold) rest on that comparison and on the trials of r08. | hold +10.1 ps flow, +9.8 ps sign-off extraction | `make compare-extraction`, r03, r04, r10 |
| No chip top has been timed with the Liberty models beyond the reset path (`make check-reset-constraint`). They equal derated flat timing within 1 ps, with the OCV of clock-to-output arcs added by scaling the writer's tables. They time `rst_n` as a setup arc, which the top disables (integration notes, section 7.2). | worst -0.49 ps optimistic, SS | `make handoff`, r10 |
| The LEF abstract was read by a top that routes one straight wire to each signal pin. No chip top has routed to it, and no wire was routed to its supply straps. The three SPEF views hold the same parasitics, since the kit's extraction rules have one process corner. | 954 of 954 pins routed | `make check-abstract`, r10 |
| SRAM timing and power rest on typical-only views, so every figure that involves them is an estimate. | | |
| The ECO of release 1.4 meets its spare and net targets at their limits, since the two registers whose hold cells the cut leaves behind each take a spare buffer. | 8 of 8 spares, 16 of 16 nets | `make eco-check`, r12 |
| The ECO's hold delay follows from the base's hold cells, not from timing, and the stage makes no second round of repair. Its losses off the changed paths are read with the flow's extraction. | 0.87 ps largest loss | `make eco`, r12 |
| Sign-off's mutant run drew no mutant in the new mask logic. Seventeen hand-planted faults there each failed the new bench runs, in a copy, outside any make target. | 28 of 30 caught | sign-off, r12 |
| The configuration of release 1.4 leaves `+test=random +seed=2` out, since sign-off takes at most twelve bench runs; `make eco-bench` runs it. | 12 of 13 runs | sign-off, r12 |
| The tree ahead of the unit gates has 61 buffers against 49 in release 1.1, which gives most of the rise in idle power. The spare flops stand behind the gates, and the cause was not traced. | 0.90 mW against 0.76 mW at TT | `make power-groups`, r11 |
| Beside the macros a spare of each type lies up to 27.9 um from a row position. | 20.2 um in open rows | `make spare-report`, r11 |

## Contents

| Directory | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `psw` |
| `tb/` | self-checking testbench, SRAM and clock gate simulation models |
| `model/` | reference model of both output streams, cycle model of the hash issue rules |
| `eco/` | patches of release 1.4 (RTL, testbench, model), the ECO's design description, scripts and checksum of its start layout |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings, floorplan, pins, power grid, scan and stage scripts |
| `tools/` | tool commands, synthesis script and tool notes (see `tools/README.rst`) |
| `signoff/` | sign-off configuration, the specification's limits and own checks |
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
| `make signoff` | every result to the GDS, then the sign-off command, the own checks and the hand-off views, of the base layout and of its metal-only ECO |
| `make eco` | the metal-only ECO of release 1.4 on the final layout: patched copy, its synthesis, changed registers, spare mapping, routing of the changed nets, GDS, layer comparison, timing and equivalence, with its report |
| `make eco-check`, `make eco-check-case`, `make eco-base-case` | the ECO's targets, and its bad inputs (a cell moved, a changed start layout) |
| `make eco-bench` | every bench run of the patched copy in the four-state simulator |
| `make eco-signoff` | the ECO, its checks, sign-off on `signoff/psw_eco.toml`, the own checks and the hand-off views of the ECO layout |
| `make spare-report` | spares by type, share and reach on the final layout |
| `make checks` | the own checks on the final layout |
| `make handoff` | the hand-off views in `build/handoff/`, read back by the pin-order, abstract, model and reset checks with their bad inputs |
| `make clock-report` | the clock report, copied to `runs/psw_clock_report.txt` |
| `make compare-extraction` | every endpoint timed with the flow's and sign-off's parasitics |
| `make check-unit-gates` | the bench runs with the unit clock gates as designed and forced open, compared at the ports, and the gates' open share at idle |
| `make check-lost-edges` | lost-edge monitors on every clock gate and on the flops behind the unit gates, over the bench runs and the unit gate cases, on RTL and netlist |
| `make power-groups` | standard-cell power by clock and logic group, on the idle-power check's activity |
| `make check-pin-order-case`, `make compare-extraction-case`, `make check-unit-gates-case`, `make check-lost-edges-case` | bad inputs of those checks |
| `make routed-picture` | the layout picture `runs/psw_routed.png` |
| `make early` | early sign-off of the placed DEF |
| `make check-floorplan`, `make check-floorplan-cases` | floorplan, outline, scan and spare targets of the placed design, and the spare cases |
| `make check-route`, `make check-route-cases` | routed-layout gate and its bad inputs |
| `make check-abstract`, `make check-abstract-case` | a top routed to every signal pin of the LEF abstract, from the abstract alone, and its bad inputs |
| `make check-abstract-layout`, `make check-abstract-layout-case` | the LEF abstract against every shape of the routed block, and its bad input |
| `make check-model-case` | the model comparison on each model as the writer leaves it, without the OCV derates, and on a model and flat timing that both lack one port |
| `make check-reset-constraint`, `make check-reset-constraint-case` | the reset constraint of the integration notes at a top that holds the model, and its bad input |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make model-test`, `make model-throughput` | reference model tests, throughput table |
| `bash .ci/run` | the CI steps in order (22.3 minutes from a fresh clone, `runs/runs.rst`) |

A stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere.
