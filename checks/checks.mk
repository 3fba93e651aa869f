CHECK_NETLIST ?= $(HSCE_RESULTS)/1_2_yosys.v
CHECK_LAYOUT ?= $(HSCE_RESULTS)/3_place.def
CASES = $(HSCE_ROOT)/tests/cases
comma := ,

.PHONY: check-slvt check-slvt-routed check-floorplan check-cases

check-slvt:
	tclsh $(HSCE_ROOT)/checks/slvt_share.tcl $(CHECK_LAYOUT)

# Timing repair after placement resizes cells and adds buffers and hold cells, so the routed layout is judged too.
check-slvt-routed:
	tclsh $(HSCE_ROOT)/checks/slvt_share.tcl $(HSCE_RESULTS)/6_final.def

check-floorplan:
	tclsh $(HSCE_ROOT)/checks/floorplan.tcl $(HSCE_ROOT)/flow/config.mk $(CHECK_NETLIST) $(CHECK_LAYOUT)

# Each check must fail on its bad case and on a missing file, with the line that names the fault.
define expect_failure
	@if output=$$($(1) 2>&1); then echo "$$output"; echo "not caught: $(1)"; exit 1; fi; \
	echo "$$output" | grep -q -- "$(2)" || { echo "$$output"; echo "caught without '$(2)': $(1)"; exit 1; }; \
	echo "caught: $(2)"
endef

check-cases:
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/slvt_share.tcl $(CASES)/slvt_heavy/netlist.v,FAIL slvt_share: SLVT 2 of 4)
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/slvt_share.tcl $(CASES)/slvt_heavy/missing.def,cannot be read)
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/slvt_share.tcl $(CASES)/slvt_heavy/netlist.v unlisted_key \
	  $(HSCE_ROOT)/signoff/pending,FAIL slvt_share: SLVT 2 of 4)
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/slvt_share.tcl $(CASES)/slvt_heavy/netlist.v eco_slvt_share \
	  $(CASES)/slvt_heavy/missing_pending,cannot be read)
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/floorplan.tcl $(CASES)/floorplan_bad/config.mk \
	  $(CASES)/floorplan_bad/netlist.v $(CASES)/floorplan_bad/layout.def,0 passed$(comma) 10 failed)
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/floorplan.tcl $(CASES)/floorplan_bad/config.mk \
	  $(CASES)/floorplan_bad/netlist.v $(CASES)/floorplan_bad/missing.def,FAIL read)

# CLOCK TREE
# Skew, insertion and the spread of the port registers at each corner, one session a corner.
CLOCK_SKEW_DATABASE ?= $(HSCE_RESULTS)/4_cts.odb
CLOCK_SKEW_BUILD = $(HSCE_ROOT)/build/clock_skew
clock_skew_run = env CLOCK_SKEW_DATABASE=$(1) CLOCK_SKEW_CORNER=$(2) CLOCK_SKEW_REPORT=$(3)/clock_skew_$(2).rpt \
  CLOCK_SKEW_LIMITS=$(HSCE_ROOT)/signoff/hsce.limits.toml $(FLOW_MAKE) WORK_HOME=$(3) NUM_CORES=2 run \
  RUN_SCRIPT=$(HSCE_ROOT)/checks/clock_skew.tcl RUN_LOG_NAME_STEM=clock_skew_$(2) > $(3)/clock_skew_$(2).log 2>&1; \
  status=$$?; grep -E "clock_skew|ps" $(3)/clock_skew_$(2).log | grep -v -E "^\(|RUN_SCRIPT"; exit $$status

.PHONY: check-skew check-skew-cases

check-skew:
	@mkdir -p $(CLOCK_SKEW_BUILD)
	@status=0; for corner in slow fast; do \
	  ( $(call clock_skew_run,$(CLOCK_SKEW_DATABASE),$$corner,$(CLOCK_SKEW_BUILD)) ) || status=1; \
	done; exit $$status

# One port register clocked from the root, and a database that is missing. The cases are judged in folders of
# their own, so that they can run beside the check of the real tree.
check-skew-cases:
	@mkdir -p $(CLOCK_SKEW_BUILD)/cases
	env CASE_INPUT=$(CLOCK_SKEW_DATABASE) CASE_OUTPUT=$(CLOCK_SKEW_BUILD)/cases/unbalanced.odb \
	  $(FLOW_MAKE) WORK_HOME=$(CLOCK_SKEW_BUILD)/cases run RUN_SCRIPT=$(CASES)/clock_skew/unbalance.tcl \
	  RUN_LOG_NAME_STEM=unbalance > $(CLOCK_SKEW_BUILD)/cases/unbalance.log 2>&1 || \
	  { tail -5 $(CLOCK_SKEW_BUILD)/cases/unbalance.log; exit 1; }
	$(call expect_failure,$(MAKE) --no-print-directory check-skew CLOCK_SKEW_BUILD=$(CLOCK_SKEW_BUILD)/cases/unbalanced \
	  CLOCK_SKEW_DATABASE=$(CLOCK_SKEW_BUILD)/cases/unbalanced.odb,of port s_pix_tvalid at -)
	$(call expect_failure,$(MAKE) --no-print-directory check-skew CLOCK_SKEW_BUILD=$(CLOCK_SKEW_BUILD)/cases/missing \
	  CLOCK_SKEW_DATABASE=$(CLOCK_SKEW_BUILD)/cases/missing.odb,cannot be read)

# ABSTRACT
# The abstract leaves the keep-out free on every layer and blocks the rest of the block on M1 to M9.
.PHONY: check-abstract check-abstract-cases
ABSTRACT_CHECK = $(HSCE_ROOT)/checks/abstract_keepout.tcl

check-abstract:
	tclsh $(ABSTRACT_CHECK) $(HSCE_VIEWS)/hsce.lef

# An abstract that blocks the whole rectangle, one cut back too far on M5, and one that is missing.
check-abstract-cases:
	$(call expect_failure,tclsh $(ABSTRACT_CHECK) $(CASES)/abstract_keepout/full.lef,FAIL keepout_free: 9 shapes)
	$(call expect_failure,tclsh $(ABSTRACT_CHECK) $(CASES)/abstract_keepout/cut_too_far.lef,FAIL blocked_M5)
	$(call expect_failure,tclsh $(ABSTRACT_CHECK) $(CASES)/abstract_keepout/missing.lef,cannot be read)

# HOLD REPAIR
# The hold cells of a layout by the endpoints that they delay, with each class's skew, hold time and data delay
# at the fast corner. Without parasitics the wires are estimated from the placement. The constraints are those that
# the flow wrote beside the database, unless HOLD_COUNT_SDC names others.
HOLD_COUNT_DATABASE ?= $(HSCE_RESULTS)/6_final.odb
HOLD_COUNT_PARASITICS ?= $(HSCE_RESULTS)/6_final.spef
HOLD_COUNT_LOGS ?= $(HSCE_LOGS)
HOLD_COUNT_STAGES ?= $(wildcard $(HSCE_RESULTS)/3_place.def $(HSCE_RESULTS)/4_cts.def)
HOLD_COUNT_BUILD ?= $(HSCE_ROOT)/build/hold_count
hold_count_run = mkdir -p $(4) && env HOLD_COUNT_DATABASE=$(1) HOLD_COUNT_PARASITICS=$(2) HOLD_COUNT_LOGS=$(3) \
  HOLD_COUNT_STAGES="$(5)" HOLD_COUNT_SDC=$(firstword $(HOLD_COUNT_SDC) $(wildcard $(basename $(1)).sdc) $(HSCE_ROOT)/constraints/flow.sdc) \
  HOLD_COUNT_REPORT=$(4)/hold_count.rpt HOLD_COUNT_ENDPOINTS=$(4)/hold_endpoints.tsv $(FLOW_MAKE) WORK_HOME=$(4) \
  NUM_CORES=2 run RUN_SCRIPT=$(HSCE_ROOT)/checks/hold_count.tcl RUN_LOG_NAME_STEM=hold_count > $(4)/hold_count.log 2>&1; \
  status=$$?; grep -E "^(FAIL|PASS) hold_count" $(4)/hold_count.log || tail -5 $(4)/hold_count.log; exit $$status

.PHONY: hold-count hold-count-cases

hold-count:
	@$(call hold_count_run,$(HOLD_COUNT_DATABASE),$(HOLD_COUNT_PARASITICS),$(HOLD_COUNT_LOGS),$(HOLD_COUNT_BUILD),$(HOLD_COUNT_STAGES))
	@cat $(HOLD_COUNT_BUILD)/hold_count.rpt

# The synthesized database, which has no hold cells yet, a file that is no database, and a database that is missing.
hold_count_case = $(MAKE) --no-print-directory hold-count HOLD_COUNT_DATABASE=$(1) HOLD_COUNT_PARASITICS= HOLD_COUNT_LOGS= \
  HOLD_COUNT_STAGES= HOLD_COUNT_BUILD=$(HOLD_COUNT_BUILD)/cases/$(2)

hold-count-cases:
	$(call expect_failure,$(call hold_count_case,$(HSCE_RESULTS)/1_synth.odb,synthesis),holds no cells named)
	$(call expect_failure,$(call hold_count_case,$(CASES)/hold_count/not_a_database.odb,text),cannot be read: ORD-0054)
	$(call expect_failure,$(call hold_count_case,$(CASES)/hold_count/missing.odb,missing),missing.odb cannot be read)
