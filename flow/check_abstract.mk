# ============================================================================
# check_abstract.mk  LEF abstract routed to at a top
# ============================================================================
ABSTRACT_CHECK_LEF     ?= $(HANDOFF_DIR)/psw.lef
ABSTRACT_TOP_DIR       ?= $(HANDOFF_DIR)/top
ABSTRACT_CASE_DIR      ?= $(ABSTRACT_TOP_DIR)/cases
ABSTRACT_THREADS       ?= 4
ABSTRACT_TIMEOUT       ?= 300
ABSTRACT_RUN            = timeout $(ABSTRACT_TIMEOUT)

# The platform's technology, tracks and routing layers. The margin is a
# whole number of every track step and of the row height, so the block's
# pins stay on the top's tracks.
ABSTRACT_PLATFORM       = TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                          MAKE_TRACKS=$(PLATFORM_DIR)/openRoad/make_tracks.tcl \
                          FASTROUTE_TCL=$(PLATFORM_DIR)/fastroute.tcl
ABSTRACT_MARGIN_UM     ?= 17.28

check-abstract $(ABSTRACT_CASE_DIR)/abstract_whole_die.lef: private NUM_CORES = $(ABSTRACT_THREADS)

.PHONY: check-abstract check-abstract-case

# ============================================================================
# Abstract at a top
# ============================================================================
# The check passes only on its own PASS line and a clean exit. A crash or a
# time-out leaves neither, and fails with the end of the log.
check-abstract: $(ABSTRACT_CHECK_LEF)
	@mkdir -p $(ABSTRACT_TOP_DIR)
	@log=$(ABSTRACT_TOP_DIR)/check_abstract.log; \
	 $(ABSTRACT_PLATFORM) ABSTRACT_LEF=$(abspath $<) TOP_DIR=$(ABSTRACT_TOP_DIR) \
	 TOP_MARGIN_UM=$(ABSTRACT_MARGIN_UM) $(if $(ABSTRACT_EDIT),TOP_EDIT=$(abspath $(ABSTRACT_EDIT))) \
	    $(ABSTRACT_RUN) $(PNR_CMD) flow/check_abstract.tcl > $$log 2>&1; \
	 $(call exit_verdict,abstract,$$log,[ -n "$$line" ] || tail -8 $$log;)

# ============================================================================
# Bad inputs
# ============================================================================
# Each case must fail the check with the fault named for it below (any
# fault where none is named), and the written abstract must pass, so that
# no case is taken as caught for a fault that the abstract already has. A
# case spoils a copy of the abstract, or with ABSTRACT_EDIT the routed top
# before it is counted.
ABSTRACT_LEF_CASES  = abstract_whole_die abstract_pin_buried abstract_pin_covered abstract_pin_overlap \
                      abstract_supply_covered
ABSTRACT_EDIT_CASES = abstract_open_wire
ABSTRACT_CASE_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-abstract

ABSTRACT_FAULT_abstract_whole_die      = pins without access
ABSTRACT_FAULT_abstract_pin_buried     = pins without access
ABSTRACT_FAULT_abstract_pin_covered    = 1 pins without access
ABSTRACT_FAULT_abstract_pin_overlap    = router DRC violations
ABSTRACT_FAULT_abstract_open_wire      = open nets
ABSTRACT_FAULT_abstract_supply_covered = supply shapes under obstructions

# Release 1.1 wrote this abstract from the same routed database.
$(ABSTRACT_CASE_DIR)/abstract_whole_die.lef: $(HANDOFF_DB) tests/cases/checks/abstract_whole_die.tcl
	@mkdir -p $(@D)
	@rm -f $@
	@STAGE_DB=$(HANDOFF_DB) LEF=$@ $(ABSTRACT_RUN) $(PNR_CMD) tests/cases/checks/abstract_whole_die.tcl \
	    > $(@D)/abstract_whole_die.log 2>&1 || { tail -5 $(@D)/abstract_whole_die.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "$@ missing or empty"; exit 1; }

$(ABSTRACT_CASE_DIR)/%.lef: $(HANDOFF_DIR)/psw.lef tests/cases/checks/%.tcl
	@mkdir -p $(@D)
	$(TCLSH) tests/cases/checks/$*.tcl $< $@

# One case: its name, the inputs that it changes
define abstract_case
	 $(ABSTRACT_CASE_MAKE) ABSTRACT_TOP_DIR=$(ABSTRACT_CASE_DIR)/$(1) $(2) > $(ABSTRACT_CASE_DIR)/$(1).txt 2>&1 \
	    && status=0 || status=1; \
	 line=$$(grep -h "^CHECK abstract " $(ABSTRACT_CASE_DIR)/$(1).txt | tail -1); \
	 case "$$status $$line" in \
	    "1 CHECK abstract FAIL "*"$(ABSTRACT_FAULT_$(1))"*) echo "CASE $(1) caught: $$line";; \
	    *) echo "CASE $(1) not caught: $${line:-no line}"; failed=1;; \
	 esac;
endef

check-abstract-case: $(ABSTRACT_LEF_CASES:%=$(ABSTRACT_CASE_DIR)/%.lef)
	@failed=0; \
	 $(ABSTRACT_CASE_MAKE) ABSTRACT_TOP_DIR=$(ABSTRACT_CASE_DIR)/abstract > $(ABSTRACT_CASE_DIR)/abstract.txt 2>&1 || \
	    { cat $(ABSTRACT_CASE_DIR)/abstract.txt; echo "the written abstract fails the check"; failed=1; }; \
	 $(foreach case,$(ABSTRACT_LEF_CASES),$(call abstract_case,$(case),ABSTRACT_CHECK_LEF=$(ABSTRACT_CASE_DIR)/$(case).lef)) \
	 $(foreach case,$(ABSTRACT_EDIT_CASES),$(call abstract_case,$(case),ABSTRACT_EDIT=tests/cases/checks/$(case).tcl)) \
	 exit $$failed

# ============================================================================
# Abstract against the block's metal
# ============================================================================
# Reads the routed database beside the abstract, and fails on block metal
# that no obstruction covers, except beside a pin of its own net.
ABSTRACT_LAYOUT_DIR ?= $(ABSTRACT_TOP_DIR)/layout

.PHONY: check-abstract-layout check-abstract-layout-case

check-abstract-layout: private NUM_CORES = $(ABSTRACT_THREADS)
check-abstract-layout: $(ABSTRACT_CHECK_LEF) $(HANDOFF_DB)
	@mkdir -p $(ABSTRACT_LAYOUT_DIR)
	@log=$(ABSTRACT_LAYOUT_DIR)/$(notdir $(basename $<)).log; \
	 STAGE_DB=$(HANDOFF_DB) ABSTRACT_LEF=$(abspath $<) DESIGN_NAME=$(DESIGN_NAME) \
	    $(ABSTRACT_RUN) $(PNR_CMD) flow/check_abstract_layout.tcl > $$log 2>&1; \
	 $(call exit_verdict,abstract_layout,$$log,[ -n "$$line" ] || tail -8 $$log; grep -h "^exposed " $$log | head -5;)

# The case drops the obstructions over block metal beside the pins from a
# copy of the written abstract, and passes only when the check passes on
# the abstract and fails on the copy.
$(ABSTRACT_CASE_DIR)/abstract_metal_exposed.lef: $(HANDOFF_DIR)/psw.lef tests/cases/checks/abstract_metal_exposed.tcl
	@mkdir -p $(@D)
	$(TCLSH) tests/cases/checks/abstract_metal_exposed.tcl $< $@

check-abstract-layout-case: $(ABSTRACT_CASE_DIR)/abstract_metal_exposed.lef
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-abstract-layout \
	    > $(ABSTRACT_CASE_DIR)/abstract_layout.txt 2>&1 || \
	    { cat $(ABSTRACT_CASE_DIR)/abstract_layout.txt; echo "the written abstract fails the check"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-abstract-layout \
	    ABSTRACT_CHECK_LEF=$< > $(ABSTRACT_CASE_DIR)/abstract_metal_exposed.txt 2>&1 && status=0 || status=1; \
	 line=$$(grep -h "^CHECK abstract_layout " $(ABSTRACT_CASE_DIR)/abstract_metal_exposed.txt | tail -1); \
	 case "$$status $$line" in \
	    "1 CHECK abstract_layout FAIL "*" exposed "[1-9]*) echo "CASE abstract_metal_exposed caught: $$line";; \
	    *) echo "CASE abstract_metal_exposed not caught: $${line:-no line}"; exit 1;; \
	 esac
