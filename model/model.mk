# ============================================================================
# model.mk  Reference model, throughput estimate and bench cases
# ============================================================================

PYTHON      ?= python3
MODEL_BUILD := build/model
MODEL_CASES := tests/cases/model

.PHONY: model-test model-throughput model-cases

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
