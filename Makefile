include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk
include scripts/stamps.mk
include scripts/handoff.mk
include scripts/paths.mk
include tests/unit/unit.mk
include tests/bench.mk
include scripts/activity.mk
include tools/equivalence.mk
include formal/formal.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
BUILD ?= $(CURDIR)/build/flow
export NUM_CORES ?= 8
NETLIST := $(BUILD)/synth/tunny_aead.v
RESULTS := $(BUILD)/results/asap7/tunny_aead/base
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route final bumps def ring-map picture ir-maps ci signoff clean

# synthesis
netlist_inputs = $(RTL_FILES) $(wildcard constraints/*.sdc) $(SYNTHESIS_SCRIPT)
netlist_settings = $(SYNTHESIS_EXE)

$(NETLIST): $$(call stage_inputs,netlist)
	$(call stage_start,netlist)
	mkdir -p $(dir $@)
	$(SYNTHESIS) $(dir $@) constraints/tunny_aead.func.sdc $(RTL_FILES) 2>&1 | tee $(dir $@)synth.log
	$(call stage_done,netlist)

# the flow's do- targets run their steps unconditionally and compare no dates
# the import is the first stage to read the settings, constraints and parasitics, and later stages follow it
import_inputs = flow/config.mk tools/tools.mk $(wildcard constraints/*.sdc) flow/parasitics.tcl
import_settings = $(FLOW_HOME) $(OPENROAD_EXE)

synth: $(RESULTS)/1_synth.odb

$(RESULTS)/1_synth.odb: $(NETLIST) $$(call stage_inputs,import)
	$(call stage_start,import)
	$(FLOW) do-yosys
	$(FLOW) do-1_synth
	$(call stage_done,import)

# floorplan, macros, taps and power grid
floorplan_inputs = handoff/tunny_aead.1.2.pins.toml flow/core.tcl flow/after_floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/taps.tcl \
	flow/power_grid.tcl

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $$(call stage_inputs,floorplan)
	$(call stage_start,floorplan)
	$(FLOW) do-floorplan
	$(call stage_done,floorplan)

# placement, pins and scan chains
place_inputs = handoff/tunny_aead.1.2.pins.toml flow/pins.tcl flow/after_global_place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/scan_report.tcl flow/after_resize.tcl

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $$(call stage_inputs,place)
	$(call stage_start,place)
	$(FLOW) do-place
	$(call stage_done,place)

# clock tree, then shift-mode repair on the built tree, which rewrites 4_cts.odb in place
cts_inputs = flow/before_clock_tree.tcl flow/after_clock_tree.tcl flow/clock_rails.tcl flow/scan_reorder.tcl flow/scan_report.tcl \
	flow/shift_repair.tcl

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $$(call stage_inputs,cts)
	$(call stage_start,cts)
	$(FLOW) do-cts
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair
	$(call stage_done,cts)

# routing, then timing repair on the routed design, which rewrites 5_route.odb in place ahead of the final report
route_inputs = flow/eco.tcl scripts/extract.tcl
route_settings = $(ECO_HOLD_REPAIR_ARGS)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $$(call stage_inputs,route)
	$(call stage_start,route)
	$(FLOW) do-route
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call stage_done,route)

# the routed repair stops on a bad extraction and on a slack below 0 after its last round, tried on a copy of the
# routed database
ROUTED_CASES ?= build/routed-cases
ROUTED_CASES_RESULTS = $(BUILD)/results/asap7/tunny_aead/routed-cases

$(ROUTED_CASES_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb
	mkdir -p $(dir $@)
	cp $< $@

# no rounds, so that a stop that fails to fire ends the case before any repair
routed_repair_case = $(FLOW) FLOW_VARIANT=routed-cases ECO_ROUNDS=0 $(2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	RUN_LOG_NAME_STEM=5_4_eco_$(1) > $(ROUTED_CASES)/$(1).log 2>&1

.PHONY: routed-repair-cases

routed-repair-cases: $(ROUTED_CASES_RESULTS)/5_route.odb $(RESULTS)/6_final.spef $$(ROUTED_SPEF)
	mkdir -p $(ROUTED_CASES)
	! $(call routed_repair_case,missing,ECO_EXTRACT_EXE=$(abspath $(ROUTED_CASES))/missing)
	grep -q "extraction before failed (couldn't execute" $(ROUTED_CASES)/missing.log
	! $(call routed_repair_case,silent,ECO_EXTRACT_EXE=true)
	grep -q "extraction before wrote no .*/5_eco.spef" $(ROUTED_CASES)/silent.log
	: > $(ROUTED_CASES)/empty.spef
	! CASE_SPEF=$(abspath $(ROUTED_CASES))/empty.spef \
		$(call routed_repair_case,empty,ECO_EXTRACT_TCL=$(CURDIR)/tests/cases/extract_copy.tcl)
	grep -q "extraction before wrote an empty .*/5_eco.spef" $(ROUTED_CASES)/empty.log
	head -c $$(($$(stat -c %s $(RESULTS)/6_final.spef) / 2)) $(RESULTS)/6_final.spef > $(ROUTED_CASES)/cut.spef
	! CASE_SPEF=$(abspath $(ROUTED_CASES))/cut.spef \
		$(call routed_repair_case,cut,ECO_EXTRACT_TCL=$(CURDIR)/tests/cases/extract_copy.tcl)
	grep -q "extraction before gives [0-9]* nets in .*/5_eco.spef, the layout has [0-9]* routed nets" $(ROUTED_CASES)/cut.log
	! CASE_SPEF=$(abspath $(ROUTED_SPEF)) $(call routed_repair_case,hold,SHIFT_SDC=$(CURDIR)/tests/cases/shift_hold.sdc \
		ECO_EXTRACT_TCL=$(CURDIR)/tests/cases/extract_copy.tcl)
	grep -q "slack below 0 after 0 rounds: .*shift fast hold -[0-9.]* ps" $(ROUTED_CASES)/hold.log
	@echo "routed-repair-cases: 5 passed, 0 failed"


# final report and GDS
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $$(call stage_inputs,finish)
	$(call stage_start,finish)
	$(FLOW) do-finish
	$(FLOW) do-gds
	$(call stage_done,finish)

# the final database comes with the GDS, so that a dry run on an empty build reaches the stages after it
$(RESULTS)/6_final.odb $(RESULTS)/6_final.v: $(RESULTS)/6_final.gds ;

BUMP_SOURCES ?= signoff/tunny_aead.bumps.toml

# supply feed points under the bumps, for sign-off
bumps: floorplan
	DESIGN_DB=$(RESULTS)/2_floorplan.odb BUMP_SOURCES=$(BUMP_SOURCES) \
		$(OPENROAD_EXE) -exit flow/bump_sources.tcl

# placed layout as DEF, for pictures and sign-off
def: $(BUILD)/3_place.def

$(BUILD)/3_place.def: $(RESULTS)/3_place.odb
	DESIGN_DB=$< DESIGN_DEF=$@ $(OPENROAD_EXE) -exit flow/write_def.tcl

# the AES ring's units and round-key registers where placement put them
ring-map: $(BUILD)/ring_map.png

$(BUILD)/ring_map.png: $(BUILD)/3_place.def scripts/ring_map.py
	python3 scripts/ring_map.py $< --png $@

# picture of the routed layout
picture: final
	QT_QPA_PLATFORM=offscreen DESIGN_DEF=$(RESULTS)/6_final.def PICTURE=$(BUILD)/6_final.png \
		$(VIEWER_EXE) -exit flow/picture.tcl

CI_BUILD ?= build/ci
CI_STEPS := bench unit place early floorplan cases placed route routed equivalence handoff
SIGNOFF_CONFIG := signoff/tunny_aead.toml
SIGNOFF_JOBS ?= 4
# --record to write runs/signoff.csv, --release for the release bars
SIGNOFF_ARGS ?=
FLOW_REPORTS := $(BUILD)/reports/asap7/tunny_aead/base

ci-bench: $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/bench

ci-unit: unit

ci-place: place

ci-early: def $(BENCH_DESIGN)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(BUILD)/3_place.def --out $(CI_BUILD)/early

ci-floorplan: check-floorplan

ci-cases: check-cases formal formal-cases stamps-case

# the stage stamps on a chain of three small stages and on the hand-off's rules with stand-in scripts, and the
# same rules by dates, which they must tell apart
STAMPS_CASE := build/stamps-case

.PHONY: stamps-case

stamps-case:
	scripts/stamps_case.sh chain tests/cases/stamps_chain.mk $(STAMPS_CASE)/chain
	mkdir -p $(STAMPS_CASE)
	! scripts/stamps_case.sh chain tests/cases/stamps_dates.mk $(STAMPS_CASE)/dates > $(STAMPS_CASE)/dates.log 2>&1
	grep -q "touched inputs remade 'first.out second.out third.out', expected ''" $(STAMPS_CASE)/dates.log
	scripts/stamps_case.sh handoff tests/cases/stamps_handoff.mk $(STAMPS_CASE)/handoff
	! scripts/stamps_case.sh handoff tests/cases/stamps_handoff_dates.mk $(STAMPS_CASE)/handoff-dates \
		> $(STAMPS_CASE)/handoff-dates.log 2>&1
	grep -q "touched inputs remade 'views/tunny_aead.lef work/extracted.spef .*', expected ''" $(STAMPS_CASE)/handoff-dates.log
	@echo "stamps-case: 8 passed, 0 failed"

# layout checks against signoff/pending: slack of both modes at SS and FF, endpoints, macros and supplies, and once
# routed the router's violations and open nets
layout_placed := 3_place
layout_routed := 6_final
check_layout = STAGE=$(1) SLACK_FILES="$(2)" PENDING=$(3) DRC_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt \
	LIBERTY_FILES="$(call corner_liberty,SS)" DESIGN_DB=$(RESULTS)/$(layout_$(1)).odb SDC=$(RESULTS)/$(layout_$(1)).sdc \
	WORK_DIR=$(CI_BUILD) $(OPENROAD_EXE) -exit scripts/check_layout.tcl

# the routed layout's parasitics as sign-off extracts them, which both corners read, since the rules hold one model
ROUTED_SPEF := $(CI_BUILD)/6_final.spef

$(ROUTED_SPEF): $(RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	CORNER=SS LEF_FILES="$(CHECK_LEFS)" LIBERTY_FILES="$(call corner_liberty,SS)" DEF=$(RESULTS)/6_final.def \
		SET_RC_TCL=flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) EXTRACTION_RULES=$(EXTRACTION_RULES) SPEF=$@.new \
		$(CHECK_OPENROAD) -threads 4 scripts/extract.tcl > $(CI_BUILD)/extract.log 2>&1 || { tail -n 20 $(CI_BUILD)/extract.log; exit 1; }
	mv $@.new $@

# one timing session for each mode and corner, as sign-off times them: stage, mode, corner, constraints, slack file
layout_slack = MODE=$(2) CORNER=$(3) LIBERTY_FILES="$(call corner_liberty,$(3))" PLATFORM_DIR=$(PLATFORM_DIR) \
	DESIGN_DB=$(RESULTS)/$(layout_$(1)).odb $(if $(filter routed,$(1)),SPEF=$(ROUTED_SPEF)) MODE_SDC=$(4) SLACK=$(5) \
	$(OPENROAD_EXE) -exit scripts/layout_slack.tcl
ci_slack = $(call layout_slack,$(1),$(2),$(3),constraints/tunny_aead.$(2).sdc,$(CI_BUILD)/slack/$(1).$(2).$(3).txt)
ci_slack_files = $(foreach session,func.SS func.FF shift.SS shift.FF,$(CI_BUILD)/slack/$(1).$(session).txt)

ci-placed:
	mkdir -p $(CI_BUILD)/slack
	$(call ci_slack,placed,func,SS)
	$(call ci_slack,placed,func,FF)
	$(call ci_slack,placed,shift,SS)
	$(call ci_slack,placed,shift,FF)
	$(call check_layout,placed,$(call ci_slack_files,placed),signoff/pending)

ci-route: final

ci-routed: routed-repair-cases layout-slack-case check-spares $(ROUTED_SPEF)
	mkdir -p $(CI_BUILD)/slack
	$(call ci_slack,routed,func,SS)
	$(call ci_slack,routed,func,FF)
	$(call ci_slack,routed,shift,SS)
	$(call ci_slack,routed,shift,FF)
	$(call check_layout,routed,$(call ci_slack_files,routed),signoff/pending)

# the routed check fails on a hold miss in shift at FF, which more hold uncertainty makes
LAYOUT_SLACK_CASE ?= build/layout-slack-case

.PHONY: layout-slack-case

layout-slack-case: $(ROUTED_SPEF)
	mkdir -p $(LAYOUT_SLACK_CASE)
	$(call layout_slack,routed,shift,FF,tests/cases/shift_hold.sdc,$(LAYOUT_SLACK_CASE)/routed.shift.FF.txt)
	! $(call check_layout,routed,$(LAYOUT_SLACK_CASE)/routed.shift.FF.txt,/dev/null) > $(LAYOUT_SLACK_CASE)/check.log 2>&1
	grep -q "FAIL shift FF worst hold -[0-9.]* ps, [0-9]* ends below 0, and signoff/pending has no row routed_hold_shift_FF" \
		$(LAYOUT_SLACK_CASE)/check.log
	@echo "layout-slack-case: 1 passed, 0 failed"

ci-equivalence: equivalence

# make runs a recipe line that names $(MAKE) even under -n, so the sub-makes of ci and signoff go through this
# variable, and a dry run prints them and runs nothing
SUBMAKE := $(MAKE) --no-print-directory

# the two modes' constraints and the generators' cases side by side, four threads each
ci-handoff: activity-cases check-paths-case
	$(SUBMAKE) -j 2 handoff handoff-cases handoff-repeat-cases

# steps in order, each logged to build/ci, up to the first failure
ci:
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; skipped=; \
	for step in $(CI_STEPS); do \
		if [ $$failed -gt 0 ]; then \
			skipped="$$skipped $$step"; \
			continue; \
		fi; \
		start=$$SECONDS; \
		if $(SUBMAKE) ci-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); \
			echo "ci: $$step passed in $$((SECONDS - start)) s"; \
		else \
			failed=$$((failed + 1)); \
			echo "ci: $$step failed in $$((SECONDS - start)) s, log $(CI_BUILD)/$$step.log"; \
			tail -n 30 $(CI_BUILD)/$$step.log; \
		fi; \
	done; \
	if [ -n "$$skipped" ]; then echo "ci: not run:$$skipped"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix ci-,$(CI_STEPS))

# every result from a clean checkout to GDS, the sign-off run, the project's own scripts, the unit testbenches and
# the equivalence run
signoff: final bumps $(BENCH_DESIGN)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(SUBMAKE) -k checks unit equivalence || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# the README's IR maps, from the last sign-off run
ir-maps: check-ir
	cp $(CHECK_BUILD)/ir_vdd.png $(CHECK_BUILD)/ir_vss.png doc/

# the README's picture, reduced from the routed layout's
doc/layout.png: picture
	convert $(BUILD)/6_final.png -resize 640x -strip -colors 64 $@
