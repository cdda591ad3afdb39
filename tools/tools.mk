# place and route: the flow's scripts run on laypnr, which takes OpenROAD's commands
export OPENROAD_EXE ?= $(shell command -v laypnr)

# synthesis
SYNTHESIS_EXE ?= $(shell command -v gatesyn)
SYNTHESIS_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl
SYNTHESIS = $(SYNTHESIS_EXE) $(SYNTHESIS_SCRIPT)

# pictures, from a DEF, since laypnr draws none and its database is its own
VIEWER_EXE ?= $(shell command -v openroad)

# sign-off command, whose SDC procedures the constraints source
export SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))..)

# hold repair on the routed database mends only the ends under the margin. Without the option laypnr also pads
# the ends that meet it narrowly, about 30 buffers for each failing end.
export ECO_HOLD_REPAIR_ARGS ?= -hold_missed_only

# repair in the functional ECO leaves every cell of the routed design where it stands and the clock tree as it is:
# no cell moves, copied gates, swapped pins, removed buffers or rebuilt logic, sizes of the same footprint only,
# and no finish that changes the clock tree to close a near miss
export ECO_REPAIR_ARGS ?= -skip_cell_moves -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_remap \
	-skip_last_gasp -match_cell_footprint
