# ============================================================================
# handoff_abstract.tcl  LEF abstract of the block
# ============================================================================
read_db $::env(STAGE_DB)

# Every layer that the block uses is blocked over the whole die, since its
# wiring leaves no tracks that the top could use.
write_abstract_lef -bloat_occupied_layers $::env(LEF)
