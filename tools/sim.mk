SIMULATOR_EXE ?= $(shell command -v poppy)
SIM_SEED ?= 1
SIM_THREADS ?= 2

# $(call simulate,TOP,SOURCES,LIBRARY FILES,PLUSARGS)
simulate = $(SIMULATOR_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) --seed $(SIM_SEED) $(2) $(addprefix -v ,$(3)) $(4)

# gate-level netlists run from the cell models without specify paths or timing checks
simulate_gates = $(SIMULATOR_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --top $(1) --seed $(SIM_SEED) $(2) $(addprefix -v ,$(3)) $(4)

# $(call simulate_activity,TOP,SOURCES,PLUSARGS,SAIF FILE,SCOPE)
# registers start from random values drawn from the seed, because the routed netlist keeps unknowns from X that the
# RTL resolves. Cell models must come as sources, since no activity is written inside library cells.
simulate_activity = $(SIMULATOR_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify -initreg random:$(SIM_SEED) \
	--top $(1) --seed $(SIM_SEED) $(2) $(3) --activity $(4) --activity-scope $(5)
