PYTHON ?= python3
MODEL_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
MODEL_BUILD = build/model
CASES_DIR ?= tests/cases

.PHONY: cases cases-check model-test model-dumps

cases:
	rm -rf $(CASES_DIR)/*/
	$(MODEL_PYTHON) model/gen_cases.py --out $(CASES_DIR)

# The committed cases must match a fresh run file for file.
cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -rq -x README.rst $(MODEL_BUILD)/cases $(CASES_DIR)

model-test:
	$(MODEL_PYTHON) model/self_test.py

model-dumps:
	rm -rf $(MODEL_BUILD)/dumps
	$(MODEL_PYTHON) model/gen_cases.py --dumps $(MODEL_BUILD)/dumps
