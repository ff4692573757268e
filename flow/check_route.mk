# ============================================================================
# check_route.mk  Routed-layout gate of continuous integration
# ============================================================================
ROUTE_CHECK_DIR       ?= $(BUILD_DIR)/checks/route
ROUTE_CHECK_RESULTS   ?= $(RESULTS)
ROUTE_CHECK_REPORTS   ?= $(REPORTS)
ROUTE_CHECK_DB        ?= $(ROUTE_CHECK_RESULTS)/6_final.odb
ROUTE_CHECK_SPEF      ?= $(ROUTE_CHECK_RESULTS)/6_final.spef
ROUTE_CHECK_DRC       ?= $(ROUTE_CHECK_REPORTS)/5_route_drc.rpt $(wildcard $(ROUTE_CHECK_REPORTS)/5_4_eco_drc.rpt)
ROUTE_CHECK_FUNC_SDC  ?= constraints/psw_func.sdc
ROUTE_CHECK_SHIFT_SDC ?= constraints/psw_shift.sdc
ROUTE_CHECK_PENDING   ?= signoff/pending
ROUTE_CHECK_THREADS   ?= 4
ROUTE_CHECK_TIMEOUT   ?= 1800
ROUTE_CHECK_RUN        = timeout $(ROUTE_CHECK_TIMEOUT)

check-route: private NUM_CORES = $(ROUTE_CHECK_THREADS)

.PHONY: check-route check-route-cases

# ============================================================================
# Routed layout
# ============================================================================
# The check passes only on its own PASS line and a clean exit. A crash or a
# time-out leaves neither, and fails with the end of the log.
check-route:
	@mkdir -p $(ROUTE_CHECK_DIR)
	@rm -f $(ROUTE_CHECK_DIR)/*.log $(ROUTE_CHECK_DIR)/*.rpt
	@log=$(ROUTE_CHECK_DIR)/check_route.log; \
	 STAGE_DB=$(ROUTE_CHECK_DB) SPEF=$(ROUTE_CHECK_SPEF) DRC_REPORT="$(ROUTE_CHECK_DRC)" \
	 FUNC_SDC=$(ROUTE_CHECK_FUNC_SDC) SHIFT_SDC=$(ROUTE_CHECK_SHIFT_SDC) PENDING=$(ROUTE_CHECK_PENDING) \
	 ROUTE_DIR=$(ROUTE_CHECK_DIR) LIB_DIR=$(LIB_DIR) PLATFORM_DIR=$(PLATFORM_DIR) MACROS="$(MACROS)" \
	 SESSION_CMD="$(PNR_CMD)" \
	    $(ROUTE_CHECK_RUN) $(PNR_CMD) flow/check_route.tcl > $$log 2>&1; \
	 status=$$?; \
	 grep -h "^ROUTE " $$log; \
	 line=$$(grep -h "^CHECK route " $$log | tail -1); \
	 case "$$status $$line" in \
	    "0 CHECK route PASS "*) echo "$$line";; \
	    *) [ -n "$$line" ] || grep -v "^ROUTE \|^\[" $$log | tail -8; \
	       echo "$${line:-CHECK route FAIL none, exit status $$status}"; exit 1;; \
	 esac

# ============================================================================
# Bad inputs
# ============================================================================
# Each script tests/cases/checks/route_ITEM.tcl spoils one input, so that
# item ITEM must fail. It writes only the inputs that it changes into its
# case folder, under the names below, and the check takes the layout's own
# for the rest. A case must fail its item with a line other than the
# layout's own, so it cannot pass on a fault that the layout already has.
ROUTE_CASE_DIR  = $(ROUTE_CHECK_DIR)/cases
ROUTE_CASES     = $(patsubst tests/cases/checks/route_%.tcl,%,$(sort $(wildcard tests/cases/checks/route_*.tcl)))
ROUTE_CASE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-route

$(ROUTE_CASE_DIR)/%/inputs: private NUM_CORES = $(ROUTE_CHECK_THREADS)
$(ROUTE_CASE_DIR)/%/inputs: tests/cases/checks/route_%.tcl FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@STAGE_DB=$(ROUTE_CHECK_DB) FUNC_SDC=$(ROUTE_CHECK_FUNC_SDC) SHIFT_SDC=$(ROUTE_CHECK_SHIFT_SDC) \
	 DRC_REPORT="$(ROUTE_CHECK_DRC)" PENDING=$(ROUTE_CHECK_PENDING) OUTPUT=$(@D) \
	    $(ROUTE_CHECK_RUN) $(PNR_CMD) $< > $(@D)/case.log 2>&1 || (tail -5 $(@D)/case.log; exit 1)
	@touch $@

check-route-cases: $(foreach case,$(ROUTE_CASES),$(ROUTE_CASE_DIR)/$(case)/inputs)
	@mkdir -p $(ROUTE_CASE_DIR)
	@$(ROUTE_CASE_MAKE) ROUTE_CHECK_DIR=$(ROUTE_CASE_DIR)/layout > $(ROUTE_CASE_DIR)/layout.txt 2>&1 || true
	@failed=0; \
	 for case in $(ROUTE_CASES); do \
	    folder=$(ROUTE_CASE_DIR)/$$case; \
	    pick() { if [ -f $$folder/$$1 ]; then echo $$folder/$$1; else echo $$2; fi; }; \
	    $(ROUTE_CASE_MAKE) ROUTE_CHECK_DIR=$$folder/check \
	        ROUTE_CHECK_DB=$$(pick 6_final.odb $(ROUTE_CHECK_DB)) \
	        ROUTE_CHECK_FUNC_SDC=$$(pick psw_func.sdc $(ROUTE_CHECK_FUNC_SDC)) \
	        ROUTE_CHECK_SHIFT_SDC=$$(pick psw_shift.sdc $(ROUTE_CHECK_SHIFT_SDC)) \
	        ROUTE_CHECK_DRC="$$(pick 5_route_drc.rpt "$(ROUTE_CHECK_DRC)")" \
	        ROUTE_CHECK_PENDING=$$(pick pending $(ROUTE_CHECK_PENDING)) \
	        > $$folder/verdict.txt 2>&1 && status=0 || status=1; \
	    line=$$(grep -h "^ROUTE $$case " $$folder/verdict.txt); \
	    layout=$$(grep -h "^ROUTE $$case " $(ROUTE_CASE_DIR)/layout.txt); \
	    case "$$status $$line" in \
	       "1 ROUTE $$case FAIL "*) [ "$$line" != "$$layout" ] && echo "CASE $$case caught: $$line" && continue;; \
	    esac; \
	    echo "CASE $$case not caught: $${line:-no line}, layout: $${layout:-no line}"; \
	    failed=1; \
	 done; \
	 if [ $$failed = 0 ]; then echo "CHECK route_cases PASS $(words $(ROUTE_CASES)) cases"; \
	 else echo "CHECK route_cases FAIL"; exit 1; fi
