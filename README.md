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

## Targets

The targets of the specification are compared below with the figures of
release 2.1, layout r17, signed off at both grades in the project's build
folder. A figure that does not depend on the period stands in both
grades' columns. Record r17 gives those of release 2.0 (r15) beside them.

| Target | Limit | 1.6 GHz (625 ps) | 1.45 GHz (690 ps) | Run |
|---|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.970, lowest part of the bench `workload`; rate sweep of 832 streams 0.943 (seed 1) and 0.932 (seed 2) at the lowest | same RTL | sign-off, `make rate-sweep`, r17 |
| Outline and pins | die at most 47,216 um2, pins of release 1.3 | 237.60 x 198.72 um, 956 pins equal to release 1.3's | same layout | sign-off goal, `make check-pins`, r17 |
| Clock | the grade's period at SS, 100 C, 5% OCV | setup +2.1 ps (SS), hold +7.2 ps (FF), both modes | setup +67.1 ps, hold +7.2 ps | sign-off, r17 |
| Cells | about 80,000 (ceiling 160,000) | 79,149 standard cells and 36 SRAMs synthesized, 97,491 routed, of them 1,280 spares and 4,271 hold cells | same layout | r17 |
| Utilization | 62% at the start, 1.2:1 outline | 64.95% floorplan, 66.9% placed, 67.9% routed in the frozen outline, a listed miss | same layout | own check, r17 |
| SLVT share | at most 35% of cells | 16.59% routed | same layout | own check, r17 |
| Clock insertion | at most 380 ps | 350.7 ps at SS (217.2 ps at FF) | same tree | own check, r17 |
| Clock skew | at most 60 ps, flops and SRAM clock pins | 49.2 ps at SS (34.7 ps at FF) | same tree | own check, r17 |
| Clock-path slew | at most 100 ps at every tree pin, corner and mode | 81.7 ps (SS, a trunk buffer input) | same tree | own check, r17 |
| Hold buffers | under 7% of cell area | 2.35% (SRAM inputs 0.81, scan 0.08, other 1.46) | same layout | own check, r17 |
| Idle power | at most 15% of full-load cell power | 3.11% at TT, 7.15% at SS, 100 C | 3.16% at TT, 7.60% at SS | own check, r17 |
| Full-load cell power | none | 43.14 mW TT, 36.59 mW SS | 39.10 mW TT, 33.29 mW SS | own check, r17 |
| IR drop | at most 3% per rail | 1.45% (10.1 mV, VSS; VDD 1.10%), static | 1.32% (9.2 mV, VSS; VDD 1.03%) | sign-off, r17 |
| Scan | 16 chains | 16 chains of 1,137 to 1,138 flops, each flop at its position and polarity of the chain order view | same layout | own check, r17 |

## Releases

Releases 1.0 to 2.0 were each signed off by one `make signoff` from a
fresh clone of their commit, and releases 1.0 to 1.4 stay buildable from
theirs. Release 2.1 was signed off by `make signoff` in the project's
build folder, and CI rebuilt its final DEF from a fresh clone (record
r17). The Hollandite-PSW Release Notes give the change, reason, runs and
open items of each.

| Release | Commit | Layout run | Sign-off configurations | Change |
|---|---|---|---|---|
| 1.0 | `4838e06` | r05 | `psw` | first signed-off layout, clock tree built in the slow corner |
| 1.1 | `de4f1fe` | r09 | `psw` | second clock gating level for idle power, clock tree sized by level |
| 1.2 | `740021f` | r09 (release run r10) | `psw` | hand-off views that a chip top can read, read back by `make handoff` |
| 1.3 | `ffee33d` | r11 | `psw` | 1,280 spare cells in the base layers |
| 1.4 | `ffee33d` | r12, an ECO on r11 | `psw_eco` | lane masks that are not contiguous, by a metal-only ECO on release 1.3 |
| 2.0 | `b234ab4` | r15 | `psw_1600` (625 ps), `psw` (690 ps) | 1.6 GHz grade in the outline and pins of release 1.3, beside 1.45 GHz |
| 2.1 | `8765ce1` | r17 | `psw_1600` (625 ps), `psw` (690 ps) | throughput of 0.875 on every mesh-ordered stream: hash banks through a table of set offsets with a write register each, two-entry output stages in the position buffers, both beats of a draw end pushed at once; the flow keeps the frozen die |

Record r16 added the scan chain order to the hand-off views, one shared
script for the timing sessions' inputs and an extraction comparison at
both grades, on the layout of release 2.0. `make handoff` writes the
views and reads them back (Hollandite-PSW Integration Notes, sections 5
and 7). Record r18 signed off release 2.1's layout again at both grades
with the locked testbench whose directed cases follow the bank table
(commit `10678e7`), with the figures of r17.

## Open items

The items below are known and not closed. The Hollandite-PSW Release
Notes and Specification (section 14) give each in full, and the Release
Notes give release 1.4's in section 6.

| Item | Figure | Run |
|---|---|---|
| Setup at 625 ps is thin. Its worst end is `packed_ready` into the packed output register's header pointer, and that path and `vertex_valid` into the input entry gates' enables are closed against sign-off, not the flow's 38 ps routed margin (specification, section 16.8). | +2.1 ps setup at 625 ps (release 2.0: +16.0 ps) | sign-off, r17 |
| The frozen outline holds the larger netlist of release 2.1 above the 62% start. The utilization checks accept only the listed figures. | 64.95% floorplan, 66.9% placed | own checks, r17 |
| Sign-off's extraction read less slack than the flow's at single ends of release 2.0's layout, more than the 10 ps hold margin at ends with over 85 ps of slack. The comparison was not rerun on r17. | 14.8 ps setup, 11.8 ps hold | `make compare-extraction`, r16 |
| The threshold swap still bisects some batches, since ends off the swapped cells' paths lose up to 1.6 ps; the cause was not traced. | 25 bisections | flow log, r17 |
| Mutant 15 (`u_index_builder.port_reset` stuck at 1) survives sign-off's mutant run, since it only holds every unit gate awake; `make check-unit-gates` catches it. Mutant 16 (an address bit of a position buffer macro) survives, since no input fills a macro past 9 entries. Mutants 11 (a position buffer's direct drain from its holding register held off) and 97 (a hash bank's write register held full) survive, since neither changes an output; `make check-buffer-schedule` catches both. Mutant 28 fails `make bench` on the bank's overflow assertion. | survivors 11, 15, 16, 28, 97 | sign-off, r17 |
| The unit gates' wake terms rest on simulation with lost-edge monitors, not on a proof. | 0 lost edges | `make check-lost-edges`, r17 |
| The position buffers hold at most 17 of their 256 rows, because the hash unit's queue stops the input first. | 17 rows (`repeat`) | bench fill monitor, commit `10678e7` |
| The clock network at full load misses release 1.1's aim of 15% less power than release 1.0. | -8.5% | r08, r09 |
| No chip top has timed the Liberty models beyond the reset path, or routed to the LEF abstract beyond one wire a pin. The three SPEF views hold the same parasitics (integration notes, section 7). | models within 1 ps of flat timing | `make handoff`, r17 |
| SRAM timing and power rest on typical-only views, so every figure that involves them is an estimate. | | |
| Twenty of the 80 spare flops stand 30 to 170 um from any other sink of their unit clock. Beside the macros a spare lies up to 27.9 um from a row position. | 33 clock buffers | r13, `make spare-report` |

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
| `doc/` | specification, interface, integration notes, release notes, design review and the rate sweep |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/cases/` | test inputs written by the project |

## Use

The project needs the `signoff` command (the project's sign-off), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator,
Python 3, and the synthesis, place-and-route, simulation and equivalence
tools named in `tools/README.rst`.

| Command | Result |
|---|---|
| `make synth`, `make place`, `make final` | netlist, floorplan and placement, then tree, routing, timing ECO, threshold swap, extraction and GDS in `build/` |
| `make signoff` | all of the above, sign-off at both grades, the bench, own checks and cases, pin check and hand-off views |
| `make early`, `make bench`, `make rate-sweep` | early sign-off of the placed DEF at both grades; the thirteen bench runs (sign-off's twelve and a second seed); the throughput of 832 mesh-ordered streams (Hollandite-PSW Rate Sweep) |
| `make checks`, `make check-floorplan`, `make check-route`, `make check-pins` | own checks of the final layout, floorplan targets, the routed-layout gate, the die and pins against release 1.3 |
| `make check-unit-gates`, `make check-lost-edges`, `make check-buffer-schedule` | unit gates as designed against forced open, lost-edge monitors on every clock gate, on RTL and netlist, and schedule monitors of the hash banks' write registers and the position buffers |
| `make handoff`, `make scan-chains` | hand-off views in `build/handoff/`, the chain order among them, read back by the pin-order, abstract, model, reset and scan checks |
| `make check-abstract`, `make check-abstract-layout`, `make check-reset-constraint` | a top routed to every pin from the abstract alone, the abstract against the block's metal, the reset constraint at a top |
| `make clock-report`, `make power-groups`, `make compare-extraction`, `make spare-report` | clock report with every SRAM clock pin and the largest slews (copied to `runs/`), power by group, every end with both extractions at both grades, spares |
| `make equivalence`, `make eco`, `make eco-check` | routed netlist against the RTL; a metal-only ECO from patches in `eco/`, which stops without one (specification, section 15.4) |
| `make model-test`, `make model-throughput`, `make routed-picture` | reference model tests, throughput table, `runs/psw_routed.png` |
| `make check-floorplan-cases`, `check-route-cases`, `check-pins-case`, `check-clock-cases`, `check-unit-gates-case`, `check-lost-edges-case`, `check-buffer-schedule-case`, `check-scan-shift-case`, `compare-extraction-case`, `check-pin-order-case`, `check-abstract-case`, `check-abstract-layout-case`, `check-model-case`, `check-reset-constraint-case`, `eco-check-case`, `eco-base-case` | the bad inputs of the checks (Hollandite-PSW Check Cases) |
| `bash .ci/run` | the CI steps in order (26 minutes from a fresh clone of the code of record r17, `runs/runs.rst`) |

A stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere. A dry run (`make -n signoff`) runs
sign-off all the same, because that recipe calls make.
