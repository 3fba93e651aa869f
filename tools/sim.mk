# GATE-LEVEL SIMULATION
# The scan shift and the four-state reset runs of the simulator, on the final netlist unless SIM_NETLIST names
# another. The kit's cell models are renamed for every threshold into a run-time copy under SIM_BUILD.
SIM_BUILD = $(HSCE_ROOT)/build/sim
SIM_NETLIST ?= $(HSCE_RESULTS)/6_final.v
SIM_THREADS = 2
SIM_CELL_DIR = $(PLATFORM_DIR)/verilog/stdcell
SIM_CELLS = $(SIM_BUILD)/cells.v
SIM_MACROS = $(sort $(wildcard $(HSCE_ROOT)/tb/macros/*.v))
SIMULATE = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
SIM_CASES = $(HSCE_ROOT)/tests/cases
SIM_MAKE = $(MAKE) --no-print-directory -C $(HSCE_ROOT) -f $(abspath $(firstword $(MAKEFILE_LIST)))

.PHONY: check-scan check-scan-cases check-reset-x check-reset-x-cases

# The checks that share the models can start together, so each writes its own part and renames it.
$(SIM_CELLS): $(HSCE_ROOT)/tb/cell_models.awk
	mkdir -p $(SIM_BUILD)
	part=$$(mktemp $@.XXXXXX) && awk -f $< $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v) $(SIM_CELL_DIR)/empty.v > $$part && \
	  grep -q '^module SDFHx1_ASAP7_75t_SL ' $$part && chmod 644 $$part && mv $$part $@ || { rm -f $$part; exit 1; }

# A netlist from a saved database of any stage. It depends on no rule of the flow, so it never starts a layout
# run: make sim-netlist SIM_DATABASE=.../4_cts.odb writes $(SIM_BUILD)/netlist/4_cts.v.
SIM_DATABASE ?= $(HSCE_RESULTS)/6_final.odb
SIM_DATABASE_NETLIST = $(SIM_BUILD)/netlist/$(basename $(notdir $(SIM_DATABASE))).v

.PHONY: sim-netlist
sim-netlist:
	@test -r $(SIM_DATABASE) || { echo "FAIL sim-netlist: $(SIM_DATABASE) cannot be read"; exit 1; }
	mkdir -p $(SIM_BUILD)/netlist
	printf 'read_db %s\nwrite_verilog %s\n' $(SIM_DATABASE) $(SIM_DATABASE_NETLIST) > $(SIM_DATABASE_NETLIST:.v=.tcl)
	$(LAYOUT_TOOL) -exit -no_init $(SIM_DATABASE_NETLIST:.v=.tcl) > $(SIM_DATABASE_NETLIST:.v=.log) 2>&1 || \
	  { tail -5 $(SIM_DATABASE_NETLIST:.v=.log); exit 1; }

# SCAN SHIFT
# Each chain is traced in the netlist for its length and inversion, then every chain is flushed at once. The
# simulator runs in the folder of the traced expectations, which the bench includes.
define scan_shift
	@mkdir -p $(2)
	tclsh $(HSCE_ROOT)/checks/scan_expect.tcl $(1) $(2)/scan_chains.svh $(2)/members.txt
	cd $(2) && $(SIMULATE) -nospecify $(SIM_CELLS) $(SIM_MACROS) $(1) $(HSCE_ROOT)/tb/scan_shift_tb.sv \
	  --top scan_shift_tb > run.log 2>&1; status=$$?; grep -E "wrong|passed|FAIL|PASS|rror" run.log; exit $$status
endef

check-scan: $(SIM_CELLS)
	$(call scan_shift,$(SIM_NETLIST),$(SIM_BUILD)/scan)

# One chain cut, and two chains crossed, must each fail the flush.
check-scan-cases: $(SIM_CELLS)
	@mkdir -p $(SIM_BUILD)/scan_cases
	tclsh $(HSCE_ROOT)/checks/scan_expect.tcl $(SIM_NETLIST) $(SIM_BUILD)/scan_cases/scan_chains.svh \
	  $(SIM_BUILD)/scan_cases/members.txt > /dev/null
	@for mode in broken crossed; do \
	  mkdir -p $(SIM_BUILD)/scan_cases/$$mode; \
	  tclsh $(SIM_CASES)/scan_shift/mutate.tcl $$mode $(SIM_NETLIST) $(SIM_BUILD)/scan_cases/members.txt \
	    $(SIM_BUILD)/scan_cases/$$mode/netlist.v || exit 1; \
	done
	$(call expect_failure,$(SIM_MAKE) check-scan SIM_BUILD=$(SIM_BUILD)/scan_cases/broken \
	  SIM_CELLS=$(SIM_CELLS) SIM_NETLIST=$(SIM_BUILD)/scan_cases/broken/netlist.v,chain 5: [1-9][0-9]* of)
	$(call expect_failure,$(SIM_MAKE) check-scan SIM_BUILD=$(SIM_BUILD)/scan_cases/crossed \
	  SIM_CELLS=$(SIM_CELLS) SIM_NETLIST=$(SIM_BUILD)/scan_cases/crossed/netlist.v,chain 3: [1-9][0-9]* of)
	$(call expect_failure,$(SIM_MAKE) check-scan SIM_BUILD=$(SIM_BUILD)/scan_cases/missing \
	  SIM_CELLS=$(SIM_CELLS) SIM_NETLIST=$(SIM_BUILD)/scan_cases/missing.v,cannot be read)

# FOUR-STATE RESET
# Every register starts unknown. The netlist, or the RTL when RESET_X_RTL names its files, is reset for the
# minimum lengths and its control outputs must then be known.
RESET_X_RTL ?=
RESET_X_SOURCES = $(if $(RESET_X_RTL),$(RESET_X_RTL),$(SIM_NETLIST))

check-reset-x: $(SIM_CELLS)
	@mkdir -p $(SIM_BUILD)/reset_x
	@test -r $(firstword $(RESET_X_SOURCES)) || { echo "FAIL reset_x: $(firstword $(RESET_X_SOURCES)) cannot be read"; exit 1; }
	cd $(SIM_BUILD)/reset_x && $(SIMULATE) -nospecify $(SIM_CELLS) $(SIM_MACROS) $(RESET_X_SOURCES) \
	  $(HSCE_ROOT)/tb/reset_x_tb.sv --top reset_x_tb > run.log 2>&1; status=$$?; \
	  grep -E "after reset|samples|FAIL|PASS|rror" run.log | tail -15; exit $$status

# One register of the output stage loses its reset, in the RTL and in a netlist synthesized from it. The
# unchanged RTL must pass the same run.
RESET_X_CASE = $(SIM_BUILD)/reset_x_case
RESET_X_CASE_RTL = $(addprefix $(RESET_X_CASE)/rtl/,$(notdir $(RTL_FILES)))

$(RESET_X_CASE)/rtl/hsce_output.v: $(RTL_FILES) $(SIM_CASES)/reset_x/unreset.sh
	mkdir -p $(dir $@)
	cp $(RTL_FILES) $(dir $@)
	bash $(SIM_CASES)/reset_x/unreset.sh $@

$(RESET_X_CASE)/synth/hsce.v: $(RESET_X_CASE)/rtl/hsce_output.v
	mkdir -p $(dir $@)
	$(SIM_MAKE) synthesize-case RTL_FILES="$(RESET_X_CASE_RTL)" \
	  HSCE_SYNTH=$(dir $@) THREADS=$(SIM_THREADS)

.PHONY: synthesize-case
synthesize-case:
	rm -rf $(HSCE_SYNTH)/stages
	$(SYNTHESIZE) > $(HSCE_SYNTH)/synth.log 2>&1 || { tail -20 $(HSCE_SYNTH)/synth.log; exit 1; }

check-reset-x-cases: $(SIM_CELLS) $(RESET_X_CASE)/rtl/hsce_output.v $(RESET_X_CASE)/synth/hsce.v
	$(SIM_MAKE) check-reset-x SIM_BUILD=$(RESET_X_CASE)/good SIM_CELLS=$(SIM_CELLS) \
	  RESET_X_RTL="$(RTL_FILES)"
	$(call expect_failure,$(SIM_MAKE) check-reset-x SIM_BUILD=$(RESET_X_CASE)/unreset_rtl \
	  SIM_CELLS=$(SIM_CELLS) RESET_X_RTL="$(RESET_X_CASE_RTL)",m_rec_tlast is x after reset)
	$(call expect_failure,$(SIM_MAKE) check-reset-x SIM_BUILD=$(RESET_X_CASE)/unreset_netlist \
	  SIM_CELLS=$(SIM_CELLS) SIM_NETLIST=$(RESET_X_CASE)/synth/hsce.v,m_rec_tlast is x after reset)
	$(call expect_failure,$(SIM_MAKE) check-reset-x SIM_BUILD=$(RESET_X_CASE)/missing \
	  SIM_CELLS=$(SIM_CELLS) SIM_NETLIST=$(RESET_X_CASE)/missing.v,cannot be read)
