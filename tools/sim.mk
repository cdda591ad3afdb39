SIMULATOR_EXE ?= $(shell command -v poppy)
SIM_SEED ?= 1
SIM_THREADS ?= 2

# $(call simulate,TOP,SOURCES,LIBRARY FILES,PLUSARGS)
simulate = $(SIMULATOR_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) --seed $(SIM_SEED) $(2) $(addprefix -v ,$(3)) $(4)

# gate-level netlists run from the cell models without specify paths or timing checks
simulate_gates = $(SIMULATOR_EXE) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -nospecify --top $(1) --seed $(SIM_SEED) $(2) $(addprefix -v ,$(3)) $(4)
