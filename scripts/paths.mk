PATHS_BUILD ?= build/paths
PATHS_THREADS ?= 2
PATHS_DEF ?= $(FINAL_DEF)
EXTRACTION_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules
PATHS_SESSIONS := func.SS func.FF shift.SS shift.FF

.PHONY: paths check-paths-case endpoint-classes

# the clock gates' arcs are conditional on ENA and SE, and the timer passes no edge through a gate whose
# enable is held at 1, so the sequential views are read without those conditions, as sign-off reads them
$(PATHS_BUILD)/liberty/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(dir $@)
	sed '/timing_type : combinational/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@

paths_liberty = $(foreach lib,$(call corner_liberty,$(1)),$(if $(findstring _SEQ_,$(notdir $(lib))),$(PATHS_BUILD)/liberty/$(notdir $(lib)),$(lib)))

# one timing session for each mode and corner: mode, corner, setup paths, hold paths, memory clock report
path_report = CORNER=$(2) MODE=$(1) LEF_FILES="$(CHECK_LEFS)" LIBERTY_FILES="$(call paths_liberty,$(2))" DEF=$(PATHS_DEF) \
	MODE_SDC=constraints/tunny_aead.$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=flow/parasitics.tcl \
	EXTRACTION_RULES=$(EXTRACTION_RULES) PATHS_DIR=$(PATHS_BUILD) SETUP_PATHS=$(3) HOLD_PATHS=$(4) MEMORY_CLOCK=$(5) \
	$(CHECK_OPENROAD) -threads $(PATHS_THREADS) scripts/path_report.tcl

path_inputs = $(PATHS_DEF) scripts/path_report.tcl scripts/extract.tcl scripts/memory_clock.tcl flow/parasitics.tcl $(wildcard constraints/*.sdc) \
	$(filter $(PATHS_BUILD)/%,$(call paths_liberty,$(1)))

$(PATHS_BUILD)/func.SS.log: $(call path_inputs,SS)
	$(call path_report,func,SS,10,0,1) > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

$(PATHS_BUILD)/func.FF.log: $(call path_inputs,FF)
	$(call path_report,func,FF,0,10,1) > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

$(PATHS_BUILD)/shift.SS.log: $(call path_inputs,SS)
	$(call path_report,shift,SS,10,0,0) > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

$(PATHS_BUILD)/shift.FF.log: $(call path_inputs,FF)
	$(call path_report,shift,FF,0,10,0) > $@.partial 2>&1 || { tail -n 20 $@.partial; exit 1; }
	mv $@.partial $@

# worst setup and hold of every session
paths: $(foreach session,$(PATHS_SESSIONS),$(PATHS_BUILD)/$(session).log)
	cat $(foreach session,$(PATHS_SESSIONS),$(PATHS_BUILD)/$(session).worst.txt) > $(PATHS_BUILD)/worst.txt
	grep -h "^path_report:" $^

# the path report fails on a layout without wires
check-paths-case: $(call path_inputs,SS)
	mkdir -p $(PATHS_BUILD)/case
	! CORNER=SS MODE=func LEF_FILES="$(CHECK_LEFS)" LIBERTY_FILES="$(call paths_liberty,SS)" DEF=tests/cases/clock_slow.def \
		MODE_SDC=tests/cases/clock_slow.sdc PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=flow/parasitics.tcl \
		EXTRACTION_RULES=$(EXTRACTION_RULES) PATHS_DIR=$(PATHS_BUILD)/case SETUP_PATHS=1 HOLD_PATHS=1 MEMORY_CLOCK=0 \
		$(CHECK_OPENROAD) -threads $(PATHS_THREADS) scripts/path_report.tcl > $(PATHS_BUILD)/case/unrouted.log 2>&1
	grep -q "the layout gives no extracted nets" $(PATHS_BUILD)/case/unrouted.log
	! python3 scripts/endpoint_classes.py tests/cases/endpoint_table_bad.tsv -o $(PATHS_BUILD)/case/classes.txt \
		> $(PATHS_BUILD)/case/classes.log 2>&1
	grep -q "line 3: launch_delay is not a number" $(PATHS_BUILD)/case/classes.log

# every setup end of func at SS under the limit, and the classes of their causes
ENDPOINT_LIMIT ?= 0
endpoint_table = LEF_FILES="$(CHECK_LEFS)" LIBERTY_FILES="$(call paths_liberty,SS)" DEF=$(PATHS_DEF) SPEF=$(PATHS_BUILD)/func.SS.spef \
	MODE_SDC=constraints/tunny_aead.func.sdc SET_RC_TCL=flow/parasitics.tcl ENDPOINT_LIMIT=$(ENDPOINT_LIMIT) ENDPOINT_TABLE=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(CHECK_OPENROAD) -threads $(PATHS_THREADS) scripts/endpoint_table.tcl

$(PATHS_BUILD)/func.SS.ends.tsv: $(PATHS_BUILD)/func.SS.log scripts/endpoint_table.tcl scripts/path_read.tcl
	$(call endpoint_table,$@.partial) > $(PATHS_BUILD)/func.SS.ends.log 2>&1 || { tail -n 20 $(PATHS_BUILD)/func.SS.ends.log; exit 1; }
	mv $@.partial $@

$(PATHS_BUILD)/func.SS.classes.txt: $(PATHS_BUILD)/func.SS.ends.tsv scripts/endpoint_classes.py
	python3 scripts/endpoint_classes.py $< -o $@
	cat $@

endpoint-classes: $(PATHS_BUILD)/func.SS.classes.txt
