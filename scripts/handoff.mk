HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff-work
HANDOFF_STAMPS ?= $(HANDOFF_WORK)/stamps
HANDOFF_RESULTS ?= $(CHECK_RESULTS)
HANDOFF_DEF ?= $(HANDOFF_RESULTS)/6_final.def
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DESIGN := tunny_aead

handoff_view := $(HANDOFF_DIR)/$(HANDOFF_DESIGN)
handoff_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_view).$(corner).spef)
handoff_models := $(foreach corner,$(HANDOFF_CORNERS),$(handoff_view).func.$(corner).lib)
handoff_sdcs := $(foreach mode,$(HANDOFF_MODES),$(handoff_view).$(mode).sdc)
handoff_layout = $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit
handoff_timing = $(CHECK_OPENROAD) -threads $(HANDOFF_THREADS)

# every stage that runs a session is remade for another layout or tool
handoff_settings = $(HANDOFF_RESULTS) $(HANDOFF_DEF) $(OPENROAD_EXE) $(CHECK_OPENROAD) $(PLATFORM_DIR)

# a session's output goes to its log, whose end is shown when it fails
logged = $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

.PHONY: handoff handoff-arcs handoff-budgets handoff-latency handoff-cases pin-reference handoff-repeat

handoff: $(handoff_view).gds $(handoff_view).lef $(handoff_view).v $(handoff_view).physical.v \
	$(handoff_spefs) $(handoff_sdcs) $(handoff_models) $(handoff_view).pins.rst $(HANDOFF_WORK)/pins.check

# layout as routed, cells and memories merged by the flow
handoff_gds_settings = $(HANDOFF_RESULTS)
handoff_gds_stamps = $(HANDOFF_STAMPS)

$(handoff_view).gds: $(HANDOFF_RESULTS)/6_final.gds $$(call stage_inputs,handoff_gds)
	$(call stage_start,handoff_gds)
	mkdir -p $(dir $@)
	cp $< $@
	$(call stage_done,handoff_gds)

# abstract, netlists and the wrapper that the model comparison links
handoff_physical_inputs = scripts/handoff_physical.tcl
handoff_physical_settings = $(handoff_settings)
handoff_physical_stamps = $(HANDOFF_STAMPS)

$(handoff_view).lef $(handoff_view).v $(handoff_view).physical.v $(HANDOFF_WORK)/model_top.v &: \
		$(HANDOFF_RESULTS)/6_final.odb $$(call stage_inputs,handoff_physical)
	$(call stage_start,handoff_physical)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call logged,DESIGN_DB=$< LEF=$(handoff_view).lef NETLIST=$(handoff_view).v \
		PHYSICAL_NETLIST=$(handoff_view).physical.v WRAPPER=$(HANDOFF_WORK)/model_top.v \
		$(handoff_layout) scripts/handoff_physical.tcl,$(HANDOFF_WORK)/physical.log)
	$(call stage_done,handoff_physical)

handoff_pins_inputs = scripts/pin_table.py
handoff_pins_stamps = $(HANDOFF_STAMPS)

$(handoff_view).pins.rst: $(handoff_view).lef $$(call stage_inputs,handoff_pins)
	$(call stage_start,handoff_pins)
	python3 scripts/pin_table.py $< -o $@
	$(call stage_done,handoff_pins)

# every later release drops into the tile in the place of 1.2, so the abstract keeps its outline and pins
PIN_REFERENCE := handoff/tunny_aead.1.2.pins.toml

handoff_pin_check_inputs = $(PIN_REFERENCE) scripts/pin_reference.py scripts/pin_table.py
handoff_pin_check_stamps = $(HANDOFF_STAMPS)

$(HANDOFF_WORK)/pins.check: $(handoff_view).lef $$(call stage_inputs,handoff_pin_check)
	$(call stage_start,handoff_pin_check)
	mkdir -p $(HANDOFF_WORK)
	python3 scripts/pin_reference.py check $< $(PIN_REFERENCE) | tee $@.new
	mv $@.new $@
	$(call stage_done,handoff_pin_check)

# reference from release 1.2's abstract, which the rule of the abstract writes when HANDOFF_RESULTS names the
# layout of commit 68c0e3a
pin-reference:
	test -n "$(PIN_REFERENCE_LEF)" || { echo "pin-reference: PIN_REFERENCE_LEF must name the LEF abstract of release 1.2"; exit 1; }
	python3 scripts/pin_reference.py write $(PIN_REFERENCE_LEF) -o $(PIN_REFERENCE) --release 1.2 \
		--source "commit 68c0e3a, layout lp3"

# parasitics of each corner from the DEF
# openroad extracts them as sign-off does, because the layout tool's extraction loads the wires about 10% more
handoff_extract = CORNER=$(1) LEF_FILES="$(CHECK_LEFS)" LIBERTY_FILES="$(call corner_liberty,$(1))" DEF=$(2) \
	SET_RC_TCL=flow/parasitics.tcl PLATFORM_DIR=$(PLATFORM_DIR) EXTRACTION_RULES=$(EXTRACTION_RULES) SPEF=$(3) \
	$(handoff_timing) scripts/extract.tcl

handoff_extract_inputs = scripts/extract.tcl flow/parasitics.tcl
handoff_extract_settings = $(handoff_settings)
handoff_extract_stamps = $(HANDOFF_STAMPS)

$(HANDOFF_WORK)/extracted.spef: $(HANDOFF_DEF) $$(call stage_inputs,handoff_extract)
	$(call stage_start,handoff_extract)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(call logged,$(call handoff_extract,SS,$<,$@.new),$(HANDOFF_WORK)/extract.log)
	mv $@.new $@
	$(call stage_done,handoff_extract)

# the rules hold one process corner, so every corner's view takes the same parasitics
$(handoff_spefs): $(HANDOFF_WORK)/extracted.spef
	cp $< $@

# each mode's constraints written out in a session of all corners, then read back without the sign-off procedures
# openroad writes them from the netlist, because the layout tool's write_sdc leaves out set_driving_cell
handoff_sdc_check = SDC=$(1) LIBERTY_FILES="$(call corner_liberty,SS)" DESIGN_DB=$(HANDOFF_RESULTS)/6_final.odb \
	$(handoff_layout) scripts/handoff_sdc_check.tcl > $(2) 2>&1 \
	&& ! sed -n '/^handoff_sdc_check: reading/,$$p' $(2) | grep -i -E '^\[?(warning|error)' \
	|| { tail -n 20 $(2); exit 1; }

handoff_sdc_inputs = constraints/tunny_aead.$*.sdc constraints/tunny_aead.common.sdc scripts/handoff_sdc.tcl \
	scripts/handoff_sdc_check.tcl
handoff_sdc_settings = $(handoff_settings)
handoff_sdc_stamps = $(HANDOFF_STAMPS)

$(handoff_sdcs): $(handoff_view).%.sdc: $(handoff_view).v $(handoff_spefs) $$(call stage_inputs,handoff_sdc.$$*)
	$(call stage_start,handoff_sdc.$*)
	$(call logged,CORNERS="$(HANDOFF_CORNERS)" LEF_FILES="$(CHECK_LEFS)" NETLIST=$(handoff_view).v \
		DESIGN=$(HANDOFF_DESIGN) $(foreach corner,$(HANDOFF_CORNERS),LIBERTY_$(corner)="$(call corner_liberty,$(corner))" \
		SPEF_$(corner)=$(handoff_view).$(corner).spef) MODE=$* MODE_SDC=constraints/tunny_aead.$*.sdc SDC=$@.new \
		MODEL_SDC=$(HANDOFF_WORK)/$(HANDOFF_DESIGN).$*.model.sdc $(handoff_timing) scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc.$*.log)
	$(call handoff_sdc_check,$@.new,$(HANDOFF_WORK)/sdc_check.$*.log)
	mv $@.new $@
	$(call stage_done,handoff_sdc.$*)

# timing models in func, one session a corner, from the constraints without driving cells
handoff_model_inputs = scripts/handoff_model.tcl
handoff_model_settings = $(handoff_settings)
handoff_model_stamps = $(HANDOFF_STAMPS)

$(handoff_models): $(handoff_view).func.%.lib: $(handoff_view).%.spef $(handoff_view).func.sdc \
		$$(call stage_inputs,handoff_model.$$*)
	$(call stage_start,handoff_model.$*)
	$(call logged,LIBERTY_FILES="$(call corner_liberty,$*)" DESIGN_DB=$(HANDOFF_RESULTS)/6_final.odb SPEF=$< \
		MODEL_SDC=$(HANDOFF_WORK)/$(HANDOFF_DESIGN).func.model.sdc LIBRARY=$(HANDOFF_DESIGN)_func_$* LIBERTY=$@ \
		$(handoff_layout) scripts/handoff_model.tcl,$(HANDOFF_WORK)/model.$*.log)
	$(call stage_done,handoff_model.$*)

# port arcs of the models against flat timing of the routed block
handoff_arc_logs := $(foreach view,flat model derated,$(foreach corner,SS FF,$(HANDOFF_WORK)/arcs.$(view).$(corner).log))

handoff_arcs_inputs = scripts/handoff_arcs.tcl
handoff_arcs_settings = $(handoff_settings)
handoff_arcs_stamps = $(HANDOFF_STAMPS)

$(handoff_arc_logs): $(HANDOFF_WORK)/arcs.%.log: $(handoff_models) $(handoff_view).func.sdc $$(call stage_inputs,handoff_arcs.$$*)
	$(call stage_start,handoff_arcs.$*)
	$(call logged,VIEW=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) DESIGN=$(HANDOFF_DESIGN) \
		LIBERTY_FILES="$(call corner_liberty,$(word 2,$(subst ., ,$*)))" DESIGN_DB=$(HANDOFF_RESULTS)/6_final.odb \
		SPEF=$(handoff_view).$(word 2,$(subst ., ,$*)).spef MODEL_LIBERTY=$(handoff_view).func.$(word 2,$(subst ., ,$*)).lib \
		WRAPPER=$(HANDOFF_WORK)/model_top.v SDC=$(handoff_view).func.sdc WORK_SDC=$(HANDOFF_WORK)/arcs.$*.sdc \
		$(handoff_layout) scripts/handoff_arcs.tcl,$@.new)
	mv $@.new $@
	$(call stage_done,handoff_arcs.$*)

handoff-arcs: $(handoff_arc_logs)
	grep -h -E '^(flat|model|derated) ' $^ | sort -k2,2r -k3,3 -k4,4 -k1,1 | tee $(HANDOFF_WORK)/arcs.rpt

# worst slack at each interface against its budget, with the hand-off constraints
handoff_budget_logs := $(foreach corner,SS FF,$(HANDOFF_WORK)/budgets.func.$(corner).log)

handoff_budgets_inputs = scripts/handoff_budgets.tcl
handoff_budgets_settings = $(handoff_settings)
handoff_budgets_stamps = $(HANDOFF_STAMPS)

$(handoff_budget_logs): $(HANDOFF_WORK)/budgets.func.%.log: $(handoff_view).%.spef $(handoff_view).func.sdc \
		$$(call stage_inputs,handoff_budgets.$$*)
	$(call stage_start,handoff_budgets.$*)
	$(call logged,CORNER=$* MODE=func LIBERTY_FILES="$(call corner_liberty,$*)" DESIGN_DB=$(HANDOFF_RESULTS)/6_final.odb \
		SPEF=$(handoff_view).$*.spef SDC=$(handoff_view).func.sdc $(handoff_layout) scripts/handoff_budgets.tcl,$@.new)
	mv $@.new $@
	$(call stage_done,handoff_budgets.$*)

handoff-budgets: $(handoff_budget_logs)
	grep -h -E '^(SS|FF) ' $^ | tee $(HANDOFF_WORK)/budgets.rpt

# insertion delay to registers and memories at every corner and mode, with the hand-off parasitics
handoff_latency_logs := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/latency.$(mode).$(corner).log))

handoff_latency_inputs = constraints/tunny_aead.$(word 1,$(subst ., ,$*)).sdc constraints/tunny_aead.common.sdc \
	scripts/clock_latency.tcl
handoff_latency_settings = $(handoff_settings)
handoff_latency_stamps = $(HANDOFF_STAMPS)

$(handoff_latency_logs): $(HANDOFF_WORK)/latency.%.log: $(handoff_view).v $(handoff_spefs) \
		$$(call stage_inputs,handoff_latency.$$*)
	$(call stage_start,handoff_latency.$*)
	$(call logged,CORNER=$(word 2,$(subst ., ,$*)) MODE=$(word 1,$(subst ., ,$*)) \
		LIBERTY_FILES="$(call corner_liberty,$(word 2,$(subst ., ,$*)))" \
		MODE_SDC=constraints/tunny_aead.$(word 1,$(subst ., ,$*)).sdc LEF_FILES="$(CHECK_LEFS)" NETLIST=$(handoff_view).v \
		DESIGN=$(HANDOFF_DESIGN) SPEF=$(handoff_view).$(word 2,$(subst ., ,$*)).spef \
		$(handoff_timing) scripts/clock_latency.tcl,$@.new)
	mv $@.new $@
	$(call stage_done,handoff_latency.$*)

handoff-latency: $(handoff_latency_logs)
	grep -h -E '^(SS|TT|FF) ' $^ | tee $(HANDOFF_WORK)/latency.rpt

# views of another build, made in another clone or folder, against this build's
# only the date line of a SPEF and the times in a GDS may differ
HANDOFF_REPEAT_DIR ?= build/handoff-repeat

handoff-repeat: handoff
	python3 scripts/compare_views.py $(HANDOFF_DIR) $(HANDOFF_REPEAT_DIR)

# the generators fail on their bad cases
handoff-cases: $(handoff_view).v $(handoff_view).SS.spef
	mkdir -p $(HANDOFF_WORK)
	! python3 scripts/pin_table.py tests/cases/pin_table_bad.lef -o $(HANDOFF_WORK)/pins_bad.rst > $(HANDOFF_WORK)/pins_bad.log 2>&1
	grep -q "pin_table_bad.lef line 25: cannot parse" $(HANDOFF_WORK)/pins_bad.log
	! python3 scripts/pin_table.py tests/cases/pin_table_inside.lef -o $(HANDOFF_WORK)/pins_bad.rst > $(HANDOFF_WORK)/pins_inside.log 2>&1
	grep -q "pin hdr_valid on M4 lies on no single edge" $(HANDOFF_WORK)/pins_inside.log
	python3 scripts/pin_reference.py write tests/cases/pin_reference.lef -o $(HANDOFF_WORK)/pins_case.toml \
		--release 1.2 --source "cut to five pins" > /dev/null
	python3 scripts/pin_reference.py check tests/cases/pin_reference.lef $(HANDOFF_WORK)/pins_case.toml > /dev/null
	! python3 scripts/pin_reference.py check tests/cases/pin_reference_moved.lef $(HANDOFF_WORK)/pins_case.toml \
		> $(HANDOFF_WORK)/pins_moved.log 2>&1
	grep -q "differs from release 1.2, 1 difference:" $(HANDOFF_WORK)/pins_moved.log
	grep -q "pin hdr_valid moved by 0 0.096 um" $(HANDOFF_WORK)/pins_moved.log
	! python3 scripts/pin_reference.py check tests/cases/pin_reference_changed.lef $(HANDOFF_WORK)/pins_case.toml \
		> $(HANDOFF_WORK)/pins_changed.log 2>&1
	grep -q "outline SIZE 261.468 BY 188.46 against 261.468 BY 187.38" $(HANDOFF_WORK)/pins_changed.log
	grep -q "pin clk is on M7 against M5" $(HANDOFF_WORK)/pins_changed.log
	grep -q "pin cpl_valid resized to 0.12 x 0.024 um" $(HANDOFF_WORK)/pins_changed.log
	grep -q "pin hdr_ready is INOUT against OUTPUT" $(HANDOFF_WORK)/pins_changed.log
	grep -q "pin hdr_valid of release 1.2 is missing" $(HANDOFF_WORK)/pins_changed.log
	grep -q "pin hdr_last is not in release 1.2" $(HANDOFF_WORK)/pins_changed.log
	grep -q "pin VDD resized to 1.5 x 184.238 um" $(HANDOFF_WORK)/pins_changed.log
	! python3 scripts/pin_reference.py check tests/cases/pin_table_bad.lef $(HANDOFF_WORK)/pins_case.toml \
		> $(HANDOFF_WORK)/pins_unparsed.log 2>&1
	grep -q "pin_table_bad.lef line 25: cannot parse" $(HANDOFF_WORK)/pins_unparsed.log
	! python3 scripts/pin_reference.py check tests/cases/pin_reference.lef tests/cases/pin_table_bad.lef \
		> $(HANDOFF_WORK)/pins_no_reference.log 2>&1
	grep -q "pin_table_bad.lef: cannot read" $(HANDOFF_WORK)/pins_no_reference.log
	! ( $(call handoff_sdc_check,tests/cases/handoff_procedure.sdc,$(HANDOFF_WORK)/sdc_procedure.log) ) > /dev/null
	grep -q "\[at_mean_arrival\] is no object query" $(HANDOFF_WORK)/sdc_procedure.log
	! ( $(call handoff_sdc_check,tests/cases/handoff_unknown_port.sdc,$(HANDOFF_WORK)/sdc_unknown.log) ) > /dev/null
	grep -q -i "hdr_vaild" $(HANDOFF_WORK)/sdc_unknown.log
	! CORNERS=SS LEF_FILES="$(CHECK_LEFS)" NETLIST=$(handoff_view).v DESIGN=$(HANDOFF_DESIGN) \
		LIBERTY_SS="$(call corner_liberty,SS)" SPEF_SS=$(handoff_view).SS.spef MODE=func MODE_SDC=tests/cases/clock_only.sdc \
		SDC=$(HANDOFF_WORK)/clock_only.sdc MODEL_SDC=$(HANDOFF_WORK)/clock_only.model.sdc \
		$(handoff_timing) scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_unreferenced.log 2>&1
	grep -q "clock_only.sdc has a reference pin" $(HANDOFF_WORK)/sdc_unreferenced.log
	! $(call handoff_extract,SS,tests/cases/clock_slow.def,$(HANDOFF_WORK)/unrouted.spef) > $(HANDOFF_WORK)/extract_unrouted.log 2>&1
	grep -q "the layout gives no extracted nets" $(HANDOFF_WORK)/extract_unrouted.log
	@echo "handoff-cases: 10 passed, 0 failed"

# the comparison passes on dates alone and fails on reordered lines, a changed record and a missing file
repeat_case = $(HANDOFF_WORK)/repeat/$(1)

.PHONY: handoff-repeat-cases

handoff-repeat-cases: $(handoff_view).SS.spef $(HANDOFF_RESULTS)/6_final.gds
	rm -rf $(HANDOFF_WORK)/repeat
	mkdir -p $(call repeat_case,one) $(call repeat_case,two)
	head -n 1000 $(handoff_view).SS.spef > $(call repeat_case,one)/view.spef
	sed 's/^\*DATE "/*DATE "0/' $(call repeat_case,one)/view.spef > $(call repeat_case,two)/view.spef
	head -c 4096 $(HANDOFF_RESULTS)/6_final.gds > $(call repeat_case,one)/view.gds
	cp $(call repeat_case,one)/view.gds $(call repeat_case,two)/view.gds
	printf '\377' | dd of=$(call repeat_case,two)/view.gds bs=1 seek=20 conv=notrunc status=none
	head -n 12 constraints/tunny_aead.common.sdc > $(call repeat_case,one)/view.sdc
	cp $(call repeat_case,one)/view.sdc $(call repeat_case,two)/view.sdc
	python3 scripts/compare_views.py $(call repeat_case,one) $(call repeat_case,two) > $(call repeat_case,dates.log) 2>&1
	grep -q "3 files equal apart from the dates" $(call repeat_case,dates.log)
	sed -i '2{h;d};3G' $(call repeat_case,two)/view.sdc
	! python3 scripts/compare_views.py $(call repeat_case,one) $(call repeat_case,two) > $(call repeat_case,order.log) 2>&1
	grep -q "view.sdc line 2 differs" $(call repeat_case,order.log)
	cp $(call repeat_case,one)/view.sdc $(call repeat_case,two)/view.sdc
	printf '\377' | dd of=$(call repeat_case,two)/view.gds bs=1 seek=127 conv=notrunc status=none
	! python3 scripts/compare_views.py $(call repeat_case,one) $(call repeat_case,two) > $(call repeat_case,record.log) 2>&1
	grep -q "view.gds record at byte 120 differs" $(call repeat_case,record.log)
	rm $(call repeat_case,two)/view.gds
	! python3 scripts/compare_views.py $(call repeat_case,one) $(call repeat_case,two) > $(call repeat_case,missing.log) 2>&1
	grep -q "view.gds is missing from" $(call repeat_case,missing.log)
	@echo "handoff-repeat-cases: 4 passed, 0 failed"
