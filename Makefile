include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk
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
FLOW_AFTER_SYNTH := $(FLOW) -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts route final bumps def ring-map picture ir-maps ci signoff clean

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
	$(MAKE) --no-print-directory $(RESULTS)/4_cts.shift

# shift-mode repair on the built tree, which rewrites 4_cts.odb in place
$(RESULTS)/4_cts.shift: $(RESULTS)/4_cts.odb flow/shift_repair.tcl flow/config.mk $(wildcard constraints/*.sdc)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/shift_repair.tcl RUN_LOG_NAME_STEM=4_2_shift_repair
	touch $@

route: cts
	$(FLOW_AFTER_SYNTH) route
	$(MAKE) --no-print-directory $(RESULTS)/5_route.eco

# timing repair on the routed design, which rewrites 5_route.odb in place ahead of the final report
$(RESULTS)/5_route.eco: $(RESULTS)/5_route.odb flow/eco.tcl scripts/extract.tcl flow/parasitics.tcl flow/config.mk \
		$(wildcard constraints/*.sdc)
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	touch $@

# the routed repair stops on a bad extraction, tried on a copy of the routed database
ROUTED_CASES ?= build/routed-cases
ROUTED_CASES_RESULTS = $(BUILD)/results/asap7/tunny_aead/routed-cases

$(ROUTED_CASES_RESULTS)/5_route.odb: $(RESULTS)/5_route.odb
	mkdir -p $(dir $@)
	cp $< $@

# no rounds, so that a stop that fails to fire ends the case before any repair
routed_repair_case = $(FLOW) FLOW_VARIANT=routed-cases ECO_ROUNDS=0 $(2) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	RUN_LOG_NAME_STEM=5_4_eco_$(1) > $(ROUTED_CASES)/$(1).log 2>&1

.PHONY: routed-repair-cases

routed-repair-cases: $(ROUTED_CASES_RESULTS)/5_route.odb $(RESULTS)/6_final.spef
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
	@echo "routed-repair-cases: 4 passed, 0 failed"

final: route
	$(FLOW_AFTER_SYNTH) finish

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

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/bench

ci-unit: unit

ci-place: place

ci-early: def
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(BUILD)/3_place.def --out $(CI_BUILD)/early

ci-floorplan: check-floorplan

ci-cases: check-cases formal formal-cases

# layout checks against signoff/pending: slack, endpoints, macros and supplies, and once routed the router's violations and open nets
check_layout = STAGE=$(1) PENDING=signoff/pending REPORT=$(2) DRC_REPORT=$(FLOW_REPORTS)/5_route_drc.rpt \
	LIBERTY_FILES="$(call corner_liberty,SS)" DESIGN_DB=$(RESULTS)/$(3).odb SDC=$(RESULTS)/$(3).sdc \
	WORK_DIR=$(CI_BUILD) $(OPENROAD_EXE) -exit scripts/check_layout.tcl

ci-placed:
	mkdir -p $(CI_BUILD)
	$(call check_layout,placed,$(FLOW_REPORTS)/3_detailed_place.rpt,3_place)

ci-route: final

ci-routed: eco-cases routed-repair-cases
	mkdir -p $(CI_BUILD)
	$(call check_layout,routed,$(FLOW_REPORTS)/6_finish.rpt,6_final)

ci-equivalence: equivalence

# the two modes' constraints and the generators' cases side by side, four threads each
ci-handoff: activity-cases check-paths-case
	$(MAKE) --no-print-directory -j 2 handoff handoff-cases handoff-repeat-cases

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
		if $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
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

# every result from a clean checkout to GDS, the sign-off run, the project's own scripts and the unit testbenches
signoff: final bumps
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -k checks unit || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

# the README's IR maps, from the last sign-off run
ir-maps: check-ir
	cp $(CHECK_BUILD)/ir_vdd.png $(CHECK_BUILD)/ir_vss.png doc/

# the README's picture, reduced from the routed layout
doc/layout.png: $(BUILD)/6_final.png
	convert $< -resize 640x -strip -colors 64 $@

include eco/eco.mk
