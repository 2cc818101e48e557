LAYOUT_VERSION = $(shell $(PNR) --version 2>&1)

# one layout script: $(1) script, $(2) log
layout-recipe = $(PNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(1) > $(2) 2>&1 \
	|| { grep -E 'Error|ERROR' $(2) | tail -n 5; tail -n 10 $(2); exit 1; }

# one flat timing session, with its own thread count: $(1) script, $(2) log
timing-recipe = $(PNR) -exit -no_init -no_splash -threads $(FLAT_THREADS) $(1) > $(2) 2>&1

# one timing session with its own environment: $(1) script, $(2) log, $(3) environment
session-recipe = $(3) $(PNR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) $(1) > $(2) 2>&1
