# HSCE BLOCK BUILD
.DEFAULT_GOAL := help
BUILD ?= build

# The tool-specific rules of tools/ come after the flow's variables, which they read.
-include tools/tools.mk
-include flow/flow.mk
-include $(filter-out tools/tools.mk,$(sort $(wildcard tools/*.mk)))
-include model/model.mk
-include model/murphi/murphi.mk
-include checks/checks.mk
-include eco/eco.mk

.PHONY: help test signoff signoff-whole signoff-eco-whole signoff-function signoff-mutants signoff-early
help:
	@echo "targets: test signoff synth floorplan place place-timing cts grt route final views route-check equiv model crossings"
	@echo "         vectors check-vectors check-scan check-reset-x check-skew signoff-function signoff-mutants signoff-early"
	@echo "         eco-tree eco-synth eco-layout eco-views eco-equiv check-eco-count eco-check-scan eco-check-reset-x signoff-eco-whole"

# CONTINUOUS INTEGRATION
# The function checks with coverage, the mutants, the vector check and the project's checks on their failing
# cases, the placed design with its SLVT and floorplan checks, early sign-off and equivalence, then the flow on
# to a routed GDS, which fails on any router violation or negative slack that is not pending, the equivalence
# of the routed netlist, and the scan flush, four-state reset and clock skew of the routed design, each with
# its failing cases. The clock tree stage's macro clock check and the abstract's check run on their own failing
# cases. The equivalence check takes the netlist that the flow wrote last, so it runs twice. The late change is
# then laid out on the routed base and proved against its RTL.
TEST_STEPS = signoff-function signoff-mutants check-vectors check-cases route-check-cases place check-slvt \
  check-floorplan signoff-early equiv equiv-selftest route-check equiv check-scan check-scan-cases \
  check-reset-x check-reset-x-cases check-skew check-skew-cases macro-clocks-cases check-abstract-cases \
  check-eco-count-cases eco-layout eco-equiv eco-equiv-selftest
SIGNOFF_FUNCTION = lock,design,bench,coverage

test:
	scripts/run_steps.sh $(TEST_STEPS)

signoff-function:
	signoff run signoff/hsce.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j 4

signoff-mutants:
	signoff run signoff/hsce.toml --only lock,design,mutants --out $(BUILD)/signoff/mutants -j 4

# SIGN-OFF
# The level from its sources to GDS and the hand-off views, the whole sign-off in both modes, and the project's
# own checks of the layout. Then the late change on the base's routed database, with its own sign-off, cell
# count, equivalence, scan flush and four-state reset.
SIGNOFF_STEPS = views check-abstract signoff-whole check-slvt check-floorplan check-skew check-scan check-reset-x \
  eco-views signoff-eco-whole check-eco-count eco-equiv eco-check-scan eco-check-reset-x

signoff:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-whole: views
	signoff run signoff/hsce.toml --out $(BUILD)/signoff/whole -j 4

signoff-eco-whole: eco-views
	signoff run signoff/hsce-eco.toml --out $(BUILD)/signoff/eco-whole -j 4

signoff-early: place
	signoff run signoff/hsce.toml --early $(HSCE_RESULTS)/3_place.def --out $(BUILD)/signoff/early
