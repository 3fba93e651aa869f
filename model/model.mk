# REFERENCE MODEL AND VECTORS
PYTHON ?= python3

.PHONY: vectors check-vectors crossings
vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-vectors:
	$(PYTHON) model/hsce_model.py self-test --cases tests/cases
	$(PYTHON) model/gen_cases.py --quiet --check tests/cases --scratch $(BUILD)/model

# Most crossings in a row of each frame of the workload run, against the crossing bound
crossings:
	$(PYTHON) model/hsce_model.py crossings tests/cases/workload tests/cases/speckle
