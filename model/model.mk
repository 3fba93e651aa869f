# REFERENCE MODEL AND VECTORS
PYTHON ?= python3

.PHONY: vectors check-vectors
vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-vectors:
	$(PYTHON) model/hsce_model.py self-test --cases tests/cases
	$(PYTHON) model/gen_cases.py --quiet --check tests/cases --scratch $(BUILD)/model
