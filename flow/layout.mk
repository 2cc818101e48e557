.PHONY: floorplan-partition place-partition route-partition gds-partition views-partition check-partition \
	check-partition-routed layout-partition picture-partition \
	floorplan-top place-top check-top picture-top ci-layout layout-force \
	route-top gds-top views-top layout-top check-top-routed

BUILD ?= build
PYTHON ?= python3
LAYOUT_THREADS = 8
PICTURE_TOOL = openroad
EXTRACT_TOOL = openroad

PARTITION_LAYOUT ?= $(BUILD)/cwd_partition/layout
PARTITION_NETLIST ?= $(BUILD)/cwd_partition/synth/netlist.v
PARTITION_CONFIG ?= flow/cwd_partition.cfg
PARTITION_OUTLINE ?= flow/cwd_partition.outline.cfg
PARTITION_SDC ?= constraints/cwd_partition_func.sdc

TOP_LAYOUT ?= $(BUILD)/cwd_top/layout
TOP_NETLIST ?= $(BUILD)/cwd_top/synth/netlist.v
TOP_CONFIG ?= flow/cwd_top.cfg
TOP_OUTLINE ?= flow/cwd_top.outline.cfg
TOP_SDC ?= constraints/cwd_top_func.sdc

# release 2.0's top: release 1.x's settings with the derivative's own over them, on release 1.3's partition
TOP_20_CONFIG ?= flow/cwd_top_20.cfg
TOP_22_OUTLINE ?= flow/cwd_top_22.outline.cfg
TOP_21_CONFIG ?= flow/cwd_top_21.cfg
TOP_FLOW_CONFIG = $(TOP_CONFIG) $(TOP_20_CONFIG) $(TOP_21_CONFIG)
TOP_BLOCK = $(BUILD)/cwd_partition_13/layout/cwd_partition

LAYOUT_COMMON = flow/load.tcl flow/layout_settings.py
PARTITION_VIEWS = $(PARTITION_LAYOUT)/cwd_partition.lef $(foreach corner,ss tt ff,$(PARTITION_LAYOUT)/cwd_partition_$(corner).lib)

# a stage runs again only when the content of its inputs changes, since its stamp is rewritten only then
# $(1) folder, $(2) stage, $(3) script, $(4) inputs, $(5) environment
define layout-stage
$(1)/$(2).sha256: $(4) layout-force
	@mkdir -p $(1) && $(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION)' $(3) $(LAYOUT_COMMON) $(4)
$(1)/$(2).def: $(1)/$(2).sha256
	@echo "layout: $(2) in $(1)"
	@rm -f $$@ && $(5) $$(call layout-recipe,$(3),$(1)/$(2).log)
endef

# facts of one stage, judged against the settings: $(1) folder, $(2) stage, $(3) level, $(4) environment,
# $(5) settings, $(6) sign-off configuration, $(7) extra options
define layout-check
	@echo "check: $(2) in $(1)"
	@CHECK_DB=$(1)/$(2).odb $(4) $(call layout-recipe,flow/checks/layout_facts.tcl,$(1)/check_$(2).log)
	@$(PYTHON) flow/checks/check_layout.py --level $(3) --settings $(5) --signoff $(6) \
		--facts $(1)/check_$(2).log $(7) > $(1)/check_$(2).txt || { cat $(1)/check_$(2).txt; exit 1; }
	@grep -c '^PASS' $(1)/check_$(2).txt | sed 's/^/  passed: /'
endef

layout-force:

# partition
PARTITION_ENV = DESIGN=cwd_partition DESIGN_CONFIG=$(PARTITION_CONFIG) OUTLINE_CONFIG=$(PARTITION_OUTLINE) \
	NETLIST=$(PARTITION_NETLIST) LAYOUT_SDC=$(PARTITION_SDC) LAYOUT_DIR=$(PARTITION_LAYOUT) \
	MACRO_SLOTS=$(PARTITION_LAYOUT)/macro_slots.tcl PIN_PLAN=$(PARTITION_LAYOUT)/pin_plan.tcl
PARTITION_INPUTS = $(PARTITION_CONFIG) $(PARTITION_OUTLINE) $(wildcard constraints/cwd_partition*.sdc)

# netlists come from synthesis; their stages rerun only when a netlist's content changes
$(PARTITION_NETLIST): synth-partition
$(TOP_NETLIST): synth-top

# the outline is sized once, from the first netlist, and then kept
$(PARTITION_OUTLINE): | $(PARTITION_NETLIST)
	$(PYTHON) flow/floorplan.py outline --netlist $(PARTITION_NETLIST) --settings $(PARTITION_CONFIG) --out $@

$(PARTITION_LAYOUT)/macro_slots.tcl: flow/floorplan.py $(PARTITION_CONFIG) $(PARTITION_OUTLINE)
	@mkdir -p $(@D)
	$(PYTHON) flow/floorplan.py macros --settings $(PARTITION_CONFIG) --outline $(PARTITION_OUTLINE) --out $@

$(PARTITION_LAYOUT)/pin_plan.tcl: flow/pins.py $(PARTITION_CONFIG) $(PARTITION_OUTLINE) $(PARTITION_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) flow/pins.py partition --netlist $(PARTITION_NETLIST) --design cwd_partition \
		--settings $(PARTITION_CONFIG) --outline $(PARTITION_OUTLINE) --out $@

$(eval $(call layout-stage,$(PARTITION_LAYOUT),1_floorplan,flow/floorplan.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_NETLIST) $(PARTITION_LAYOUT)/macro_slots.tcl,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),2_grid,flow/grid.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/1_floorplan.def flow/grid_partition.tcl,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),3_pins,flow/pins.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/2_grid.def $(PARTITION_LAYOUT)/pin_plan.tcl,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),4_scan,flow/scan_swap.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/3_pins.def,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),5_global,flow/global_place.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/4_scan.def,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),5_stitch,flow/scan_stitch.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/5_global.def,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),6_place,flow/detail_place.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/5_stitch.def,$(PARTITION_ENV) PLACE_FROM=5_stitch))

$(eval $(call layout-stage,$(PARTITION_LAYOUT),7_cts,flow/clock_tree.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/6_place.def flow/corners.tcl flow/sram_clock.tcl,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),8_grt,flow/global_route.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/7_cts.def flow/corners.tcl,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),9_route,flow/detail_route.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/8_grt.def flow/corners.tcl,$(PARTITION_ENV)))
$(eval $(call layout-stage,$(PARTITION_LAYOUT),final,flow/final.tcl,\
	$(PARTITION_INPUTS) $(PARTITION_LAYOUT)/9_route.def flow/corners.tcl flow/sram_clock.tcl,$(PARTITION_ENV)))

# the cells' layouts merged into the routed DEF
$(PARTITION_LAYOUT)/final_gds.sha256: $(PARTITION_LAYOUT)/final.def flow/gds_merge.py layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' flow/gds_merge.py flow/layout_settings.py $(PARTITION_CONFIG) $<
$(PARTITION_LAYOUT)/final.gds: $(PARTITION_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(PARTITION_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/gds_merge.py --def $(PARTITION_LAYOUT)/final.def \
		--settings $(PARTITION_CONFIG) --out $@ > $(PARTITION_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(PARTITION_LAYOUT)/final_gds.log; exit 1; }

# the timing views are written from constraints without driving cells, which would count into every arc
$(PARTITION_LAYOUT)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

PARTITION_VIEW_SDC = $(patsubst constraints/%,$(PARTITION_LAYOUT)/views_sdc/%,$(wildcard constraints/cwd_partition*.sdc))
PARTITION_VIEW_INPUTS = $(PARTITION_INPUTS) $(PARTITION_LAYOUT)/final.def $(PARTITION_VIEW_SDC)

# one view a corner, each in a session of its own: $(1) corner
define partition-view
$(PARTITION_LAYOUT)/views_$(1).sha256: $(PARTITION_VIEW_INPUTS) layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/views.tcl flow/lef_pins.py $(LAYOUT_COMMON) $(PARTITION_VIEW_INPUTS)
$(PARTITION_LAYOUT)/cwd_partition_$(1).lib: $(PARTITION_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(PARTITION_LAYOUT)"
	@rm -f $$@ && $(PARTITION_ENV) LAYOUT_SDC=$(PARTITION_LAYOUT)/views_sdc/$(notdir $(PARTITION_SDC)) VIEW_CORNER=$(1) \
		TIMING_VIEW=1 $$(call layout-recipe,flow/views.tcl,$(PARTITION_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call partition-view,$(corner))))
$(PARTITION_LAYOUT)/cwd_partition.lef: $(PARTITION_LAYOUT)/cwd_partition_ss.lib

floorplan-partition: $(PARTITION_LAYOUT)/3_pins.def

place-partition: $(PARTITION_LAYOUT)/6_place.def
	@sed -n '1,4p' $(PARTITION_LAYOUT)/6_place_timing.rpt

route-partition: $(PARTITION_LAYOUT)/final.def
	@sed -n '1,5p' $(PARTITION_LAYOUT)/final_timing.rpt

gds-partition: $(PARTITION_LAYOUT)/final.gds

views-partition: $(PARTITION_VIEWS)

check-partition: $(PARTITION_LAYOUT)/3_pins.def $(PARTITION_LAYOUT)/6_place.def
	$(call layout-check,$(PARTITION_LAYOUT),3_pins,partition,$(PARTITION_ENV),$(PARTITION_CONFIG) $(PARTITION_OUTLINE),signoff/cwd_partition.toml,--floorplan)
	$(call layout-check,$(PARTITION_LAYOUT),6_place,partition,$(PARTITION_ENV),$(PARTITION_CONFIG) $(PARTITION_OUTLINE),signoff/cwd_partition.toml,--chains)

check-partition-routed: $(PARTITION_LAYOUT)/final.def
	$(call layout-check,$(PARTITION_LAYOUT),final,partition,$(PARTITION_ENV) CHECK_ROUTED=1,$(PARTITION_CONFIG) $(PARTITION_OUTLINE),signoff/cwd_partition.toml,--chains --routed)

# the routed layout, its GDS, views and checks, as the partition's sign-off reads them
layout-partition: $(PARTITION_LAYOUT)/final.gds $(PARTITION_VIEWS) check-partition-routed

# placement and the checks, for every change; cells are only on the rails once legalized, so the placed checks
# read the detailed placement, which takes seconds after global placement
ci-layout: check-partition
	@sed -n '1,4p' $(PARTITION_LAYOUT)/6_place_timing.rpt

picture-partition: $(PARTITION_LAYOUT)/6_place.def
	DESIGN_CONFIG=$(PARTITION_CONFIG) OUTLINE_CONFIG=$(PARTITION_OUTLINE) PICTURE_DEF=$< \
		PICTURE=$(PARTITION_LAYOUT)/cwd_partition.png QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(PARTITION_LAYOUT)/picture.log 2>&1 \
		|| { tail -n 5 $(PARTITION_LAYOUT)/picture.log; exit 1; }
	@echo "picture: $(PARTITION_LAYOUT)/cwd_partition.png"

# top
TOP_ENV = DESIGN=cwd_top DESIGN_CONFIG="$(TOP_FLOW_CONFIG)" OUTLINE_CONFIG=$(TOP_22_OUTLINE) \
	NETLIST=$(TOP_NETLIST) LAYOUT_SDC=$(TOP_SDC) LAYOUT_DIR=$(TOP_LAYOUT) \
	MACRO_SLOTS=$(TOP_LAYOUT)/macro_slots.tcl PIN_PLAN=$(TOP_LAYOUT)/pin_plan.tcl \
	BLOCK_LEFS=$(TOP_BLOCK).lef BLOCK_LIBS=$(TOP_BLOCK)_ss.lib
TOP_BLOCK_VIEWS = $(TOP_BLOCK).lef $(foreach corner,ss tt ff,$(TOP_BLOCK)_$(corner).lib)
TOP_INPUTS = $(TOP_FLOW_CONFIG) $(TOP_22_OUTLINE) $(wildcard constraints/cwd_top*.sdc) $(TOP_BLOCK_VIEWS)

# release 1.x's die follows from the regions and the partition's outline, and is kept once written
$(TOP_OUTLINE): | $(PARTITION_OUTLINE)
	$(PYTHON) flow/floorplan.py top-outline --settings $(TOP_CONFIG) --block-outline $(PARTITION_OUTLINE) --out $@

# so does release 2.2's, from release 2.0's regions with channels and spine between the partitions' outlines
$(TOP_22_OUTLINE): | $(PARTITION_OUTLINE)
	$(PYTHON) flow/floorplan.py top-outline --settings $(TOP_FLOW_CONFIG) --block-outline $(PARTITION_OUTLINE) --out $@

$(TOP_LAYOUT)/macro_slots.tcl: flow/floorplan.py $(TOP_FLOW_CONFIG) $(TOP_22_OUTLINE) $(PARTITION_OUTLINE)
	@mkdir -p $(@D)
	$(PYTHON) flow/floorplan.py partitions --settings $(TOP_FLOW_CONFIG) --outline $(TOP_22_OUTLINE) \
		--block-outline $(PARTITION_OUTLINE) --out $@

$(TOP_LAYOUT)/pin_plan.tcl: flow/pins.py $(TOP_FLOW_CONFIG) $(TOP_22_OUTLINE) $(TOP_NETLIST) $(TOP_LAYOUT)/macro_slots.tcl \
		$(TOP_BLOCK).lef
	$(PYTHON) flow/pins.py top --netlist $(TOP_NETLIST) --design cwd_top --settings $(TOP_FLOW_CONFIG) \
		--outline $(TOP_22_OUTLINE) --slots $(TOP_LAYOUT)/macro_slots.tcl \
		--block-lef $(TOP_BLOCK).lef --out $@

$(eval $(call layout-stage,$(TOP_LAYOUT),1_floorplan,flow/floorplan.tcl,\
	$(TOP_INPUTS) $(TOP_NETLIST) $(TOP_LAYOUT)/macro_slots.tcl,$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),2_grid,flow/grid.tcl,\
	$(TOP_INPUTS) $(TOP_LAYOUT)/1_floorplan.def flow/grid_top.tcl,$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),3_pins,flow/pins.tcl,\
	$(TOP_INPUTS) $(TOP_LAYOUT)/2_grid.def $(TOP_LAYOUT)/pin_plan.tcl,$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),4_scan,flow/scan_swap.tcl,\
	$(TOP_INPUTS) $(TOP_LAYOUT)/3_pins.def,$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),4_regions,flow/top_regions.tcl,\
	$(TOP_INPUTS) $(TOP_LAYOUT)/4_scan.def flow/top_units.tcl,$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),5_global,flow/top_global_place.tcl,\
	$(TOP_INPUTS) $(TOP_LAYOUT)/4_regions.def,$(TOP_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),6_place,flow/detail_place.tcl,\
	$(TOP_INPUTS) $(TOP_LAYOUT)/5_global.def,$(TOP_ENV)))

# top after placement: scan, clock tree, power mesh, routing, fill and GDS, with settings of their own
TOP_ROUTE_CONFIG ?= flow/cwd_top_route.cfg
TOP_20_ROUTE_CONFIG ?= flow/cwd_top_20_route.cfg
TOP_21_ROUTE_CONFIG ?= flow/cwd_top_21_route.cfg
TOP_STAGE_CONFIG = $(TOP_ROUTE_CONFIG) $(TOP_20_ROUTE_CONFIG) $(TOP_21_ROUTE_CONFIG)

# the stages read one file of their own settings, release 1.x's with release 2.0's and 2.1's after them
$(TOP_LAYOUT)/stage.cfg: $(TOP_STAGE_CONFIG)
	@mkdir -p $(@D) && cat $^ > $@

TOP_ROUTE_ENV = $(TOP_ENV) STAGE_CONFIG=$(TOP_LAYOUT)/stage.cfg BLOCK_VIEW_STEM=$(TOP_BLOCK) \
	PARTITION_CHAINS=$(PARTITION_LAYOUT)/5_stitch_chains.rpt EXTRACT_TOOL=$(EXTRACT_TOOL)
TOP_ROUTE_INPUTS = $(TOP_INPUTS) $(TOP_LAYOUT)/stage.cfg flow/top_load.tcl
TOP_CORNER_SCRIPTS = flow/corners.tcl flow/top_corners.tcl

$(eval $(call layout-stage,$(TOP_LAYOUT),6_stitch,flow/top_scan_stitch.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/6_place.def $(PARTITION_LAYOUT)/5_stitch_chains.rpt,$(TOP_ROUTE_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),7_cts,flow/top_clock_tree.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/6_stitch.def $(TOP_CORNER_SCRIPTS) flow/top_clock_report.tcl \
	flow/top_partition_clock.tcl flow/top_clock_branches.tcl flow/partition_delay.tcl flow/partition_clock.tsv,$(TOP_ROUTE_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),7_shift,flow/top_shift_hold.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/7_cts.def $(TOP_CORNER_SCRIPTS),$(TOP_ROUTE_ENV) LAYOUT_SDC=constraints/cwd_top_shift.sdc))
$(eval $(call layout-stage,$(TOP_LAYOUT),7_mesh,flow/top_mesh.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/7_shift.def,$(TOP_ROUTE_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),8_grt,flow/top_global_route.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/7_mesh.def $(TOP_CORNER_SCRIPTS),$(TOP_ROUTE_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),9_route,flow/top_detail_route.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/8_grt.def $(TOP_CORNER_SCRIPTS),$(TOP_ROUTE_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),9_eco,flow/top_eco.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/9_route.def $(TOP_CORNER_SCRIPTS) flow/top_clock_report.tcl \
	flow/top_partition_clock.tcl flow/top_clock_branches.tcl flow/partition_delay.tcl flow/partition_clock.tsv \
	flow/extract.tcl,$(TOP_ROUTE_ENV)))
$(eval $(call layout-stage,$(TOP_LAYOUT),9_shift,flow/top_shift_eco.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/9_eco.def $(TOP_CORNER_SCRIPTS) flow/extract.tcl,$(TOP_ROUTE_ENV) LAYOUT_SDC=constraints/cwd_top_shift.sdc))
$(eval $(call layout-stage,$(TOP_LAYOUT),final,flow/top_final.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/9_shift.def $(TOP_CORNER_SCRIPTS) flow/top_clock_report.tcl flow/extract.tcl,$(TOP_ROUTE_ENV)))

# the kit's cells and the partition's own GDS merged into the routed DEF
TOP_GDS_INPUTS = flow/top_gds_merge.py flow/layout_settings.py $(TOP_FLOW_CONFIG) $(TOP_STAGE_CONFIG) \
	$(TOP_BLOCK).lef $(dir $(TOP_BLOCK))final.gds
$(TOP_LAYOUT)/final_gds.sha256: $(TOP_LAYOUT)/final.def $(TOP_GDS_INPUTS) layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(TOP_GDS_INPUTS) $<
$(TOP_LAYOUT)/final.gds: $(TOP_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(TOP_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/top_gds_merge.py --def $(TOP_LAYOUT)/final.def \
		--settings $(TOP_FLOW_CONFIG) $(TOP_STAGE_CONFIG) --block-lef $(TOP_BLOCK).lef \
		--block-gds $(dir $(TOP_BLOCK))final.gds --out $@ > $(TOP_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(TOP_LAYOUT)/final_gds.log; exit 1; }

# the top's own views, one corner a session, from constraints without driving cells as for the partition
$(TOP_LAYOUT)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

TOP_VIEW_SDC = $(patsubst constraints/%,$(TOP_LAYOUT)/views_sdc/%,$(wildcard constraints/cwd_top*.sdc))
TOP_VIEW_INPUTS = $(TOP_ROUTE_INPUTS) $(TOP_LAYOUT)/final.def $(TOP_VIEW_SDC)

define top-view
$(TOP_LAYOUT)/views_$(1).sha256: $(TOP_VIEW_INPUTS) $(TOP_BLOCK)_$(1).lib layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/top_views.tcl flow/lef_pins.py $(LAYOUT_COMMON) \
		$(TOP_VIEW_INPUTS) $(TOP_BLOCK)_$(1).lib
$(TOP_LAYOUT)/cwd_top_$(1).lib: $(TOP_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(TOP_LAYOUT)"
	@rm -f $$@ && $(TOP_ROUTE_ENV) LAYOUT_SDC=$(TOP_LAYOUT)/views_sdc/$(notdir $(TOP_SDC)) VIEW_CORNER=$(1) \
		$$(call layout-recipe,flow/top_views.tcl,$(TOP_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call top-view,$(corner))))
$(TOP_LAYOUT)/cwd_top.lef: $(TOP_LAYOUT)/cwd_top_ss.lib

TOP_VIEWS = $(TOP_LAYOUT)/cwd_top.lef $(foreach corner,ss tt ff,$(TOP_LAYOUT)/cwd_top_$(corner).lib)
views-top: $(TOP_VIEWS)

# the routed top: chains through the partitions, channels, wires, fill, and the bumps named in the sign-off file
check-top-routed: $(TOP_LAYOUT)/final.def
	$(call layout-check,$(TOP_LAYOUT),final,top,$(TOP_ROUTE_ENV) CHECK_ROUTED=1,$(TOP_FLOW_CONFIG) $(TOP_22_OUTLINE) $(TOP_STAGE_CONFIG),signoff/cwd_top.toml,--chains --routed)
	$(PYTHON) flow/top_bumps.py --def $(TOP_LAYOUT)/final.def --settings $(TOP_FLOW_CONFIG) $(TOP_STAGE_CONFIG) --check signoff/cwd_top_power.toml

route-top: $(TOP_LAYOUT)/final.def
	@sed -n '1,5p' $(TOP_LAYOUT)/final_timing.rpt

gds-top: $(TOP_LAYOUT)/final.gds

layout-top: $(TOP_LAYOUT)/final.gds check-top-routed

floorplan-top: $(TOP_LAYOUT)/3_pins.def

place-top: $(TOP_LAYOUT)/6_place.def
	@sed -n '1,4p' $(TOP_LAYOUT)/6_place_timing.rpt

check-top: $(TOP_LAYOUT)/6_place.def
	$(call layout-check,$(TOP_LAYOUT),6_place,top,$(TOP_ENV),$(TOP_FLOW_CONFIG) $(TOP_22_OUTLINE),signoff/cwd_top.toml)

picture-top: $(TOP_LAYOUT)/6_place.def
	DESIGN_CONFIG="$(TOP_FLOW_CONFIG)" OUTLINE_CONFIG=$(TOP_22_OUTLINE) PICTURE_DEF=$< \
		BLOCK_LEFS=$(TOP_BLOCK).lef \
		PICTURE=$(TOP_LAYOUT)/cwd_top.png QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(TOP_LAYOUT)/picture.log 2>&1 \
		|| { tail -n 5 $(TOP_LAYOUT)/picture.log; exit 1; }
	@echo "picture: $(TOP_LAYOUT)/cwd_top.png"

# flat timing of both levels from the sign-off runs' netlists and parasitics, one session for each mode and corner
TARGETS_BLOCK_LEF ?= $(TOP_BLOCK).lef

.PHONY: flat-timing
FLAT_DIR = $(BUILD)/flat
FLAT_TOP_OUT ?= $(BUILD)/signoff/top
FLAT_PARTITION_OUT ?= $(BUILD)/signoff/partition
FLAT_THREADS ?= 4

flat-timing:
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR)
	@for mode in func shift bist; do \
		for corner in SS FF; do \
			name=$${mode}_$$(echo $$corner | tr A-Z a-z); \
			FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_PARTITION_OUT=$(FLAT_PARTITION_OUT) \
				FLAT_REPORT=$(FLAT_DIR)/$$name.rpt $(call timing-recipe,flow/flat_timing.tcl,$(FLAT_DIR)/$$name.log); \
			grep -E "^$$mode +$$corner " $(FLAT_DIR)/$$name.log \
				|| echo "$$mode $$corner $$(grep -m 1 -E 'Error|ERROR' $(FLAT_DIR)/$$name.log), log $(FLAT_DIR)/$$name.log"; \
		done; \
	done | tee $(FLAT_DIR)/summary.txt
	@test $$(grep -c ' PASS$$' $(FLAT_DIR)/summary.txt) -eq 6

# flat timing of the placed top: the clock stage's netlist and placement estimates beside the partition's sign-off,
# in func mode at both corners. Slack is reported but left unjudged, since repair is still to come, and the
# boundary skew by partition decides.
.PHONY: flat-timing-placed
FLAT_PLACED_DIR = $(BUILD)/flat_placed
FLAT_PLACED_TOP ?= $(TOP_LAYOUT)/7_cts
FLAT_PLACED_PARTITION_OUT ?= $(SIGNOFF_RUNS)/partition_25

flat-timing-placed:
	@mkdir -p $(FLAT_PLACED_DIR) && rm -f $(FLAT_PLACED_DIR)/func_ss.* $(FLAT_PLACED_DIR)/func_ff.*
	@for corner in ss ff; do \
		FLAT_MODE=func FLAT_CORNER=$$(echo $$corner | tr a-z A-Z) FLAT_TOP_OUT= \
			FLAT_PARTITION_OUT=$(FLAT_PLACED_PARTITION_OUT) FLAT_TOP_NETLIST=$(FLAT_PLACED_TOP).v \
			FLAT_TOP_SPEF=$(FLAT_PLACED_TOP)_$$corner.spef FLAT_ALLOW_VIOLATIONS=1 FLAT_REPORT=$(FLAT_PLACED_DIR)/func_$$corner.rpt \
			$(call timing-recipe,flow/flat_timing.tcl,$(FLAT_PLACED_DIR)/func_$$corner.log) \
			|| { grep -E 'Error|ERROR' $(FLAT_PLACED_DIR)/func_$$corner.log | tail -n 5; \
				echo "flat timing placed: func $$corner failed, log $(FLAT_PLACED_DIR)/func_$$corner.log"; exit 1; }; \
		grep -E '^func +[SF]{2} ' $(FLAT_PLACED_DIR)/func_$$corner.log \
			|| { echo "flat timing placed: no summary in $(FLAT_PLACED_DIR)/func_$$corner.log"; exit 1; }; \
	done
	@for corner in ss ff; do \
		sed -n '/^== clock figures$$/,/^$$/p' $(FLAT_PLACED_DIR)/func_$$corner.rpt | grep -v -e '^==' -e '^boundary register ' -e '^$$'; \
	done
	$(PYTHON) flow/checks/targets.py --flat-only --flat $(FLAT_PLACED_DIR)/func_ss.rpt $(FLAT_PLACED_DIR)/func_ff.rpt

# targets beside the sign-off command: vt share, utilization, channels, spine tracks and boundary clock
.PHONY: check-targets
check-targets: check-partition
	@mkdir -p $(BUILD)/targets
	$(PYTHON) flow/checks/targets.py --top-netlist $(FLAT_TOP_OUT)/layout/final.v \
		--partition-netlist $(FLAT_PARTITION_OUT)/layout/final.v \
		--partition-check $(PARTITION_LAYOUT)/check_3_pins.txt --top-def $(TOP_LAYOUT)/8_grt.def \
		--guide $(TOP_LAYOUT)/8_grt.guide --block-lef $(TARGETS_BLOCK_LEF) --settings $(TOP_CONFIG) \
		--flat $(FLAT_DIR)/func_ss.rpt $(FLAT_DIR)/func_ff.rpt > $(BUILD)/targets/targets.txt; \
		status=$$?; cat $(BUILD)/targets/targets.txt; exit $$status

# a copy of the slow report with one partial-sum register moved 35 ps past its partition's port registers must fail
# on that partition and on no other; the partition is the first that passes in the report itself
TARGETS_BROKEN_DIR = $(FLAT_DIR)/targets_broken

.PHONY: check-targets-broken
check-targets-broken:
	@test -f $(FLAT_DIR)/func_ss.rpt || { echo "targets broken: no $(FLAT_DIR)/func_ss.rpt"; exit 1; }
	@rm -rf $(TARGETS_BROKEN_DIR) && mkdir -p $(TARGETS_BROKEN_DIR)
	@$(PYTHON) flow/checks/targets.py --flat-only --flat $(FLAT_DIR)/func_ss.rpt > $(TARGETS_BROKEN_DIR)/original.txt; \
		sed -n 's/^boundary skew  *func_ss, \(u_part[0-7]\) .* PASS$$/\1/p' $(TARGETS_BROKEN_DIR)/original.txt | head -n 1 \
		> $(TARGETS_BROKEN_DIR)/partition.txt; test -s $(TARGETS_BROKEN_DIR)/partition.txt \
		|| { cat $(TARGETS_BROKEN_DIR)/original.txt; echo "targets broken: no partition passes in $(FLAT_DIR)/func_ss.rpt"; exit 1; }
	@$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); partition = sys.argv[3]; \
		line = re.search(rf'^boundary register (\S*part_sum\S*) {partition} arrival (-?[0-9.]+)$$', text, re.M); \
		line or sys.exit(f'targets broken: no partial-sum register of {partition} in {sys.argv[1]}'); \
		mean = float(re.search(rf'^registers {partition} count [0-9]+ mean (-?[0-9.]+) ', text, re.M).group(1)); \
		open(sys.argv[2], 'w').write(text[:line.start(2)] + f'{mean + 35:.1f}' + text[line.end(2):]); \
		print(line.group(1))" $(FLAT_DIR)/func_ss.rpt $(TARGETS_BROKEN_DIR)/func_ss.rpt \
		$$(cat $(TARGETS_BROKEN_DIR)/partition.txt) > $(TARGETS_BROKEN_DIR)/register.txt
	@if $(PYTHON) flow/checks/targets.py --flat-only --flat $(TARGETS_BROKEN_DIR)/func_ss.rpt \
			> $(TARGETS_BROKEN_DIR)/targets.txt; then \
		cat $(TARGETS_BROKEN_DIR)/targets.txt; echo "targets broken: a partial-sum register 35 ps late passed"; exit 1; fi
	@grep ' FAIL$$' $(TARGETS_BROKEN_DIR)/original.txt > $(TARGETS_BROKEN_DIR)/failed_before.txt; \
		grep ' FAIL$$' $(TARGETS_BROKEN_DIR)/targets.txt | grep -v -x -F -f $(TARGETS_BROKEN_DIR)/failed_before.txt \
		> $(TARGETS_BROKEN_DIR)/failed.txt; cat $(TARGETS_BROKEN_DIR)/failed.txt; \
		test $$(wc -l < $(TARGETS_BROKEN_DIR)/failed.txt) -eq 1 \
		&& grep -q -F "func_ss, $$(cat $(TARGETS_BROKEN_DIR)/partition.txt) " $(TARGETS_BROKEN_DIR)/failed.txt \
		&& grep -q -F "$$(cat $(TARGETS_BROKEN_DIR)/register.txt)" $(TARGETS_BROKEN_DIR)/failed.txt \
		|| { echo "targets broken: the moved register did not fail its partition alone"; exit 1; }
	@echo "targets broken: $$(cat $(TARGETS_BROKEN_DIR)/register.txt) 35 ps late fails" \
		"$$(cat $(TARGETS_BROKEN_DIR)/partition.txt) alone, as it must"

# small pictures of the routed levels for the README
.PHONY: doc-pictures
doc-pictures: $(PARTITION_LAYOUT)/final.def $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/6_place.def
	@mkdir -p doc/images
	DESIGN_CONFIG=$(PARTITION_CONFIG) OUTLINE_CONFIG=$(PARTITION_OUTLINE) PICTURE_DEF=$(PARTITION_LAYOUT)/final.def \
		PICTURE=doc/images/cwd_partition.png PICTURE_WIDTH=700 QT_QPA_PLATFORM=offscreen \
		$(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(PARTITION_LAYOUT)/doc_picture.log 2>&1 \
		|| { tail -n 5 $(PARTITION_LAYOUT)/doc_picture.log; exit 1; }
	DESIGN_CONFIG="$(TOP_FLOW_CONFIG)" OUTLINE_CONFIG=$(TOP_22_OUTLINE) PICTURE_DEF=$(TOP_LAYOUT)/final.def \
		BLOCK_LEFS=$(TOP_BLOCK).lef PICTURE=doc/images/cwd_top.png PICTURE_WIDTH=1400 \
		QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(TOP_LAYOUT)/doc_picture.log 2>&1 \
		|| { tail -n 5 $(TOP_LAYOUT)/doc_picture.log; exit 1; }
	$(PYTHON) flow/unit_picture.py --def $(TOP_LAYOUT)/6_place.def --block-lef $(TOP_BLOCK).lef \
		--width 1400 --out doc/images/cwd_top_units.png --groups $(TOP_PICTURE_UNITS)

# colour groups of the placed top: south strip, lanes and strobes, spine adder and sequencer, mixer, CIC, FIR,
# wall filter, output buffer
TOP_PICTURE_UNITS = u_input.,u_decoder. gen_lane,u_strobe. u_spine_adder.,u_sequencer. u_mixer. u_cic. u_fir. \
	u_wall. u_outbuf.
