# ============================================================================
# psw_eco.toml  Sign-off configuration of the metal-only ECO of release 1.4
# ============================================================================
include = "signoff/psw.limits.toml"
design  = "eco/design.json"

[vars]
build = "build"

# ============================================================================
# ECO results
# ============================================================================
# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "$build/eco/synth/psw.v"
def   = "$build/orfs/results/asap7/psw/eco/6_final.def"
gds   = "$build/orfs/results/asap7/psw/eco/6_final.gds"

# ============================================================================
# Frozen base layers
# ============================================================================
# The ECO starts from the routed layout of release 1.3, built in the same
# folder. The ECO stage holds that start against the release's checksum.
# Signals may change on M1 to M5 and their vias, so M6 and above stay.
[frozen]
start  = "$build/orfs/results/asap7/psw/base/6_final.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "release 1.4 changes the lane-mask logic with spare cells of release 1.3 and metal alone (Hollandite-PSW Specification, section 15)"

# ============================================================================
# ECO targets
# ============================================================================
# Set before the ECO's first run (Hollandite-PSW Specification, section
# 15.5). Spares used and the layers changed in the GDS are held by make
# eco-check.
[[goal]]
figure = "nets_rerouted"
max    = 16

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[mode]]
name = "func"
sdc  = ["constraints/psw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/psw_shift.sdc"]

# ============================================================================
# SRAM macros, with the platform's views
# ============================================================================
[[macro]]
name  = "fakeram7_256x34"
model = ["tb/macros/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the synthesized flops after the floorplan, and the chains are stitched after the first placement"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous at the port and enters the two-stage synchronizer u_sync"

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["vertex_side[6]", "vertex_side[7]", "vertex_side[8]", "vertex_side[9]", "vertex_side[10]",
          "vertex_side[11]", "vertex_side[12]", "vertex_side[13]", "vertex_side[14]", "vertex_side[15]"]
reason = "sideband bits 15 to 6 are reserved and ignored (Hollandite-PSW Interface, section 3.1)"

# ============================================================================
# Registers that synthesis restructured
# ============================================================================
[[retimed]]
registers = ["u_hash.*"]
reason    = "synthesis joins and re-encodes the hash unit's queue, outcome and bank registers (equal tag, set and slot copies), so they have no one-to-one partner; the equivalence check proves the flow's netlist equal to the RTL with registers free"
