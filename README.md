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

The RTL is frozen, and with it the outline: a die of 237.60 x 198.72 um
(47,215.9 um2), sized for 62% utilization of the frozen netlist
(Hollandite-PSW Specification, section 11). Later RTL changes need a
reason from a report, a review or a failing test.

**Release 1.0.** The routed layout r05 is signed off. One `make signoff`
from a fresh clone of commit `4838e06`, with an empty `build/` and an
empty `HOME`, rebuilt every result from the committed files, and the
sign-off command gave SIGNOFF PASS on it in both modes and all corners
(27 checks passed, the rest not applicable). The lock check was among
those not applicable, because the clone stood outside the project's home
folder. The same limits file was compared equal with the locked copy in
the r04 run and in CI. Every own check passed in the same run, and
`make handoff` built every view (`runs/r05_release.rst`). The CI steps
(routed-layout gate, its bad inputs, equivalence of the routed netlist)
are not part of `make signoff` and ran in CI on the same flow files. Figures that involve the SRAMs rest on their
typical-only timing views and on 2 mW of power for each macro, and are
estimates.

## Targets

The targets of the specification are compared with the measured figures
below. Unless another run is named, each figure comes from r05 at commit
`4838e06`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.995 (bench `workload`), 0.919 worst mesh in the cycle model | sign-off, r05; model `0b7f976` |
| Outline | die at most 47,216 um2 | 237.60 x 198.72 um = 47,215.9 um2 | sign-off goal, r05 |
| Clock | 690 ps at SS, 100 C, 5% OCV | sign-off setup +30.4 ps (SS), hold +8.1 ps (FF), both modes | sign-off, r05 |
| Cells | about 80,000 (ceiling 160,000) | 71,339 standard cells and 36 SRAMs synthesized (synthesis reports 71,375 with the SRAMs, sign-off 71,339 without), 89,237 routed (8,712 of them hold buffers) | r05 |
| Utilization | 62% at the start, 1.2:1 outline | 62.19% floorplan, 63.4% placed, 65.1% routed | r05 |
| SLVT share | at most 35% of cells | 7.48% routed | own check, r05 |
| Clock insertion | at most 380 ps | 297.9 ps at SS (177.1 ps at FF) | own check, r05 |
| Clock skew | at most 60 ps, flops and SRAM clock pins | 35.2 ps at SS (25.9 ps at FF) | own check, r05 |
| Hold buffers | under 7% of cell area | 4.34% (SRAM inputs 1.16, scan 2.46, other 0.71) | own check, r05 |
| Idle power | at most 15% of full-load cell power | 10.08% at TT, 12.75% at SS, 100 C | own check, r05 |
| IR drop | at most 3% per rail | 1.42% (9.9 mV, VSS; VDD 1.17%), static | sign-off, r05 |
| Scan | 16 chains | 16 chains of 1,047 flops, shift passes | own check, r05 |

The clock tree was rebuilt for this release (`runs/r04_clock_tree.rst`):
it is now built with the slow corner's libraries alone, which balances the
SRAM branches without pad buffers, and hold is repaired only where it
misses its margin. Against the previous signed-off layout r03, skew fell
from 55.7 to 35.2 ps, insertion from 325.6 to 297.9 ps and hold cells from
5.18% to 4.34%, with sign-off setup and hold no worse.

## Hand-off

`make handoff` writes every view from the final routed database into
`build/handoff/`: the GDS, a LEF abstract, Liberty timing models at SS
and FF, the netlist with and without physical cells, SPEF for SS, TT and
FF, and the SDC of both modes as read after the tree. It checks the pin
order of the LEF against the floorplan. The Hollandite-PSW Integration
Notes list the views, the pins, the port budgets, the clock latency to
give the chip-level tree, reset, scan and supplies. The clock report of
the release, with every SRAM clock pin at SS, FF and TT, is
`runs/psw_clock_report.txt` (made by `make clock-report`).

## Open items

The items below are known and not closed.

| Item | Figure | Run |
|---|---|---|
| Mutant 14 (address bit 4 of a position buffer macro stuck at 1) survives sign-off's mutant run. No input can fill a macro past 9 unread entries, so the bit never matters (Hollandite-PSW Specification, sections 4 and 7). | 1 survivor of 30 | sign-off, r05 |
| The position buffers hold at most 17 of their 256 rows, because the hash unit's 16-beat queue stops the input first. | 17 rows (`repeat`), 13 in the stall runs, 6 in `workload` | bench fill monitor, commit `6ad357e` |
| Hold margin after sign-off's extraction is thin, and the flow's extraction differs from sign-off's by up to 10.9 ps of setup and 7.9 ps of hold at single endpoints. The routed margins (34 ps setup, 10 ps hold) rest on two layouts' comparison. | hold +8.1 ps at sign-off | `make compare-extraction`, r03 and r04 |
| The Liberty models carry no OCV derate on clock-to-output arcs, and time `rst_n` as a setup arc. | up to 23.6 ps short at SS | `make handoff`, r05 |
| The LEF abstract blocks M1 to M9 over the whole die, pins included, and has not been read by a top. The three SPEF views hold the same parasitics, since the kit's extraction rules have one process corner. | | `make handoff`, r05 |
| SRAM timing and power rest on typical-only views, so every figure that involves them is an estimate. | | |

## Contents

| Directory | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `psw` |
| `tb/` | self-checking testbench, SRAM and clock gate simulation models |
| `model/` | reference model of both output streams, cycle model of the hash issue rules |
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
| `make signoff` | every result to the GDS, then the sign-off command, the own checks and the hand-off views |
| `make checks` | the own checks on the final layout |
| `make handoff` | the hand-off views in `build/handoff/`, with the pin-order check |
| `make clock-report` | the clock report, copied to `runs/psw_clock_report.txt` |
| `make compare-extraction` | every endpoint timed with the flow's and sign-off's parasitics |
| `make check-unit-gates` | the bench runs with the unit clock gates as designed and forced open, compared at the ports |
| `make check-pin-order-case`, `make compare-extraction-case`, `make check-unit-gates-case` | bad inputs of those checks |
| `make routed-picture` | the layout picture `runs/psw_routed.png` |
| `make early` | early sign-off of the placed DEF |
| `make check-floorplan` | floorplan, outline and scan targets of the placed design |
| `make check-route`, `make check-route-cases` | routed-layout gate and its bad inputs |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make model-test`, `make model-throughput` | reference model tests, throughput table |
| `bash .ci/run` | the CI steps in order (25.4 minutes from a fresh clone, `runs/runs.rst`) |

A stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere.
