# the derivative top's own checks beside the sign-off (releases 2.0 to 2.5): spares, supply sources and the
# judgement of placement and global route against the earlier releases' tops

# placement and global route of release 2.5's top beside those of releases 2.1 and 2.2, each built in its own tree.
# JUDGE_22_FLAT or JUDGE_25_FLAT name a folder with flat timing at the clock tree (func_ss.rpt, func_ff.rpt, as
# flat-timing-placed writes) whose clock figures then replace those of that top's clock stage report. Nothing is
# built here, so that a judgement never starts a layout run, and a missing stage fails the judgement.
JUDGE_DIR = $(BUILD)/judge_25
JUDGE_21_LAYOUT ?= $(RELEASES)/work_21/cwd_top/layout
JUDGE_22_LAYOUT ?= $(TOP_22_WORK)/cwd_top/layout
JUDGE_25_LAYOUT ?= $(TOP_LAYOUT)
JUDGE_22_FLAT ?=
JUDGE_25_FLAT ?=
judge-flat = $(if $(2),--flat "release $(1)" $(2)/func_ss.rpt $(2)/func_ff.rpt)

.PHONY: top-judge
top-judge:
	@mkdir -p $(JUDGE_DIR)
	@$(PYTHON) flow/top_judge.py --layout "release 2.1" $(JUDGE_21_LAYOUT) $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef \
		--layout "release 2.2" $(JUDGE_22_LAYOUT) $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef \
		--layout "release 2.5" $(JUDGE_25_LAYOUT) $(TOP_BLOCK).lef \
		$(call judge-flat,2.2,$(JUDGE_22_FLAT)) $(call judge-flat,2.5,$(JUDGE_25_FLAT)) > $(JUDGE_DIR)/top.txt; \
		status=$$?; cat $(JUDGE_DIR)/top.txt; exit $$status

# every register within reach of a group, no waived box; a copy without a group that alone reaches some registers
# must fail on them
SPARE_20_OUT = $(SPARE_CHECK_DIR)/top_20
SPARE_20_OPTIONS = --level top --reach 25 --prefix $(SPARE_CHECK_PREFIX) --lef $(SPARE_CHECK_CELL_LEFS) $(TOP_BLOCK).lef
.PHONY: spare-check-top-20 spare-check-broken-top-20
spare-check-top-20: $(TOP_LAYOUT)/final.def
	@mkdir -p $(SPARE_20_OUT)
	$(PYTHON) flow/spare_check.py --def $(TOP_LAYOUT)/final.def $(SPARE_20_OPTIONS) --settings $(TOP_CONFIG) \
		--sole-cover --out $(SPARE_20_OUT)

spare-check-broken-top-20: spare-check-top-20
	@rm -rf $(SPARE_20_OUT)/broken && mkdir -p $(SPARE_20_OUT)/broken
	@$(PYTHON) flow/spare_broken.py --def $(TOP_LAYOUT)/final.def $(SPARE_20_OPTIONS) --out $(SPARE_20_OUT)/broken
	@if $(PYTHON) flow/spare_check.py --def $(SPARE_20_OUT)/broken/group.def $(SPARE_20_OPTIONS) --settings $(TOP_CONFIG) \
			--out $(SPARE_20_OUT)/broken/group > $(SPARE_20_OUT)/broken/group.log 2>&1; then \
		echo "spare check broken (top 2.0): a group removed passed the check"; exit 1; fi
	@if grep '^FAIL ' $(SPARE_20_OUT)/broken/group.log | grep -v '^FAIL reach: '; then \
		echo "spare check broken (top 2.0): the copy without a group fails for another reason"; exit 1; fi
	@grep '^FAIL reach: ' $(SPARE_20_OUT)/broken/group.log | grep -F -m 1 -f $(SPARE_20_OUT)/broken/group.expected \
		|| { echo "spare check broken (top 2.0): the copy without a group fails, but names no register that only it reached"; \
			exit 1; }
	@echo "spare check broken (top 2.0): a group removed, the only one within reach of some registers, fails the check, as it must"

# the supply sources of the sign-off configuration, written from the routed layout
TOP_POWER = signoff/cwd_top_power.toml
.PHONY: top-power-sources
top-power-sources: $(TOP_LAYOUT)/final.def
	@mkdir -p $(BUILD)/judge
	$(PYTHON) flow/top_bumps.py --def $(TOP_LAYOUT)/final.def --settings $(TOP_FLOW_CONFIG) $(TOP_STAGE_CONFIG) \
		--write $(BUILD)/judge/cwd_top_power.toml
	@cmp -s $(BUILD)/judge/cwd_top_power.toml $(TOP_POWER) \
		|| { echo "power sources: $(TOP_POWER) differs from $(BUILD)/judge/cwd_top_power.toml; copy it after checking"; exit 1; }
	@echo "power sources: $(TOP_POWER) is what the routed layout gives"

# the back-end units' placed and routed area in release 1.4's top, from which the north strip's height is derived
.PHONY: unit-areas
unit-areas: $(TOP_14_LAYOUT)/final.def
	@mkdir -p $(BUILD)/judge
	@UNIT_DB=$(TOP_14_LAYOUT)/final.odb $(TOP_ENV) $(call layout-recipe,flow/unit_areas.tcl,$(BUILD)/judge/unit_areas.log)
	@grep '^unit' $(BUILD)/judge/unit_areas.log | tee $(BUILD)/judge/unit_areas.txt
