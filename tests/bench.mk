# the top-level bench and model as copies with the completion flag's patch, and a design description that names them
BENCH_SOURCE ?= build/source
BENCH_PATCHES := $(sort $(wildcard tb/*.patch))
BENCH_COPIED := $(sort $(wildcard tb/*.sv model/*.sv tests/cases/*.sv))
BENCH_DESIGN := $(BENCH_SOURCE)/design.json

.PHONY: bench-source

bench-source: $(BENCH_DESIGN)

$(BENCH_DESIGN): design.json $(BENCH_COPIED) $(BENCH_PATCHES) scripts/bench_description.py tests/bench.mk
	rm -rf $(BENCH_SOURCE)
	mkdir -p $(BENCH_SOURCE)
	cp --parents $(BENCH_COPIED) $(BENCH_SOURCE)
	for patch in $(BENCH_PATCHES); do \
		patch -p1 --forward --no-backup-if-mismatch -d $(BENCH_SOURCE) < $$patch || exit 1; \
	done
	python3 scripts/bench_description.py design.json $(BENCH_SOURCE) $@

BENCH_BUILD ?= build/bench-sim
BENCH_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_SOURCE_FILES := $(addprefix $(BENCH_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
BENCH_FILES = $(BENCH_RTL_FILES) $(BENCH_SOURCE_FILES)

# the copies come with the description
$(BENCH_SOURCE_FILES): $(BENCH_DESIGN) ;

BENCH_MODELS := tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/fakeregfile_64x64.sv
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-sim

# an extended regular expression that picks runs by their arguments, such as test=latency
BENCH_SELECT ?= .

# every run of the top-level bench in the simulator, four states
bench-sim: $(CHECK_BUILD)/cells.v $(BENCH_DESIGN)
	@mkdir -p $(BENCH_BUILD)
	@passed=0; failed=0; index=0; \
	while read -r arguments; do \
		index=$$((index + 1)); \
		log=$(BENCH_BUILD)/run$$index.log; \
		if $(call simulate,tunny_tb,$(BENCH_FILES) $(BENCH_MODELS),$(CHECK_BUILD)/cells.v,$$arguments +period_ns=$(BENCH_PERIOD)) > $$log 2>&1 \
			&& [ "$$(grep -v '^\s*$$' $$log | grep -c 'BENCH PASS')" -ge 1 ] && ! grep -q 'BENCH FAIL' $$log; then \
			passed=$$((passed + 1)); echo "bench-sim: $$arguments passed"; \
		else \
			failed=$$((failed + 1)); echo "bench-sim: $$arguments failed, log $$log"; \
		fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' | grep -E -- '$(BENCH_SELECT)'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
