export PLATFORM = asap7
export DESIGN_NAME = montbard_ft
export DESIGN_NICKNAME = montbard_ft

FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# SYNTHESIS
# The netlist comes from the synthesis step of tools/tools.mk; the flow starts at the floorplan.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/montbard_ft.sv
export SDC_FILE = $(abspath $(SDC_DIR))/flow.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# CORNERS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# flow/floorplan.py sizes the die from the netlist and writes both files into the build folder.
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(WORK_HOME)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)check_taps.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# PLACEMENT
# Each channel's own cells are fenced into it for global placement (flow/channel_groups.tcl), and the fences
# are released before legalization (flow/channel_release.tcl).
export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)channel_groups.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)channel_release.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)post_global_place.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

include $(FLOW_DIR)layout.mk
