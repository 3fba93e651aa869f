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

.PHONY: help test signoff signoff-in-turn signoff-whole signoff-eco-whole signoff-function signoff-eco-function \
  signoff-mutants signoff-early
help:
	@echo "targets: test signoff synth floorplan place place-timing cts grt route final views route-check equiv model crossings"
	@echo "         vectors check-vectors check-scan check-reset-x check-skew check-slvt check-slvt-routed signoff-function"
	@echo "         signoff-mutants signoff-early"
	@echo "         eco-tree eco-synth eco-layout eco-views eco-equiv eco-check-vectors eco-route-check eco-check-slvt"
	@echo "         check-eco-count eco-check-scan eco-check-reset-x signoff-eco-function signoff-eco-whole"

# CONTINUOUS INTEGRATION
# The function checks with coverage, the mutants, the vector check and the project's checks on their failing
# cases, the placed design with its SLVT and floorplan checks, early sign-off and equivalence, then the flow on
# to a routed GDS, which fails on any router violation or negative slack that is not pending, the equivalence
# of the netlist that the flow wrote last, and the scan flush, four-state reset and clock skew of the routed
# design, each with its failing cases. The clock tree stage's macro clock check and the abstract's check run on
# their own failing cases. The late change is then laid out on the routed base and proved against its RTL. Its
# function checks and the vectors of its turn rule, with their failing cases, run beside the base's, and its
# routed layout gets the same route check, against its own pending rows, and SLVT check.
#
# The steps run side by side within six threads: four for each layout stage, two for the checks that take
# threads and one for the rest. A step waits for the steps whose results it reads (step@stage) and fails unrun if
# one of them failed, so that no check starts the flow itself. The patched copy is made first, because every step
# of the late change reads it. The late change's synthesis runs among the checks, to be ready when the base is
# routed, and early sign-off, the longest check, comes first once the base is placed. The equivalence of the last
# netlist waits for the routed design, but runs whether it was written or not.
# On a machine of CI's own, more layout threads shorten the late change's layout most, and its result came out
# the same at four and six threads (run r27): make test TEST_LAYOUT_THREADS=8 TEST_THREADS=10.
TEST_LAYOUT_THREADS = 4
TEST_THREADS = 6
TEST_LAYOUT = synth floorplan@synth place@floorplan cts@place grt@cts route@grt final@route \
  eco-layout@final,eco-synth eco-equiv-layout@eco-layout
TEST_CHECKS = eco-synth@eco-tree signoff-early@place signoff-function signoff-mutants signoff-eco-function@eco-tree \
  equiv-selftest@synth check-reset-x-cases equiv-place@place check-skew@cts check-skew-cases@cts \
  macro-clocks-cases@cts equiv+final check-scan@final check-scan-cases@final check-reset-x@final \
  eco-equiv-synth@eco-synth eco-equiv-selftest@eco-layout
TEST_SMALL_CHECKS = check-vectors check-cases route-check-cases check-abstract-cases check-eco-count-cases \
  eco-check-vectors@eco-tree eco-check-vectors-cases@eco-tree check-slvt@place check-floorplan@place \
  route-check@final eco-route-check@eco-layout eco-check-slvt@eco-layout
TEST_GROUPS = --group 1 eco-tree \
  --group $(TEST_LAYOUT_THREADS) THREADS=$(TEST_LAYOUT_THREADS) EQUIV_THREADS=$(TEST_LAYOUT_THREADS) \
  $(TEST_LAYOUT) --group 2 THREADS=2 SIGNOFF_JOBS=2 EQUIV_THREADS=2 SIM_THREADS=2 $(TEST_CHECKS) \
  --group 1 THREADS=1 SIGNOFF_JOBS=1 $(TEST_SMALL_CHECKS)
SIGNOFF_FUNCTION = lock,design,bench,coverage
SIGNOFF_JOBS = 4

test:
	scripts/run_steps.sh --threads $(TEST_THREADS) $(TEST_GROUPS)

signoff-function:
	signoff run signoff/hsce.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function -j $(SIGNOFF_JOBS)

signoff-mutants:
	signoff run signoff/hsce.toml --only lock,design,mutants --out $(BUILD)/signoff/mutants -j $(SIGNOFF_JOBS)

signoff-eco-function: eco-tree
	signoff run signoff/hsce-eco.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/eco-function -j $(SIGNOFF_JOBS)

# SIGN-OFF
# The level from its sources to GDS and the hand-off views, the whole sign-off in both modes, and the project's
# own checks of the routed layout. Then the late change on the base's routed database, with its own sign-off, cell
# count, SLVT share, equivalence, scan flush and four-state reset.
# The late change is laid out and checked while the base is signed off, within 14 threads: eight for each
# layout, four for each sign-off and one or two for each check. The two sign-offs run one after the other,
# because each holds about 20 GB at its peak, and two of them beside a third run went over the machine's memory.
SIGNOFF_THREADS = 14
SIGNOFF_GROUPS = --group 8 THREADS=8 views eco-views@views \
  --group 4 SIGNOFF_JOBS=4 signoff-whole@views signoff-eco-whole@eco-views+signoff-whole \
  --group 2 EQUIV_THREADS=2 SIM_THREADS=2 check-scan@views check-reset-x@views eco-equiv@eco-views \
  eco-check-scan@eco-views eco-check-reset-x@eco-views \
  --group 1 THREADS=1 check-abstract@views check-slvt-routed@views check-floorplan@views check-skew@views \
  check-eco-count@eco-views eco-check-slvt@eco-views
SIGNOFF_STEPS = views check-abstract signoff-whole check-slvt-routed check-floorplan check-skew check-scan \
  check-reset-x eco-views signoff-eco-whole check-eco-count eco-check-slvt eco-equiv eco-check-scan eco-check-reset-x

# make signoff SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_RECORD =

signoff:
	scripts/run_steps.sh --threads $(SIGNOFF_THREADS) $(SIGNOFF_GROUPS)

# The same steps one after another, with their output as it comes.
signoff-in-turn:
	scripts/run_steps.sh $(SIGNOFF_STEPS)

signoff-whole: views
	signoff run signoff/hsce.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/whole -j $(SIGNOFF_JOBS)

signoff-eco-whole: eco-views
	signoff run signoff/hsce-eco.toml $(SIGNOFF_RECORD) --out $(BUILD)/signoff/eco-whole -j $(SIGNOFF_JOBS)

signoff-early: place
	signoff run signoff/hsce.toml --early $(HSCE_RESULTS)/3_place.def --out $(BUILD)/signoff/early -j $(SIGNOFF_JOBS)
