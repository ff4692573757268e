# ============================================================================
# checks_tools.mk  Simulator commands of the project's own checks
# ============================================================================
# Four-state simulation. SIM_ACTIVITY writes the switching activity of
# scope $(2) to the SAIF file $(1), from time $(3) in ps. The build of the
# simulation takes its own threads, so both counts are pinned.
SIM_EXE        := poppy
SIM_CMD         = $(SIM_EXE) sim --threads $(NUM_CORES) --build-threads $(NUM_CORES)
SIM_TOP         = --top
SIM_NETLIST     = -nospecify
SIM_ACTIVITY    = --activity $(1) --activity-scope $(2) --activity-from $(3)
