# ============================================================================
# extraction.mk  Flow extraction against sign-off's, endpoint by endpoint
# ============================================================================
# Each corner and mode is timed twice on the final database, with the flow's
# SPEF and with the one that the last sign-off run extracted. The summary
# gives sign-off's slack less the flow's at every endpoint.
COMPARE_DIR       = $(BUILD_DIR)/compare
SIGNOFF_SPEF_DIR ?= $(BUILD_DIR)/signoff/psw/parasitics
COMPARE_THREADS  ?= 4
COMPARE_ITEMS    := setup-SS-func setup-SS-shift hold-FF-func hold-FF-shift

.PHONY: compare-extraction
compare-extraction: private NUM_CORES = $(COMPARE_THREADS)
compare-extraction: $(FINAL_DEF)
	@rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	@for item in $(COMPARE_ITEMS); do \
	    set -- $$(echo $$item | tr - ' '); \
	    for source in flow signoff; do \
	        if [ $$source = flow ]; then spef=$(RESULTS)/6_final.spef; else spef=$(SIGNOFF_SPEF_DIR)/$$2.spef; fi; \
	        CHECK=$$1 CORNER=$$2 SDC=constraints/psw_$$3.sdc SPEF=$$spef STAGE_DB=$(RESULTS)/6_final.odb \
	        LIB_DIR=$(LIB_DIR) MACROS="$(MACROS)" OUTPUT=$(COMPARE_DIR)/$${item}_$$source.txt \
	        timeout 900 $(PNR_CMD) flow/extraction_slacks.tcl \
	            > $(COMPARE_DIR)/$${item}_$$source.log 2>&1 || true; \
	    done; \
	 done
	@for item in $(COMPARE_ITEMS); do \
	    $(PYTHON) flow/compare_extraction.py --label $$item $(COMPARE_DIR)/$${item}_flow.txt \
	        $(COMPARE_DIR)/$${item}_signoff.txt 2>&1; \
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
