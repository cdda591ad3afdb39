FORMAL_BUILD ?= build/formal
FORMAL_SOURCES := formal/digit_queue.sby formal/combiner_check.sv formal/icg_stub.v formal/ungate.py \
	rtl/tunny_clock_gate.sv rtl/tunny_skid.sv rtl/tunny_queue.sv rtl/tunny_combiner.sv rtl/tunny_ghash.sv rtl/tunny_tag.sv
QUEUE_SOURCES := formal/queue_bound.sby formal/queue_check.sv formal/icg_stub.v formal/ungate.py rtl/tunny_clock_gate.sv rtl/tunny_queue.sv
QUEUE_INSTANCES := header descriptor summary completion boundary mask keystream
REPORT_SOURCES := formal/completion_report.sby formal/output_pair.sv formal/orderer_pair.sv formal/sram_64x64_stub.sv \
	formal/pair_state.py formal/icg_stub.v formal/ungate.py \
	rtl/tunny_clock_gate.sv rtl/tunny_skid.sv rtl/tunny_queue.sv rtl/tunny_output.sv rtl/tunny_orderer.sv

.PHONY: formal formal-cases formal-report

# $(call formal_task,TASK,EXPECTED STATUS)
formal_task = rm -rf $(abspath $(FORMAL_BUILD))/$(1) && cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/$(1) digit_queue.sby $(1) > $(abspath $(FORMAL_BUILD))/$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(abspath $(FORMAL_BUILD))/$(1)/status 2>/dev/null); \
	echo "formal $(1): $${status:-no status}, expected $(2)"; \
	test "$$status" = $(2)

# $(call queue_task,TASK,EXPECTED STATUS)
queue_task = rm -rf $(abspath $(FORMAL_BUILD))/queue_$(1) && cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/queue_$(1) queue_bound.sby $(1) > $(abspath $(FORMAL_BUILD))/queue_$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(abspath $(FORMAL_BUILD))/queue_$(1)/status 2>/dev/null); \
	echo "formal queue $(1): $${status:-no status}, expected $(2)"; \
	test "$$status" = $(2)

# $(call report_task,TASK,EXPECTED STATUS)
report_task = rm -rf $(abspath $(FORMAL_BUILD))/report_$(1) && cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/report_$(1) completion_report.sby $(1) > $(abspath $(FORMAL_BUILD))/report_$(1).log 2>&1; \
	status=$$(cut -d' ' -f1 $(abspath $(FORMAL_BUILD))/report_$(1)/status 2>/dev/null); \
	echo "formal report $(1): $${status:-no status}, expected $(2)"; \
	test "$$status" = $(2)

# mutant 107 at the output stage's ports, and the orderer's outputs when the report differs while done_valid is low
formal-report: $(REPORT_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call report_task,output,PASS)
	@$(call report_task,orderer,PASS)

# the bound on the digit queue, and covers that show the assumptions leave traffic through
# the pointers of every flop queue stay inside its entries from reset, at each depth and width built
formal: $(FORMAL_SOURCES) $(QUEUE_SOURCES) formal-report
	@mkdir -p $(FORMAL_BUILD)
	@$(call formal_task,prove,PASS)
	@$(call formal_task,cover,PASS)
	@$(foreach instance,$(QUEUE_INSTANCES),($(call queue_task,$(instance),PASS)) && ) true
	@$(call queue_task,reach,PASS)

# a late subkey and a queue of two must each give a counterexample
# a ten-entry queue whose read pointer steps past its last entry must fail on the read bound
# an inverted done_status enable must fail on done_status, and an error count without done_valid on the copy's count event
formal-cases: $(FORMAL_SOURCES) $(QUEUE_SOURCES) $(REPORT_SOURCES)
	@mkdir -p $(FORMAL_BUILD)
	@$(call formal_task,late,FAIL)
	@$(call formal_task,limit,FAIL)
	@$(call queue_task,wrap,FAIL)
	@grep -q 'failed assertion queue_check.read_bound ' $(FORMAL_BUILD)/queue_wrap.log || { echo "formal queue wrap: no failure of the read bound in $(FORMAL_BUILD)/queue_wrap.log"; false; }
	@$(call report_task,inverted,FAIL)
	@grep -q 'failed assertion output_pair.done_status_equal ' $(FORMAL_BUILD)/report_inverted.log || { echo "formal report inverted: no failure of done_status_equal in $(FORMAL_BUILD)/report_inverted.log"; false; }
	@$(call report_task,counted,FAIL)
	@grep -qF 'failed assertion orderer_pair.\state_kept.count_event ' $(FORMAL_BUILD)/report_counted.log || { echo "formal report counted: no failure of the count event in $(FORMAL_BUILD)/report_counted.log"; false; }
