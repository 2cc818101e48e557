.PHONY: synth synth-partition synth-top equiv-partition

RTL_PACKAGES = $(sort $(wildcard rtl/*_pkg.sv))
RTL_UNITS = $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
PARTITION_SOURCES = $(RTL_PACKAGES) $(filter-out rtl/cwd_top%.sv,$(RTL_UNITS))
TOP_SOURCES = $(RTL_PACKAGES) $(filter-out rtl/cwd_part_%.sv,$(RTL_UNITS))

PARTITION_SYNTH = $(BUILD)/cwd_partition/synth
TOP_SYNTH = $(BUILD)/cwd_top/synth

# netlist that the partition's proof takes; set EQUIV_SCAN = 1 for one with scan flops
EQUIV_NETLIST ?= $(PARTITION_SYNTH)/netlist.v
EQUIV_SCAN ?= 0

# a stage runs again only when the content of its inputs changes, not their dates
# $(1) output folder, $(2) result that must exist, $(3) input files, $(4) tool version, $(5) recipe
stamped = mkdir -p $(1); \
	sum=$$({ echo '$(4)'; sha256sum $(3); } | sha256sum | cut -c1-64); \
	if [ -f $(1)/$(2) ] && [ "$$sum" = "$$(cat $(1)/inputs.sha256 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(1)/inputs.sha256 && $(5) && echo $$sum > $(1)/inputs.sha256; \
	fi

synth: synth-partition synth-top

synth-partition:
	@$(call stamped,$(PARTITION_SYNTH),netlist.v,$(PARTITION_SOURCES) $(wildcard constraints/cwd_partition*.sdc) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION),\
		$(call synth-recipe,cwd_partition,$(PARTITION_SYNTH),$(PARTITION_SOURCES)))
	@cat $(PARTITION_SYNTH)/counts.txt

synth-top:
	@$(call stamped,$(TOP_SYNTH),netlist.v,$(TOP_SOURCES) $(wildcard constraints/cwd_top*.sdc) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION),\
		$(call synth-recipe,cwd_top,$(TOP_SYNTH),$(TOP_SOURCES)))
	@cat $(TOP_SYNTH)/counts.txt

equiv-partition: synth-partition
	@$(call stamped,$(BUILD)/cwd_partition/equiv,passed,$(EQUIV_NETLIST) $(PARTITION_SYNTH)/stages/ladder.txt $(PARTITION_SOURCES) $(wildcard tools/equiv/*) tools/tools.mk,$(EQUIV_VERSION) scan $(EQUIV_SCAN),\
		$(call equiv-recipe,cwd_partition,$(EQUIV_NETLIST),$(PARTITION_SYNTH)/stages,$(BUILD)/cwd_partition/equiv,$(PARTITION_SOURCES),$(EQUIV_SCAN)))
