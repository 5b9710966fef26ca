# Reference model targets

PYTHON      ?= python3
MODEL_BUILD := $(BUILD)/model
MODEL_LAG   ?= 33

.PHONY: model model-check vectors vectors-check

model: model-check

# Run every model check, then the two runs on bad input, which must fail
model-check:
	@mkdir -p $(MODEL_BUILD)
	@status=0; \
	echo "== code script, lag $(MODEL_LAG)"; \
	$(PYTHON) model/code.py --check --lag $(MODEL_LAG) || status=1; \
	echo "== decoder model tests"; \
	$(PYTHON) model/test_model.py || status=1; \
	echo "== code script with an injected 4-cycle (must fail)"; \
	if $(PYTHON) model/code.py --check --inject-4cycle > $(MODEL_BUILD)/inject_4cycle.log; then \
		echo "FAIL  the girth check passed a table with a 4-cycle"; status=1; \
	else \
		grep "^FAIL  girth" $(MODEL_BUILD)/inject_4cycle.log | sed "s/^FAIL /expected failure:/" || status=1; \
	fi; \
	echo "== decoder model tests with the tie rule flipped (must fail)"; \
	if $(PYTHON) model/test_model.py --flip-tie --trials 20 > $(MODEL_BUILD)/flip_tie.log; then \
		echo "FAIL  the layer comparison passed a flipped tie rule"; status=1; \
	else \
		grep "^FAIL  vector and scalar layer" $(MODEL_BUILD)/flip_tie.log | sed "s/^FAIL /expected failure:/" || status=1; \
	fi; \
	exit $$status

vectors:
	$(PYTHON) model/vectors.py --out tests/cases

# Regenerate into the build folder and compare with the committed set
vectors-check:
	@mkdir -p $(MODEL_BUILD)
	$(PYTHON) model/vectors.py --out $(MODEL_BUILD)/cases > $(MODEL_BUILD)/vectors.log
	diff -r -q -x README.rst tests/cases $(MODEL_BUILD)/cases
	@echo "vectors match model/vectors.py"
