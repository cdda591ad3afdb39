include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= $(CURDIR)/build/flow
export NUM_CORES ?= 8
NETLIST := $(BUILD)/synth/tunny_aead.v
RESULTS := $(BUILD)/results/asap7/tunny_aead/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
FLOW_AFTER_SYNTH := $(FLOW) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final bumps picture clean

synth: $(RESULTS)/1_2_yosys.v

$(NETLIST): $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTHESIS_SCRIPT)
	mkdir -p $(dir $@)
	$(SYNTHESIS) $(dir $@) constraints/tunny_aead.func.sdc $(RTL_FILES) 2>&1 | tee $(dir $@)synth.log

# the flow takes the netlist as it is, and every stage after it is made again
$(RESULTS)/1_2_yosys.v: $(NETLIST)
	$(FLOW) do-yosys
	rm -f $(RESULTS)/1_synth.odb

floorplan: synth
	$(FLOW_AFTER_SYNTH) floorplan

place: synth
	$(FLOW_AFTER_SYNTH) place

cts: synth
	$(FLOW_AFTER_SYNTH) cts

route: synth
	$(FLOW_AFTER_SYNTH) route

final: synth
	$(FLOW_AFTER_SYNTH) finish

BUMP_SOURCES ?= $(BUILD)/bump_sources.toml

# supply feed points under the bumps, for sign-off
bumps: floorplan
	DESIGN_DB=$(RESULTS)/2_floorplan.odb BUMP_SOURCES=$(BUMP_SOURCES) \
		$(OPENROAD_EXE) -exit flow/bump_sources.tcl

# picture of the placed layout
picture: place
	DESIGN_DB=$(RESULTS)/3_place.odb DESIGN_DEF=$(BUILD)/3_place.def $(OPENROAD_EXE) -exit flow/write_def.tcl
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$(BUILD)/3_place.def PICTURE=$(BUILD)/3_place.png \
		$(VIEWER_EXE) -exit flow/picture.tcl

clean:
	rm -rf $(BUILD)

# the README's picture, reduced from the placed layout
doc/layout.png: $(BUILD)/3_place.png
	convert $< -resize 640x -strip -colors 64 $@
