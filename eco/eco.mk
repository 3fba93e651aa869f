# LATE CHANGE
# The second revision takes the turn record into the successor choice. Its RTL, reference model and bench are
# patches of the frozen tree, applied to a copy under the build folder, so the frozen tree itself never changes.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = $(wildcard $(addprefix $(ECO_ROOT)/eco/,rtl.patch model.patch bench.patch))
ECO_COPIED = rtl tb model tests design.json

.PHONY: eco-tree

# The copy is made again whenever the frozen files or the patches change in content.
eco-tree: $(ECO_TREE)/applied.sha256

$(ECO_TREE)/applied.sha256: FORCE
	@mkdir -p $(ECO_TREE)
	@cd $(ECO_ROOT) && { find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/model $(ECO_TREE)/tests && \
	  cd $(ECO_ROOT) && cp -r $(ECO_COPIED) $(ECO_TREE)/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "patched copy written to $(ECO_TREE)"; fi

# VECTORS OF THE TURN RULE
# The patched generator writes its own cases into tests/cases and leaves the base cases alone. The check also
# runs the patched model with the rule off on every case, which must give the base results.
ECO_CASES = $(ECO_ROOT)/tests/cases
ECO_MODEL = $(ECO_TREE)/model
ECO_TURN_CASES = turn_right turn_left turn_straight turn_word_boundary turn_parked

.PHONY: eco-vectors eco-check-vectors eco-check-vectors-cases

eco-vectors: eco-tree
	$(PYTHON) $(ECO_MODEL)/gen_cases.py --turn-rule --out $(ECO_CASES)

eco-check-vectors: eco-tree
	$(PYTHON) $(ECO_MODEL)/hsce_model.py self-test --cases $(ECO_CASES)
	$(PYTHON) $(ECO_MODEL)/gen_cases.py --quiet --check $(ECO_CASES) --scratch $(ECO_BUILD)/model/base
	$(PYTHON) $(ECO_MODEL)/hsce_model.py self-test --turn-rule --cases $(ECO_CASES)
	$(PYTHON) $(ECO_MODEL)/gen_cases.py --quiet --turn-rule --check $(ECO_CASES) --scratch $(ECO_BUILD)/model/turn

# A listed segment of turn_right that takes the left diagonal at one tie, and a folder without the turn cases
ECO_BAD = $(ECO_BUILD)/bad_cases
ECO_SELF_TEST = $(PYTHON) $(ECO_MODEL)/hsce_model.py self-test --turn-rule

eco-check-vectors-cases: eco-tree
	@rm -rf $(ECO_BAD) && mkdir -p $(ECO_BAD) && cp -r $(addprefix $(ECO_CASES)/,$(ECO_TURN_CASES)) $(ECO_BAD)/
	patch -s -d $(ECO_BAD)/turn_right < $(ECO_CASES)/turn_order_bad/turn_order.patch
	$(call expect_failure,$(PYTHON) $(ECO_MODEL)/gen_cases.py --quiet --turn-rule --check $(ECO_BAD) \
	  --scratch $(ECO_BUILD)/model/bad,turn_right/turn_order.hex: differs)
	$(call expect_failure,$(ECO_SELF_TEST) --cases $(ECO_BAD),turn_right: [0-9]* record beats$(comma) 1 faults)
	$(call expect_failure,$(PYTHON) $(ECO_MODEL)/gen_cases.py --quiet --turn-rule --check $(ECO_BUILD)/missing \
	  --scratch $(ECO_BUILD)/model/missing,turn_parked/case.hex: missing)
