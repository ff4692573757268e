# ============================================================================
# tools.mk  Tool commands and libraries for the flow
# ============================================================================
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM

# ============================================================================
# Threads
# ============================================================================
# Synthesis gives another netlist at another thread count, and the ECO's
# synthesis must match the base's, so its count is fixed.
NUM_CORES      ?= 8
SYNTH_THREADS  := 8

# ============================================================================
# Synthesis
# ============================================================================
SYNTH_VTS      := LVT SLVT
SYNTH_LIBS      = $(foreach vt,$(SYNTH_VTS), \
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
                  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_CMD       = gatesyn $(SYNTH_SCRIPT)

# ============================================================================
# Place and route
# ============================================================================
PNR_EXE        := /usr/local/bin/laypnr
PNR_CMD         = $(PNR_EXE) -threads $(NUM_CORES) -exit
ORFS_MAKE       = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES)

# Hold repair mends only the ends that miss the margin. By default the tool
# also pads the ends that meet it.
export HOLD_REPAIR_ARGS := -hold_missed_only

# The tree builder leaves skew on purpose where data paths have slack and
# cells are saved, unless a limit bounds it. Given several buffer sizes it
# clocked SRAM branches up to 94 ps early that way. A limit of 0 balances
# every branch and keeps later repair off the tree. Leaves aim at a 50 ps
# slew at the registers instead of the 33 ps taken from the libraries, so
# that they need fewer and smaller buffers. With the unit gates, routed
# layouts gave 43.2 ps of skew and 9.57 mW of clock power at 50 ps, and
# 55.9 ps and 8.98 mW at 65 ps, against 60 ps of skew allowed.
export CTS_TOOL_ARGS := -max_skew 0 -max_slew 50

# ============================================================================
# Pictures
# ============================================================================
VIEWER_EXE     := openroad
VIEWER_CMD      = QT_QPA_PLATFORM=offscreen $(VIEWER_EXE) -no_splash -no_init -exit
SHRINK_CMD      = convert -resize $(1) -colors 32
