# earlier releases: their sources from committed reverse patches, their layouts rebuilt and held to the released GDS

RELEASES = $(BUILD)/releases
RELEASE_COPIED = Makefile mk tools eco releases flow rtl tb model designs tests constraints proofs signoff

# each tree is the one after it with its release's patch applied: the current tree gives release 2.2's, that gives
# release 2.1's, that release 2.0's, that release 1.4's, that release 1.3's, that release 1.2's, that release 1.1's, and that release
# 1.0's; a tree is rewritten only where it changes
define release-tree
.PHONY: tree-$(1)
tree-$(1): $(if $(2),tree-$(2))
	@rm -rf $(RELEASES)/next-$(1) && mkdir -p $(RELEASES)/next-$(1) $(RELEASES)/tree-$(1)
	@$(if $(2),cp -r $(RELEASES)/tree-$(2)/. $(RELEASES)/next-$(1)/,cp -r $(RELEASE_COPIED) $(RELEASES)/next-$(1)/)
	@if [ -s releases/$(1).patch ]; then \
		patch -s -d $(RELEASES)/next-$(1) -p1 --no-backup-if-mismatch < releases/$(1).patch \
			|| { echo "releases: releases/$(1).patch does not apply"; exit 1; }; \
	fi
	@rsync -rc --delete $(RELEASES)/next-$(1)/ $(RELEASES)/tree-$(1)/ && rm -rf $(RELEASES)/next-$(1)
endef
$(eval $(call release-tree,2.2,))
$(eval $(call release-tree,2.1,2.2))
$(eval $(call release-tree,2.0,2.1))
$(eval $(call release-tree,1.4,2.0))
$(eval $(call release-tree,1.3,1.4))
$(eval $(call release-tree,1.2,1.3))
$(eval $(call release-tree,1.1,1.2))
$(eval $(call release-tree,1.0,1.1))

# after a change of the sources, release 2.2's patch is written again against the tree that the last patch gave,
# before that tree is written anew; the patches of release 2.1 and before need no such target, as each leads from
# one release's sources to another's and none of them changes
.PHONY: release-patch-2.2
release-patch-2.2:
	@test -f $(RELEASES)/tree-2.2/rtl/cwd_top.sv || { echo "releases: no tree of release 2.2 to write the patch against"; exit 1; }
	$(PYTHON) releases/sources.py check $(RELEASES)/tree-2.2 --list releases/sources-2.2.txt
	$(PYTHON) releases/sources.py diff . $(RELEASES)/tree-2.2 --out releases/2.2.patch
	@$(MAKE) --no-print-directory release-sources

# every tree holds exactly the sources that its release was built from; a tree checked against another release's
# list must fail
.PHONY: release-sources release-sources-broken
release-sources: tree-1.0
	@status=0; for release in 2.2 2.1 2.0 1.4 1.3 1.2 1.1 1.0; do \
		$(PYTHON) releases/sources.py check $(RELEASES)/tree-$$release --list releases/sources-$$release.txt || status=1; \
	done; exit $$status

release-sources-broken: tree-1.0
	@if $(PYTHON) releases/sources.py check $(RELEASES)/tree-2.2 --list releases/sources-2.1.txt > $(RELEASES)/broken.txt; then \
		echo "release sources broken: release 2.2's tree passed against release 2.1's list"; exit 1; \
	fi
	@grep FAIL $(RELEASES)/broken.txt
	@echo "release sources broken: release 2.2's tree fails against release 2.1's list, as it must"

# the design descriptions of the earlier releases are committed, and must be what the generator writes from the trees
RELEASE_DESIGNS = cwd_partition:1.0 cwd_top:1.0 cwd_top:1.1 cwd_partition:1.2 cwd_top:1.2 cwd_top:1.3 cwd_top:1.4 \
	cwd_top:2.0 cwd_top:2.1
.PHONY: release-designs
release-designs: tree-1.0
	@for pair in $(RELEASE_DESIGNS); do \
		design=$${pair%%:*}; release=$${pair#*:}; name=$${design}_$$(echo $$release | tr -d .); \
		$(PYTHON) releases/design_json.py --tree $(RELEASES)/tree-$$release --design $$design \
			--out $(RELEASES)/$$name.json || exit 1; \
		cmp -s $(RELEASES)/$$name.json designs/$$name.json \
			|| { echo "releases: designs/$$name.json differs from $(RELEASES)/$$name.json; copy it after checking"; exit 1; }; \
	done

# the partition of releases 1.2 to 2.2, base run and spares, built in release 2.2's tree, and release 2.2's top on it
TOP_22_WORK = $(abspath $(RELEASES))/work_22
RELEASED_PARTITION_LAYOUT = $(TOP_22_WORK)/cwd_partition/layout
RELEASED_PARTITION_13_LAYOUT = $(TOP_22_WORK)/cwd_partition_13/layout
MAKE_22 = $(MAKE) --no-print-directory -C $(RELEASES)/tree-2.2 BUILD=$(TOP_22_WORK)

.PHONY: released-partition gds-top-22 synth-top-22 views-top-22
released-partition: tree-2.2
	@$(MAKE_22) gds-partition views-partition gds-partition-13 views-partition-13
gds-top-22: released-partition
	@$(MAKE_22) gds-top
synth-top-22: tree-2.2
	@$(MAKE_22) synth-top
views-top-22: gds-top-22
	@$(MAKE_22) views-top

# release 1.0's base run and release 1.1's ECO on it, made in release 1.0's tree with release 1.1's tree beside it
BASE_WORK = $(abspath $(RELEASES))/work
BASE_PARTITION_LAYOUT = $(BASE_WORK)/cwd_partition/layout
BASE_TOP_LAYOUT = $(BASE_WORK)/cwd_top/layout
TOP_11_LAYOUT = $(BASE_WORK)/cwd_top_eco/layout
TOP_11_SYNTH = $(BASE_WORK)/cwd_top_eco/synth
SIGNOFF_RUNS = $(abspath $(BUILD))/signoff
MAKE_BASE = $(MAKE) --no-print-directory -C $(RELEASES)/tree-1.0 BUILD=$(BASE_WORK) \
	ECO_TREE=$(abspath $(RELEASES))/tree-1.1 ECO_SIGNOFF_OUT=$(SIGNOFF_RUNS)/top_11

BASE_TARGETS = gds-partition views-partition synth-top gds-top views-top synth-top-eco gds-top-eco views-top-eco
.PHONY: $(addprefix base-,$(BASE_TARGETS))
$(addprefix base-,$(BASE_TARGETS)): base-%: tree-1.0
	$(MAKE_BASE) $*

# the rebuilt files take the release's write time and must then equal the released GDS
.PHONY: release-1.0 release-1.1 release-1.2 release-1.3 release-1.4 release-2.0 release-2.1 release-2.2 release-2.5 \
	release-1.0-broken
release-1.0: base-gds-partition base-gds-top
	$(PYTHON) releases/release_gds.py --release releases/gds-1.0.txt --build $(BUILD)
release-1.1: base-gds-top-eco
	$(PYTHON) releases/release_gds.py --release releases/gds-1.1.txt --build $(BUILD)
release-1.2: released-partition gds-top-12
	$(PYTHON) releases/release_gds.py --release releases/gds-1.2.txt --build $(BUILD)
release-1.3: released-partition gds-top-13
	$(PYTHON) releases/release_gds.py --release releases/gds-1.3.txt --build $(BUILD)
release-1.4: released-partition gds-top-14
	$(PYTHON) releases/release_gds.py --release releases/gds-1.4.txt --build $(BUILD)
# releases 2.3 and 2.4 are rebuilt to their GDS at commits 2579073 (make release-2.3) and 456e071 (make release-2.4),
# whose sources placed and routed both their levels
release-2.5: gds-partition-13 gds-top
	$(PYTHON) releases/release_gds.py --release releases/gds-2.5.txt --build $(BUILD)
release-2.2: gds-top-22
	$(PYTHON) releases/release_gds.py --release releases/gds-2.2.txt --build $(BUILD)
release-2.1: released-partition gds-top-21
	$(PYTHON) releases/release_gds.py --release releases/gds-2.1.txt --build $(BUILD)
release-2.0: released-partition gds-top-20
	$(PYTHON) releases/release_gds.py --release releases/gds-2.0.txt --build $(BUILD)

# the comparison must fail on a copy with one changed byte of geometry
release-1.0-broken: release-1.0
	@mkdir -p $(RELEASES)/broken
	@cp $(BASE_TOP_LAYOUT)/final.gds $(RELEASES)/broken/final.gds
	@$(PYTHON) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[len(data) // 2] ^= 1; \
		open(sys.argv[1], 'wb').write(data)" $(RELEASES)/broken/final.gds
	@sed 's#build/releases/work/cwd_top/layout/final.gds#build/releases/broken/final.gds#' releases/gds-1.0.txt \
		| grep -v cwd_partition > $(RELEASES)/broken/release.txt
	@if $(PYTHON) releases/release_gds.py --release $(RELEASES)/broken/release.txt --build $(BUILD); then \
		echo "release 1.0 broken: the comparison passed a changed GDS"; exit 1; \
	else echo "release 1.0 broken: a changed GDS fails the comparison, as it must"; fi

# release 1.2's top: the routed top of release 1.1 read again with release 1.2's partition abstract; the top's wires
# that conflict with it are routed again by a scripted ECO, and every difference from release 1.1's DEF is listed
TOP_12_LAYOUT = $(BUILD)/cwd_top_12/layout
TOP_STAGE_ENV = DESIGN=cwd_top DESIGN_CONFIG=$(TOP_CONFIG) OUTLINE_CONFIG=$(TOP_OUTLINE) STAGE_CONFIG=$(TOP_ROUTE_CONFIG) \
	LAYOUT_SDC=$(TOP_SDC)
TOP_12_ENV = $(TOP_STAGE_ENV) LAYOUT_DIR=$(TOP_12_LAYOUT) BLOCK_LEFS=$(RELEASED_PARTITION_LAYOUT)/cwd_partition.lef \
	BLOCK_LIBS=$(RELEASED_PARTITION_LAYOUT)/cwd_partition_ss.lib BLOCK_VIEW_STEM=$(RELEASED_PARTITION_LAYOUT)/cwd_partition
TOP_12_RELINK_INPUTS = flow/top_relink.tcl flow/top_load.tcl $(LAYOUT_COMMON) $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	$(TOP_11_LAYOUT)/final.def $(RELEASED_PARTITION_LAYOUT)/cwd_partition.lef

$(TOP_11_LAYOUT)/final.def: base-gds-top-eco

$(TOP_12_LAYOUT)/relink.sha256: $(TOP_11_LAYOUT)/final.def $(RELEASED_PARTITION_LAYOUT)/cwd_partition.lef layout-force
	@mkdir -p $(@D) && $(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(TOP_12_RELINK_INPUTS)
$(TOP_12_LAYOUT)/relink.def: $(TOP_12_LAYOUT)/relink.sha256
	@echo "layout: relink.def in $(TOP_12_LAYOUT)"
	@rm -f $@ && $(TOP_12_ENV) RELINK_DEF=$(TOP_11_LAYOUT)/final.def \
		$(call layout-recipe,flow/top_relink.tcl,$(TOP_12_LAYOUT)/relink.log)

$(TOP_12_LAYOUT)/final.sha256: $(TOP_12_LAYOUT)/relink.def flow/top_abstract_eco.tcl layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' flow/top_abstract_eco.tcl $(TOP_12_RELINK_INPUTS) $(TOP_12_LAYOUT)/relink.def
$(TOP_12_LAYOUT)/final.def: $(TOP_12_LAYOUT)/final.sha256
	@echo "layout: final.def in $(TOP_12_LAYOUT)"
	@rm -f $@ && $(TOP_12_ENV) $(call layout-recipe,flow/top_abstract_eco.tcl,$(TOP_12_LAYOUT)/abstract_eco.log) \
		|| { grep -E 'abstract eco|Error|ERROR' $(TOP_12_LAYOUT)/abstract_eco.log | tail -n 5; exit 1; }
	@grep '^abstract eco' $(TOP_12_LAYOUT)/abstract_eco.log
	@$(PYTHON) flow/def_changes.py --start $(TOP_11_LAYOUT)/final.def --final $@ --out $(TOP_12_LAYOUT)/abstract_eco_changes.txt

# the kit's cells and the partition's GDS merged into the top
TOP_12_GDS_INPUTS = flow/top_gds_merge.py flow/layout_settings.py $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	$(RELEASED_PARTITION_LAYOUT)/cwd_partition.lef $(RELEASED_PARTITION_LAYOUT)/final.gds
$(TOP_12_LAYOUT)/final_gds.sha256: $(TOP_12_LAYOUT)/final.def $(TOP_12_GDS_INPUTS) layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(TOP_12_GDS_INPUTS) $<
$(TOP_12_LAYOUT)/final.gds: $(TOP_12_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(TOP_12_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/top_gds_merge.py --def $(TOP_12_LAYOUT)/final.def \
		--settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) --block-lef $(RELEASED_PARTITION_LAYOUT)/cwd_partition.lef \
		--block-gds $(RELEASED_PARTITION_LAYOUT)/final.gds --out $@ > $(TOP_12_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(TOP_12_LAYOUT)/final_gds.log; exit 1; }

# the top's own views, one corner a session, from the constraints of the base run
TOP_12_VIEW_SDC = $(patsubst constraints/%,$(TOP_12_LAYOUT)/views_sdc/%,$(wildcard constraints/cwd_top*.sdc))
$(TOP_12_LAYOUT)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define top-12-view
$(TOP_12_LAYOUT)/views_$(1).sha256: $(TOP_12_LAYOUT)/final.def $(TOP_12_VIEW_SDC) $(RELEASED_PARTITION_LAYOUT)/cwd_partition_$(1).lib layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/top_views.tcl flow/lef_pins.py $(LAYOUT_COMMON) \
		$(TOP_ROUTE_CONFIG) flow/top_load.tcl $(TOP_12_LAYOUT)/final.def $(TOP_12_VIEW_SDC) $(RELEASED_PARTITION_LAYOUT)/cwd_partition_$(1).lib
$(TOP_12_LAYOUT)/cwd_top_$(1).lib: $(TOP_12_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(TOP_12_LAYOUT)"
	@rm -f $$@ && $(TOP_12_ENV) LAYOUT_SDC=$(TOP_12_LAYOUT)/views_sdc/$(notdir $(TOP_SDC)) VIEW_CORNER=$(1) \
		$$(call layout-recipe,flow/top_views.tcl,$(TOP_12_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call top-12-view,$(corner))))
$(TOP_12_LAYOUT)/cwd_top.lef: $(TOP_12_LAYOUT)/cwd_top_ss.lib

.PHONY: gds-top-12 views-top-12
gds-top-12: base-gds-top-eco released-partition
	@$(MAKE) --no-print-directory $(TOP_12_LAYOUT)/final.gds
views-top-12: gds-top-12
	@$(MAKE) --no-print-directory $(TOP_12_LAYOUT)/cwd_top.lef $(foreach corner,ss tt ff,$(TOP_12_LAYOUT)/cwd_top_$(corner).lib)

include mk/release_14.mk
