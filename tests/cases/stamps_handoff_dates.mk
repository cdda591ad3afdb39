include tests/cases/stamps_handoff.mk

# the same rules with their inputs compared by date
stage_inputs = $($(stage_name)_inputs)
