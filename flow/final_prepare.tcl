# ============================================================================
# final_prepare.tcl  Mesh resistance and port budgets for the final report
# ============================================================================
# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report. The values are those of the extraction
# rules, in ohm per square.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The port delays count from the mean clock arrival of the final tree, as
# sign-off reads them.
set ::clock_tree_built 1
source $::env(DESIGN_SDC)
