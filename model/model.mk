# ============================================================================
# model.mk  Reference model, bench cases and bench runs
# ============================================================================

PYTHON      ?= python3
MODEL_BUILD := build/model
MODEL_CASES := tests/cases/model

.PHONY: model-test model-throughput model-cases bench rate-sweep

model-test:
	$(PYTHON) -B -m unittest discover -s model -p 'test_*.py'

model-throughput:
	mkdir -p $(MODEL_BUILD)
	$(PYTHON) -B model/hash_cycle.py --jobs 4 --output $(MODEL_BUILD)/throughput.txt

# The committed cases must match what the model writes now
model-cases: model-test
	$(PYTHON) -B model/psw_model.py --cases $(MODEL_CASES)
	@if [ -n "$$(git status --porcelain -- $(MODEL_CASES))" ]; then \
	    git status --short -- $(MODEL_CASES); \
	    echo "model-cases: $(MODEL_CASES) differs from the committed files"; \
	    exit 1; \
	fi

# ============================================================================
# Bench runs
# ============================================================================
# Every run of the testbench on the RTL, sign-off's twelve and the second
# random seed, four at a time with one thread each. A run passes only on a
# last BENCH line of PASS and an exit status of 0, which a failed assertion
# in the RTL or a time-out does not give.
BENCH_DIR   := $(BUILD_DIR)/bench
BENCH_RUNS  := workload idle index_stall packed_stall config segment repeat reset random random_seed2 \
               cases masks masks_random
BENCH_JOBS  ?= 4
BENCH_RUN    = $(SIM_CMD) $(SIM_TOP) psw_tb tb/psw_tb*.sv $(RTL) tb/macros/*.sv tb/cells/*.sv

bench: private NUM_CORES = 1
bench:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@for run in $(BENCH_RUNS); do \
	    case $$run in \
	       *_seed*) echo "$$run +test=$${run%_seed*} +seed=$${run##*_seed}";; \
	       *)       echo "$$run +test=$$run";; \
	    esac; \
	 done | xargs -P $(BENCH_JOBS) -L 1 sh -c 'timeout 1800 $(BENCH_RUN) "$$@" > $(BENCH_DIR)/$$0.log 2>&1; echo $$? > $(BENCH_DIR)/$$0.status'
	@failed=""; \
	 for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/$$run.log; \
	    if [ "$$(grep "^BENCH " $$log | tail -1)" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log \
	       && [ "$$(cat $(BENCH_DIR)/$$run.status 2>/dev/null)" = 0 ]; then \
	        echo "bench: $$run PASS"; \
	    else \
	        grep -m 3 -i "^BENCH FAIL\|error" $$log; echo "bench: $$run FAIL (exit $$(cat $(BENCH_DIR)/$$run.status 2>/dev/null))"; \
	        failed="$$failed $$run"; \
	    fi; \
	 done; \
	 if [ -n "$$failed" ]; then echo "bench: FAIL:$$failed"; exit 1; fi; \
	 echo "bench: PASS $(words $(BENCH_RUNS)) runs"

# ============================================================================
# Rate sweep
# ============================================================================
# Every case of the rate testbench in one run of about 750,000 cycles. The
# run passes only with a zero exit and a last line of SWEEP PASS, so a run
# that is stopped or killed fails. RATE_SWEEP_ARGS adds plusargs, such as
# +case=NAME or +hold_packed.
SWEEP_DIR       := $(BUILD_DIR)/rate_sweep
SWEEP_LOG       := $(SWEEP_DIR)/rate_sweep.log
SWEEP_RUN        = $(SIM_CMD) $(SIM_TOP) psw_rate_tb tb/psw_rate_tb.sv $(RTL) tb/macros/*.sv tb/cells/*.sv
RATE_SWEEP_ARGS ?=

rate-sweep: private NUM_CORES = 1
rate-sweep:
	@rm -rf $(SWEEP_DIR) && mkdir -p $(SWEEP_DIR)
	@status=0; timeout 900 $(SWEEP_RUN) $(RATE_SWEEP_ARGS) > $(SWEEP_LOG) 2>&1 || status=$$?; \
	 grep -E "^(ERROR|TIMEOUT|FIGURE|SWEEP)" $(SWEEP_LOG) | head -40; \
	 if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(SWEEP_LOG))" != "SWEEP PASS" ]; then \
	     echo "rate-sweep: FAIL (exit $$status, log $(SWEEP_LOG))"; exit 1; \
	 fi; \
	 echo "rate-sweep: PASS"
