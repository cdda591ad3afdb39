EQUIVALENCE_EXE ?= $(shell command -v eqcheck)
EQUIV_BUILD ?= build/equiv
EQUIV_TOP := tunny_aead
EQUIV_SOURCES ?= $(sort $(wildcard rtl/*.sv))
EQUIV_STAGE ?= 6_final
EQUIV_DB ?= build/flow/results/asap7/tunny_aead/base/$(EQUIV_STAGE).odb
EQUIV_HINTS ?= build/flow/synth/stages
EQUIV_CLOCKS := clk pclk
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 900
# lines of CELL NAME: cells of the layout renamed in the compared netlist
EQUIV_RENAMES ?=

# libraries of synthesis, slow corner
EQUIV_LIBRARY_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
	$(wildcard $(EQUIV_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(EQUIV_LIBRARY_DIR)/$(memory).lib)

equiv_comma := ,
equiv_space := $(subst ,, )
equiv_list = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach item,$(1),'$(item)')))]

# the reference holds x where a queue read passes its last entry, and under golden_x: free eqcheck
# finds no proof, so the job takes dont_care. The control rule is off for the two clocks, which leaves
# glitches and crossings to the crossing check.
define equivalence_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/$(EQUIV_TOP).$(EQUIV_STAGE).v', 'in/ref.v.boxes']
verilog_design1_top: '$(EQUIV_TOP)'
verilog_design2_top: '$(EQUIV_TOP)'
liberty_files: $(call equiv_list,$(EQUIV_LIBERTY))
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(call equiv_list,$(EQUIV_CLOCKS))
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
clock_gates: as_enables
hints: ['in/stages']
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
report_json: report.json
log_file: eqcheck.log
endef

.PHONY: equivalence

# eqcheck refuses paths through a link, such as build/, and inputs in its own folder
equivalence: $(EQUIV_BUILD)/in/ref.v $(EQUIV_BUILD)/in/$(EQUIV_TOP).$(EQUIV_STAGE).v \
		$(EQUIV_BUILD)/in/stages/hints.lec | $(EQUIV_BUILD)/in
	$(file >$(EQUIV_BUILD)/job.yaml,$(equivalence_job))
	rm -f $(EQUIV_BUILD)/report.json $(EQUIV_BUILD)/eqcheck.log
	cd "$$(realpath $(EQUIV_BUILD))" && $(EQUIVALENCE_EXE) --config job.yaml

$(EQUIV_BUILD)/in:
	mkdir -p $@

# reference without the scan outputs, which the RTL ties low
$(EQUIV_BUILD)/in/ref.v: $(EQUIV_SOURCES) tools/equivalence.mk | $(EQUIV_BUILD)/in
	$(SYNTHESIS_EXE) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) \
		$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)) --findings $(EQUIV_BUILD)/ref.findings -o $@ $(EQUIV_SOURCES)

# netlist of the last flow stage, and its copy without the scan outputs
$(EQUIV_BUILD)/in/$(EQUIV_TOP).$(EQUIV_STAGE).v: $(EQUIV_DB) tools/equivalence.tcl $(EQUIV_RENAMES) | $(EQUIV_BUILD)/in
	DESIGN_DB=$< NETLIST=$(EQUIV_BUILD)/$(EQUIV_TOP).$(EQUIV_STAGE).v COMPARED_NETLIST=$@ \
		REMOVED_PORTS="$(EQUIV_SCAN_OUTPUTS)" RENAMED_CELLS="$(EQUIV_RENAMES)" $(OPENROAD_EXE) -exit tools/equivalence.tcl

$(EQUIV_BUILD)/in/stages/hints.lec: $(EQUIV_HINTS)/hints.lec | $(EQUIV_BUILD)/in
	rm -rf $(@D)
	cp -r $(EQUIV_HINTS) $(@D)
