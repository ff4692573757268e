# ============================================================================
# checks_tools.mk  Simulator commands of the project's own checks
# ============================================================================
# Four-state simulation. SIM_ACTIVITY writes the switching activity of
# scope $(2) to the SAIF file $(1), from time $(3) in ps.
SIM_EXE        := poppy
SIM_CMD         = $(SIM_EXE) sim --threads $(NUM_CORES)
SIM_TOP         = --top
SIM_NETLIST     = -nospecify
SIM_ACTIVITY    = --activity $(1) --activity-scope $(2) --activity-from $(3)
