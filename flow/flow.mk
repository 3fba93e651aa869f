HSCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HSCE_BUILD ?= $(HSCE_ROOT)/build/hsce
HSCE_RESULTS = $(HSCE_BUILD)/results/asap7/hsce/base
HSCE_REPORTS = $(HSCE_BUILD)/reports/asap7/hsce/base
HSCE_LOGS = $(HSCE_BUILD)/logs/asap7/hsce/base
HSCE_SYNTH = $(HSCE_BUILD)/synth
HSCE_STAMPS = $(HSCE_BUILD)/stamps
HSCE_VIEWS = $(HSCE_BUILD)/views
RTL_FILES ?= $(sort $(wildcard $(HSCE_ROOT)/rtl/*.v $(HSCE_ROOT)/rtl/*.sv))
FLOW_FILES = $(addprefix $(HSCE_ROOT)/flow/,$(1))

.PHONY: synth floorplan place place-timing cts grt route final gds views route-check route-check-cases \
  macro-clocks-cases feed-points stage-times FORCE

# STAMPS
# A stage runs again when the content of its inputs changes, whatever their dates. Its stamp holds the checksums
# of its files by name, of its own settings in config.mk and of the stamp of the stage before it, and is rewritten
# only when these differ. Each stage runs the stock flow's steps without their own date checks. The new stamp is
# written to a file of its own, because CI's lanes can check one stamp at the same moment.
define write_stamp
	@mkdir -p $(HSCE_STAMPS) && new=$$(mktemp $@.XXXXXX) && \
	{ sha256sum $(1) | sed 's|  .*/|  |' && awk -v stage=$(2) -f $(HSCE_ROOT)/flow/settings.awk $(HSCE_ROOT)/flow/config.mk | sha256sum; } > $$new && \
	if cmp -s $$new $@; then rm $$new; else chmod 644 $$new && mv $$new $@ && echo "inputs of $(2) changed"; fi
endef

$(HSCE_STAMPS)/synth.sha256: FORCE
	$(call write_stamp,$(RTL_FILES) $(HSCE_ROOT)/tools/synth.tcl $(HSCE_ROOT)/tools/tools.mk \
	  $(wildcard $(HSCE_ROOT)/constraints/*.sdc),synth)

$(HSCE_STAMPS)/floorplan.sha256: $(HSCE_STAMPS)/synth.sha256 FORCE
	$(call write_stamp,$< $(call FLOW_FILES,settings.awk dont_use.tcl floorplan.tcl scan_swap.tcl pins.tcl macros.tcl \
	  tapcell.tcl pdn.tcl write_floorplan.tcl),floorplan)

$(HSCE_STAMPS)/place.sha256: $(HSCE_STAMPS)/floorplan.sha256 FORCE
	$(call write_stamp,$< $(call FLOW_FILES,place_spine.tcl place_spine_end.tcl scan_stitch.tcl repair_place.tcl \
	  write_placement.tcl),place)

$(HSCE_STAMPS)/cts.sha256: $(HSCE_STAMPS)/place.sha256 FORCE
	$(call write_stamp,$< $(call FLOW_FILES,cts_prepare.tcl cts_repair.tcl macro_clocks.tcl),cts)

$(HSCE_STAMPS)/grt.sha256: $(HSCE_STAMPS)/cts.sha256 FORCE
	$(call write_stamp,$< $(call FLOW_FILES,route_layers.tcl global_route.tcl),grt)

$(HSCE_STAMPS)/route.sha256: $(HSCE_STAMPS)/grt.sha256 FORCE
	$(call write_stamp,$< $(call FLOW_FILES,route_again.tcl route_fix.tcl write_route.tcl),route)

$(HSCE_STAMPS)/final.sha256: $(HSCE_STAMPS)/route.sha256 FORCE
	$(call write_stamp,$< $(call FLOW_FILES,final_layers.tcl final_timing.tcl),final)

$(HSCE_STAMPS)/views.sha256: $(HSCE_STAMPS)/final.sha256 FORCE
	$(call write_stamp,$< $(call FLOW_FILES,write_views.tcl write_sdc_view.tcl),views)

# SYNTHESIS
synth: $(HSCE_RESULTS)/1_2_yosys.v

$(HSCE_RESULTS)/1_2_yosys.v: $(HSCE_STAMPS)/synth.sha256
	mkdir -p $(HSCE_RESULTS) $(HSCE_SYNTH)
	rm -rf $(HSCE_SYNTH)/stages
	$(SYNTHESIZE) > $(HSCE_SYNTH)/synth.log 2>&1 || { tail -20 $(HSCE_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(HSCE_SYNTH)/synth.log
	cp $(HSCE_SYNTH)/hsce.v $@
	echo "source $(HSCE_ROOT)/constraints/flow.sdc" > $(HSCE_RESULTS)/1_2_yosys.sdc

# LAYOUT STAGES
# Each stage removes what it and the later stages wrote, runs, and leaves its database and, where others read
# it, a DEF. A stage that changed is run again from its own start on the saved database of the one before.
FLOORPLAN_RESULTS = results/1_synth.* results/2_* reports/2_*
PLACE_RESULTS = results/3_* reports/3_* reports/scan_chains.txt
CTS_RESULTS = results/4_* reports/4_*
GRT_RESULTS = results/5_1_* results/route.guide reports/5_global_route.rpt reports/congestion* reports/grt_*
ROUTE_RESULTS = results/5_2_* results/5_3_* results/5_route.* reports/5_route_drc* reports/drt_*
FINAL_RESULTS = results/6_* reports/6_* reports/VDD.rpt reports/VSS.rpt
clear_results = rm -f $(subst results/,$(HSCE_RESULTS)/,$(subst reports/,$(HSCE_REPORTS)/,\
  $(foreach stage,$(1),$($(stage)_RESULTS))))

floorplan: $(HSCE_RESULTS)/2_floorplan.def

$(HSCE_RESULTS)/2_floorplan.def: $(HSCE_STAMPS)/floorplan.sha256 | $(HSCE_RESULTS)/1_2_yosys.v
	$(call clear_results,FLOORPLAN PLACE CTS GRT ROUTE FINAL)
	$(FLOW_MAKE) do-1_synth do-floorplan

place: $(HSCE_RESULTS)/3_place.def

$(HSCE_RESULTS)/3_place.def: $(HSCE_STAMPS)/place.sha256 | $(HSCE_RESULTS)/2_floorplan.def
	$(call clear_results,PLACE CTS GRT ROUTE FINAL)
	$(FLOW_MAKE) do-place

place-timing: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(HSCE_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

cts: $(HSCE_RESULTS)/4_cts.odb

$(HSCE_RESULTS)/4_cts.odb: $(HSCE_STAMPS)/cts.sha256 | $(HSCE_RESULTS)/3_place.def
	$(call clear_results,CTS GRT ROUTE FINAL)
	$(FLOW_MAKE) do-cts

grt: $(HSCE_RESULTS)/5_1_grt.odb

$(HSCE_RESULTS)/5_1_grt.odb: $(HSCE_STAMPS)/grt.sha256 | $(HSCE_RESULTS)/4_cts.odb
	$(call clear_results,GRT ROUTE FINAL)
	$(FLOW_MAKE) do-5_1_grt

# Detailed routing, antenna repair and fill cells.
route: $(HSCE_RESULTS)/5_route.odb

$(HSCE_RESULTS)/5_route.odb: $(HSCE_STAMPS)/route.sha256 | $(HSCE_RESULTS)/5_1_grt.odb
	$(call clear_results,ROUTE FINAL)
	$(FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report, with extraction and timing at both corners, then the merged GDS.
final gds: $(HSCE_RESULTS)/6_final.gds

$(HSCE_RESULTS)/6_final.gds: $(HSCE_STAMPS)/final.sha256 | $(HSCE_RESULTS)/5_route.odb
	$(call clear_results,FINAL)
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds

# HAND-OFF VIEWS
# Each corner's timing model is written in a session that loads only that corner, from constraints without the
# driving cells, which would otherwise be counted into every arc.
VIEW_CORNERS = slow typ fast

views: $(HSCE_VIEWS)/hsce.sha256

$(HSCE_VIEWS)/hsce.sha256: $(HSCE_STAMPS)/views.sha256 | $(HSCE_RESULTS)/6_final.gds
	rm -rf $(HSCE_VIEWS)
	mkdir -p $(HSCE_VIEWS)
	{ echo "set hsce_mode func"; sed '/set_driving_cell/d' $(HSCE_ROOT)/constraints/hsce.sdc; } > $(HSCE_VIEWS)/model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(FLOW_MAKE) run CORNERS=$(corner) HSCE_VIEWS=$(HSCE_VIEWS) \
	  RUN_SCRIPT=$(HSCE_ROOT)/flow/write_views.tcl RUN_LOG_NAME_STEM=7_views_$(corner) &&) true
	$(foreach mode,func shift,$(FLOW_MAKE) run CORNERS=slow HSCE_VIEWS=$(HSCE_VIEWS) HSCE_MODE_SDC=$(HSCE_ROOT)/constraints/$(mode).sdc \
	  RUN_SCRIPT=$(HSCE_ROOT)/flow/write_sdc_view.tcl RUN_LOG_NAME_STEM=7_views_$(mode) &&) true
	rm $(HSCE_VIEWS)/model.sdc
	cp $(HSCE_RESULTS)/6_final.gds $(HSCE_VIEWS)/hsce.gds
	cp $(HSCE_RESULTS)/6_final.v $(HSCE_VIEWS)/hsce.v
	cp $(HSCE_RESULTS)/6_final.spef $(HSCE_VIEWS)/hsce.spef
	cd $(HSCE_VIEWS) && sha256sum hsce.gds hsce.lef $(foreach corner,$(VIEW_CORNERS),hsce_$(corner).lib) hsce.v hsce.spef \
	  hsce_func.sdc hsce_shift.sdc > hsce.sha256.new && mv hsce.sha256.new hsce.sha256

# ROUTE CHECK
# Fails on any router violation and any negative slack of the final report that signoff/pending does not list.
ROUTE_CHECK = tclsh $(HSCE_ROOT)/flow/route_check.tcl
route-check: $(HSCE_RESULTS)/6_final.gds
	$(ROUTE_CHECK) hsce $(HSCE_REPORTS)/6_final_slack.rpt $(HSCE_REPORTS)/5_route_drc.rpt $(HSCE_ROOT)/signoff/pending

# The check must fail on a copy of the reports with one violation of each kind, on the same reports judged for
# the late change, which the base's rows do not cover, and on a missing report.
ROUTE_CASE = $(HSCE_ROOT)/tests/cases/route_check_bad
route-check-cases:
	@if output=$$($(ROUTE_CHECK) hsce $(ROUTE_CASE)/6_final_slack.rpt $(ROUTE_CASE)/5_route_drc.rpt $(ROUTE_CASE)/pending 2>&1); \
	  then echo "$$output"; echo "not caught: route check on $(ROUTE_CASE)"; exit 1; fi; \
	  echo "$$output"; echo "$$output" | grep -q "^FAIL route_check: 2 of 5 items fail" || { echo "caught for another reason"; exit 1; }
	@if output=$$($(ROUTE_CHECK) hsce-eco $(ROUTE_CASE)/6_final_slack.rpt $(ROUTE_CASE)/5_route_drc.rpt $(ROUTE_CASE)/pending 2>&1); \
	  then echo "$$output"; echo "not caught: route check of the late change on $(ROUTE_CASE)"; exit 1; fi; \
	  echo "$$output" | grep -q "^FAIL route_check: 4 of 5 items fail" || { echo "$$output"; echo "caught for another reason"; exit 1; }; \
	  echo "caught: base rows judged for the late change"
	@if output=$$($(ROUTE_CHECK) hsce $(ROUTE_CASE)/missing.rpt $(ROUTE_CASE)/5_route_drc.rpt $(ROUTE_CASE)/pending 2>&1); \
	  then echo "$$output"; echo "not caught: missing slack report"; exit 1; fi; \
	  echo "$$output" | grep -q "cannot be read" || { echo "$$output"; echo "caught for another reason"; exit 1; }; \
	  echo "caught: missing slack report"

# MACRO CLOCK CHECK
# The clock tree stage's check must fail on its own database with one macro's clock buffer moved 150 um, and
# with one macro clock pin left open.
MACRO_CLOCK_CASES = $(HSCE_BUILD)/macro_clock_cases
macro-clocks-cases:
	@for fault in move:FLW-0944 open:FLW-0946; do \
	  mkdir -p $(MACRO_CLOCK_CASES)/$${fault%%:*}; \
	  if output=$$(env CASE_INPUT=$(HSCE_RESULTS)/4_cts.odb CASE_FAULT=$${fault%%:*} $(FLOW_MAKE) \
	    WORK_HOME=$(MACRO_CLOCK_CASES)/$${fault%%:*} run RUN_SCRIPT=$(HSCE_ROOT)/tests/cases/macro_clocks/fault.tcl \
	    RUN_LOG_NAME_STEM=macro_clocks 2>&1); then echo "$$output" | tail -5; echo "not caught: $${fault%%:*}"; exit 1; fi; \
	  echo "$$output" | grep "FLW-094[4-8]"; \
	  echo "$$output" | grep -q "$${fault#*:}" || { echo "$$output" | tail -5; echo "caught for another reason"; exit 1; }; \
	  echo "caught: $${fault%%:*}"; \
	done

# Wall time of each step of the last run, from the stock flow's logs.
stage-times:
	@grep -H "^Elapsed time" $(HSCE_LOGS)/*.log | sed 's|.*/||; s|\.log:Elapsed time: \([0-9:.]*\).*| \1|'

# The grid check and the die's feed points for the sign-off configuration.
feed-points: floorplan
	$(FLOW_MAKE) run RUN_SCRIPT=$(HSCE_ROOT)/flow/feed_points.tcl RUN_LOG_NAME_STEM=2_feed_points
