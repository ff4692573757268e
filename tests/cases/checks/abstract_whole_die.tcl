# ============================================================================
# abstract_whole_die.tcl  LEF abstract blocked over the whole die
# ============================================================================
# The abstract of release 1.1, written from the routed database with every
# layer in use blocked over the die.
read_db $::env(STAGE_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
