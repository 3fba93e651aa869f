export DESIGN_NAME = hsce
export DESIGN_NICKNAME = hsce
export PLATFORM = asap7
export WORK_HOME ?= $(HSCE_ROOT)/build/hsce

# SYNTHESIS
# The netlist comes from our own synthesis step. The flow reads it in place of running its own.
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(HSCE_ROOT)/constraints/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# LIBRARIES
# RVT is read for the clock gate of the wrapper and for the port driver of the constraints only.
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list itself, so the flow's make takes it from the command line.
HSCE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* SDFL* ICG* DFFL* DHL* DLL*

# FLOORPLAN
# The outline is frozen at 387.4 x 243.6 um, with a core 2 um inside it. The north-east keep-out takes a
# fifteenth of the outline.
export DIE_AREA = 0 0 387.418 243.636
export CORE_AREA = 2.052 2.16 385.398 241.38
export PRE_FLOORPLAN_TCL = $(HSCE_ROOT)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(HSCE_ROOT)/flow/floorplan.tcl
export IO_CONSTRAINTS = $(HSCE_ROOT)/flow/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(HSCE_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(HSCE_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(HSCE_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(HSCE_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(HSCE_ROOT)/flow/write_floorplan.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = $(HSCE_ROOT)/flow/place_spine.tcl
export POST_GLOBAL_PLACE_TCL = $(HSCE_ROOT)/flow/place_spine_end.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HSCE_ROOT)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(HSCE_ROOT)/flow/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(HSCE_ROOT)/flow/write_placement.tcl

# CLOCK TREE
# Timing is repaired in our own step after the tree, once the constraints have been read again against it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HSCE_ROOT)/flow/cts_prepare.tcl
export POST_CTS_TCL = $(HSCE_ROOT)/flow/cts_repair.tcl
export HSCE_SDC = $(HSCE_ROOT)/constraints/flow.sdc
# Hold is repaired 15 ps beyond its checks, which covers the difference between estimated and extracted wires
# at the SRAM inputs.
export HOLD_SLACK_MARGIN = 15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(HSCE_ROOT)/flow/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(HSCE_ROOT)/flow/global_route.tcl

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(HSCE_ROOT)/flow/route_again.tcl
export PRE_FILLCELL_TCL = $(HSCE_ROOT)/flow/route_fix.tcl
export POST_FILLCELL_TCL = $(HSCE_ROOT)/flow/write_route.tcl

# FINISHING
# M8 and M9 carry only the power mesh, and the platform gives them no resistance.
export PRE_FINAL_REPORT_TCL = $(HSCE_ROOT)/flow/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(HSCE_ROOT)/flow/final_timing.tcl
