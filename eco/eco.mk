# ============================================================================
# eco.mk  Patched sources of the metal-only ECO
# ============================================================================
ECO_DIR      := $(BUILD_DIR)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_SOURCES  := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv model/*.py)) $(wildcard tests/cases/model/*)

.PHONY: eco-source
eco-source: $(ECO_SRC)/.patched

# The committed rtl/, tb/ and model/ stay those of the base release. The
# patches apply in name order to a copy, which every ECO step reads.
$(ECO_SRC)/.patched: $(ECO_PATCHES) $(ECO_SOURCES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/cases/model $(ECO_SRC)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ============================================================================
# Bench of the patched sources
# ============================================================================
ECO_BENCH_DIR  := $(ECO_DIR)/bench
ECO_BENCH_RTL  ?= $(ECO_SRC)/rtl
ECO_BENCH_RUNS := workload idle index_stall packed_stall config segment repeat reset random random_seed2 \
                  cases masks masks_random

eco-bench: private NUM_CORES = $(CHECK_THREADS)

# The runs start in the copy, whose bench reads its own packages and case
# files by their paths from the copy's root. The case files must be those
# that the copy's model writes.
.PHONY: eco-bench
eco-bench: $(ECO_SRC)/.patched
	@rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	@cd $(ECO_SRC) && $(PYTHON) -B model/psw_model.py --cases $(ECO_BENCH_DIR)/cases > /dev/null
	@diff -rq $(ECO_BENCH_DIR)/cases $(ECO_SRC)/tests/cases/model || \
	    { echo "eco-bench: the copy's case files differ from what its model writes"; exit 1; }
	@cd $(ECO_SRC) && failed=""; \
	 for run in $(ECO_BENCH_RUNS); do \
	    case $$run in \
	       *_seed*) arguments="+test=$${run%_seed*} +seed=$${run##*_seed}";; \
	       *)       arguments="+test=$$run";; \
	    esac; \
	    log=$(ECO_BENCH_DIR)/$$run.log; \
	    $(CHECK_RUN) $(SIM_CMD) $(SIM_TOP) psw_tb tb/psw_tb*.sv $(ECO_BENCH_RTL)/*.sv tb/macros/*.sv tb/cells/*.sv \
	        $$arguments > $$log 2>&1; \
	    if grep -q "^BENCH FAIL" $$log || [ "$$(grep "^BENCH " $$log | tail -1)" != "BENCH PASS" ]; then \
	        grep -m 3 "^BENCH FAIL" $$log; \
	        echo "eco-bench: $$run FAIL"; \
	        failed="$$failed $$run"; \
	    else \
	        echo "eco-bench: $$run PASS"; \
	    fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "eco-bench: FAIL:$$failed"; exit 1; fi; \
	 echo "eco-bench: PASS"
