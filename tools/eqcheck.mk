# EQUIVALENCE
# Each netlist is proved against a reference written from the RTL, with the macros compared at their pins.
EQUIV_BUILD = $(HSCE_ROOT)/build/equiv
EQUIV_THREADS = 4
EQUIV_BUDGET = 900
EQUIV_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
EQUIV_MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
EQUIV_LIBERTY = $(foreach flavour,LVT SLVT RVT,\
  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib.gz)) \
  $(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib)) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_LIB_DIR)/$(macro).lib)
EQUIV_LAYOUTS = $(addprefix $(HSCE_RESULTS)/,3_place.def 4_cts.def 5_route.def 6_final.def)
EQUIV = PLATFORM_DIR=$(PLATFORM_DIR) EQUIV_BUILD=$(EQUIV_BUILD) EQUIV_LIBERTY="$(strip $(EQUIV_LIBERTY))" \
  EQUIV_HINTS=$(HSCE_SYNTH)/stages EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET=$(EQUIV_BUDGET) \
  RTL_FILES="$(RTL_FILES)" bash $(HSCE_ROOT)/tools/equiv.sh

.PHONY: equiv equiv-synth equiv-place equiv-selftest

equiv-synth: $(HSCE_RESULTS)/1_2_yosys.v
	@$(EQUIV) synth $<

# The netlist or layout that the flow wrote last. A layout carries the stitched scan chains.
equiv:
	@latest=$$(ls -t $(HSCE_RESULTS)/1_2_yosys.v $(EQUIV_LAYOUTS) 2>/dev/null | head -1); \
	case "$$latest" in \
	  *.def) $(EQUIV) --layout layout $$latest ;; \
	  *.v) $(EQUIV) synth $$latest ;; \
	  *) echo "FAIL equiv: no netlist in $(HSCE_RESULTS)"; exit 1 ;; \
	esac

# The placed design, whatever later stages have written since. It builds nothing.
equiv-place:
	@$(EQUIV) --layout place $(HSCE_RESULTS)/3_place.def

# One gate of the synthesized netlist is changed, and the check must find the difference.
equiv-selftest: $(HSCE_RESULTS)/1_2_yosys.v
	@mkdir -p $(EQUIV_BUILD)
	tclsh $(HSCE_ROOT)/tools/equiv_mutate.tcl $< $(EQUIV_BUILD)/mutated.v
	@$(EQUIV) --expect-difference selftest $(EQUIV_BUILD)/mutated.v
