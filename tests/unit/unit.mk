UNIT_BUILD ?= build/unit
UNIT_SEEDS ?= 1 2
UNIT_TIMEOUT ?= 600
UNIT_BENCHES := $(sort $(basename $(notdir $(wildcard tests/unit/*_tb.f))))

.PHONY: unit

# the seed is left to the shell loop, so one recipe runs every bench at every seed.
unit: SIM_SEED = $$seed

unit: $(CHECK_BUILD)/cells.v
	@mkdir -p $(UNIT_BUILD)
	@passed=0; failed=0; start=$${EPOCHREALTIME/./}; \
	for bench in $(UNIT_BENCHES); do \
		for seed in $(UNIT_SEEDS); do \
			log=$(UNIT_BUILD)/$$bench.$$seed.log; \
			begin=$${EPOCHREALTIME/./}; \
			if timeout $(UNIT_TIMEOUT) $(call simulate,$$bench,-f tests/unit/$$bench.f,$<) > $$log 2>&1 \
				&& grep -qw PASS $$log && ! grep -qw FAIL $$log; then \
				passed=$$((passed + 1)); \
				result=passed; \
			else \
				failed=$$((failed + 1)); \
				result="failed, log $$log"; \
			fi; \
			elapsed=$$(( ($${EPOCHREALTIME/./} - begin) / 100000 )); \
			printf '%-14s seed %-3s %4d.%d s  %s\n' $$bench $$seed $$((elapsed / 10)) $$((elapsed % 10)) "$$result"; \
		done; \
	done; \
	elapsed=$$(( ($${EPOCHREALTIME/./} - start) / 100000 )); \
	echo "unit: $$((passed + failed)) runs in $$((elapsed / 10)).$$((elapsed % 10)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
