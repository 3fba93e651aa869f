# CLAIM PROTOCOL MODELS
RUMUR ?= rumur
MURPHI_CC ?= gcc
MURPHI_THREADS ?= 3
MURPHI_TIMEOUT ?= 300
MURPHI_OUT = $(BUILD)/murphi
MURPHI_MODELS = claim_message claim_pipeline seed_guard context_holds
MURPHI_CASES = claim_partial_grant claim_write_back_slot claim_writer_guard claim_lost_write_back \
  claim_writer_write_back claim_slot_tag claim_top_claims seed_guard_lag seed_guard_word_release \
  seed_guard_step_along context_holds_guard context_holds_limit context_holds_register_wait

# The per-model targets stay off .PHONY, which would stop the pattern rules below from applying.
.PHONY: model model-cases

model: $(addprefix model-,$(MURPHI_MODELS))

model-cases: $(addprefix model-case-,$(MURPHI_CASES))

# Build and run one verifier: $(1) name, $(2) source. The exit status goes to NAME.status, so that the
# caller decides what passes. A time-out leaves 124 there.
define murphi_verify
	mkdir -p $(MURPHI_OUT)
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(MURPHI_THREADS) --set-capacity 1073741824 \
	  --pack-state off --output $(MURPHI_OUT)/$(1).c $(2)
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $(MURPHI_OUT)/$(1) $(MURPHI_OUT)/$(1).c -lpthread
	timeout $(MURPHI_TIMEOUT) $(MURPHI_OUT)/$(1) > $(MURPHI_OUT)/$(1).log 2>&1; echo $$? > $(MURPHI_OUT)/$(1).status
endef

# A model passes only when its verifier exits 0 and says so. Any failed invariant, assertion, deadlock
# or cover that is never reached gives a non-zero exit.
model-%: model/murphi/%.m
	$(call murphi_verify,$*,$<)
	@grep -h -A2 'State Space Explored' $(MURPHI_OUT)/$*.log | tail -n 1
	@if [ "$$(cat $(MURPHI_OUT)/$*.status)" != 0 ] || ! grep -q 'No error found' $(MURPHI_OUT)/$*.log; then \
	  grep -v 'states explored' $(MURPHI_OUT)/$*.log | tail -n 60; \
	  echo "model $*: FAIL (exit $$(cat $(MURPHI_OUT)/$*.status), log $(MURPHI_OUT)/$*.log)"; exit 1; fi
	@echo "model $*: pass"

# Each case patches one model with a known fault and must be caught by the property in expected.txt.
model-case-%:
	mkdir -p $(MURPHI_OUT)
	cp model/murphi/$(basename $(notdir $(wildcard tests/cases/$*/*.patch))).m $(MURPHI_OUT)/case-$*.m
	patch --quiet $(MURPHI_OUT)/case-$*.m $(wildcard tests/cases/$*/*.patch)
	$(call murphi_verify,case-$*,$(MURPHI_OUT)/case-$*.m)
	@status=$$(cat $(MURPHI_OUT)/case-$*.status); \
	if [ "$$status" = 0 ] || [ "$$status" = 124 ] || ! grep -q 'error trace' $(MURPHI_OUT)/case-$*.log; then \
	  tail -n 20 $(MURPHI_OUT)/case-$*.log; echo "case $*: not caught (exit $$status)"; exit 1; fi; \
	if ! grep -q -F -f tests/cases/$*/expected.txt $(MURPHI_OUT)/case-$*.log; then \
	  grep -A3 'error trace' $(MURPHI_OUT)/case-$*.log; echo "case $*: caught by another property"; exit 1; fi
	@echo "case $*: caught, $$(grep -F -f tests/cases/$*/expected.txt $(MURPHI_OUT)/case-$*.log | head -n 1 | sed 's/^[[:space:]]*//')"
