# ============================================================================
# psw.toml  Sign-off configuration of the psw block
# ============================================================================
include = "signoff/psw.limits.toml"
design  = "design.json"

[vars]
build = "build"

# ============================================================================
# Flow results
# ============================================================================
[files]
synth = "$build/synth/psw.v"
def   = "$build/orfs/results/asap7/psw/base/6_final.def"
gds   = "$build/orfs/results/asap7/psw/base/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/psw_grade_1450.sdc", "constraints/psw_func.sdc"]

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
