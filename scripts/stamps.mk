STAMPS ?= $(BUILD)/stamps

# A stage is made again when the content of its input files (NAME_inputs) or its settings (NAME_settings)
# differs from that at its last build, and not for a newer date, because a checkout laid anew over a kept
# build folder dates every file anew. The previous stage's result stays a plain prerequisite and carries a
# rebuild down the chain.
stage_hash = $(firstword $(shell { md5sum $($(1)_inputs) < /dev/null | cut -d ' ' -f 1; echo '$($(1)_settings)'; } | md5sum))

# prerequisites of a stage's result, second-expanded: the inputs must exist, but their dates do not count
stage_inputs = $(if $(filter $(call stage_hash,$(1)),$(file <$(STAMPS)/$(1))),,FORCE) | $($(1)_inputs)

# first and last lines of a stage's recipe, so that a stage that fails keeps no stamp
stage_start = mkdir -p $(STAMPS) && rm -f $(STAMPS)/$(1)
stage_done = echo $(call stage_hash,$(1)) > $(STAMPS)/$(1)

.SECONDEXPANSION:

FORCE:
