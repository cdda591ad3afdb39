STAMPS := stamps
include scripts/stamps.mk

first_inputs = first.in
second_inputs = second.in
third_inputs = third.in
third_settings = $(THIRD_OPTION)

first.out: $$(call stage_inputs,first)
	$(call stage_start,first)
	cat $(first_inputs) > $@
	$(call stage_done,first)

second.out: first.out $$(call stage_inputs,second)
	$(call stage_start,second)
	cat $< $(second_inputs) > $@
	$(call stage_done,second)

third.out: second.out $$(call stage_inputs,third)
	$(call stage_start,third)
	cat $< $(third_inputs) > $@
	$(call stage_done,third)
