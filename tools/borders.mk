# SYNTHESIS WITH BORDERS
# For a copy of the RTL whose kept wires must survive: $(call synthesize_borders,RTL files,folder).
synthesize_borders = cd $(HSCE_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SOURCES="$(1)" SYNTH_THREADS=$(THREADS) \
  SYNTH_SDC=$(HSCE_ROOT)/constraints/flow.sdc SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) SYNTH_NETLIST=$(2)/hsce.v \
  gatesyn $(HSCE_ROOT)/tools/synth_borders.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
