HSCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HSCE_BUILD ?= $(HSCE_ROOT)/build/hsce
HSCE_RESULTS = $(HSCE_BUILD)/results/asap7/hsce/base
HSCE_SYNTH = $(HSCE_BUILD)/synth
RTL_FILES ?= $(sort $(wildcard $(HSCE_ROOT)/rtl/*.v $(HSCE_ROOT)/rtl/*.sv))

.PHONY: synth floorplan place place-timing feed-points

# SYNTHESIS
synth: $(HSCE_RESULTS)/1_2_yosys.v

$(HSCE_RESULTS)/1_2_yosys.v: $(RTL_FILES) $(HSCE_ROOT)/tools/synth.tcl $(wildcard $(HSCE_ROOT)/constraints/*.sdc)
	mkdir -p $(HSCE_RESULTS) $(HSCE_SYNTH)
	rm -rf $(HSCE_SYNTH)/stages
	$(SYNTHESIZE) > $(HSCE_SYNTH)/synth.log 2>&1 || { tail -20 $(HSCE_SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(HSCE_SYNTH)/synth.log
	cp $(HSCE_SYNTH)/hsce.v $@
	echo "source $(HSCE_ROOT)/constraints/flow.sdc" > $(HSCE_RESULTS)/1_2_yosys.sdc

# FLOORPLAN AND PLACEMENT
# The stock flow's make takes the netlist as made, so it would not see a change of ours. Each stage is run
# again from its own start when its inputs change, and leaves a DEF.
FLOORPLAN_INPUTS = $(addprefix $(HSCE_ROOT)/flow/,config.mk dont_use.tcl floorplan.tcl scan_swap.tcl pins.tcl macros.tcl tapcell.tcl \
  pdn.tcl write_floorplan.tcl)
PLACE_INPUTS = $(addprefix $(HSCE_ROOT)/flow/,scan_stitch.tcl pins.tcl repair_place.tcl write_placement.tcl)

floorplan: $(HSCE_RESULTS)/2_floorplan.def

$(HSCE_RESULTS)/2_floorplan.def: $(HSCE_RESULTS)/1_2_yosys.v $(FLOORPLAN_INPUTS)
	rm -f $(HSCE_RESULTS)/1_synth.* $(HSCE_RESULTS)/2_* $(HSCE_RESULTS)/3_*
	$(FLOW_MAKE) floorplan

place: $(HSCE_RESULTS)/3_place.def

$(HSCE_RESULTS)/3_place.def: $(HSCE_RESULTS)/2_floorplan.def $(PLACE_INPUTS)
	rm -f $(HSCE_RESULTS)/3_*
	$(FLOW_MAKE) place

place-timing: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(HSCE_ROOT)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_place_timing

# The grid check and the die's feed points for the sign-off configuration.
feed-points: floorplan
	$(FLOW_MAKE) run RUN_SCRIPT=$(HSCE_ROOT)/flow/feed_points.tcl RUN_LOG_NAME_STEM=2_feed_points
