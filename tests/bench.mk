BENCH_BUILD ?= build/bench-sim
BENCH_FILES = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
BENCH_MODELS := tb/fakeram_256x128.sv tb/fakeram_256x64.sv tb/fakeregfile_64x64.sv
BENCH_PERIOD ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

.PHONY: bench-sim

# every run of the top-level bench in the simulator, four states
bench-sim: $(CHECK_BUILD)/cells.v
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
	done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
