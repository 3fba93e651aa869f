# SYNTHESIS WITH BORDERS
# For a copy of the RTL whose kept wires must survive: $(call synthesize_borders,RTL files,folder).
synthesize_borders = cd $(HSCE_ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SOURCES="$(1)" SYNTH_THREADS=$(THREADS) \
  SYNTH_SDC=$(HSCE_ROOT)/constraints/flow.sdc SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) SYNTH_NETLIST=$(2)/hsce.v \
  gatesyn $(HSCE_ROOT)/tools/synth_borders.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# SYNTHESIS WITH THE CHOICE'S BORDER
# $(call synthesize_choose_border,RTL files,folder,settings): the flow's synthesis with hsce_choose built whole.
# The settings may give SYNTH_CHOOSE_BORDER, SYNTH_LIKE and SYNTH_BORDERS.
synthesize_choose_border = cd $(HSCE_ROOT) && $(3) PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_SOURCES="$(1)" \
  SYNTH_THREADS=$(THREADS) SYNTH_SDC=$(HSCE_ROOT)/constraints/flow.sdc SYNTH_STAGES=$(2)/stages SYNTH_REPORTS=$(2) \
  SYNTH_NETLIST=$(2)/hsce.v gatesyn $(HSCE_ROOT)/tools/synth_choose_border.tcl > $(2)/synth.log 2>&1 \
  || { tail -20 $(2)/synth.log; exit 1; }

# NETLIST UPDATE WITHOUT A LAYOUT
# $(call count_netlist_update,base netlist,new netlist,folder): the cells that the update adds, removes and
# replaces, one a line in folder/cells.txt, and their count by unit at the end of folder/count.log.
count_netlist_update = PLATFORM_DIR=$(PLATFORM_DIR) ECO_BASE_NETLIST=$(1) ECO_TARGET=$(2) ECO_CELL_LIST=$(3)/cells.txt \
  $(LAYOUT_TOOL) -threads 1 -exit -no_splash $(HSCE_ROOT)/tools/eco_netlist_count.tcl > $(3)/count.log 2>&1 \
  || { tail -20 $(3)/count.log; exit 1; }; grep -E "ECO-0023|^(added|removed|replaced) " $(3)/count.log
