LAYOUT_TOOL = $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS = 8

# SYNTHESIS
# Reads SYNTH_SOURCES and writes the netlist, its reports and the stages that guide the equivalence check.
SYNTHESIZE = cd $(HSCE_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SOURCES="$(RTL_FILES)" SYNTH_THREADS=$(THREADS) \
  SYNTH_SDC=$(HSCE_ROOT)/constraints/flow.sdc SYNTH_STAGES=$(HSCE_SYNTH)/stages SYNTH_REPORTS=$(HSCE_SYNTH) \
  SYNTH_NETLIST=$(HSCE_SYNTH)/hsce.v gatesyn $(HSCE_ROOT)/tools/synth.tcl
SYNTH_SUMMARY = grep -E "FLOW-04[0-2]|^(cells|registers|area|worst slack) "

# LAYOUT
# The layout runs the stock flow's make on our configuration. The netlist files are marked as made, so that its
# own synthesis never runs. The platform sets the barred cells itself, so they come from the command line.
FLOW_MAKE = $(MAKE) --no-print-directory -C $(HSCE_ROOT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(HSCE_ROOT)/flow/config.mk HSCE_ROOT=$(HSCE_ROOT) WORK_HOME=$(HSCE_BUILD) \
  OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS) DONT_USE_CELLS='$$(HSCE_DONT_USE)' \
  -o $(HSCE_RESULTS)/1_2_yosys.v -o $(HSCE_RESULTS)/1_2_yosys.sdc
