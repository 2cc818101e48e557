.PHONY: handoff handoff-constraints handoff-files handoff-timing handoff-1.1 handoff-1.0

# the views of both levels from the last sign-off runs, with constraints that stand alone: release 2.5's, unless
# handoff-1.1 or handoff-1.0 names an earlier release
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_MODES = func shift bist
HANDOFF_CORNERS = SS TT FF
HANDOFF_THREADS ?= 4
SIGNOFF_PARTITION_OUT ?= $(BUILD)/signoff/partition_25
SIGNOFF_TOP_OUT ?= $(BUILD)/signoff/top_25
HANDOFF_PARTITION_LAYOUT ?= $(PARTITION_13_LAYOUT)
HANDOFF_PARTITION_BUILT ?= gds-partition-13 views-partition-13
HANDOFF_TOP_LAYOUT ?= $(TOP_LAYOUT)
HANDOFF_TOP_BUILT ?= gds-top views-top
HANDOFF_FLAT_DIR ?= $(BUILD)/checks_25/flat
HANDOFF_PARTITION_RELEASED ?=
HANDOFF_SPARES ?= $(PARTITION_13_LAYOUT)/spares.tsv=cwd_partition/cwd_partition_spares.tsv \
	$(TOP_LAYOUT)/4_regions_spares.tsv=cwd_top/cwd_top_spares.tsv
RUN_RECORD ?=

# the hand-off of releases 1.2 to 2.2 runs at commit 127779a (make handoff-1.2 to handoff-1.4, and make handoff for
# 2.2) and those of releases 2.3 and 2.4 at commits 2579073 and 456e071 (make handoff), since it reads the partition
# from this build's folders, which now hold release 2.5's

handoff-1.1:
	$(MAKE) handoff SIGNOFF_PARTITION_OUT=$(BUILD)/signoff/partition_10 SIGNOFF_TOP_OUT=$(BUILD)/signoff/top_11 \
		HANDOFF_PARTITION_LAYOUT=$(BASE_PARTITION_LAYOUT) HANDOFF_PARTITION_BUILT="base-gds-partition base-views-partition" \
		HANDOFF_TOP_LAYOUT=$(TOP_11_LAYOUT) HANDOFF_TOP_BUILT="base-gds-top-eco base-views-top-eco" \
		HANDOFF_FLAT_DIR=$(BASE_WORK)/flat_eco HANDOFF_PARTITION_RELEASED=releases/handoff-1.0-partition.txt \
		HANDOFF_DIR=$(BUILD)/handoff_1.1 HANDOFF_WORK=$(BUILD)/handoff_1.1_work HANDOFF_SPARES=

handoff-1.0:
	$(MAKE) handoff SIGNOFF_PARTITION_OUT=$(BUILD)/signoff/partition_10 SIGNOFF_TOP_OUT=$(BUILD)/signoff/top_10 \
		HANDOFF_PARTITION_LAYOUT=$(BASE_PARTITION_LAYOUT) HANDOFF_PARTITION_BUILT="base-gds-partition base-views-partition" \
		HANDOFF_TOP_LAYOUT=$(BASE_TOP_LAYOUT) HANDOFF_TOP_BUILT="base-gds-top base-views-top" \
		HANDOFF_FLAT_DIR=$(BASE_WORK)/flat HANDOFF_PARTITION_RELEASED= HANDOFF_DIR=$(BUILD)/handoff_1.0 \
		HANDOFF_WORK=$(BUILD)/handoff_1.0_work HANDOFF_SPARES=

lower = $(shell echo $(1) | tr A-Z a-z)

# one timing session: $(1) script, $(2) log, $(3) environment
handoff-session = $(call session-recipe,$(1),$(2),$(3)) || { grep -E 'Error|ERROR' $(2) | tail -n 5; exit 1; }

# the partition alone, and both levels flat, with the project's constraints: $(1) mode, $(2) corner
define handoff-reference
	@mkdir -p $(HANDOFF_WORK)/reference
	$(call handoff-session,flow/block_timing.tcl,$(HANDOFF_WORK)/reference/partition_$(1)_$(2).log,\
		BLOCK_DESIGN=cwd_partition BLOCK_MODE=$(1) BLOCK_CORNER=$(2) \
		BLOCK_NETLIST=$(SIGNOFF_PARTITION_OUT)/layout/final.v BLOCK_SPEF=$(SIGNOFF_PARTITION_OUT)/parasitics/$(2).spef \
		BLOCK_SDC=constraints/cwd_partition_$(1).sdc BLOCK_REPORT=$(HANDOFF_WORK)/reference/partition_$(1)_$(2).rpt)
	$(call handoff-session,flow/flat_timing.tcl,$(HANDOFF_WORK)/reference/top_$(1)_$(2).log,\
		FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_OUT=$(SIGNOFF_TOP_OUT) FLAT_PARTITION_OUT=$(SIGNOFF_PARTITION_OUT) \
		FLAT_REPORT=$(HANDOFF_WORK)/reference/top_$(1)_$(2).rpt)

endef

# the same sessions from the hand-off folder alone
define handoff-check
	@mkdir -p $(HANDOFF_WORK)/handoff
	$(call handoff-session,flow/block_timing.tcl,$(HANDOFF_WORK)/handoff/partition_$(1)_$(2).log,\
		BLOCK_DESIGN=cwd_partition BLOCK_MODE=$(1) BLOCK_CORNER=$(2) \
		BLOCK_NETLIST=$(HANDOFF_DIR)/cwd_partition/cwd_partition.v \
		BLOCK_SPEF=$(HANDOFF_DIR)/cwd_partition/cwd_partition.spef \
		BLOCK_SDC=$(HANDOFF_DIR)/cwd_partition/cwd_partition_$(1)_$(call lower,$(2)).sdc \
		BLOCK_REPORT=$(HANDOFF_WORK)/handoff/partition_$(1)_$(2).rpt)
	$(call handoff-session,flow/flat_timing.tcl,$(HANDOFF_WORK)/handoff/top_$(1)_$(2).log,\
		FLAT_HANDOFF=$(HANDOFF_DIR) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_TOP_OUT= FLAT_PARTITION_OUT= \
		FLAT_REPORT=$(HANDOFF_WORK)/handoff/top_$(1)_$(2).rpt)

endef

# stand-alone constraints of both levels: $(1) mode, $(2) corner
define handoff-sdc
	tclsh flow/standalone_sdc.tcl constraints/cwd_partition_$(1).sdc $(HANDOFF_WORK)/reference/partition_$(1)_$(2).arrival \
		$(HANDOFF_DIR)/cwd_partition/cwd_partition_$(1)_$(call lower,$(2)).sdc $(HANDOFF_WORK)/partition_$(1).budgets
	tclsh flow/standalone_sdc.tcl constraints/cwd_top_$(1).sdc $(HANDOFF_WORK)/reference/top_$(1)_$(2).arrival \
		$(HANDOFF_DIR)/cwd_top/cwd_top_$(1)_$(call lower,$(2)).sdc $(HANDOFF_WORK)/top_$(1).budgets \
		constraints/cwd_partition_$(1).sdc

endef

# each view and its name in the hand-off folder
HANDOFF_COPIES = \
	$(SIGNOFF_PARTITION_OUT)/layout/final.v=cwd_partition/cwd_partition.v \
	$(HANDOFF_PARTITION_LAYOUT)/final.gds=cwd_partition/cwd_partition.gds \
	$(HANDOFF_PARTITION_LAYOUT)/cwd_partition.lef=cwd_partition/cwd_partition.lef \
	$(SIGNOFF_PARTITION_OUT)/parasitics/SS.spef=cwd_partition/cwd_partition.spef \
	$(foreach corner,$(call lower,$(HANDOFF_CORNERS)),\
		$(HANDOFF_PARTITION_LAYOUT)/cwd_partition_$(corner).lib=cwd_partition/cwd_partition_$(corner).lib) \
	$(SIGNOFF_TOP_OUT)/layout/final.v=cwd_top/cwd_top.v \
	$(HANDOFF_TOP_LAYOUT)/final.gds=cwd_top/cwd_top.gds \
	$(HANDOFF_TOP_LAYOUT)/cwd_top.lef=cwd_top/cwd_top.lef \
	$(SIGNOFF_TOP_OUT)/parasitics/SS.spef=cwd_top/cwd_top.spef \
	$(foreach corner,$(call lower,$(HANDOFF_CORNERS)),$(HANDOFF_TOP_LAYOUT)/cwd_top_$(corner).lib=cwd_top/cwd_top_$(corner).lib) \
	$(HANDOFF_SPARES)

handoff-constraints:
	@test -s $(SIGNOFF_PARTITION_OUT)/report.json -a -s $(SIGNOFF_TOP_OUT)/report.json \
		|| { echo "handoff: no sign-off run in $(SIGNOFF_PARTITION_OUT) and $(SIGNOFF_TOP_OUT)"; exit 1; }
	@rm -rf $(HANDOFF_WORK) $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/cwd_partition $(HANDOFF_DIR)/cwd_top
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-reference,$(mode),$(corner))))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-sdc,$(mode),$(corner))))

handoff-files: handoff-constraints $(HANDOFF_PARTITION_BUILT) $(HANDOFF_TOP_BUILT)
	@for pair in $(HANDOFF_COPIES); do \
		test -s $${pair%%=*} || { echo "handoff: missing or empty: $${pair%%=*}"; exit 1; }; \
		cp $${pair%%=*} $(HANDOFF_DIR)/$${pair#*=} || exit 1; \
	done

# one set of extraction rules serves every corner, so each level hands over one parasitics file
	@for out in $(SIGNOFF_PARTITION_OUT) $(SIGNOFF_TOP_OUT); do \
		cmp -s $$out/parasitics/SS.spef $$out/parasitics/TT.spef && cmp -s $$out/parasitics/SS.spef $$out/parasitics/FF.spef \
			|| { echo "handoff: the corners' parasitics differ in $$out: hand over one file a corner"; exit 1; }; \
	done

# the partition's parasitics serve every copy, each under its instance's name
	@cd $(HANDOFF_DIR)/cwd_top && for instance in u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7; do \
		ln -s ../cwd_partition/cwd_partition.spef $$instance.spef; \
	done

# pin tables from the routed layouts, and the views held to them
	$(PYTHON) flow/pin_table.py --def $(HANDOFF_PARTITION_LAYOUT)/final.def --budgets $(HANDOFF_WORK)/partition_func.budgets \
		--shift-budgets $(HANDOFF_WORK)/partition_shift.budgets --out $(HANDOFF_DIR)/cwd_partition/cwd_partition_pins.csv
	$(PYTHON) flow/pin_table.py --def $(HANDOFF_TOP_LAYOUT)/final.def --budgets $(HANDOFF_WORK)/top_func.budgets \
		--shift-budgets $(HANDOFF_WORK)/top_shift.budgets --out $(HANDOFF_DIR)/cwd_top/cwd_top_pins.csv
	@$(PYTHON) flow/checks/views.py --design cwd_partition --def $(HANDOFF_PARTITION_LAYOUT)/final.def \
		--netlist $(HANDOFF_DIR)/cwd_partition/cwd_partition.v --lef $(HANDOFF_DIR)/cwd_partition/cwd_partition.lef \
		--lib $(foreach corner,ss tt ff,$(HANDOFF_DIR)/cwd_partition/cwd_partition_$(corner).lib) > $(HANDOFF_WORK)/views.txt \
		&& $(PYTHON) flow/checks/views.py --design cwd_top --def $(HANDOFF_TOP_LAYOUT)/final.def \
		--netlist $(HANDOFF_DIR)/cwd_top/cwd_top.v --lef $(HANDOFF_DIR)/cwd_top/cwd_top.lef \
		--lib $(foreach corner,ss tt ff,$(HANDOFF_DIR)/cwd_top/cwd_top_$(corner).lib) >> $(HANDOFF_WORK)/views.txt; \
		status=$$?; cat $(HANDOFF_WORK)/views.txt; exit $$status

# a fast view with the slow clock to output must fail the views check
	@! $(PYTHON) flow/checks/views.py --design cwd_top --def $(HANDOFF_TOP_LAYOUT)/final.def \
		--netlist $(HANDOFF_DIR)/cwd_top/cwd_top.v --lef $(HANDOFF_DIR)/cwd_top/cwd_top.lef \
		--lib $(foreach corner,ss tt ss,$(HANDOFF_DIR)/cwd_top/cwd_top_$(corner).lib) > $(HANDOFF_WORK)/views_broken.txt \
		|| { echo "handoff: the views check passed a fast view with the slow timing"; exit 1; }
	@grep '^FAIL' $(HANDOFF_WORK)/views_broken.txt

handoff-timing: handoff-files
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff-check,$(mode),$(corner))))
	@$(PYTHON) flow/checks/handoff_timing.py --reference $(HANDOFF_WORK)/reference --handoff $(HANDOFF_WORK)/handoff \
		--flat $(HANDOFF_FLAT_DIR)/summary.txt > $(HANDOFF_WORK)/timing.txt; status=$$?; cat $(HANDOFF_WORK)/timing.txt; exit $$status

# constraints of the wrong corner must fail the comparison
	@mkdir -p $(HANDOFF_WORK)/broken/cwd_top $(HANDOFF_WORK)/broken/handoff
	@cp -a $(HANDOFF_DIR)/cwd_partition $(HANDOFF_WORK)/broken/
	@cp -a $(HANDOFF_DIR)/cwd_top/*.v $(HANDOFF_DIR)/cwd_top/*.spef $(HANDOFF_WORK)/broken/cwd_top/
	@cp $(HANDOFF_DIR)/cwd_top/cwd_top_func_ff.sdc $(HANDOFF_WORK)/broken/cwd_top/cwd_top_func_ss.sdc
	-$(call session-recipe,flow/flat_timing.tcl,$(HANDOFF_WORK)/broken/handoff/top_func_SS.log,\
		FLAT_HANDOFF=$(HANDOFF_WORK)/broken FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_OUT= FLAT_PARTITION_OUT= \
		FLAT_REPORT=$(HANDOFF_WORK)/broken/handoff/top_func_SS.rpt)
	@! $(PYTHON) flow/checks/handoff_timing.py --reference $(HANDOFF_WORK)/reference --handoff $(HANDOFF_WORK)/broken/handoff \
		--flat $(HANDOFF_FLAT_DIR)/summary.txt --only top_func_SS > $(HANDOFF_WORK)/broken/timing.txt \
		|| { echo "handoff: the timing comparison passed constraints of the wrong corner"; exit 1; }
	@grep -E 'FAIL|missing' $(HANDOFF_WORK)/broken/timing.txt

# the manifest comes last, so that a folder without one is known to be incomplete
handoff: handoff-timing
	@if [ -n "$(HANDOFF_PARTITION_RELEASED)" ]; then \
		$(PYTHON) releases/released_files.py --released $(HANDOFF_PARTITION_RELEASED) --folder $(HANDOFF_DIR) || exit 1; \
		rm -rf $(HANDOFF_WORK)/broken/released && mkdir -p $(HANDOFF_WORK)/broken/released && \
		cp -a $(HANDOFF_DIR)/cwd_partition $(HANDOFF_WORK)/broken/released/ && \
		printf '// changed\n' >> $(HANDOFF_WORK)/broken/released/cwd_partition/cwd_partition.v && \
		! $(PYTHON) releases/released_files.py --released $(HANDOFF_PARTITION_RELEASED) --folder $(HANDOFF_WORK)/broken/released \
			> $(HANDOFF_WORK)/broken/released.txt \
		|| { echo "handoff: the comparison with release 1.0 passed a changed partition netlist"; exit 1; }; \
		grep FAIL $(HANDOFF_WORK)/broken/released.txt; \
	fi
	$(PYTHON) flow/manifest.py --folder $(HANDOFF_DIR) --record "$(RUN_RECORD)" \
		--signoff cwd_partition=$(SIGNOFF_PARTITION_OUT)/report.json cwd_top=$(SIGNOFF_TOP_OUT)/report.json \
		--judged cwd_partition/cwd_partition.gds=$(HANDOFF_PARTITION_LAYOUT)/final.gds cwd_top/cwd_top.gds=$(HANDOFF_TOP_LAYOUT)/final.gds \
		--timing $(HANDOFF_WORK)/timing.txt --views $(HANDOFF_WORK)/views.txt
