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

The block is **not signed off**. The flow reaches a routed layout with
GDS. The one full sign-off run on it failed on drop (since fixed by a
denser grid), on register pairing in the hash unit (now listed as
restructured) and on the missing record; idle power at SS misses its
limit. `signoff/pending` lists every open item.

## Targets

The targets of the specification are compared with the measured figures
below. Each figure names the commit of the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, mesh-ordered | at least 0.875 vertices per lane per cycle | 0.995 (bench `workload`), 0.919 worst mesh in the cycle model | bench `d2d961e`, model `0b7f976` |
| Clock | 690 ps at SS, 100 C, 5% OCV | sign-off setup +30.8 ps, hold +1.4 ps (FF) | routed `f9612b2` (r02) |
| Cells | about 80,000 (ceiling 160,000) | 70,932 synthesized, 90,973 routed | `f9612b2` |
| Utilization | 62%, 1.2:1 outline | 61.9% floorplan, 65.2% routed, core 233.28 x 194.40 um | `f9612b2` |
| SLVT share | at most 35% of cells | 17.2% routed | own check, r02 |
| Clock insertion | at most 380 ps | 318.5 ps at SS | own check, r02 |
| Clock skew | at most 60 ps, flops and SRAM clock pins | 55.0 ps at SS | own check, r02 |
| Hold buffers | under 7% of cell area | 5.2 to 5.8% | flow and own check, r02 |
| Idle power | at most 15% of full-load cell power | 11.9% at TT, **16.9% at SS (miss)** | own check, r02 |
| IR drop | at most 3% per rail | 4.85% first layout; 1.11% and 1.30% with the denser grid | sign-off, r02 |
| Scan | 16 chains | 16 chains of 1,047 flops, shift passes | own check, r02 |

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
