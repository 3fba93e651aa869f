CHECK_NETLIST ?= $(HSCE_RESULTS)/1_2_yosys.v
CHECK_LAYOUT ?= $(HSCE_RESULTS)/3_place.def
CASES = $(HSCE_ROOT)/tests/cases
comma := ,

.PHONY: check-slvt check-floorplan check-cases

check-slvt:
	tclsh $(HSCE_ROOT)/checks/slvt_share.tcl $(CHECK_LAYOUT)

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
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/floorplan.tcl $(CASES)/floorplan_bad/config.mk \
	  $(CASES)/floorplan_bad/netlist.v $(CASES)/floorplan_bad/layout.def,0 passed$(comma) 10 failed)
	$(call expect_failure,tclsh $(HSCE_ROOT)/checks/floorplan.tcl $(CASES)/floorplan_bad/config.mk \
	  $(CASES)/floorplan_bad/netlist.v $(CASES)/floorplan_bad/missing.def,FAIL read)
