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
release 2.0, layout r15 from commit `b234ab4`, which its release run gave
again. A figure that does not depend on the period stands in both grades'
columns. Record r15 gives those of release 1.3 (r11) beside them.

| Target | Limit | 1.6 GHz (625 ps) | 1.45 GHz (690 ps) | Run |
|---|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.738, not met (lowest part of the bench `workload`: tiles of width 32, quads split along the other diagonal) | 0.738, not met | bench `workload` on the RTL in the simulator; pending in `signoff/pending` |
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
| Scan | 16 chains | 16 chains of 1,047 to 1,048 flops, each flop at its position and polarity of the chain order view | same layout | own check, r15, r16 |

## Releases

Each release below was signed off by one `make signoff` from a fresh
clone of its commit, and releases 1.0 to 1.4 stay buildable from theirs.
The Hollandite-PSW Release Notes give the change, reason, release run and
open items of each.

| Release | Commit | Layout run | Sign-off configurations | Change |
|---|---|---|---|---|
| 1.0 | `4838e06` | r05 | `psw` | first signed-off layout, clock tree built in the slow corner |
| 1.1 | `de4f1fe` | r09 | `psw` | second clock gating level for idle power, clock tree sized by level |
| 1.2 | `740021f` | r09 (release run r10) | `psw` | hand-off views that a chip top can read, read back by `make handoff` |
| 1.3 | `ffee33d` | r11 | `psw` | 1,280 spare cells in the base layers |
| 1.4 | `ffee33d` | r12, an ECO on r11 | `psw_eco` | lane masks that are not contiguous, by a metal-only ECO on release 1.3 |
| 2.0 | `b234ab4` | r15 | `psw_1600` (625 ps), `psw` (690 ps) | 1.6 GHz grade in the outline and pins of release 1.3, beside 1.45 GHz |

After release 2.0, record r16 added the scan chain order to the hand-off
views, one shared script for the timing sessions' inputs and an
extraction comparison at both grades. The layout, constraints and limits
are unchanged, so no sign-off was planned, and release 2.0's figures
stay those of r15 and commit `b234ab4`. One `psw_1600` run, started by
mistake on the layout of r15, gave SIGNOFF PASS with the same figures. `make handoff` writes the views
and reads them back (Hollandite-PSW Integration Notes, sections 5 and 7).

## Open items

The items below are known and not closed. The Hollandite-PSW Release
Notes and Specification (section 14) give each in full, and the Release
Notes give release 1.4's in section 6.

| Item | Figure | Run |
|---|---|---|
| `packed_ready` into the packed output register's load select and `vertex_valid` into the input entry gates' enables are closed against sign-off, not the flow's 38 ps routed margin (specification, section 16.8). | +16.0 ps setup at 625 ps; +12.4 ps in trial T4b | sign-off, r15, r14 |
| The skew is close to its limit, since the packed output register is clocked about 20 ps late on purpose. | 57.1 of 60 ps at SS | own check, r15 |
| Sign-off's extraction reads less slack than the flow's at single ends, more than on release 1.3's layouts (10.9 ps) and than the 10 ps hold margin, at ends with over 85 ps of slack. Within 38 ps of zero no end differs by more than 9.8 ps of setup or 8.6 ps of hold, or by more than its slack, at either grade. | 14.8 ps setup at `u_input.g_header[2].header_word[193]`, 11.8 ps hold at `u_input.g_header[0].header_word[191]` | `make compare-extraction`, r16 |
| The threshold swap still bisects some batches, since ends off the swapped cells' paths lose up to 1.6 ps; the cause was not traced. | 19 bisections | flow log, r15 |
| Mutant 15 (`u_index_builder.port_reset` stuck at 1) survives sign-off's mutant run, since it only holds every unit gate awake; `make check-unit-gates` catches it. Mutant 16 (an address bit of a position buffer macro) survives, since no input fills a macro past 9 entries (specification, section 14). | survivors 15 and 16 | sign-off, r15 |
| The unit gates' wake terms rest on simulation with lost-edge monitors, not on a proof. | 0 lost edges | `make check-lost-edges`, r15 |
| The position buffers hold at most 17 of their 256 rows, because the hash unit's queue stops the input first. | 17 rows (`repeat`) | bench, commit `6ad357e` |
| The clock network at full load misses release 1.1's aim of 15% less power than release 1.0. | -8.5% | r08, r09 |
| No chip top has timed the Liberty models beyond the reset path, or routed to the LEF abstract beyond one wire a pin. The three SPEF views hold the same parasitics (integration notes, section 7). | models within 1 ps of flat timing | `make handoff`, r15 |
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
| `doc/` | specification, interface, integration notes, release notes and design review |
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
| `make early`, `make bench` | early sign-off of the placed DEF at both grades; the thirteen bench runs (sign-off's twelve and a second seed) |
| `make checks`, `make check-floorplan`, `make check-route`, `make check-pins` | own checks of the final layout, floorplan targets, the routed-layout gate, the die and pins against release 1.3 |
| `make check-unit-gates`, `make check-lost-edges` | unit gates as designed against forced open, and lost-edge monitors on every clock gate, on RTL and netlist |
| `make handoff`, `make scan-chains` | hand-off views in `build/handoff/`, the chain order among them, read back by the pin-order, abstract, model, reset and scan checks |
| `make check-abstract`, `make check-abstract-layout`, `make check-reset-constraint` | a top routed to every pin from the abstract alone, the abstract against the block's metal, the reset constraint at a top |
| `make clock-report`, `make power-groups`, `make compare-extraction`, `make spare-report` | clock report with every SRAM clock pin and the largest slews (copied to `runs/`), power by group, every end with both extractions at both grades, spares |
| `make equivalence`, `make eco`, `make eco-check` | routed netlist against the RTL; a metal-only ECO from patches in `eco/`, which stops without one (specification, section 15.4) |
| `make model-test`, `make model-throughput`, `make routed-picture` | reference model tests, throughput table, `runs/psw_routed.png` |
| `make check-floorplan-cases`, `check-route-cases`, `check-pins-case`, `check-clock-cases`, `check-unit-gates-case`, `check-lost-edges-case`, `check-scan-shift-case`, `compare-extraction-case`, `check-pin-order-case`, `check-abstract-case`, `check-abstract-layout-case`, `check-model-case`, `check-reset-constraint-case`, `eco-check-case`, `eco-base-case` | the bad inputs of the checks (Hollandite-PSW Check Cases) |
| `bash .ci/run` | the CI steps in order (18.4 minutes from a fresh clone of the code of record r16, `runs/runs.rst`) |

A stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere. A dry run (`make -n signoff`) runs
sign-off all the same, because that recipe calls make.
