ECO_BUILD ?= build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv tests/cases/*.sv tests/unit/*))
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.sv))
ECO_NETLIST := $(ECO_BUILD)/synth/tunny_aead.v

.PHONY: eco-source eco-synth

# the frozen sources copied under the build folder and patched there
eco-source: $(ECO_SOURCE)/patched

# the list of patches as content, so that a patch taken out also remakes the copy
$(ECO_BUILD)/patches.list: FORCE
	@mkdir -p $(dir $@)
	@echo "$(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_PATCHES)" > $@

FORCE:

eco_source_inputs = $(ECO_COPIED) $(ECO_PATCHES) eco/eco.mk
eco_source_stamps = $(ECO_BUILD)/stamps

$(ECO_SOURCE)/patched: $(ECO_BUILD)/patches.list $$(call stage_inputs,eco_source)
	$(call stage_start,eco_source)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_COPIED) $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
		echo "eco: applying $$patch"; \
		patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@
	cd $(ECO_SOURCE) && md5sum rtl/*.sv > ../rtl.sum.new
	cmp -s $(ECO_BUILD)/rtl.sum.new $(ECO_BUILD)/rtl.sum || mv $(ECO_BUILD)/rtl.sum.new $(ECO_BUILD)/rtl.sum
	$(call stage_done,eco_source)

# the patched RTL's content, so that a change of the tests alone leaves the synthesis and the layout as they are
# the empty recipe makes make read the file's date again after the copy, so that changed RTL is synthesized in the same run
$(ECO_BUILD)/rtl.sum: $(ECO_SOURCE)/patched ;

# design description of the patched copy, for its sign-off
eco_description_inputs = eco/design_description.py
eco_description_stamps = $(ECO_BUILD)/stamps

$(ECO_BUILD)/design.json: $(ECO_SOURCE)/patched $$(call stage_inputs,eco_description)
	$(call stage_start,eco_description)
	python3 eco/design_description.py $(ECO_SOURCE)/design.json $@
	$(call stage_done,eco_description)

eco-source: $(ECO_BUILD)/design.json

# the patched RTL through the frozen design's synthesis script and settings
eco-synth: $(ECO_NETLIST)

eco_synth_inputs = $(wildcard constraints/*.sdc) $(SYNTHESIS_SCRIPT)
eco_synth_settings = $(SYNTHESIS_EXE)
eco_synth_stamps = $(ECO_BUILD)/stamps

$(ECO_NETLIST): $(ECO_BUILD)/rtl.sum $$(call stage_inputs,eco_synth)
	$(call stage_start,eco_synth)
	mkdir -p $(dir $@)
	$(SYNTHESIS) $(dir $@) constraints/tunny_aead.func.sdc $(ECO_RTL_FILES) 2>&1 | tee $(dir $@)synth.log
	$(call stage_done,eco_synth)

# registers whose next state the patch changes, matched by name in the routed design (one --register pattern each)
ECO_REGISTERS ?=
ECO_CONES := $(ECO_BUILD)/cones.txt
ECO_RESULTS = $(BUILD)/results/asap7/tunny_aead/eco
ECO_REPORTS = $(BUILD)/reports/asap7/tunny_aead/eco
ECO_FLOW = $(FLOW) FLOW_VARIANT=eco

# the stage times on sign-off's extraction, as the routed repair does, with its 10 ps of hold in both modes
# and 10 ps of setup for the new logic
export ECO_HOLD_MARGIN ?= 10
export ECO_SETUP_MARGIN ?= 10

ECO_LIMITS ?= signoff/tunny_aead_eco.frozen.toml
ECO_LIMITS_BUILT ?= $(ECO_BUILD)/frozen.toml

.PHONY: eco eco-cones eco-limits check-eco-limits eco-ready

# a stage without a patch or a register list has nothing to do
eco-ready:
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@test -n "$(ECO_REGISTERS)" || { echo "eco: ECO_REGISTERS names no register"; exit 1; }

eco-cones: $(ECO_CONES)

eco_cones_inputs = eco/cones.py
eco_cones_settings = $(RESULTS) $(CHECK_LEFS) $(ECO_REGISTERS)
eco_cones_stamps = $(ECO_BUILD)/stamps

$(ECO_CONES): | eco-ready
$(ECO_CONES): $(ECO_NETLIST) $(RESULTS)/6_final.v $$(call stage_inputs,eco_cones)
	$(call stage_start,eco_cones)
	python3 eco/cones.py $(ECO_NETLIST) $(RESULTS)/6_final.v $(addprefix --lef ,$(CHECK_LEFS)) \
		$(addprefix --register ,$(ECO_REGISTERS)) -o $@ --toml $(ECO_BUILD)/frozen.toml | tee $(ECO_BUILD)/cones.log
	$(call stage_done,eco_cones)

$(ECO_BUILD)/frozen.toml: $(ECO_CONES)

# the frozen table's exceptions and the goals, written from the cones into the ECO's sign-off settings
eco-limits: $(ECO_LIMITS_BUILT)
	cp $(ECO_LIMITS_BUILT) $(ECO_LIMITS)

check-eco-limits: $(ECO_LIMITS_BUILT)
	@diff -u $(ECO_LIMITS) $(ECO_LIMITS_BUILT) || { echo "check-eco-limits: $(ECO_LIMITS) differs from the cones, make eco-limits"; exit 1; }
	@echo "check-eco-limits: $(ECO_LIMITS) equals the cones"

# $(call eco_stage,PATCH,FLOW VARIANT)
eco_stage = ECO_START_DB=$(abspath $(RESULTS)/6_final.odb) ECO_CONES=$(abspath $(1)) ECO_LEF_FILES="$(CHECK_LEFS)" \
	ECO_LIBERTY_FILES="$(call corner_liberty,SS)" ECO_EXTRACT_EXE="$(CHECK_OPENROAD)" ECO_EXTRACT_TCL=$(CURDIR)/scripts/extract.tcl \
	$(FLOW) FLOW_VARIANT=$(2) run RUN_SCRIPT=$(CURDIR)/eco/functional_eco.tcl RUN_LOG_NAME_STEM=6_0_eco

# the patch on the routed release database, then the flow's final report and GDS of the eco variant
eco: $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/design.json

eco_inputs = eco/functional_eco.tcl scripts/extract.tcl eco/eco.mk tools/tools.mk flow/config.mk flow/parasitics.tcl \
	$(wildcard constraints/*.sdc)
eco_settings = $(ECO_CONES) $(FLOW_HOME) $(OPENROAD_EXE) $(CHECK_OPENROAD) $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) \
	$(ECO_REPAIR_ARGS) $(ECO_HOLD_REPAIR_ARGS)

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(ECO_CONES) $$(call stage_inputs,eco)
	$(call stage_start,eco)
	mkdir -p $(ECO_RESULTS)
	rm -f $@
	$(call eco_stage,$(ECO_CONES),eco)
	test -f $@
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(call stage_done,eco)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb $$(call stage_inputs,eco_finish)
	$(call stage_start,eco_finish)
	$(ECO_FLOW) do-6_report do-gds
	$(call stage_done,eco_finish)

# the project's own checks on the ECO's layout, whose floorplan, placement start and chains are the release's
ECO_SIGNOFF_CONFIG := signoff/tunny_aead_eco.toml
ECO_CHECK_BUILD ?= build/checks-eco
ECO_CHECKS := check-utilization check-slvt check-clock check-scan check-xcheck check-ir

.PHONY: checks-eco

checks-eco:
	$(SUBMAKE) -k $(ECO_CHECKS) CHECK_RESULTS=$(ECO_RESULTS) FLOORPLAN_RESULTS=$(RESULTS) \
		CHECK_REPORTS=$(FLOW_REPORTS) CHECK_BUILD=$(ECO_CHECK_BUILD) XCHECK_SOURCES="$(ECO_RTL_FILES)" \
		IR_DIR=build/signoff/tunny_aead-eco/ir

# the ECO's routed netlist against the patched RTL, with the patched synthesis' hints
.PHONY: eco-equivalence

eco-equivalence: $(ECO_RESULTS)/6_final.gds
	$(SUBMAKE) equivalence EQUIV_BUILD=build/equiv-eco EQUIV_SOURCES="$(ECO_RTL_FILES)" \
		EQUIV_DB=$(ECO_RESULTS)/6_final.odb EQUIV_HINTS=$(ECO_BUILD)/synth/stages

# where the patch went: new cells, the places of the removed ones and the changed registers
.PHONY: eco-map

eco-map: $(ECO_BUILD)/eco_map.png

eco_map_inputs = eco/eco_map.py scripts/ring_map.py
eco_map_settings = $(RESULTS)
eco_map_stamps = $(ECO_BUILD)/stamps

$(ECO_BUILD)/eco_map.png: $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $$(call stage_inputs,eco_map)
	$(call stage_start,eco_map)
	python3 eco/eco_map.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def $(ECO_CONES) --png $@
	$(call stage_done,eco_map)

# hand-off views from the ECO's layout
ECO_HANDOFF = HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=build/handoff-eco HANDOFF_WORK=build/handoff-eco-work

.PHONY: handoff-eco

handoff-eco: $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/design.json
	$(SUBMAKE) handoff handoff-latency handoff-budgets handoff-arcs $(ECO_HANDOFF)

# the cone script, the limits check and the ECO stage each fail on a bad input
ECO_CASES := $(ECO_BUILD)/cases
eco_cones_case = python3 eco/cones.py eco/cases/$(1).v eco/cases/$(2).v $(addprefix --lef ,$(CHECK_LEFS)) --register '$(3)' \
	-o $(ECO_CASES)/$(1).$(2).txt > $(ECO_CASES)/$(1).$(2).log 2>&1

.PHONY: eco-cases

eco-cases: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_CASES)
	! $(call eco_cones_case,patched_register,routed,u_count.value)
	grep -q "the patched netlist adds 1 and drops 0 registers" $(ECO_CASES)/patched_register.routed.log
	! $(call eco_cones_case,patched,routed,u_nothing*)
	grep -q "no register of eco/cases/patched.v matches u_nothing" $(ECO_CASES)/patched.routed.log
	$(call eco_cones_case,patched,routed,u_count.value)
	grep -q "^dead {g2}" $(ECO_CASES)/patched.routed.txt
	$(call eco_cones_case,patched,routed_port,u_count.value)
	! grep -q "^dead" $(ECO_CASES)/patched.routed_port.txt
	python3 eco/cones.py eco/cases/patched.v eco/cases/routed.v $(addprefix --lef ,$(CHECK_LEFS)) --register u_count.value \
		-o $(ECO_CASES)/limits.txt --toml $(ECO_CASES)/limits.toml > $(ECO_CASES)/limits.log 2>&1
	sed 's/^max = [0-9]*/max = 0/' $(ECO_CASES)/limits.toml > $(ECO_CASES)/stale.toml
	! cmp -s $(ECO_CASES)/limits.toml $(ECO_CASES)/stale.toml
	! $(SUBMAKE) check-eco-limits ECO_LIMITS=$(ECO_CASES)/stale.toml ECO_LIMITS_BUILT=$(ECO_CASES)/limits.toml \
		> $(ECO_CASES)/stale.log 2>&1
	grep -q "differs from the cones" $(ECO_CASES)/stale.log
	echo 'register {u_missing.value$$_DFF_P_} D eco_n1' > $(ECO_CASES)/missing.txt
	! $(call eco_stage,$(ECO_CASES)/missing.txt,eco-case) > $(ECO_CASES)/missing.log 2>&1
	grep -q "changed register u_missing.value.* has no register of that name in the routed design" $(ECO_CASES)/missing.log
	@echo "eco-cases: 6 passed, 0 failed"

# the unit testbenches of the patched copy
.PHONY: eco-unit

eco-unit: $(ECO_SOURCE)/patched $(CHECK_BUILD)/cells.v
	cd $(ECO_SOURCE) && $(SUBMAKE) -f $(CURDIR)/tools/sim.mk -f $(CURDIR)/tests/unit/unit.mk unit \
		SHELL=/bin/bash CHECK_BUILD=$(abspath $(CHECK_BUILD)) UNIT_BUILD=$(abspath $(ECO_BUILD))/unit
