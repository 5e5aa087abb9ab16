PYTHON ?= python3
MODEL_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)
MODEL_BUILD = build/model
CASES_DIR ?= tests/cases

.PHONY: cases cases-check model-test model-dumps

cases:
	rm -rf $(CASES_DIR)/*/
	$(MODEL_PYTHON) model/gen_cases.py --out $(CASES_DIR)

# The committed cases must match a fresh run file for file, and each case must hold the expected
# words of both engine counts, those of three engines in its folder engines3.
CASE_FILES := count.hex fft.hex subframes.hex info.hex dci.hex engines3/subframes.hex engines3/info.hex \
    engines3/dci.hex engines3/table.hex

cases-check:
	rm -rf $(MODEL_BUILD)/cases
	$(MODEL_PYTHON) model/gen_cases.py --out $(MODEL_BUILD)/cases
	diff -rq -x README.rst $(MODEL_BUILD)/cases $(CASES_DIR)
	@for folder in $(CASES_DIR)/*/; do \
	    for file in $(CASE_FILES); do \
	        test -f $$folder$$file || { echo "case $$folder has no $$file"; exit 1; }; \
	    done; \
	done

model-test:
	$(MODEL_PYTHON) model/self_test.py

model-dumps:
	rm -rf $(MODEL_BUILD)/dumps
	$(MODEL_PYTHON) model/gen_cases.py --dumps $(MODEL_BUILD)/dumps
