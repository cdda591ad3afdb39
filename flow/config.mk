PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
include $(PROJECT_ROOT)/tools/tools.mk

export PLATFORM = asap7
export DESIGN_NAME = tunny_aead
export DESIGN_NICKNAME = tunny_aead

# netlist and constraints
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/tunny_aead.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/tunny_aead.func.sdc
export MODE_SDC = $(SDC_FILE)

# libraries: LVT gives flops, clock buffers and fill, RVT and SLVT serve repair
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MEMORIES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export CORE_WIDTH_OVER_HEIGHT = 1.4
export START_UTILIZATION = 63
export CORE_SPACE = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/core.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/after_floorplan.tcl

# macros, taps and power grid
export MACRO_CHANNEL = 7
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/taps.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/power_grid.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/after_global_place.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/after_resize.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/before_clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/after_clock_tree.tcl
# input-port hold paths lost up to 11 ps between global and detailed routing
export HOLD_SLACK_MARGIN = 15

# shift-mode repair after the tree: scan enable slews and chain-link hold
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/tunny_aead.shift.sdc
export SHIFT_SLEW_MARGIN = 15
export SHIFT_HOLD_MARGIN = 10

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# eco on the routed database
export ECO_ROUNDS = 3
# hold margin of both modes, read on sign-off's extraction
export ROUTED_HOLD_MARGIN = 10
export ECO_EXTRACT_EXE ?= openroad -exit -no_init
export ECO_EXTRACT_TCL ?= $(PROJECT_ROOT)/scripts/extract.tcl
