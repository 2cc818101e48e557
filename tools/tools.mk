SYNTH = gatesyn
PNR = laypnr
SIM = poppy
EQUIV = eqcheck

SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1)
EQUIV_VERSION = $(shell $(EQUIV) --version 2>&1)

# synthesis of one level: $(1) level, $(2) output folder, $(3) sources
synth-recipe = SYNTH_RTL="$(3)" $(SYNTH) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	|| { tail -n 20 $(2)/synth.log; exit 1; }

# netlist against rtl: $(1) level, $(2) netlist, $(3) stages folder, $(4) work folder, $(5) sources, $(6) 1 if scan is in
equiv-recipe = EQUIV_SCAN=$(6) tools/equiv/prove.sh $(1) $(2) $(3) $(4) $(5)

# commands that CI must find on the path
.PHONY: print-tools
print-tools:
	@echo $(SYNTH) $(PNR) $(SIM) $(EQUIV)
