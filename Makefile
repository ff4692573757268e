# ============================================================================
# Makefile  Hollandite-PSW implementation flow
# ============================================================================
BUILD        ?= build
BUILD_DIR    := $(abspath $(BUILD))
FLOW_HOME    ?= /opt/orfs/flow

include flow/config.mk
include tools/tools.mk

PYTHON       ?= python3
comma        := ,
space        := $(subst ,, )

STAMPS       := $(BUILD_DIR)/stamps
SYNTH_DIR    := $(BUILD_DIR)/synth
ORFS_WORK    := $(BUILD_DIR)/orfs
RESULTS      := $(ORFS_WORK)/results/asap7/psw/base
REPORTS      := $(ORFS_WORK)/reports/asap7/psw/base
LOGS         := $(ORFS_WORK)/logs/asap7/psw/base

RTL          := $(sort $(wildcard rtl/*.sv))
SYNTH_NET    := $(SYNTH_DIR)/psw.v
SYNTH_SDC    := constraints/psw_func.sdc
FLOORPLAN_DB := $(RESULTS)/2_floorplan.odb
PLACE_DB     := $(RESULTS)/3_place.odb
PLACE_DEF    := $(RESULTS)/3_place.def
CTS_DB       := $(RESULTS)/4_cts.odb
GRT_DB       := $(RESULTS)/5_1_grt.odb
FILLCELL_DB  := $(RESULTS)/5_3_fillcell.odb
ECO_DB       := $(RESULTS)/5_4_eco.odb
ROUTE_DB     := $(RESULTS)/5_route.odb
FINAL_DEF    := $(RESULTS)/6_final.def
FINAL_GDS    := $(RESULTS)/6_final.gds
PICTURE      := runs/psw_placed.png
ROUTED_IMAGE := runs/psw_routed.png

# The platform sets its own list of barred cells after the design's, so the
# flow's list goes on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
       SYNTH_NETLIST_FILES=$(SYNTH_NET) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

# RVT cells enter only with the leakage recovery on the routed layout, so
# every stage from there on loads their views.
ORFS_ROUTED = $(ORFS) ASAP7_USE_VT="$(ASAP7_USE_VT) RVT"

.PHONY: all synth floorplan place cts grt route repair-routed leakage final early check-floorplan spare-report picture routed-picture clean
all: place

# ============================================================================
# Content stamps
# ============================================================================
# A stamp changes only when the content of its inputs does, so a stage is
# redone only then. Inputs in the build folder are named relative to it, so
# that a copy of the build elsewhere keeps its stamps.
STAMP_synth     = $(RTL) $(SYNTH_SCRIPT) $(SYNTH_SDC) tools/tools.mk
STAMP_floorplan = $(SYNTH_NET) $(SYNTH_SDC) flow/config.mk flow/outline.tcl flow/floorplan.tcl \
                  flow/pin_order.tcl flow/scan_swap.tcl flow/scan_timing.tcl flow/tapcell.tcl flow/pdn.tcl
STAMP_place     = flow/config.mk flow/scan_stitch.tcl flow/place_repair.tcl flow/spares.tcl flow/spare_cells.tcl \
                  flow/place_report.tcl
STAMP_cts       = $(SYNTH_SDC) flow/closure.mk flow/cts.tcl flow/reports.tcl \
                  flow/scan_timing.tcl flow/scan_order.tcl flow/scan_restitch.tcl tools/tools.mk
STAMP_grt       = flow/closure.mk flow/route_layers.tcl flow/global_route.tcl flow/reports.tcl
STAMP_route     = flow/closure.mk
STAMP_eco       = flow/closure.mk flow/eco.tcl flow/extract.tcl flow/reports.tcl
STAMP_leakage   = flow/closure.mk flow/leakage.tcl flow/extract.tcl flow/reports.tcl
STAMP_final     = flow/closure.mk flow/final_prepare.tcl flow/final_report.tcl flow/reports.tcl

$(STAMPS)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) | sed "s|  $(BUILD_DIR)/|  build/|" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/floorplan.md5: $(SYNTH_NET)

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================
synth: $(SYNTH_NET)

$(SYNTH_NET): $(STAMPS)/synth.md5
	@mkdir -p $(SYNTH_DIR)
	SYNTH_TOP=psw SYNTH_RTL="$(RTL)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -m1 "cells" $(SYNTH_DIR)/cells.rpt

# ============================================================================
# Floorplan
# ============================================================================
floorplan: $(FLOORPLAN_DB)

$(FLOORPLAN_DB): $(STAMPS)/floorplan.md5
	@mkdir -p $(RESULTS)
	rm -f $(RESULTS)/1_* $(RESULTS)/2_* $(RESULTS)/3_*
	cp $(SYNTH_NET) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# ============================================================================
# Placement
# ============================================================================
place: $(PLACE_DEF)

$(PLACE_DB): $(FLOORPLAN_DB) $(STAMPS)/place.md5
	rm -f $(RESULTS)/3_*
	$(ORFS) do-place

$(PLACE_DEF): $(PLACE_DB)
	STAGE_DB=$< STAGE_DEF=$@ $(PNR_CMD) flow/write_def.tcl > $(LOGS)/3_place_def.log 2>&1

# ============================================================================
# Clock tree
# ============================================================================
cts: $(CTS_DB)

$(CTS_DB): $(PLACE_DB) $(STAMPS)/cts.md5
	rm -f $(RESULTS)/4_*
	$(ORFS) do-cts CORNERS="$(CTS_CORNERS)"

# ============================================================================
# Global route
# ============================================================================
grt: $(GRT_DB)

$(GRT_DB): $(CTS_DB) $(STAMPS)/grt.md5
	rm -f $(RESULTS)/5_*
	$(ORFS) do-grt

# ============================================================================
# Detailed route and fill
# ============================================================================
route: $(ROUTE_DB)

$(FILLCELL_DB): $(GRT_DB) $(STAMPS)/route.md5
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_5_* $(RESULTS)/5_route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route.sdc

# ============================================================================
# Routed repair
# ============================================================================
# Repairs what the routed, extracted layout misses of setup and hold, and
# routes the touched nets again. A layout that meets both passes as it is.
# The stage's log is piped, so its result file tells whether it ended.
repair-routed: $(ECO_DB)

$(ECO_DB): $(FILLCELL_DB) $(STAMPS)/eco.md5
	rm -f $(RESULTS)/5_4_* $(RESULTS)/5_5_* $(RESULTS)/5_route.odb $(REPORTS)/5_4_eco_drc.rpt
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

# ============================================================================
# Leakage recovery
# ============================================================================
# Swaps cells with slack to a slower flavour on the routed, extracted layout
# and writes the routed database.
leakage: $(ROUTE_DB)

$(ROUTE_DB): $(ECO_DB) $(STAMPS)/leakage.md5
	rm -f $(RESULTS)/5_5_* $(RESULTS)/5_route.odb
	$(ORFS_ROUTED) run RUN_SCRIPT=$(abspath flow/leakage.tcl) RUN_LOG_NAME_STEM=5_5_leakage
	test -s $@

# ============================================================================
# Final layout
# ============================================================================
# The final report writes the DEF, netlist and SPEF from the routed database.
# The GDS is merged from that DEF, in the results folder, since the layer
# file finds the LEF views relative to the DEF.
final: $(FINAL_GDS)

$(FINAL_DEF): $(ROUTE_DB) $(STAMPS)/final.md5
	rm -f $(RESULTS)/6_*
	$(ORFS_ROUTED) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS_ROUTED) do-gds

# ============================================================================
# Checks
# ============================================================================
early: $(PLACE_DEF)
	@status=0; \
	 for config in $(SIGNOFF_CONFIGS); do \
	    signoff run $$config -D build=$(BUILD) --early $(PLACE_DEF) || status=1; \
	 done; \
	 exit $$status

FLOORPLAN_CHECK_DEF ?= $(PLACE_DEF)

check-floorplan: $(FLOORPLAN_CHECK_DEF)
	FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(FLOORPLAN_CHECK_DEF) $(PNR_CMD) flow/check_floorplan.tcl

# Each spare case edits a copy of the placed layout, and counts as caught
# only when its own item fails and the layout passes that item.
SPARE_CASE_DIR = $(BUILD_DIR)/checks/cases/floorplan
SPARE_CASES    = spares_group_removed:spare_count spares_columns_moved:spare_spread spares_output_used:spare_ties

.PHONY: check-floorplan-cases
check-floorplan-cases: $(PLACE_DEF)
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	@FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(PLACE_DEF) $(PNR_CMD) flow/check_floorplan.tcl > $(SPARE_CASE_DIR)/layout.log 2>&1 || true
	@failed=0; \
	 for pair in $(SPARE_CASES); do \
	    case=$${pair%%:*}; item=$${pair##*:}; \
	    STAGE_DB=$(PLACE_DB) OUTPUT=$(SPARE_CASE_DIR)/$$case.def \
	        $(PNR_CMD) tests/cases/checks/$$case.tcl > $(SPARE_CASE_DIR)/$$case.case.log 2>&1; \
	    FLOW_HOME=$(FLOW_HOME) PLACED_DEF=$(SPARE_CASE_DIR)/$$case.def \
	        $(PNR_CMD) flow/check_floorplan.tcl > $(SPARE_CASE_DIR)/$$case.log 2>&1; \
	    line=$$(grep -h "^FAIL $$item " $(SPARE_CASE_DIR)/$$case.log); \
	    if [ -n "$$line" ] && grep -qs "^PASS $$item " $(SPARE_CASE_DIR)/layout.log; then \
	        echo "CASE $$case caught: $$line"; \
	    else \
	        echo "CASE $$case not caught: $$(grep -h " $$item " $(SPARE_CASE_DIR)/$$case.log || echo no line)"; failed=1; \
	    fi; \
	 done; \
	 if [ $$failed = 0 ]; then echo "CHECK floorplan_cases PASS $(words $(SPARE_CASES)) cases"; \
	 else echo "CHECK floorplan_cases FAIL"; exit 1; fi

# Spares by type, their share and spread, and their ties and open outputs,
# on the final layout unless SPARE_DB names another
SPARE_DB ?= $(RESULTS)/6_final.odb

.PHONY: spare-report
spare-report:
	@mkdir -p $(REPORTS)
	@STAGE_DB=$(SPARE_DB) REPORTS_DIR=$(REPORTS) $(PNR_CMD) flow/spares_report.tcl > $(LOGS)/spares_report.log 2>&1; \
	 status=$$?; grep -v "^\[\|^read \|generated-by" $(LOGS)/spares_report.log; exit $$status

# ============================================================================
# Sign-off
# ============================================================================
# Every result from the RTL to the GDS, then the sign-off command on both
# speed grades, the bench runs, the project's own checks and the hand-off
# views. A failure of any fails the target, after all have run.
# SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv.
SIGNOFF_ARGS    ?=
SIGNOFF_CONFIGS := signoff/psw_1600.toml signoff/psw.toml

.PHONY: signoff
signoff: $(FINAL_GDS)
	@status=0; \
	 for config in $(SIGNOFF_CONFIGS); do \
	    signoff run $$config -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	 done; \
	 $(MAKE) --no-print-directory bench || status=1; \
	 $(MAKE) --no-print-directory rate-sweep model-throughput || status=1; \
	 $(MAKE) --no-print-directory checks || status=1; \
	 $(MAKE) --no-print-directory check-clock-cases || status=1; \
	 $(MAKE) --no-print-directory check-scan-shift-case check-buffer-schedule-case || status=1; \
	 $(MAKE) --no-print-directory check-floorplan-cases || status=1; \
	 $(MAKE) --no-print-directory check-pins check-pins-case || status=1; \
	 $(MAKE) --no-print-directory handoff || status=1; \
	 exit $$status

# ============================================================================
# Pictures
# ============================================================================
picture: $(PICTURE)

$(PICTURE): $(PLACE_DEF)
	FLOW_HOME=$(FLOW_HOME) STAGE_DEF=$< PICTURE=$(LOGS)/3_place_full.png $(VIEWER_CMD) flow/layout_picture.tcl > $(LOGS)/3_place_picture.log 2>&1
	$(call SHRINK_CMD,640x) $(LOGS)/3_place_full.png $@

routed-picture: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(FINAL_DEF)
	FLOW_HOME=$(FLOW_HOME) STAGE_DEF=$< PICTURE=$(LOGS)/6_final_full.png $(VIEWER_CMD) flow/layout_picture.tcl > $(LOGS)/6_final_picture.log 2>&1
	$(call SHRINK_CMD,800x) $(LOGS)/6_final_full.png $@

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(ORFS_WORK)

# ============================================================================
# Verdict of a logged check
# ============================================================================
# Follows the check's command in the same shell, with the check's name, its
# log, and what to show of the log on a failure. The check passes only on a
# clean exit and its own PASS line.
define exit_verdict
	 status=$$?; \
	 line=$$(grep -h "^CHECK $(1) " $(2) | tail -1); \
	 case "$$status $$line" in \
	    "0 CHECK $(1) PASS "*) echo "$$line";; \
	    *) $(3) \
	       echo "$${line:-CHECK $(1) FAIL none, exit status $$status}"; exit 1;; \
	 esac
endef

# ============================================================================
# Model and equivalence
# ============================================================================
include model/model.mk
include tools/equivalence.mk
include signoff/checks.mk
include flow/check_route.mk
include flow/check_pins.mk
include flow/handoff.mk
include flow/check_abstract.mk
include flow/extraction.mk
include eco/eco.mk
