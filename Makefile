# HSCE BLOCK BUILD
.DEFAULT_GOAL := help
BUILD ?= build

-include tools/tools.mk
-include flow/flow.mk
-include tools/eqcheck.mk
-include model/model.mk
-include model/murphi/murphi.mk
-include checks/checks.mk

.PHONY: help test signoff-function signoff-early
help:
	@echo "targets: test synth floorplan place place-timing equiv model vectors check-vectors signoff-function signoff-early"

# CONTINUOUS INTEGRATION
# The function checks, the project's own checks and their failing cases, the flow at full size as far as it
# goes, the early sign-off of the placed design and the equivalence of its netlist with the RTL.
TEST_STEPS = signoff-function check-vectors check-cases place check-slvt check-floorplan signoff-early \
  equiv equiv-selftest
SIGNOFF_FUNCTION = lock,design,bench

test:
	scripts/run_steps.sh $(TEST_STEPS)

signoff-function:
	signoff run signoff/hsce.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

signoff-early: place
	signoff run signoff/hsce.toml --early $(HSCE_RESULTS)/3_place.def --out $(BUILD)/signoff/early
