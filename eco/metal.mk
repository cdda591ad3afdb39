# the metal-only revision: the patched RTL's new logic mapped onto the spare cells of the routed database
METAL_CONES := $(ECO_BUILD)/spare_cones.txt
METAL_NAMES := $(ECO_BUILD)/spare_cones.names
METAL_BASE := $(ECO_BUILD)/base.txt
METAL_RESULTS = $(BUILD)/results/asap7/tunny_aead/metal
METAL_REPORTS = $(BUILD)/reports/asap7/tunny_aead/metal
METAL_FLOW = $(FLOW) FLOW_VARIANT=metal

# registers that the patch adds, registers whose next state it changes, and macro pins that it gives a new source
METAL_NEW_REGISTERS ?= u_output.*streamed u_output.u_skid.*[115]
METAL_REGISTERS ?=
METAL_PINS ?= u_orderer.u_sram_completion.u_macro/wdata_in[24]

# spares of a function are taken within this reach of the new cell's first place, in um
export ECO_SPARE_PREFIX ?= spare_
export ECO_SPARE_REACH ?= 60
# a routed net whose new loads lie farther from its driver feeds them through a spare buffer, if one stands this near
# the driver, in um
export ECO_TAP_REACH ?= 15
export ECO_TAP_SOURCE ?= 6
# a routed net with less setup than this at SS before the patch takes two or more new loads through one spare
# buffer, in ps: a register output that three new gates 10 to 16 um away loaded directly lost 32 ps
export ECO_TAP_SLACK ?= 50
# hold that one spare delay cell or buffer is taken to add at FF, in ps
export ECO_HOLD_STEP ?= 15
# lines of NEW_CELL SPARE that override the nearest choice
ECO_SPARE_CHOICES ?=

.PHONY: metal metal-cones metal-base metal-cases metal-equivalence metal-picture checks-metal handoff-metal

metal-cones: $(METAL_CONES)

metal_cones_inputs = eco/cones.py
metal_cones_settings = $(RESULTS) $(CHECK_LEFS) $(METAL_NEW_REGISTERS) $(METAL_REGISTERS) $(METAL_PINS) $(ECO_SPARE_PREFIX)
metal_cones_stamps = $(ECO_BUILD)/stamps

$(METAL_CONES): $(ECO_NETLIST) $(RESULTS)/6_final.v $$(call stage_inputs,metal_cones)
	$(call stage_start,metal_cones)
	python3 eco/cones.py $(ECO_NETLIST) $(RESULTS)/6_final.v $(addprefix --lef ,$(CHECK_LEFS)) \
		$(foreach register,$(METAL_NEW_REGISTERS),--new-register '$(register)') $(foreach register,$(METAL_REGISTERS),--register '$(register)') \
		$(foreach pin,$(METAL_PINS),--pin '$(pin)') \
		--spare-prefix $(ECO_SPARE_PREFIX) --names $(METAL_NAMES) -o $@ | tee $(ECO_BUILD)/spare_cones.log
	$(call stage_done,metal_cones)

# the base layers as the routed database holds them: every cell's master, place and orientation
metal-base: $(METAL_BASE)

metal_base_inputs = eco/base_table.tcl eco/eco_procs.tcl
metal_base_settings = $(RESULTS) $(OPENROAD_EXE)
metal_base_stamps = $(ECO_BUILD)/stamps

$(METAL_BASE): $(RESULTS)/6_final.odb $$(call stage_inputs,metal_base)
	$(call stage_start,metal_base)
	mkdir -p $(dir $@)
	ECO_START_DB=$(abspath $<) ECO_BASE=$(abspath $@) $(OPENROAD_EXE) -exit -no_init eco/base_table.tcl
	$(call stage_done,metal_base)

# $(call metal_stage,PATCH,BASE,CHOICES,FLOW VARIANT)
metal_stage = ECO_START_DB=$(abspath $(RESULTS)/6_final.odb) ECO_CONES=$(abspath $(1)) ECO_BASE=$(abspath $(2)) \
	ECO_SPARE_CHOICES=$(if $(3),$(abspath $(3))) ECO_LEF_FILES="$(CHECK_LEFS)" \
	ECO_LIBERTY_FILES="$(call corner_liberty,SS)" ECO_EXTRACT_EXE="$(CHECK_OPENROAD)" ECO_EXTRACT_TCL=$(CURDIR)/scripts/extract.tcl \
	$(FLOW) FLOW_VARIANT=$(4) run RUN_SCRIPT=$(CURDIR)/eco/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# the patch on the spares of the routed release database, then the flow's final report and GDS of the metal variant
metal: $(METAL_RESULTS)/6_final.gds $(ECO_BUILD)/design.json

metal_inputs = eco/spare_eco.tcl eco/eco_procs.tcl scripts/extract.tcl eco/metal.mk tools/tools.mk flow/config.mk \
	flow/parasitics.tcl $(wildcard constraints/*.sdc) $(ECO_SPARE_CHOICES)
metal_settings = $(METAL_CONES) $(METAL_BASE) $(FLOW_HOME) $(OPENROAD_EXE) $(CHECK_OPENROAD) $(ECO_HOLD_MARGIN) \
	$(ECO_SPARE_REACH) $(ECO_TAP_REACH) $(ECO_TAP_SOURCE) $(ECO_TAP_SLACK) $(ECO_HOLD_STEP)

$(METAL_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(METAL_CONES) $(METAL_BASE) $$(call stage_inputs,metal)
	$(call stage_start,metal)
	mkdir -p $(METAL_RESULTS)
	rm -f $@
	$(call metal_stage,$(METAL_CONES),$(METAL_BASE),$(ECO_SPARE_CHOICES),metal)
	test -f $@
	cp $(RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(METAL_RESULTS)/6_final.sdc
	$(call stage_done,metal)

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb $$(call stage_inputs,metal_finish)
	$(call stage_start,metal_finish)
	$(METAL_FLOW) do-6_report do-gds
	$(call stage_done,metal_finish)

# the stage's three stops, each on a small patch over the routed release database
METAL_CASES := $(ECO_BUILD)/metal-cases

metal-cases: $(RESULTS)/6_final.odb $(METAL_BASE)
	mkdir -p $(METAL_CASES)
	printf '%s\n' 'cell eco_u1 MAJx2_ASAP7_75t_L {A eco_n1 B eco_n1 C eco_n1 Y eco_n2}' 'leaf eco_n1 {scan_en}' \
		'pin {u_orderer.u_sram_completion.u_macro} wdata_in[24] eco_n2' > $(METAL_CASES)/absent.txt
	! $(call metal_stage,$(METAL_CASES)/absent.txt,$(METAL_BASE),,metal-case) > $(METAL_CASES)/absent.log 2>&1
	grep -q "no free spare of function MAJ within $(ECO_SPARE_REACH) um" $(METAL_CASES)/absent.log
	printf '%s\n' 'cell eco_u1 INVx1_ASAP7_75t_L {A eco_n1 Y eco_n2}' 'cell eco_u2 INVx1_ASAP7_75t_L {A eco_n2 Y eco_n3}' \
		'leaf eco_n1 {scan_en}' 'pin {u_orderer.u_sram_completion.u_macro} wdata_in[24] eco_n3' > $(METAL_CASES)/twice.txt
	printf '%s\n' 'eco_u1 spare_g00_inv0' 'eco_u2 spare_g00_inv0' > $(METAL_CASES)/twice.choices
	! $(call metal_stage,$(METAL_CASES)/twice.txt,$(METAL_BASE),$(METAL_CASES)/twice.choices,metal-case) \
		> $(METAL_CASES)/twice.log 2>&1
	grep -q "spare spare_g00_inv0, chosen for eco_u2, is already used" $(METAL_CASES)/twice.log
	awk 'NR == 1 { $$3 = $$3 + 54 } { print }' $(METAL_BASE) > $(METAL_CASES)/moved.txt
	! $(call metal_stage,$(METAL_CASES)/twice.txt,$(METAL_CASES)/moved.txt,,metal-case) > $(METAL_CASES)/moved.log 2>&1
	grep -q "changes the base layers: 1 cells differ" $(METAL_CASES)/moved.log
	@echo "metal-cases: 3 passed, 0 failed"

# the revision's routed netlist against the patched RTL, with the spare flops of the added registers under the
# registers' names, so that the checker can pair them
METAL_RENAMES := build/equiv-metal/renames.txt

metal-equivalence: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(dir $(METAL_RENAMES))
	python3 eco/register_names.py $(METAL_NAMES) $(METAL_REPORTS)/6_0_eco.rpt -o $(METAL_RENAMES)
	$(SUBMAKE) equivalence EQUIV_BUILD=build/equiv-metal EQUIV_SOURCES="$(ECO_RTL_FILES)" \
		EQUIV_DB=$(METAL_RESULTS)/6_final.odb EQUIV_HINTS=$(ECO_BUILD)/synth/stages EQUIV_RENAMES=$(METAL_RENAMES)

# the project's own checks on the revision's layout, whose floorplan and chains are the release's
METAL_CHECK_BUILD ?= build/checks-metal

checks-metal: $(METAL_RESULTS)/6_final.gds
	$(SUBMAKE) -k $(ECO_CHECKS) CHECK_RESULTS=$(METAL_RESULTS) FLOORPLAN_RESULTS=$(RESULTS) \
		CHECK_REPORTS=$(FLOW_REPORTS) CHECK_BUILD=$(METAL_CHECK_BUILD) XCHECK_SOURCES="$(ECO_RTL_FILES)" \
		IR_DIR=build/signoff/tunny_aead-metal/ir

# hand-off views from the revision's layout
handoff-metal: $(METAL_RESULTS)/6_final.gds $(ECO_BUILD)/design.json
	$(SUBMAKE) handoff handoff-latency handoff-budgets handoff-arcs \
		HANDOFF_RESULTS=$(METAL_RESULTS) HANDOFF_DIR=build/handoff-metal HANDOFF_WORK=build/handoff-metal-work

# picture of the revision's routed layout, for the README
metal-picture: $(BUILD)/6_final_metal.png

$(BUILD)/6_final_metal.png: $(METAL_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$(METAL_RESULTS)/6_final.def PICTURE=$@ $(VIEWER_EXE) -exit flow/picture.tcl
