ACTIVITY_RUN ?= workload
ACTIVITY_BUILD ?= build/activity/$(ACTIVITY_RUN)
ACTIVITY_WORK ?= build/activity-work
ACTIVITY_NETLIST ?= $(FINAL_NETLIST)
ACTIVITY_DB ?= $(CHECK_RESULTS)/6_final.odb
ACTIVITY_SPEF ?= $(FINAL_SPEF)
ACTIVITY_SDC ?= constraints/tunny_aead.func.sdc
ACTIVITY_TEST ?= +test=$(ACTIVITY_RUN)
ACTIVITY_PERIOD_NS ?= $(BENCH_PERIOD)
ACTIVITY_PERIOD_PS = $(shell python3 -c 'print("%.1f" % ($(ACTIVITY_PERIOD_NS) * 1000))')
ACTIVITY_SCOPE ?= tunny_tb/dut
ACTIVITY_LIMIT ?= 95
ACTIVITY_STA_THREADS ?= 2
ACTIVITY_LIMITS_FILE ?= signoff/tunny_aead.limits.toml
ACTIVITY_UNITS ?= u_keystream.u_ring u_keystream.u_key_expand u_keystream.u_ks_queue u_keystream.u_tm_queue
ACTIVITY_BENCH_FILES = $(BENCH_SOURCE_FILES)
ACTIVITY_MODELS ?= $(BENCH_MODELS)
ACTIVITY_CLOCKS = $(shell python3 -c 'import json; print(" ".join("--clock %s=%g" % (c["port"], c["period_ns"] * 1000) for c in json.load(open("design.json"))["clocks"]))')

.PHONY: activity activity-cases gate-share gate-share-cases

activity: $(ACTIVITY_BUILD)/power_units.rpt

# kit cell models without specify blocks, so that the activity reaches every cell pin
$(ACTIVITY_WORK)/cells.v: scripts/cell_models.py scripts/power_cells.py
	mkdir -p $(dir $@)
	python3 scripts/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell -o $(ACTIVITY_WORK)/cells_timed.v
	python3 scripts/power_cells.py $(ACTIVITY_WORK)/cells_timed.v -o $@

# bench run on the routed netlist at the signed-off clock
$(ACTIVITY_BUILD)/$(ACTIVITY_RUN).saif: $(ACTIVITY_NETLIST) $(ACTIVITY_WORK)/cells.v $(ACTIVITY_MODELS) $(ACTIVITY_BENCH_FILES)
	mkdir -p $(dir $@)
	$(call simulate_activity,tunny_tb,$(ACTIVITY_BENCH_FILES) $(ACTIVITY_MODELS) $(ACTIVITY_NETLIST) $(ACTIVITY_WORK)/cells.v, \
		$(ACTIVITY_TEST) +period_ns=$(ACTIVITY_PERIOD_NS),$@.part,$(subst /,.,$(ACTIVITY_SCOPE))) > $(ACTIVITY_BUILD)/$(ACTIVITY_RUN).log 2>&1 \
		|| { tail -n 5 $(ACTIVITY_BUILD)/$(ACTIVITY_RUN).log; exit 1; }
	[ "$$(grep -v '^\s*$$' $(ACTIVITY_BUILD)/$(ACTIVITY_RUN).log | grep -c 'BENCH PASS')" -ge 1 ] && ! grep -q 'BENCH FAIL' $(ACTIVITY_BUILD)/$(ACTIVITY_RUN).log
	mv $@.part $@

# power at TT from the routed database and its parasitics
power_report = REPORT_DIR=$(1) ANNOTATION_LIMIT=$(ACTIVITY_LIMIT) LIBERTY_FILES="$(call corner_liberty,TT)" \
	DESIGN_DB=$(ACTIVITY_DB) SPEF=$(ACTIVITY_SPEF) SDC=$(ACTIVITY_SDC) ACTIVITY=$(2) ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) \
	$(OPENROAD_EXE) -threads $(ACTIVITY_STA_THREADS) -exit scripts/power_report.tcl

power_units = python3 scripts/power_units.py --run $(ACTIVITY_RUN) --groups $(1)/groups.json --instances $(1)/instances.json --cells $(1)/cells.tsv \
	--saif $(2) --scope $(ACTIVITY_SCOPE) $(ACTIVITY_CLOCKS) --limits $(ACTIVITY_LIMITS_FILE) \
	$(addprefix --unit ,$(ACTIVITY_UNITS)) -o $(1)/power_units.rpt

$(ACTIVITY_BUILD)/power.rpt: $(ACTIVITY_BUILD)/$(ACTIVITY_RUN).saif $(ACTIVITY_DB) $(ACTIVITY_SPEF) $(wildcard constraints/*.sdc) scripts/power_report.tcl
	$(call power_report,$(ACTIVITY_BUILD),$<) > $(ACTIVITY_BUILD)/power.log 2>&1 || { tail -n 5 $(ACTIVITY_BUILD)/power.log; exit 1; }
	grep '^power_report:' $(ACTIVITY_BUILD)/power.log

$(ACTIVITY_BUILD)/power_units.rpt: $(ACTIVITY_BUILD)/power.rpt scripts/power_units.py $(ACTIVITY_LIMITS_FILE)
	$(call power_units,$(ACTIVITY_BUILD),$(ACTIVITY_BUILD)/$(ACTIVITY_RUN).saif)

# flops whose clock comes from a clock gate, through buffers and inverters only
GATE_SHARE_NETLISTS ?= $(CHECK_RESULTS)/1_2_yosys.v $(FINAL_NETLIST)
GATE_SHARE_BUILD ?= build/gate-share

gate_share = python3 scripts/gate_share.py $(1) $(addprefix --liberty ,$(call corner_liberty,TT)) $(addprefix --unit ,$(ACTIVITY_UNITS))

gate-share:
	mkdir -p $(GATE_SHARE_BUILD)
	for netlist in $(GATE_SHARE_NETLISTS); do \
		$(call gate_share,$$netlist) -o $(GATE_SHARE_BUILD)/$$(basename $$(dirname $$netlist))_$$(basename $$netlist .v).rpt \
			| sed -n '1p;$$p' || exit 1; \
	done

gate-share-cases:
	mkdir -p $(ACTIVITY_WORK)/cases
	$(call gate_share,tests/cases/gate_share_small.v) > $(ACTIVITY_WORK)/cases/gate_share_small.log 2>&1
	grep -q "gate_share: 2 of 4 flip-flops behind a clock gate" $(ACTIVITY_WORK)/cases/gate_share_small.log
	! $(call gate_share,tests/cases/gate_share_unparsed.v) > $(ACTIVITY_WORK)/cases/gate_share_unparsed.log 2>&1
	grep -q "gate_share_unparsed.v line 12: cannot parse" $(ACTIVITY_WORK)/cases/gate_share_unparsed.log
	! $(call gate_share,tests/cases/gate_share_no_flops.v) > $(ACTIVITY_WORK)/cases/gate_share_no_flops.log 2>&1
	grep -q "gate_share_no_flops.v: no flip-flops" $(ACTIVITY_WORK)/cases/gate_share_no_flops.log
	@echo "gate-share-cases: 3 passed, 0 failed"

# each script fails on its bad input
activity-cases: gate-share-cases
	mkdir -p $(ACTIVITY_WORK)/cases
	! python3 scripts/power_cells.py tests/cases/power_cells_bad.v -o $(ACTIVITY_WORK)/cases/cells.v \
		> $(ACTIVITY_WORK)/cases/cells_bad.log 2>&1
	grep -q "nothing drives delayed_CLK" $(ACTIVITY_WORK)/cases/cells_bad.log
	! $(call power_report,$(ACTIVITY_WORK)/cases,tests/cases/activity_ports_only.saif) > $(ACTIVITY_WORK)/cases/sparse.log 2>&1
	grep -q "FAIL activity annotation below the limit" $(ACTIVITY_WORK)/cases/sparse.log
	! $(call power_units,$(ACTIVITY_WORK)/cases,tests/cases/activity_slow_clock.saif) > $(ACTIVITY_WORK)/cases/units_bad.log 2>&1
	grep -q "clk ran at 1380.0 ps against $(ACTIVITY_PERIOD_PS) ps" $(ACTIVITY_WORK)/cases/units_bad.log
	! $(call power_units,$(ACTIVITY_WORK)/cases,tests/cases/activity_malformed.saif) > $(ACTIVITY_WORK)/cases/units_parse.log 2>&1
	grep -q "activity_malformed.saif line 12: cannot parse" $(ACTIVITY_WORK)/cases/units_parse.log
	@echo "activity-cases: 4 passed, 0 failed"
