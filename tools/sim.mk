SIMULATOR_EXE ?= $(shell command -v poppy)
SIM_SEED ?= 1

# $(call simulate,TOP,SOURCES,LIBRARY FILES,PLUSARGS)
simulate = $(SIMULATOR_EXE) sim --top $(1) --seed $(SIM_SEED) $(2) $(addprefix -v ,$(3)) $(4)

# gate-level netlists run from the cell models without specify paths or timing checks
simulate_gates = $(SIMULATOR_EXE) sim -nospecify --top $(1) --seed $(SIM_SEED) $(2) $(addprefix -v ,$(3)) $(4)
