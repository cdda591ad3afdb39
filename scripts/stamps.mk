STAMPS ?= $(BUILD)/stamps

# a rule of one target per mode or corner stamps each as NAME.INSTANCE, with the inputs of NAME
stage_name = $(firstword $(subst ., ,$(1)))

# A stage is made again when the content of its input files (NAME_inputs) or its settings (NAME_settings)
# differs from that at its last build, and not for a newer date, because a checkout laid anew over a kept
# build folder dates every file anew. The previous stage's result stays a plain prerequisite and carries a
# rebuild down the chain. A result taken from another folder can be older than the target, so that folder
# is named in the settings.
stage_hash = $(firstword $(shell { md5sum $($(stage_name)_inputs) < /dev/null | cut -d ' ' -f 1; echo '$($(stage_name)_settings)'; } | md5sum))

# stamps beside results kept outside the flow's folder (NAME_stamps)
stage_folder = $(or $($(stage_name)_stamps),$(STAMPS))
stage_stamp = $(stage_folder)/$(1)

# prerequisites of a stage's result, second-expanded: the inputs must exist, but their dates do not count
stage_inputs = $(if $(filter $(call stage_hash,$(1)),$(file <$(stage_stamp))),,FORCE) | $($(stage_name)_inputs)

# first and last lines of a stage's recipe, so that a stage that fails keeps no stamp
stage_start = mkdir -p $(stage_folder) && rm -f $(stage_stamp)
stage_done = echo $(call stage_hash,$(1)) > $(stage_stamp)

.SECONDEXPANSION:

FORCE:
