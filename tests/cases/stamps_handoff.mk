OPENROAD_EXE := $(CURDIR)/tool.sh
CHECK_OPENROAD := $(CURDIR)/tool.sh
HANDOFF_RESULTS ?= results
HANDOFF_DIR := views
HANDOFF_WORK := work

include scripts/stamps.mk
include scripts/handoff.mk
