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

The routed layout r03 is **signed off**: a full run of the sign-off
command on it in both modes and all corners gave SIGNOFF PASS (28 checks
passed, the rest not applicable), and every own check passed on the same
build. Its figures are recorded in `runs/signoff.csv`, and
`signoff/pending` is empty. The command and the own checks were run one
after the other rather than through a single `make signoff`. Figures that
involve the SRAMs rest on their typical-only timing views and on 2 mW of
power for each macro, and are estimates.

## Targets

The targets of the specification are compared with the measured figures
below. Each figure names the run that gave it; r03 is the routed layout
of the frozen netlist (`runs/r03_eco_and_leakage.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.995 (bench `workload`), 0.919 worst mesh in the cycle model | bench `d2d961e`, model `0b7f976` |
| Clock | 690 ps at SS, 100 C, 5% OCV | sign-off setup +30.4 ps (SS), hold +7.4 ps (FF) | sign-off, r03 |
| Cells | about 80,000 (ceiling 160,000) | 71,375 synthesized, 90,973 routed (10,654 of them hold buffers) | r03 |
| Utilization | 62% at the start, 1.2:1 outline | 62.19% floorplan, 63.4% placed, 65.2% routed | r03 |
| SLVT share | at most 35% of cells | 7.36% routed | own check, r03 |
| Clock insertion | at most 380 ps | 325.6 ps at SS | own check, r03 |
| Clock skew | at most 60 ps, flops and SRAM clock pins | 55.7 ps at SS | own check, r03 |
| Hold buffers | under 7% of cell area | 5.18% (SRAM inputs 0.75, scan 3.19, other 1.24) | own check, r03 |
| Idle power | at most 15% of full-load cell power | 10.72% at TT, 13.36% at SS, 100 C | own check, r03 |
| IR drop | at most 3% per rail | 1.30% (9.1 mV), worst rail, static | sign-off, r03 |
| Scan | 16 chains | 16 chains of 1,047 flops, shift passes | own check, r03 |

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
| `make signoff` | every result to the GDS, then the sign-off command and the own checks |
| `make checks` | the own checks on the final layout |
| `make early` | early sign-off of the placed DEF |
| `make check-floorplan` | floorplan, outline and scan targets of the placed design |
| `make check-route`, `make check-route-cases` | routed-layout gate and its bad inputs |
| `make equivalence` | equivalence of the routed netlist with the RTL |
| `make model-test`, `make model-throughput` | reference model tests, throughput table |
| `bash .ci/run` | the CI steps in order |

A stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere.
