PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_RESULTS ?= build/flow/results/asap7/tunny_aead/base
CHECK_REPORTS ?= build/flow/reports/asap7/tunny_aead/base
CHECK_BUILD ?= build/checks
CHECK_OPENROAD ?= openroad -exit -no_init

MEMORY_LEFS := $(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(memory).lef)
CHECK_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEFS)
corner_liberty = $(foreach vt,LVT RVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
	SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
	$(foreach memory,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

FLOORPLAN_RESULTS ?= $(CHECK_RESULTS)
FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
FINAL_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHAIN_REPORT ?= $(CHECK_REPORTS)/scan_chains.rpt
XCHECK_SOURCES ?= $(sort $(wildcard rtl/*.sv))
LATENCY_LIMIT ?= 380
IR_DIR ?= build/signoff/tunny_aead/ir
IR_SCALE ?= 1.25
IR_LIMIT_MV ?= 19

.PHONY: checks check-floorplan check-utilization check-slvt check-clock check-scan check-xcheck check-ir check-spares \
	check-cases spare-map

checks: check-floorplan check-utilization check-slvt check-clock check-scan check-xcheck check-ir check-spares

$(CHECK_BUILD)/cells.v: scripts/cell_models.py
	mkdir -p $(dir $@)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell $(addprefix --lef ,$(MEMORY_LEFS)) -o $@

$(CHECK_BUILD)/%.def: $(FLOORPLAN_RESULTS)/%.odb
	mkdir -p $(dir $@)
	DESIGN_DB=$< DESIGN_DEF=$@ $(OPENROAD_EXE) -exit flow/write_def.tcl

# floorplan and scan targets
check-floorplan: $(CHECK_BUILD)/2_floorplan.def $(CHECK_BUILD)/3_place.def
	LEF_FILES="$(CHECK_LEFS)" FLOW_CONFIG=flow/config.mk FLOORPLAN_DEF=$(word 1,$^) DEF=$(word 2,$^) \
		OUTLINE_REFERENCE=handoff/tunny_aead.1.2.pins.toml SCAN_REPORT=$(CHAIN_REPORT) PENDING=signoff/pending \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl

check-utilization: $(CHECK_BUILD)/2_floorplan.def
	python3 scripts/utilization.py $(addprefix --lef ,$(CHECK_LEFS)) --start $< --final $(FINAL_DEF) --pending signoff/pending

check-slvt:
	python3 scripts/slvt_share.py $(FINAL_NETLIST)

# insertion delay at every corner and mode, the limit at the slow corner
clock_latency = CORNER=$(1) MODE=$(2) LIBERTY_FILES="$(call corner_liberty,$(1))" MODE_SDC=constraints/tunny_aead.$(2).sdc \
	LEF_FILES="$(CHECK_LEFS)" $(if $(CLOCK_DEF),DEF=$(CLOCK_DEF) PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=flow/parasitics.tcl, \
	NETLIST=$(FINAL_NETLIST) DESIGN=tunny_aead SPEF=$(FINAL_SPEF)) \
	$(if $(filter SS,$(1)),LATENCY_LIMIT=$(LATENCY_LIMIT)) $(CHECK_OPENROAD) scripts/clock_latency.tcl

check-clock:
	$(call clock_latency,SS,func)
	$(call clock_latency,FF,func)
	$(call clock_latency,SS,shift)
	$(call clock_latency,FF,shift)

# static IR of both rails from the sign-off voltage files, scaled to IR_SCALE times the load
ir_map = python3 scripts/ir_map.py --vdd $(1) --vss $(2) --scale $(IR_SCALE) --limit-mv $(IR_LIMIT_MV) \
	--vdd-png $(CHECK_BUILD)/$(3)_vdd.png --vss-png $(CHECK_BUILD)/$(3)_vss.png

check-ir:
	mkdir -p $(CHECK_BUILD)
	$(call ir_map,$(IR_DIR)/VDD.voltage.csv,$(IR_DIR)/VSS.voltage.csv,ir)

# spare groups of the routed layout against their plan
spare_report = python3 scripts/spare_report.py $(addprefix --lef ,$(CHECK_LEFS)) --plan flow/spares.tcl \
	--rc $(PLATFORM_DIR)/setRC.tcl --sdc constraints/tunny_aead.func.sdc -o $(2) $(1)

check-spares:
	mkdir -p $(CHECK_BUILD)
	$(call spare_report,$(FINAL_DEF),$(CHECK_BUILD)/spares.rpt)

# SPARE_USED names an ECO report, whose used spares are drawn in red
spare-map:
	mkdir -p $(CHECK_BUILD)
	python3 scripts/spare_map.py $(addprefix --lef ,$(CHECK_LEFS)) --png $(CHECK_BUILD)/spare_map.png $(FINAL_DEF) $(SPARE_USED)

# simulations
check-scan: $(CHECK_BUILD)/cells.v
	$(call simulate_gates,scan_tb,tb/scan_tb.sv $(FINAL_NETLIST),$<,+chains=$(CHAIN_REPORT))

check-xcheck: $(CHECK_BUILD)/cells.v
	$(call simulate,xcheck_tb,tb/xcheck_tb.sv $(XCHECK_SOURCES),$<)

# every check fails on its bad case
check-cases: $(CHECK_BUILD)/cells.v
	! LEF_FILES="$(CHECK_LEFS)" FLOW_CONFIG=flow/config.mk FLOORPLAN_DEF=tests/cases/floorplan_bad.def \
		DEF=tests/cases/floorplan_bad.def OUTLINE_REFERENCE=handoff/tunny_aead.1.2.pins.toml PENDING=/dev/null \
		$(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_bad.log 2>&1
	grep -q "chains differ by 2 flops" $(CHECK_BUILD)/floorplan_bad.log
	grep -q "the die differs from the outline of handoff/tunny_aead.1.2.pins.toml" $(CHECK_BUILD)/floorplan_bad.log
	grep -q "FAIL starting utilization is more than a point off" $(CHECK_BUILD)/floorplan_bad.log
	! LEF_FILES="$(CHECK_LEFS)" FLOW_CONFIG=flow/config.mk FLOORPLAN_DEF=tests/cases/floorplan_bad.def \
		DEF=tests/cases/floorplan_bad.def OUTLINE_REFERENCE=handoff/tunny_aead.1.2.pins.toml UTILIZATION_TARGET=0.208 \
		PENDING=tests/cases/pending_utilization $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(CHECK_BUILD)/floorplan_listed.log 2>&1
	grep -q "FAIL starting utilization is within a point, but tests/cases/pending_utilization still lists starting_utilization" \
		$(CHECK_BUILD)/floorplan_listed.log
	! python3 scripts/utilization.py $(addprefix --lef ,$(CHECK_LEFS)) --start tests/cases/floorplan_bad.def \
		--pending /dev/null > $(CHECK_BUILD)/utilization_bad.log 2>&1
	grep -q "starting utilization 20.8% .*, FAIL$$" $(CHECK_BUILD)/utilization_bad.log
	! python3 scripts/utilization.py $(addprefix --lef ,$(CHECK_LEFS)) --start tests/cases/floorplan_bad.def --target 0.208 \
		--pending tests/cases/pending_utilization > $(CHECK_BUILD)/utilization_listed.log 2>&1
	grep -q "met, but tests/cases/pending_utilization still lists starting_utilization" $(CHECK_BUILD)/utilization_listed.log
	! python3 scripts/slvt_share.py tests/cases/slvt_heavy.v > $(CHECK_BUILD)/slvt_bad.log 2>&1
	grep -q "slvt share 40.0%" $(CHECK_BUILD)/slvt_bad.log
	! CORNER=SS MODE=func LIBERTY_FILES="$(call corner_liberty,SS)" MODE_SDC=tests/cases/clock_slow.sdc \
		LEF_FILES="$(CHECK_LEFS)" DEF=tests/cases/clock_slow.def PLATFORM_DIR=$(PLATFORM_DIR) SET_RC_TCL=flow/parasitics.tcl \
		LATENCY_LIMIT=$(LATENCY_LIMIT) $(CHECK_OPENROAD) scripts/clock_latency.tcl > $(CHECK_BUILD)/clock_bad.log 2>&1
	grep -q "380 over" $(CHECK_BUILD)/clock_bad.log
	! $(call simulate_gates,scan_tb,tb/scan_tb.sv tests/cases/scan_broken.v,$<,+chains=tests/cases/scan_broken.rpt) \
		> $(CHECK_BUILD)/scan_bad.log 2>&1
	grep -q "scan_tb: chain 7 cycle" $(CHECK_BUILD)/scan_bad.log
	! $(call simulate,xcheck_tb,tb/xcheck_tb.sv tests/cases/xcheck_unreset.sv,$<) > $(CHECK_BUILD)/xcheck_bad.log 2>&1
	grep -q "control outputs unknown after reset" $(CHECK_BUILD)/xcheck_bad.log
	! STAGE=routed PENDING=/dev/null SLACK_FILES="tests/cases/slack_func_SS_bad.txt tests/cases/slack_shift_FF_bad.txt \
		tests/cases/slack_malformed.txt" DRC_REPORT=tests/cases/route_drc_bad.rpt \
		LIBERTY_FILES="$(call corner_liberty,SS)" DESIGN_DB=$(CHECK_RESULTS)/3_place.odb SDC=tests/cases/clock_only.sdc \
		WORK_DIR=$(CHECK_BUILD) $(OPENROAD_EXE) -exit scripts/check_layout.tcl > $(CHECK_BUILD)/layout_bad.log 2>&1
	grep -q "FAIL func SS worst setup -12.5 ps, 4 ends below 0" $(CHECK_BUILD)/layout_bad.log
	grep -q "FAIL shift FF worst hold -3.0 ps, 3 ends below 0" $(CHECK_BUILD)/layout_bad.log
	grep -q "FAIL no worst setup and hold slack in tests/cases/slack_malformed.txt" $(CHECK_BUILD)/layout_bad.log
	grep -q "FAIL 2 router violations" $(CHECK_BUILD)/layout_bad.log
	grep -q "unrouted nets, such as" $(CHECK_BUILD)/layout_bad.log
	grep -q "FAIL [0-9]* unconstrained endpoints, such as" $(CHECK_BUILD)/layout_bad.log
	! $(call ir_map,tests/cases/ir_bounce_vdd.csv,tests/cases/ir_bounce_vss.csv,ir_bad) > $(CHECK_BUILD)/ir_bad.log 2>&1
	grep -q "ir VSS: worst drop 20.5 mV at 1.25x (12.0, 3.8 um), limit 19 mV, FAIL" $(CHECK_BUILD)/ir_bad.log
	! $(call ir_map,tests/cases/ir_malformed_vdd.csv,tests/cases/ir_bounce_vss.csv,ir_bad) > $(CHECK_BUILD)/ir_parse.log 2>&1
	grep -q "ir_malformed_vdd.csv line 4: cannot parse" $(CHECK_BUILD)/ir_parse.log
	! $(call spare_report,tests/cases/spare_signal_input.def,$(CHECK_BUILD)/spare_signal_input.rpt) \
		> $(CHECK_BUILD)/spare_signal_input.log 2>&1
	grep -qF "FAIL spare_g00_nand20 A is on net hdr_data[0], which no tie cell drives" $(CHECK_BUILD)/spare_signal_input.log
	! $(call spare_report,tests/cases/spare_resized.def,$(CHECK_BUILD)/spare_resized.rpt) > $(CHECK_BUILD)/spare_resized.log 2>&1
	grep -qF "FAIL group 00 differs from the mix: INVx1_ASAP7_75t_L 1 of 2, INVx2_ASAP7_75t_L 1 of 0" \
		$(CHECK_BUILD)/spare_resized.log
	@echo "check-cases: 12 passed, 0 failed"
