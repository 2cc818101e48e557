# spare cells in the base layers of the routed partition, by one ECO stage, as release 1.3 first put them into both
# routed levels of release 1.2

PARTITION_13_LAYOUT = $(BUILD)/cwd_partition_13/layout
TOP_13_ABSTRACT = $(BUILD)/cwd_top_13/abstract
TOP_13_LAYOUT = $(BUILD)/cwd_top_13/layout
PARTITION_SPARES = flow/cwd_partition_spares.cfg
TOP_SPARES = flow/cwd_top_spares.cfg
SRAM_LEF = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

# partition: the routed partition with its spares, its GDS and its views
$(eval $(call spare-stage,$(PARTITION_13_LAYOUT),$(PARTITION_LAYOUT)/final.def,$(PARTITION_LAYOUT)/final.odb,partition,\
	$(PARTITION_CONFIG) $(PARTITION_OUTLINE),$(PARTITION_SPARES),$(SRAM_LEF),\
	DESIGN=cwd_partition DESIGN_CONFIG=$(PARTITION_CONFIG) OUTLINE_CONFIG=$(PARTITION_OUTLINE)))

$(PARTITION_13_LAYOUT)/final_gds.sha256: $(PARTITION_13_LAYOUT)/final.def flow/gds_merge.py layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' flow/gds_merge.py flow/layout_settings.py $(PARTITION_CONFIG) $<
$(PARTITION_13_LAYOUT)/final.gds: $(PARTITION_13_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(PARTITION_13_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/gds_merge.py --def $(PARTITION_13_LAYOUT)/final.def \
		--settings $(PARTITION_CONFIG) --out $@ > $(PARTITION_13_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(PARTITION_13_LAYOUT)/final_gds.log; exit 1; }

PARTITION_13_VIEW_SDC = $(patsubst constraints/%,$(PARTITION_13_LAYOUT)/views_sdc/%,$(wildcard constraints/cwd_partition*.sdc))
$(PARTITION_13_LAYOUT)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define partition-13-view
$(PARTITION_13_LAYOUT)/views_$(1).sha256: $(PARTITION_13_LAYOUT)/final.def $(PARTITION_13_VIEW_SDC) layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/views.tcl flow/lef_pins.py $(LAYOUT_COMMON) \
		$(PARTITION_INPUTS) $(PARTITION_13_LAYOUT)/final.def $(PARTITION_13_VIEW_SDC)
$(PARTITION_13_LAYOUT)/cwd_partition_$(1).lib: $(PARTITION_13_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(PARTITION_13_LAYOUT)"
	@rm -f $$@ && $(PARTITION_ENV) LAYOUT_DIR=$(PARTITION_13_LAYOUT) \
		LAYOUT_SDC=$(PARTITION_13_LAYOUT)/views_sdc/$(notdir $(PARTITION_SDC)) VIEW_CORNER=$(1) TIMING_VIEW=1 \
		$$(call layout-recipe,flow/views.tcl,$(PARTITION_13_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call partition-13-view,$(corner))))
$(PARTITION_13_LAYOUT)/cwd_partition.lef: $(PARTITION_13_LAYOUT)/cwd_partition_ss.lib
PARTITION_13_VIEWS = $(PARTITION_13_LAYOUT)/cwd_partition.lef \
	$(foreach corner,ss tt ff,$(PARTITION_13_LAYOUT)/cwd_partition_$(corner).lib)

.PHONY: spares-partition gds-partition-13 views-partition-13
spares-partition: $(PARTITION_13_LAYOUT)/final.def
gds-partition-13: $(PARTITION_13_LAYOUT)/final.gds
views-partition-13: $(PARTITION_13_VIEWS)

# top: release 1.2's routed top read with release 1.3's partition abstract, the abstract ECO on any conflicting net, then its spares
TOP_13_ENV = $(TOP_STAGE_ENV) BLOCK_LEFS=$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef \
	BLOCK_LIBS=$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition_ss.lib BLOCK_VIEW_STEM=$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition
TOP_13_RELINK_INPUTS = flow/top_relink.tcl flow/top_load.tcl $(LAYOUT_COMMON) $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	$(TOP_12_LAYOUT)/final.def $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef

$(TOP_13_ABSTRACT)/relink.sha256: $(TOP_12_LAYOUT)/final.def $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef layout-force
	@mkdir -p $(@D) && $(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(TOP_13_RELINK_INPUTS)
$(TOP_13_ABSTRACT)/relink.def: $(TOP_13_ABSTRACT)/relink.sha256
	@echo "layout: relink.def in $(TOP_13_ABSTRACT)"
	@rm -f $@ && $(TOP_13_ENV) LAYOUT_DIR=$(TOP_13_ABSTRACT) RELINK_DEF=$(TOP_12_LAYOUT)/final.def \
		$(call layout-recipe,flow/top_relink.tcl,$(TOP_13_ABSTRACT)/relink.log)

$(TOP_13_ABSTRACT)/final.sha256: $(TOP_13_ABSTRACT)/relink.def flow/top_abstract_eco.tcl layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' flow/top_abstract_eco.tcl $(TOP_13_RELINK_INPUTS) \
		$(TOP_13_ABSTRACT)/relink.def
$(TOP_13_ABSTRACT)/final.def: $(TOP_13_ABSTRACT)/final.sha256
	@echo "layout: final.def in $(TOP_13_ABSTRACT)"
	@rm -f $@ && $(TOP_13_ENV) LAYOUT_DIR=$(TOP_13_ABSTRACT) \
		$(call layout-recipe,flow/top_abstract_eco.tcl,$(TOP_13_ABSTRACT)/abstract_eco.log) \
		|| { grep -E 'abstract eco|Error|ERROR' $(TOP_13_ABSTRACT)/abstract_eco.log | tail -n 5; exit 1; }
	@grep '^abstract eco' $(TOP_13_ABSTRACT)/abstract_eco.log
	@$(PYTHON) flow/def_changes.py --start $(TOP_12_LAYOUT)/final.def --final $@ \
		--out $(TOP_13_ABSTRACT)/abstract_eco_changes.txt
$(TOP_13_ABSTRACT)/final.odb: $(TOP_13_ABSTRACT)/final.def

$(eval $(call spare-stage,$(TOP_13_LAYOUT),$(TOP_13_ABSTRACT)/final.def,$(TOP_13_ABSTRACT)/final.odb,top,\
	$(TOP_CONFIG) $(TOP_OUTLINE) $(TOP_ROUTE_CONFIG),$(TOP_SPARES),$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef,$(TOP_13_ENV)))

TOP_13_GDS_INPUTS = flow/top_gds_merge.py flow/layout_settings.py $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef $(RELEASED_PARTITION_13_LAYOUT)/final.gds
$(TOP_13_LAYOUT)/final_gds.sha256: $(TOP_13_LAYOUT)/final.def $(TOP_13_GDS_INPUTS) layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(TOP_13_GDS_INPUTS) $<
$(TOP_13_LAYOUT)/final.gds: $(TOP_13_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(TOP_13_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/top_gds_merge.py --def $(TOP_13_LAYOUT)/final.def \
		--settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) --block-lef $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef \
		--block-gds $(RELEASED_PARTITION_13_LAYOUT)/final.gds --out $@ > $(TOP_13_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(TOP_13_LAYOUT)/final_gds.log; exit 1; }

TOP_13_VIEW_SDC = $(patsubst constraints/%,$(TOP_13_LAYOUT)/views_sdc/%,$(wildcard constraints/cwd_top*.sdc))
$(TOP_13_LAYOUT)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define top-13-view
$(TOP_13_LAYOUT)/views_$(1).sha256: $(TOP_13_LAYOUT)/final.def $(TOP_13_VIEW_SDC) $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition_$(1).lib layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/top_views.tcl flow/lef_pins.py $(LAYOUT_COMMON) \
		$(TOP_ROUTE_CONFIG) flow/top_load.tcl $(TOP_13_LAYOUT)/final.def $(TOP_13_VIEW_SDC) $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition_$(1).lib
$(TOP_13_LAYOUT)/cwd_top_$(1).lib: $(TOP_13_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(TOP_13_LAYOUT)"
	@rm -f $$@ && $(TOP_13_ENV) LAYOUT_DIR=$(TOP_13_LAYOUT) LAYOUT_SDC=$(TOP_13_LAYOUT)/views_sdc/$(notdir $(TOP_SDC)) \
		VIEW_CORNER=$(1) $$(call layout-recipe,flow/top_views.tcl,$(TOP_13_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call top-13-view,$(corner))))
$(TOP_13_LAYOUT)/cwd_top.lef: $(TOP_13_LAYOUT)/cwd_top_ss.lib

.PHONY: spares-top gds-top-13 views-top-13
spares-top: gds-top-12 released-partition
	@$(MAKE) --no-print-directory $(TOP_13_LAYOUT)/final.def
gds-top-13: spares-top released-partition
	@$(MAKE) --no-print-directory $(TOP_13_LAYOUT)/final.gds
views-top-13: gds-top-13
	@$(MAKE) --no-print-directory $(TOP_13_LAYOUT)/cwd_top.lef $(foreach corner,ss tt ff,$(TOP_13_LAYOUT)/cwd_top_$(corner).lib)

# the spare check of each level on its final layout
SPARE_CHECK_DEF_partition = $(PARTITION_13_LAYOUT)/final.def
SPARE_CHECK_DEF_top = $(TOP_13_LAYOUT)/final.def
spare-check-partition: spares-partition
spare-check-top: spares-top

# the partition's spares and tie nets, as the sign-off's [frozen] table lists them, are committed, and must be what
# the generator writes from the spare stage's list; release 1.3's top keeps the table that release gave it
.PHONY: spare-frozen
spare-frozen: spares-partition
	@$(PYTHON) flow/spare_frozen.py --spares $(PARTITION_13_LAYOUT)/spares.tsv --level partition \
		--out $(PARTITION_13_LAYOUT)/cwd_partition_spares.toml
	@cmp -s $(PARTITION_13_LAYOUT)/cwd_partition_spares.toml signoff/cwd_partition_spares.toml \
		|| { echo "spares: signoff/cwd_partition_spares.toml differs from $(PARTITION_13_LAYOUT)/cwd_partition_spares.toml; copy it after checking"; exit 1; }
	@echo "spares: the sign-off's list of the partition's spares and tie nets is that of the spare stage"

# the stage's own comparison must fail on a copy of the partition's result with one cell moved by a site
.PHONY: spare-compare-broken
spare-compare-broken: spares-partition
	$(call spare-compare-broken,$(PARTITION_13_LAYOUT),$(PARTITION_LAYOUT)/final.def,\
		$(PARTITION_CONFIG) $(PARTITION_OUTLINE) $(PARTITION_SPARES))

# the stage run a second time into a folder of its own must give the same DEF (the partition's here; release 1.3's
# top was repeated at that release)
PARTITION_13_REPEAT = $(BUILD)/cwd_partition_13/repeat
TOP_13_REPEAT = $(BUILD)/cwd_top_13/repeat
$(eval $(call spare-stage,$(PARTITION_13_REPEAT),$(PARTITION_LAYOUT)/final.def,$(PARTITION_LAYOUT)/final.odb,partition,\
	$(PARTITION_CONFIG) $(PARTITION_OUTLINE),$(PARTITION_SPARES),$(SRAM_LEF),\
	DESIGN=cwd_partition DESIGN_CONFIG=$(PARTITION_CONFIG) OUTLINE_CONFIG=$(PARTITION_OUTLINE)))
$(eval $(call spare-stage,$(TOP_13_REPEAT),$(TOP_13_ABSTRACT)/final.def,$(TOP_13_ABSTRACT)/final.odb,top,\
	$(TOP_CONFIG) $(TOP_OUTLINE) $(TOP_ROUTE_CONFIG),$(TOP_SPARES),$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef,$(TOP_13_ENV)))

.PHONY: spare-repeat
spare-repeat: spares-partition
	@$(MAKE) --no-print-directory $(PARTITION_13_REPEAT)/final.def
	@if cmp -s $(PARTITION_13_LAYOUT)/final.def $(PARTITION_13_REPEAT)/final.def; then \
		echo "spares: $(PARTITION_13_REPEAT)/final.def equals $(PARTITION_13_LAYOUT)/final.def, $$(sha256sum < $(PARTITION_13_REPEAT)/final.def | cut -c1-16)"; \
	else echo "FAIL spares: a second run gave another DEF in $(PARTITION_13_REPEAT)"; exit 1; fi

# both levels of release 1.3 with their spare groups and each group's reach, for its run record
.PHONY: spare-pictures
spare-pictures: released-partition spares-top
	$(PYTHON) flow/spare_picture.py --def $(RELEASED_PARTITION_13_LAYOUT)/final.def \
		--groups $(RELEASED_PARTITION_13_LAYOUT)/spare_groups.tsv \
		--reach 20 --width 900 --out runs/images/018-partition-spares.png
	$(PYTHON) flow/spare_picture.py --def $(TOP_13_LAYOUT)/final.def --groups $(TOP_13_LAYOUT)/spare_groups.tsv \
		--reach 25 --block-lef $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef --width 1400 --out runs/images/018-top-spares.png
