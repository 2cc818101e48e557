# release 1.2: the partition's SRAM clocks gated by their accesses, under the routed top of release 1.1

# the tree of release 1.1 with the patches of rel12/ on it; the partition is built there into a folder of its own
R12_DIR = $(BUILD)/rel12
R12_TREE = $(R12_DIR)/src
R12_WORK = $(abspath $(R12_DIR)/work)
R12_PATCHES = $(sort $(wildcard rel12/*.patch))
R12_MAKE = $(MAKE) --no-print-directory -C $(R12_TREE) BUILD=$(R12_WORK)

.PHONY: rel12-tree
rel12-tree: eco-tree
	@rm -rf $(R12_DIR)/next && mkdir -p $(R12_DIR)/next $(R12_TREE)
	@cp -r $(ECO_TREE)/. $(R12_DIR)/next/
	@cp -r signoff $(R12_DIR)/next/
	@for patch in $(R12_PATCHES); do \
		patch -s -d $(R12_DIR)/next -p1 --no-backup-if-mismatch < $$patch || { echo "rel12: $$patch does not apply"; exit 1; }; \
	done
	@rsync -rc --delete $(R12_DIR)/next/ $(R12_TREE)/ && rm -rf $(R12_DIR)/next
	@echo "rel12: $(R12_TREE) holds the sources of release 1.1 with $(notdir $(R12_PATCHES))"

# the partition of release 1.2 from its RTL through the released floorplan scripts
R12_PARTITION = $(R12_WORK)/cwd_partition
R12_PARTITION_LAYOUT = $(R12_PARTITION)/layout

# targets of the tree that run there as they are: the partition's flow and checks, and the runs and proofs
R12_TREE_TARGETS = synth-partition place-partition gds-partition views-partition check-partition check-partition-routed \
	xcheck bist-faults proof-history proof-wall proof-frame proof-bist
.PHONY: $(addsuffix -12,$(R12_TREE_TARGETS))
$(addsuffix -12,$(R12_TREE_TARGETS)): %-12: rel12-tree
	$(R12_MAKE) $*

# the design descriptions of both levels are committed, and must be what the generator writes from the tree
.PHONY: rel12-design
rel12-design: rel12-tree
	@for design in cwd_partition cwd_top; do \
		$(PYTHON) rel12/design_json.py --tree $(R12_TREE) --design $$design --out $(R12_DIR)/$${design}_12.json || exit 1; \
		cmp -s $(R12_DIR)/$${design}_12.json designs/$${design}_12.json \
			|| { echo "rel12: designs/$${design}_12.json differs from $(R12_DIR)/$${design}_12.json; copy it after checking"; exit 1; }; \
	done

# the new abstract keeps release 1.0's outline, pins, pin order and pin shapes; its obstructions may differ
.PHONY: abstract-compare abstract-compare-broken
abstract-compare: views-partition gds-partition-12 views-partition-12
	$(PYTHON) flow/abstract_compare.py --released $(PARTITION_LAYOUT)/cwd_partition.lef --new $(R12_PARTITION_LAYOUT)/cwd_partition.lef

# the comparison must fail on a copy with one pin moved by one track
abstract-compare-broken: abstract-compare
	@mkdir -p $(R12_DIR)/broken
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
		pin = text.index('PIN psum_data[0]'); rect = re.compile(r'RECT +([0-9.]+) +([0-9.]+) +([0-9.]+) +([0-9.]+) '); \
		match = rect.search(text, pin); x1, y1, x2, y2 = (float(value) for value in match.groups()); \
		moved = f'RECT  {x1 + 0.144:.3f} {y1:.3f} {x2 + 0.144:.3f} {y2:.3f} '; \
		open(sys.argv[2], 'w').write(text[:match.start()] + moved + text[match.end():])" \
		$(R12_PARTITION_LAYOUT)/cwd_partition.lef $(R12_DIR)/broken/cwd_partition.lef
	@if $(PYTHON) flow/abstract_compare.py --released $(PARTITION_LAYOUT)/cwd_partition.lef \
			--new $(R12_DIR)/broken/cwd_partition.lef; then \
		echo "abstract compare broken: a moved pin passed the comparison"; exit 1; \
	else echo "abstract compare broken: a moved pin fails the comparison, as it must"; fi

# the routed top of release 1.1 with the new partition's GDS merged in
R12_TOP_LAYOUT = $(BUILD)/cwd_top_12/layout
R12_GDS_INPUTS = flow/top_gds_merge.py flow/layout_settings.py $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	$(R12_PARTITION_LAYOUT)/cwd_partition.lef $(R12_PARTITION_LAYOUT)/final.gds

$(R12_TOP_LAYOUT)/final_gds.sha256: $(R12_TOP_LAYOUT)/final.def $(R12_GDS_INPUTS) layout-force
	@mkdir -p $(@D) && $(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(R12_GDS_INPUTS) $<
$(R12_TOP_LAYOUT)/final.gds: $(R12_TOP_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(R12_TOP_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/top_gds_merge.py --def $(R12_TOP_LAYOUT)/final.def \
		--settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) --block-lef $(R12_PARTITION_LAYOUT)/cwd_partition.lef \
		--block-gds $(R12_PARTITION_LAYOUT)/final.gds --out $@ > $(R12_TOP_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(R12_TOP_LAYOUT)/final_gds.log; exit 1; }

.PHONY: gds-top-12
gds-top-12: gds-top-eco gds-partition-12 views-partition-12
	@$(MAKE) --no-print-directory $(R12_TOP_LAYOUT)/final.gds

# the routed top's database read again with the new abstract; the top's wires that conflict with it are routed
# again by a scripted ECO, and every difference from release 1.1's DEF is listed
R12_TOP_ENV = $(ECO_ENV) LAYOUT_DIR=$(R12_TOP_LAYOUT) BLOCK_LEFS=$(R12_PARTITION_LAYOUT)/cwd_partition.lef \
	BLOCK_LIBS=$(R12_PARTITION_LAYOUT)/cwd_partition_ss.lib BLOCK_VIEW_STEM=$(R12_PARTITION_LAYOUT)/cwd_partition
R12_RELINK_INPUTS = flow/top_relink.tcl flow/top_load.tcl $(LAYOUT_COMMON) $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	$(ECO_LAYOUT)/final.def $(R12_PARTITION_LAYOUT)/cwd_partition.lef
$(R12_TOP_LAYOUT)/relink.sha256: $(ECO_LAYOUT)/final.def $(R12_PARTITION_LAYOUT)/cwd_partition.lef layout-force
	@mkdir -p $(@D) && $(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(R12_RELINK_INPUTS)
$(R12_TOP_LAYOUT)/relink.def: $(R12_TOP_LAYOUT)/relink.sha256
	@echo "layout: relink.def in $(R12_TOP_LAYOUT)"
	@rm -f $@ && $(R12_TOP_ENV) RELINK_DEF=$(ECO_LAYOUT)/final.def $(call layout-recipe,flow/top_relink.tcl,$(R12_TOP_LAYOUT)/relink.log)

$(R12_TOP_LAYOUT)/final.sha256: $(R12_TOP_LAYOUT)/relink.def flow/top_abstract_eco.tcl layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' flow/top_abstract_eco.tcl $(R12_RELINK_INPUTS) $(R12_TOP_LAYOUT)/relink.def
$(R12_TOP_LAYOUT)/final.def: $(R12_TOP_LAYOUT)/final.sha256
	@echo "layout: final.def in $(R12_TOP_LAYOUT)"
	@rm -f $@ && $(R12_TOP_ENV) $(call layout-recipe,flow/top_abstract_eco.tcl,$(R12_TOP_LAYOUT)/abstract_eco.log) \
		|| { grep -E 'abstract eco|Error|ERROR' $(R12_TOP_LAYOUT)/abstract_eco.log | tail -n 5; exit 1; }
	@grep '^abstract eco' $(R12_TOP_LAYOUT)/abstract_eco.log
	@$(PYTHON) flow/def_changes.py --start $(ECO_LAYOUT)/final.def --final $@ --out $(R12_TOP_LAYOUT)/abstract_eco_changes.txt

define r12-view
$(R12_TOP_LAYOUT)/views_$(1).sha256: $(R12_TOP_LAYOUT)/final.def $(TOP_VIEW_SDC) $(R12_PARTITION_LAYOUT)/cwd_partition_$(1).lib layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/top_views.tcl flow/lef_pins.py $(LAYOUT_COMMON) \
		$(TOP_ROUTE_INPUTS) $(R12_TOP_LAYOUT)/final.def $(TOP_VIEW_SDC) $(R12_PARTITION_LAYOUT)/cwd_partition_$(1).lib
$(R12_TOP_LAYOUT)/cwd_top_$(1).lib: $(R12_TOP_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(R12_TOP_LAYOUT)"
	@rm -f $$@ && $(R12_TOP_ENV) LAYOUT_SDC=$(TOP_LAYOUT)/views_sdc/$(notdir $(TOP_SDC)) VIEW_CORNER=$(1) \
		$$(call layout-recipe,flow/top_views.tcl,$(R12_TOP_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call r12-view,$(corner))))
$(R12_TOP_LAYOUT)/cwd_top.lef: $(R12_TOP_LAYOUT)/cwd_top_ss.lib

.PHONY: views-top-12
views-top-12: gds-top-12
	@$(MAKE) --no-print-directory $(R12_TOP_LAYOUT)/cwd_top.lef $(foreach corner,ss tt ff,$(R12_TOP_LAYOUT)/cwd_top_$(corner).lib)

# release 1.1's top, rebuilt on the way, must still give its released GDS
.PHONY: release-1.1
release-1.1: gds-top-eco
	$(PYTHON) eco/release_gds.py --release rel12/release-1.1.txt --build $(BUILD)

# the clock's late arrival at each SRAM pin against the registers' mean, at the slow and the fast corner, from the
# partition's sign-off netlist and parasitics
R12_SIGNOFF_PARTITION = $(BUILD)/signoff/partition_12
R12_ARRIVAL_DIR = $(R12_DIR)/arrival
.PHONY: sram-clock-arrival
sram-clock-arrival:
	@mkdir -p $(R12_ARRIVAL_DIR)
	@for corner in SS FF; do \
		ARRIVAL_CORNER=$$corner ARRIVAL_DIR=$(R12_ARRIVAL_DIR) ARRIVAL_NETLIST=$(R12_SIGNOFF_PARTITION)/layout/final.v \
			ARRIVAL_SPEF=$(R12_SIGNOFF_PARTITION)/parasitics/$$corner.spef ARRIVAL_SDC=constraints/cwd_partition_func.sdc \
			$(call timing-recipe,flow/sram_arrival.tcl,$(R12_ARRIVAL_DIR)/$$corner.log) \
			|| { grep -E 'Error|ERROR' $(R12_ARRIVAL_DIR)/$$corner.log | tail -n 3; exit 1; }; \
		grep -E "^$$corner " $(R12_ARRIVAL_DIR)/$$corner.log; \
	done | tee $(R12_ARRIVAL_DIR)/arrival.txt
	@test $$(grep -c 'ahead of the registers' $(R12_ARRIVAL_DIR)/arrival.txt) -eq 10
	@test $$(grep -c '/ENA: setup slack' $(R12_ARRIVAL_DIR)/arrival.txt) -eq 10

# the project's own checks of release 1.2: the new partition, and the routed top of release 1.1 with it, judged
# from the two sign-off runs; the bench runs and proofs go in the tree, with its RTL and benches
R12_SIGNOFF_TOP = $(BUILD)/signoff/top_12
R12_FLAT_DIR = $(BUILD)/flat_12
R12_SCAN_DIR = $(abspath $(BUILD))/scan_12
R12_TOP_OPTIONS = FLAT_DIR=$(abspath $(R12_FLAT_DIR)) FLAT_TOP_OUT=$(abspath $(R12_SIGNOFF_TOP)) \
	FLAT_PARTITION_OUT=$(abspath $(R12_SIGNOFF_PARTITION))
R12_SCAN_OPTIONS = SCAN_DIR=$(R12_SCAN_DIR) SCAN_TOP_NETLIST=$(abspath $(R12_SIGNOFF_TOP))/layout/final.v \
	SCAN_PARTITION_NETLIST=$(abspath $(R12_SIGNOFF_PARTITION))/layout/final.v \
	SCAN_TOP_CHAINS=$(abspath $(ECO_LAYOUT))/eco_chains.rpt SCAN_PARTITION_CHAINS=$(R12_PARTITION_LAYOUT)/5_stitch_chains.rpt
R12_OWN_CHECKS = check-partition-routed-12 abstract-compare abstract-compare-broken sram-clock-arrival flat-timing-12 \
	check-targets-12 scan-flush-12 scan-capture-12 scan-capture-broken-12 xcheck-12 bist-faults-12 latency-paths-12 \
	proof-history-12 proof-wall-12 proof-frame-12 proof-bist-12 sram-gate-check sram-gate-check-broken \
	sram-model-schedule release-1.0-broken
.PHONY: rel12-checks $(R12_OWN_CHECKS)

rel12-checks:
	@status=0; $(MAKE) -k $(R12_OWN_CHECKS) || status=1; exit $$status

flat-timing-12:
	$(MAKE) --no-print-directory flat-timing $(R12_TOP_OPTIONS)
check-targets-12: rel12-tree
	$(R12_MAKE) check-targets $(R12_TOP_OPTIONS) TOP_LAYOUT=$(abspath $(TOP_LAYOUT))
scan-flush-12: rel12-tree
	$(R12_MAKE) scan-flush $(R12_SCAN_OPTIONS)
scan-capture-12: rel12-tree
	$(R12_MAKE) scan-capture $(R12_SCAN_OPTIONS)
scan-capture-broken-12: rel12-tree
	$(R12_MAKE) scan-capture-broken $(R12_SCAN_OPTIONS)
latency-paths-12: rel12-tree
	$(R12_MAKE) latency-paths SCAN_DIR=$(R12_SCAN_DIR) PATHS_TOP_NETLIST=$(abspath $(R12_SIGNOFF_TOP))/layout/final.v

# the routed partition of release 1.2, for its run record
.PHONY: picture-partition-12
picture-partition-12: gds-partition-12
	DESIGN_CONFIG=$(PARTITION_CONFIG) OUTLINE_CONFIG=$(PARTITION_OUTLINE) PICTURE_DEF=$(R12_PARTITION_LAYOUT)/final.def \
		PICTURE=runs/images/017-partition.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(R12_DIR)/picture.log 2>&1 \
		|| { tail -n 5 $(R12_DIR)/picture.log; exit 1; }

# the partition's power by group from a sign-off run: release 1.2's by default, release 1.1's with
# POWER_GROUPS_RUN=$(BUILD)/signoff/partition
POWER_GROUPS_RUN ?= $(R12_SIGNOFF_PARTITION)
.PHONY: power-groups
power-groups:
	$(PYTHON) flow/power_groups.py --instances $(POWER_GROUPS_RUN)/power/instances.tsv \
		--netlist $(POWER_GROUPS_RUN)/layout/final.v --activity $(POWER_GROUPS_RUN)/activity/activity.tcl
