# ============================================================================
# extraction.mk  Flow extraction against sign-off's, endpoint by endpoint
# ============================================================================
# Each corner and mode is timed twice on the final database, with the flow's
# SPEF and with the one that the last sign-off run extracted. The summary
# gives sign-off's slack less the flow's at every endpoint.
# Both speed grades are compared, each against the parasitics of its own
# sign-off configuration. Only the func mode's constraints differ by grade.
COMPARE_GRADES   ?= 1600 1450
COMPARE_GRADE    ?= 1600
COMPARE_ROOT      = $(BUILD_DIR)/compare
COMPARE_DIR       = $(COMPARE_ROOT)/$(COMPARE_GRADE)
COMPARE_THREADS  ?= 4
COMPARE_ITEMS    := setup-SS-func setup-SS-shift hold-FF-func hold-FF-shift

SIGNOFF_CONFIG_1600  = psw_1600
SIGNOFF_CONFIG_1450  = psw
COMPARE_SDC_func     = $(GRADE_SDC_$(COMPARE_GRADE)) constraints/psw_func.sdc
COMPARE_SDC_shift    = constraints/psw_shift.sdc
GRADE_SDC_1600       =
GRADE_SDC_1450       = constraints/psw_grade_1450.sdc
SIGNOFF_SPEF_DIR    ?= $(BUILD_DIR)/signoff/$(SIGNOFF_CONFIG_$(COMPARE_GRADE))/parasitics

# An end is listed where the two readings differ by more than its sign-off
# slack, or by more than the routed margin while that slack is within the
# setup margin of zero.
COMPARE_MARGIN_setup = $(ROUTED_SETUP_MARGIN_PS)
COMPARE_MARGIN_hold  = $(ROUTED_HOLD_MARGIN_PS)

.PHONY: compare-extraction compare-extraction-grade
compare-extraction:
	@for grade in $(COMPARE_GRADES); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) compare-extraction-grade COMPARE_GRADE=$$grade || exit 1; \
	 done

compare-extraction-grade: private NUM_CORES = $(COMPARE_THREADS)
compare-extraction-grade: $(FINAL_DEF)
	@test -n "$(SIGNOFF_CONFIG_$(COMPARE_GRADE))" || { echo "no speed grade $(COMPARE_GRADE)"; exit 1; }
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	@for item in $(COMPARE_ITEMS); do \
	    set -- $$(echo $$item | tr - ' '); \
	    case $$3 in func) sdc="$(COMPARE_SDC_func)";; *) sdc="$(COMPARE_SDC_shift)";; esac; \
	    for source in flow signoff; do \
	        if [ $$source = flow ]; then spef=$(RESULTS)/6_final.spef; else spef=$(SIGNOFF_SPEF_DIR)/$$2.spef; fi; \
	        CHECK=$$1 CORNER=$$2 SDC="$$sdc" SPEF=$$spef STAGE_DB=$(RESULTS)/6_final.odb \
	        LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)" OUTPUT=$(COMPARE_DIR)/$${item}_$$source.txt \
	        timeout 900 $(PNR_CMD) flow/extraction_slacks.tcl \
	            > $(COMPARE_DIR)/$${item}_$$source.log 2>&1 || true; \
	    done; \
	 done
	@for item in $(COMPARE_ITEMS); do \
	    case $$item in setup-*) margin=$(COMPARE_MARGIN_setup);; *) margin=$(COMPARE_MARGIN_hold);; esac; \
	    $(PYTHON) flow/compare_extraction.py --label $(COMPARE_GRADE)-$$item --margin $$margin \
	        --near $(COMPARE_MARGIN_setup) $(COMPARE_DIR)/$${item}_flow.txt $(COMPARE_DIR)/$${item}_signoff.txt 2>&1; \
	 done | tee $(COMPARE_DIR)/summary.txt
	@test $$(grep -c "^COMPARE .* endpoints " $(COMPARE_DIR)/summary.txt) -eq $(words $(COMPARE_ITEMS))

# The case passes only when the comparison fails on a report with a line it
# cannot read and on one that lacks an endpoint.
.PHONY: compare-extraction-case
compare-extraction-case:
	@mkdir -p $(COMPARE_DIR)/cases
	@report=$(COMPARE_DIR)/hold-FF-func_signoff.txt; test -s $$report || { echo "run make compare-extraction first"; exit 1; }; \
	 { cat $$report; echo "slack table ends here"; } > $(COMPARE_DIR)/cases/unparsed.txt; \
	 awk '!done && / \(MET\)$$/ { done = 1; next } { print }' $$report > $(COMPARE_DIR)/cases/missing.txt; \
	 for case in unparsed missing; do \
	    line=$$($(PYTHON) flow/compare_extraction.py --label $$case $(COMPARE_DIR)/hold-FF-func_flow.txt \
	            $(COMPARE_DIR)/cases/$$case.txt 2>&1 | tail -1); \
	    case "$$line" in \
	       "COMPARE $$case FAIL "*) echo "CASE $$case caught: $$line";; \
	       *) echo "CASE $$case not caught: $$line"; exit 1;; \
	    esac; \
	 done
