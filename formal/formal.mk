FORMAL_BUILD ?= build/formal
FORMAL_SOURCES := formal/digit_queue.sby formal/combiner_check.sv formal/icg_stub.v formal/ungate.py \
	rtl/tunny_clock_gate.sv rtl/tunny_skid.sv rtl/tunny_queue.sv rtl/tunny_combiner.sv rtl/tunny_ghash.sv rtl/tunny_tag.sv

.PHONY: formal formal-cases

# $(call formal_task,TASK,EXPECTED STATUS)
formal_task = rm -rf $(abspath $(FORMAL_BUILD))/$(1) && cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/$(1) digit_queue.sby $(1) > $(abspath $(FORMAL_BUILD))/$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(abspath $(FORMAL_BUILD))/$(1)/status 2>/dev/null); \
	echo "formal $(1): $${status:-no status}, expected $(2)"; \
	test "$$status" = $(2)

# the bound on the digit queue, and covers that show the assumptions leave traffic through
formal: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call formal_task,prove,PASS)
	@$(call formal_task,cover,PASS)

# a late subkey and a queue of two must each give a counterexample
formal-cases: $(FORMAL_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call formal_task,late,FAIL)
	@$(call formal_task,limit,FAIL)
