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

![Placed layout](runs/psw_placed.png)

The block is **not signed off**. The flow reaches placement. Clock tree
synthesis, routing and the full sign-off run are the next work, and every
target that they measure is still open.

## Targets

The targets of the specification are compared with the measured figures
below. Each figure names the commit of the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.995 (bench `workload`), 0.919 worst mesh in the cycle model | bench `d2d961e`, model `0b7f976` |
| Clock | 690 ps at SS, 100 C, 5% OCV | placed WNS +41.7 ps, TNS 0 (ideal clock) | placement `e762757` |
| Cells | about 80,000 (ceiling 160,000) | 70,932 synthesized, 79,133 placed | `e762757` |
| Utilization | 62%, 1.2:1 outline | 61.9% floorplan, 64.1% placed, core 233.28 x 194.40 um | `e762757` |
| SLVT share | at most 35% of cells | 19.4% placed | `e762757` |
| Clock insertion | at most 380 ps | not measured, no clock tree yet | |
| Clock skew | at most 60 ps, flops and SRAM clock pins | not measured | |
| Hold buffers | under 7% of cell area | not measured | |
| Idle power | at most 15% of full-load cell power | not measured | |
| IR drop | at most 3% per rail | not measured | |
| Setup and hold, both modes | no negative slack | not measured at sign-off | |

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
| `make early` | early sign-off of the placed DEF |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make eqcheck` | equivalence of the placed netlist with the RTL |
| `make model-test`, `make model-throughput` | reference model tests, throughput table |
| `signoff run signoff/psw.toml --only lock,design,bench` | testbench on the RTL |
| `bash .ci/run` | the CI steps in order |

A stage is redone only when the content of its inputs changes. `build/`
may be a link to a folder elsewhere.
