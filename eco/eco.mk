# LATE CHANGE
# The second revision takes the turn record into the successor choice. Its RTL, reference model and bench are
# patches of the frozen tree, applied to a copy under the build folder, so the frozen tree itself never changes.
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(ECO_ROOT)/build/eco
ECO_TREE = $(ECO_BUILD)/tree
ECO_PATCHES = $(wildcard $(addprefix $(ECO_ROOT)/eco/,rtl.patch model.patch bench.patch))
ECO_COPIED = rtl tb model tests design.json

.PHONY: eco-tree

# The copy is made again whenever the frozen files or the patches change in content. Like a stage's stamp, the
# new checksums go to a file of their own.
eco-tree: $(ECO_TREE)/applied.sha256

$(ECO_TREE)/applied.sha256: FORCE
	@mkdir -p $(ECO_TREE) && new=$$(mktemp $@.XXXXXX) && \
	cd $(ECO_ROOT) && { find $(ECO_COPIED) -type f | LC_ALL=C sort | xargs sha256sum; sha256sum $(ECO_PATCHES); } > $$new && \
	if cmp -s $$new $@; then rm $$new; else \
	  rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/model $(ECO_TREE)/tests && \
	  cp -r $(ECO_COPIED) $(ECO_TREE)/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; done && \
	  chmod 644 $$new && mv $$new $@ && echo "patched copy written to $(ECO_TREE)"; fi

# VECTORS OF THE TURN RULE
# The patched generator writes its own cases into tests/cases and leaves the base cases alone. The check also
# runs the patched model with the rule off on every case, which must give the base results.
ECO_CASES = $(ECO_ROOT)/tests/cases
ECO_MODEL = $(ECO_TREE)/model
ECO_TURN_CASES = turn_right turn_left turn_straight turn_word_boundary turn_run turn_parked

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

# SYNTHESIS OF THE CHANGE
# The patched RTL goes through the frozen synthesis step in a build folder of its own. The flow names its
# first results folder base, so the netlist of the change lies under .../hsce/base there.
ECO_HSCE = $(ECO_BUILD)/hsce
ECO_SYNTH = $(ECO_HSCE)/results/asap7/hsce/base/1_2_yosys.v
ECO_RTL_FILES = $(sort $(wildcard $(ECO_TREE)/rtl/*.v))
ECO_RESULTS = $(ECO_HSCE)/results/asap7/hsce/eco
ECO_REPORTS = $(ECO_HSCE)/reports/asap7/hsce/eco
ECO_LOGS = $(ECO_HSCE)/logs/asap7/hsce/eco
ECO_VIEWS = $(ECO_HSCE)/views
ECO_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(ECO_HSCE) FLOW_VARIANT=eco

.PHONY: eco-synth eco-layout eco-route eco-final eco-views

eco-synth: $(ECO_SYNTH)

# The synthesis step rewrites its netlist only when its inputs change in content. In the inner make the
# flow's own rule makes that file.
ifneq ($(abspath $(HSCE_BUILD)),$(abspath $(ECO_HSCE)))
$(ECO_SYNTH): FORCE | eco-tree
	$(MAKE) --no-print-directory synth HSCE_BUILD=$(ECO_HSCE) RTL_FILES="$(ECO_RTL_FILES)"
endif

# NETS OF THE BASE BY FUNCTION
# Copies of the base RTL and of the patched RTL keep the wires that an insertion at the choice would use
# (eco/keep.patch), and are synthesized with their module borders kept. The wires of the base copy are looked
# up among the routed base's nets by their values on random register states. The report then gives the
# registers whose next state the change alters, and those that still differ once every base net of
# next_direction takes the patched copy's value, with the wires whose base nets do not follow it.
ECO_KEPT = $(ECO_BUILD)/kept
ECO_KEPT_BASE = $(ECO_KEPT)/base/synth/hsce.v
ECO_KEPT_CHANGED = $(ECO_KEPT)/changed/synth/hsce.v
ECO_RTL_NAMES = $(notdir $(sort $(wildcard $(ECO_ROOT)/rtl/*.v)))

.PHONY: eco-nets

eco-nets: $(ECO_REPORTS)/eco_nets.txt

$(ECO_KEPT_BASE): $(ECO_ROOT)/eco/keep.patch $(sort $(wildcard $(ECO_ROOT)/rtl/*.v))
	rm -rf $(ECO_KEPT)/base && mkdir -p $(ECO_KEPT)/base/synth
	cp -r $(ECO_ROOT)/rtl $(ECO_KEPT)/base/
	patch -d $(ECO_KEPT)/base -p1 -s --no-backup-if-mismatch < $(ECO_ROOT)/eco/keep.patch
	$(call synthesize_borders,$(addprefix $(ECO_KEPT)/base/rtl/,$(ECO_RTL_NAMES)),$(ECO_KEPT)/base/synth)

# The patched choice module takes the same hunks a few lines further down.
$(ECO_KEPT_CHANGED): $(ECO_ROOT)/eco/keep.patch $(ECO_TREE)/applied.sha256
	rm -rf $(ECO_KEPT)/changed && mkdir -p $(ECO_KEPT)/changed/synth
	cp -r $(ECO_TREE)/rtl $(ECO_KEPT)/changed/
	patch -d $(ECO_KEPT)/changed -p1 -s --no-backup-if-mismatch < $(ECO_ROOT)/eco/keep.patch
	$(call synthesize_borders,$(addprefix $(ECO_KEPT)/changed/rtl/,$(ECO_RTL_NAMES)),$(ECO_KEPT)/changed/synth)

$(ECO_REPORTS)/eco_nets.txt: $(HSCE_RESULTS)/6_final.v $(ECO_KEPT_BASE) $(ECO_KEPT_CHANGED) $(ECO_SYNTH) \
  $(ECO_ROOT)/scripts/eco_nets.py
	@mkdir -p $(ECO_REPORTS)
	python3 $(ECO_ROOT)/scripts/eco_nets.py $(HSCE_RESULTS)/6_final.v $(ECO_KEPT_BASE) $(ECO_SYNTH) $(ECO_KEPT_CHANGED) \
	  --lib-dir $(PLATFORM_DIR)/lib/NLDM > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	sed -n '/without a net/,$$p' $@

# LAYOUT OF THE CHANGE
# The base's final database, constraints and parasitics are copied in as the start. The netlist that the
# routed base takes on keeps the base's scan flops and chains (scripts/eco_target.py).
ECO_START = $(addprefix $(ECO_RESULTS)/eco_0_base.,odb sdc spef)

$(ECO_START): $(HSCE_RESULTS)/6_final.gds
	mkdir -p $(ECO_RESULTS)
	cp $(HSCE_RESULTS)/6_final$(suffix $@) $@

# STAMPS OF THE CHANGE
# As for the base, each step of the change runs again when the content of its scripts changes, whatever their
# dates, so that a fresh checkout over a kept build folder lays out nothing again.
ECO_STAMPS = $(ECO_HSCE)/stamps

define write_eco_stamp
	@mkdir -p $(ECO_STAMPS) && new=$$(mktemp $@.XXXXXX) && cd $(ECO_ROOT) && sha256sum $(1) > $$new && \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new && mv $$new $@ && echo "inputs of $(2) changed"; fi
endef

$(ECO_STAMPS)/eco_target.sha256: FORCE
	$(call write_eco_stamp,scripts/eco_target.py,eco_target)

$(ECO_STAMPS)/eco_edit.sha256: FORCE
	$(call write_eco_stamp,flow/eco_edit.tcl flow/eco_registers.tcl tools/eco_netlist.tcl tools/eco_repair.tcl,eco_edit)

$(ECO_STAMPS)/eco_route.sha256: FORCE
	$(call write_eco_stamp,flow/eco_route.tcl flow/route_again.tcl flow/eco_thresholds.tcl flow/final_layers.tcl \
	  flow/dont_use.tcl,eco_route)

$(ECO_RESULTS)/eco_0_target.v: $(HSCE_RESULTS)/6_final.gds $(ECO_SYNTH) $(ECO_STAMPS)/eco_target.sha256
	mkdir -p $(ECO_RESULTS)
	python3 $(ECO_ROOT)/scripts/eco_target.py $(HSCE_RESULTS)/6_final.v $(ECO_SYNTH) $@

# The new netlist, the new registers on clock leaves and chains, legalization of the change alone, timing
# repair and the global route of the touched nets, with a database after each step.
$(ECO_RESULTS)/eco_5_grt.odb: $(ECO_RESULTS)/eco_0_target.v $(ECO_START) $(ECO_STAMPS)/eco_edit.sha256
	rm -f $(ECO_RESULTS)/eco_[1-5]_* $(ECO_RESULTS)/[56]_*
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_edit.tcl RUN_LOG_NAME_STEM=eco_edit \
	  ECO_TARGET=$(ECO_RESULTS)/eco_0_target.v ECO_NETLIST_HOOK=$(ECO_ROOT)/tools/eco_netlist.tcl \
	  ECO_REPAIR_HOOK=$(ECO_ROOT)/tools/eco_repair.tcl > /dev/null \
	  || { tail -30 $(ECO_LOGS)/eco_edit.log; exit 1; }

# Detailed route of the touched nets and fill.
eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/eco_5_grt.odb $(ECO_STAMPS)/eco_route.sha256
	rm -f $(ECO_RESULTS)/[56]_*
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(ECO_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route > /dev/null \
	  || { tail -30 $(ECO_LOGS)/eco_route.log; exit 1; }

# The final report with extraction and timing at both corners, and the merged GDS, by the base's own steps.
eco-layout eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_FLOW_MAKE) do-finish
	$(ECO_FLOW_MAKE) do-gds

# ROUTE CHECK AND SLVT SHARE
# The change's final slack and router reports against its own pending rows, and the threshold mix of its routed
# layout, by the base's checks.
.PHONY: eco-route-check eco-check-slvt

eco-route-check:
	$(ROUTE_CHECK) hsce-eco $(ECO_REPORTS)/6_final_slack.rpt $(ECO_REPORTS)/5_route_drc.rpt $(ECO_ROOT)/signoff/pending

eco-check-slvt:
	tclsh $(ECO_ROOT)/checks/slvt_share.tcl $(ECO_RESULTS)/6_final.def eco_slvt_share $(ECO_ROOT)/signoff/pending

# CELL COUNT
# Standard cells added, removed, moved and resized against the base, fill and taps apart, and the scan chain
# lengths. The change may add or move at most 150 standard cells.
ECO_COUNT = python3 $(ECO_ROOT)/checks/eco_count.py
ECO_COUNT_CASE = $(ECO_ROOT)/tests/cases/eco_count

.PHONY: check-eco-count check-eco-count-cases

check-eco-count:
	@mkdir -p $(ECO_REPORTS)
	@$(ECO_COUNT) $(HSCE_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def --list $(ECO_REPORTS)/eco_cells.txt \
	  > $(ECO_REPORTS)/eco_count.txt; status=$$?; cat $(ECO_REPORTS)/eco_count.txt; exit $$status

# Four cells added or moved against a limit of three, a chain cut after its second flop, and a missing DEF.
check-eco-count-cases:
	$(call expect_failure,$(ECO_COUNT) $(ECO_COUNT_CASE)/base.def $(ECO_COUNT_CASE)/changed.def --limit 3,FAIL eco_count: 4 standard cells added or moved$(comma) limit 3)
	$(call expect_failure,$(ECO_COUNT) $(ECO_COUNT_CASE)/base.def $(ECO_COUNT_CASE)/broken_chain.def,chain 0 forks or stops after 2 flops)
	$(call expect_failure,$(ECO_COUNT) $(ECO_COUNT_CASE)/base.def $(ECO_COUNT_CASE)/missing.def,cannot be read)
	$(ECO_COUNT) $(ECO_COUNT_CASE)/base.def $(ECO_COUNT_CASE)/changed.def | grep -q "PASS eco_count: 4 standard cells"

# EQUIVALENCE
# The synthesized netlist of the change is proved against the patched RTL, and the routed netlist against that
# netlist, register by register. The targets need a finished layout of the change and build none, since their
# settings would reach the base. In the self-test one gate of the synthesized netlist is changed, and the
# routed netlist must then differ from it.
.PHONY: eco-equiv eco-equiv-synth eco-equiv-layout eco-equiv-selftest

eco-equiv: eco-equiv-synth eco-equiv-layout

eco-equiv eco-equiv-synth eco-equiv-layout eco-equiv-selftest: RTL_FILES = $(ECO_RTL_FILES)
eco-equiv eco-equiv-synth eco-equiv-layout eco-equiv-selftest: HSCE_SYNTH = $(ECO_HSCE)/synth
eco-equiv eco-equiv-synth eco-equiv-layout eco-equiv-selftest: EQUIV_BUILD = $(ECO_BUILD)/equiv

eco-equiv-synth:
	@$(EQUIV) eco_synth $(ECO_SYNTH)

eco-equiv-layout:
	@$(EQUIV) --layout --against $(ECO_SYNTH) eco_layout $(ECO_RESULTS)/6_final.def

eco-equiv-selftest:
	@mkdir -p $(ECO_BUILD)/equiv
	tclsh $(ECO_ROOT)/tools/equiv_mutate.tcl $(ECO_SYNTH) $(ECO_BUILD)/equiv/mutated.v
	@$(EQUIV) --layout --against $(ECO_BUILD)/equiv/mutated.v --expect-difference eco_selftest $(ECO_RESULTS)/6_final.def

# HAND-OFF VIEWS
# The same views as the base's, from the final database of the change.
eco-views: $(ECO_VIEWS)/hsce.sha256

$(ECO_VIEWS)/hsce.sha256: $(ECO_RESULTS)/6_final.gds $(addprefix $(ECO_ROOT)/flow/,write_views.tcl write_sdc_view.tcl)
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	{ echo "set hsce_mode func"; sed '/set_driving_cell/d' $(ECO_ROOT)/constraints/hsce.sdc; } > $(ECO_VIEWS)/model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(ECO_FLOW_MAKE) run CORNERS=$(corner) HSCE_VIEWS=$(ECO_VIEWS) \
	  RUN_SCRIPT=$(ECO_ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_$(corner) > /dev/null &&) true
	$(foreach mode,func shift,$(ECO_FLOW_MAKE) run CORNERS=slow HSCE_VIEWS=$(ECO_VIEWS) \
	  HSCE_MODE_SDC=$(ECO_ROOT)/constraints/$(mode).sdc RUN_SCRIPT=$(ECO_ROOT)/flow/write_sdc_view.tcl \
	  RUN_LOG_NAME_STEM=7_views_$(mode) > /dev/null &&) true
	rm $(ECO_VIEWS)/model.sdc
	cp $(ECO_RESULTS)/6_final.gds $(ECO_VIEWS)/hsce.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_VIEWS)/hsce.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_VIEWS)/hsce.spef
	cd $(ECO_VIEWS) && sha256sum hsce.gds hsce.lef $(foreach corner,$(VIEW_CORNERS),hsce_$(corner).lib) hsce.v hsce.spef \
	  hsce_func.sdc hsce_shift.sdc > hsce.sha256.new && mv hsce.sha256.new hsce.sha256

# SCAN FLUSH
# Every chain of the routed change, with the new registers in their chains, is traced and flushed.
.PHONY: eco-check-scan
eco-check-scan:
	$(MAKE) --no-print-directory check-scan SIM_NETLIST=$(ECO_RESULTS)/6_final.v SIM_BUILD=$(ECO_BUILD)/sim

# FOUR-STATE RESET
# The routed change is reset from unknown registers like the base, and its control outputs must be known.
.PHONY: eco-check-reset-x
eco-check-reset-x:
	$(MAKE) --no-print-directory check-reset-x SIM_NETLIST=$(ECO_RESULTS)/6_final.v SIM_BUILD=$(ECO_BUILD)/sim

# BORDER OF THE CHOICE
# A trial of a base synthesized with the border of the successor choice kept whole. The base and the patched RTL
# both go through that synthesis, and the synthesized base takes on the patched netlist by the netlist update of
# the late change's layout stage, without a layout. The flow's own pair is counted the same way for comparison.
# ECO_BORDER_MODE=ports builds the choice once for all engines, and the patched run keeps the base's times at
# every module border, so that only the choice is built again.
ECO_BORDER_MODE ?= in_place
ECO_BORDER = $(ECO_BUILD)/border/$(ECO_BORDER_MODE)
ECO_BORDER_SETTINGS = SYNTH_CHOOSE_BORDER=$(ECO_BORDER_MODE)
ECO_BORDER_TIMES = $(if $(filter ports,$(ECO_BORDER_MODE)),SYNTH_BORDERS=$(ECO_BORDER)/base/borders.txt)
ECO_BORDER_SCRIPTS = $(addprefix $(ECO_ROOT)/tools/,synth.tcl synth_choose_border.tcl)

.PHONY: eco-border-count

eco-border-count: $(ECO_BORDER)/count/cells.txt $(ECO_BUILD)/border/flow/count/cells.txt

$(ECO_BORDER)/base/hsce.v: $(sort $(wildcard $(ECO_ROOT)/rtl/*.v)) $(ECO_BORDER_SCRIPTS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize_choose_border,$(sort $(wildcard $(ECO_ROOT)/rtl/*.v)),$(@D),$(ECO_BORDER_SETTINGS))

$(ECO_BORDER)/changed/hsce.v: $(ECO_TREE)/applied.sha256 $(ECO_BORDER)/base/hsce.v $(ECO_BORDER_SCRIPTS)
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synthesize_choose_border,$(ECO_RTL_FILES),$(@D),$(ECO_BORDER_SETTINGS) $(ECO_BORDER_TIMES))

$(ECO_BORDER)/count/cells.txt: $(ECO_BORDER)/base/hsce.v $(ECO_BORDER)/changed/hsce.v \
  $(ECO_ROOT)/tools/eco_netlist_count.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call count_netlist_update,$(ECO_BORDER)/base/hsce.v,$(ECO_BORDER)/changed/hsce.v,$(@D))

$(ECO_BUILD)/border/flow/count/cells.txt: $(HSCE_RESULTS)/1_2_yosys.v $(ECO_SYNTH) $(ECO_ROOT)/tools/eco_netlist_count.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	$(call count_netlist_update,$(HSCE_RESULTS)/1_2_yosys.v,$(ECO_SYNTH),$(@D))
