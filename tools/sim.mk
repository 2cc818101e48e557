# bench runs in the simulator, chosen and judged by mk/verify.mk
SIM_CACHE = $(BUILD)/sim/cache
SIM_THREADS ?= 2
SIM_SEED ?= 1
SIM_VERSION = $(shell $(SIM) --version 2>&1 | head -n 1)

# register start values: x (four-state, the default), 1 or random
sim-start = case $(1) in 1) echo "-initreg 1";; random) echo "-initreg random:$(SIM_SEED)";; esac

# $(1) bench top, $(2) sources, $(3) log, $(4) register start; the shell variable args holds the plusargs
sim-run = $(SIM) sim --top $(1) --build-threads $(SIM_THREADS) --threads 1 --cache $(SIM_CACHE) \
	$$($(call sim-start,$(4))) $(2) $$args +period_ns=1 > $(3) 2>&1

# a routed netlist from unknown register states, cells by function alone: $(1) bench top, $(2) sources, $(3) log;
# the shell variable args holds the plusargs
sim-gate-run = $(SIM) sim --top $(1) --build-threads $(SIM_THREADS) --threads 1 --cache $(SIM_CACHE) -nospecify \
	$(2) $$args > $(3) 2>&1
