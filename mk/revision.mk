# release 1.4: the revision register, made in the top's metal and via layers on release 1.3's spares

TOP_14_LAYOUT = $(BUILD)/cwd_top_14/layout
TOP_14_REPEAT = $(BUILD)/cwd_top_14/repeat
REVISION_CONFIG = flow/cwd_top_revision.cfg
REVISION_SCRIPTS = flow/revision_plan.py flow/revision_eco.tcl flow/revision_splice.py flow/revision_compare.py \
	flow/spare_splice.py flow/timing_session.tcl flow/top_load.tcl $(LAYOUT_COMMON)
REVISION_LIBERTY = $(foreach vt,RVT LVT,$(foreach group,SIMPLE AO OA INVBUF,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
REVISION_INPUTS = $(TOP_13_LAYOUT)/final.def $(TOP_13_LAYOUT)/final.odb $(TOP_13_LAYOUT)/spares.tsv \
	$(TOP_13_LAYOUT)/views_ss.spef $(TOP_13_LAYOUT)/views_ff.spef $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition_ss.lib \
	$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition_ff.lib $(TOP_CONFIG) $(TOP_OUTLINE) $(TOP_ROUTE_CONFIG) $(REVISION_CONFIG) \
	constraints/cwd_top.sdc constraints/cwd_top_func.sdc constraints/cwd_top_bist.sdc
$(TOP_13_LAYOUT)/final.odb $(TOP_13_LAYOUT)/spares.tsv: $(TOP_13_LAYOUT)/final.def
$(TOP_13_LAYOUT)/views_ss.spef: $(TOP_13_LAYOUT)/cwd_top_ss.lib
$(TOP_13_LAYOUT)/views_ff.spef: $(TOP_13_LAYOUT)/cwd_top_ff.lib
TOP_14_ENV = $(TOP_13_ENV) REVISION_CONFIG=$(REVISION_CONFIG) REVISION_START=$(TOP_13_LAYOUT)/final.odb \
	REVISION_SPARES=$(TOP_13_LAYOUT)/spares.tsv

# the stage: plan, timing before routing in both functional modes at SS and FF, patch, route of the changed nets
# alone, splice, and the comparison with release 1.3's routed top; $(1) output folder
define revision-stage
$(1)/revision.sha256: $(REVISION_INPUTS) $(REVISION_SCRIPTS) layout-force
	@mkdir -p $(1) && $(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION)' $(REVISION_SCRIPTS) $(REVISION_INPUTS)
$(1)/final.def: $(1)/revision.sha256
	@echo "layout: revision register in $(1)"
	@rm -f $$@ $(1)/final.odb
	@$(PYTHON) flow/revision_plan.py --def $(TOP_13_LAYOUT)/final.def --spares $(TOP_13_LAYOUT)/spares.tsv \
		--liberty $(REVISION_LIBERTY) --settings $(REVISION_CONFIG) --out $(1) > $(1)/revision_plan.log 2>&1 \
		|| { tail -n 5 $(1)/revision_plan.log; exit 1; }
	@status=0; jobs=; for case in func:SS:ss bist:SS:ss func:FF:ff bist:FF:ff; do \
		mode=$$$${case%%:*}; rest=$$$${case#*:}; corner=$$$${rest%%:*}; name=$$$${rest#*:}; \
		$(TOP_14_ENV) LAYOUT_DIR=$(1) REVISION_STEP=timing REVISION_MODE=$$$$mode REVISION_CORNER=$$$$corner \
			REVISION_SDC=constraints/cwd_top_$$$$mode.sdc REVISION_SPEF=$(TOP_13_LAYOUT)/views_$$$$name.spef \
			$$(PNR) -exit -no_init -no_splash -threads 4 flow/revision_eco.tcl \
			> $(1)/revision_timing_$$$${mode}_$$$$corner.log 2>&1 & jobs="$$$$jobs $$$$!"; \
	done; for job in $$$$jobs; do wait $$$$job || status=1; done; \
	grep -h -E '^revision|Error' $(1)/revision_timing_*.log; exit $$$$status
	@$(TOP_14_ENV) LAYOUT_DIR=$(1) REVISION_STEP=patch $$(call layout-recipe,flow/revision_eco.tcl,$(1)/revision_patch.log)
	@$(PYTHON) flow/revision_splice.py hold --patched $(1)/revision_patched.def --nets $(1)/revision_nets.txt \
		--out $(1)/revision_held.def > $(1)/revision_hold.log 2>&1 || { tail -n 5 $(1)/revision_hold.log; exit 1; }
	@$(TOP_14_ENV) LAYOUT_DIR=$(1) REVISION_STEP=route $$(call layout-recipe,flow/revision_eco.tcl,$(1)/revision_route.log)
	@$(PYTHON) flow/revision_splice.py splice --patched $(1)/revision_patched.def --routed $(1)/revision_routed.def \
		--nets $(1)/revision_nets.txt --out $(1)/revision_spliced.def > $(1)/revision_splice.log 2>&1 \
		|| { tail -n 5 $(1)/revision_splice.log; exit 1; }
	@$(TOP_14_ENV) LAYOUT_DIR=$(1) REVISION_STEP=finish $$(call layout-recipe,flow/revision_eco.tcl,$(1)/revision_finish.log)
	@rm -f $(1)/revision_held.def $(1)/revision_routed.def
	@$(PYTHON) flow/revision_compare.py --start $(TOP_13_LAYOUT)/final.def --final $$@ --plan $(1) \
		--out $(1)/revision_changes.txt > $(1)/revision_compare.log 2>&1 || { cat $(1)/revision_compare.log; rm -f $$@; exit 1; }
	@grep -h '^revision:' $(1)/revision_plan.log $(1)/revision_timing_*.log $(1)/revision_patch.log \
		$(1)/revision_hold.log $(1)/revision_route.log $(1)/revision_splice.log $(1)/revision_finish.log \
		$(1)/revision_compare.log | tee $(1)/revision_summary.txt
$(1)/final.odb: $(1)/final.def
endef
$(eval $(call revision-stage,$(TOP_14_LAYOUT)))
$(eval $(call revision-stage,$(TOP_14_REPEAT)))

# the top's GDS with release 1.3's partition, and its views one corner a session
TOP_14_GDS_INPUTS = flow/top_gds_merge.py flow/layout_settings.py $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
	$(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef $(RELEASED_PARTITION_13_LAYOUT)/final.gds
$(TOP_14_LAYOUT)/final_gds.sha256: $(TOP_14_LAYOUT)/final.def $(TOP_14_GDS_INPUTS) layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(TOP_14_GDS_INPUTS) $<
$(TOP_14_LAYOUT)/final.gds: $(TOP_14_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(TOP_14_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/top_gds_merge.py --def $(TOP_14_LAYOUT)/final.def \
		--settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) --block-lef $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef \
		--block-gds $(RELEASED_PARTITION_13_LAYOUT)/final.gds --out $@ > $(TOP_14_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(TOP_14_LAYOUT)/final_gds.log; exit 1; }

TOP_14_VIEW_SDC = $(patsubst constraints/%,$(TOP_14_LAYOUT)/views_sdc/%,$(wildcard constraints/cwd_top*.sdc))
$(TOP_14_LAYOUT)/views_sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

define top-14-view
$(TOP_14_LAYOUT)/views_$(1).sha256: $(TOP_14_LAYOUT)/final.def $(TOP_14_VIEW_SDC) $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition_$(1).lib layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/top_views.tcl flow/lef_pins.py $(LAYOUT_COMMON) \
		$(TOP_ROUTE_CONFIG) flow/top_load.tcl $(TOP_14_LAYOUT)/final.def $(TOP_14_VIEW_SDC) $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition_$(1).lib
$(TOP_14_LAYOUT)/cwd_top_$(1).lib: $(TOP_14_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(TOP_14_LAYOUT)"
	@rm -f $$@ && $(TOP_13_ENV) LAYOUT_DIR=$(TOP_14_LAYOUT) LAYOUT_SDC=$(TOP_14_LAYOUT)/views_sdc/$(notdir $(TOP_SDC)) \
		VIEW_CORNER=$(1) $$(call layout-recipe,flow/top_views.tcl,$(TOP_14_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call top-14-view,$(corner))))
$(TOP_14_LAYOUT)/cwd_top.lef: $(TOP_14_LAYOUT)/cwd_top_ss.lib

.PHONY: revision-top gds-top-14 views-top-14 revision-repeat
revision-top: views-top-13
	@$(MAKE) --no-print-directory $(TOP_14_LAYOUT)/final.def
gds-top-14: revision-top released-partition
	@$(MAKE) --no-print-directory $(TOP_14_LAYOUT)/final.gds
views-top-14: gds-top-14
	@$(MAKE) --no-print-directory $(TOP_14_LAYOUT)/cwd_top.lef $(foreach corner,ss tt ff,$(TOP_14_LAYOUT)/cwd_top_$(corner).lib)

# a second run of the stage into a folder of its own must give the same DEF
revision-repeat: revision-top
	@$(MAKE) --no-print-directory $(TOP_14_REPEAT)/final.def
	@if cmp -s $(TOP_14_LAYOUT)/final.def $(TOP_14_REPEAT)/final.def; then \
		echo "revision: $(TOP_14_REPEAT)/final.def equals $(TOP_14_LAYOUT)/final.def, $$(sha256sum < $(TOP_14_REPEAT)/final.def | cut -c1-16)"; \
	else echo "FAIL revision: a second run gave another DEF in $(TOP_14_REPEAT)"; exit 1; fi

# the top's GDS against release 1.3's, layer by layer: the base layers must be equal, and must differ on a copy
# with one spare moved by a site
GDS_LAYERS_DIR = $(BUILD)/checks_14/gds_layers
.PHONY: gds-layers gds-layers-broken
gds-layers: gds-top-14 gds-top-13
	@mkdir -p $(GDS_LAYERS_DIR)
	$(PYTHON) flow/gds_layers.py --start $(TOP_13_LAYOUT)/final.gds --final $(TOP_14_LAYOUT)/final.gds \
		--top cwd_top --out $(GDS_LAYERS_DIR)/layers.txt

gds-layers-broken: gds-layers
	@$(PYTHON) flow/gds_layers_broken.py --gds $(TOP_14_LAYOUT)/final.gds --def $(TOP_14_LAYOUT)/final.def \
		--instance $(REVISION_BROKEN_SPARE) --out $(GDS_LAYERS_DIR)/broken.gds
	@if $(PYTHON) flow/gds_layers.py --start $(TOP_13_LAYOUT)/final.gds --final $(GDS_LAYERS_DIR)/broken.gds \
			--top cwd_top --out $(GDS_LAYERS_DIR)/broken.txt > $(GDS_LAYERS_DIR)/broken.log 2>&1; then \
		echo "gds layers broken: a spare moved by one site passed the comparison"; exit 1; fi
	@grep '^layers:' $(GDS_LAYERS_DIR)/broken.log
	@echo "gds layers broken: a spare moved by one site fails the comparison on the base layers, as it must"
REVISION_BROKEN_SPARE = spare_g025_xor2_1

# the sign-off's goal for rerouted nets is the stage's own count
.PHONY: revision-goals
revision-goals: revision-top
	@listed=$$(grep -c . $(TOP_14_LAYOUT)/revision_nets.txt); \
	goal=$$(awk '/figure = "nets_rerouted"/ { getline; print $$3 }' signoff/cwd_top_14.toml); \
	if [ "$$listed" = "$$goal" ]; then echo "revision: the sign-off allows the stage's $$listed changed nets"; \
	else echo "FAIL revision: the stage changed $$listed nets, the sign-off's goal allows $$goal"; exit 1; fi

# the spare check on the changed top: used spares on their listed nets, unused ones tied, the reach of the unused
SPARE_CHECK_OUT_top_14 = $(SPARE_CHECK_DIR)/top_14
.PHONY: spare-check-top-14 spare-check-broken-top-14
spare-check-top-14: revision-top
	@mkdir -p $(SPARE_CHECK_OUT_top_14)
	$(PYTHON) flow/spare_check.py --def $(TOP_14_LAYOUT)/final.def $(call spare-check-options,top,25) \
		--settings $(SPARE_CHECK_SETTINGS_top) --used $(TOP_14_LAYOUT)/revision_spares.tsv --out $(SPARE_CHECK_OUT_top_14)

# a copy whose first used spare drives no net must fail on the used rule
spare-check-broken-top-14: spare-check-top-14
	@mkdir -p $(SPARE_CHECK_OUT_top_14)/broken
	@spare=$$(sed -n '2p' $(TOP_14_LAYOUT)/revision_spares.tsv | cut -f1); \
	sed "s/ ( $$spare Y )//" $(TOP_14_LAYOUT)/final.def > $(SPARE_CHECK_OUT_top_14)/broken/final.def; \
	if cmp -s $(TOP_14_LAYOUT)/final.def $(SPARE_CHECK_OUT_top_14)/broken/final.def; then \
		echo "spare check broken (top 1.4): no output of $$spare to cut"; exit 1; fi; \
	if $(PYTHON) flow/spare_check.py --def $(SPARE_CHECK_OUT_top_14)/broken/final.def $(call spare-check-options,top,25) \
			--settings $(SPARE_CHECK_SETTINGS_top) --used $(TOP_14_LAYOUT)/revision_spares.tsv \
			--out $(SPARE_CHECK_OUT_top_14)/broken > $(SPARE_CHECK_OUT_top_14)/broken/check.log 2>&1; then \
		echo "spare check broken (top 1.4): a used spare that drives no net passed"; exit 1; fi; \
	grep "^FAIL used: $$spare/Y" $(SPARE_CHECK_OUT_top_14)/broken/check.log \
		|| { echo "spare check broken (top 1.4): the copy fails, but not on $$spare"; exit 1; }
	@echo "spare check broken (top 1.4): a used spare that drives no net fails the check, as it must"

# the routed top's own checks, where only the unused spares keep the scan exception; its channels and spine are
# wider than 12 um between the partitions' outlines, a listed miss of releases up to 2.1
.PHONY: check-release-top-14 check-release-top-14-broken
TOP_14_CHECK_ENV = $(TOP_13_ENV) LAYOUT_DIR=$(TOP_14_LAYOUT) DESIGN_CONFIG="$(TOP_CONFIG) $(TOP_SPARES)" \
	PARTITION_CHAINS=$(RELEASED_PARTITION_LAYOUT)/5_stitch_chains.rpt CHECK_ROUTED=1
check-release-top-14: revision-top
	$(call layout-check,$(TOP_14_LAYOUT),final,top,$(TOP_14_CHECK_ENV) SPARE_USED=$(TOP_14_LAYOUT)/revision_spares.tsv,\
		$(TOP_CONFIG) $(TOP_OUTLINE) $(TOP_ROUTE_CONFIG) $(TOP_SPARES),signoff/cwd_top_14.toml,--chains --routed --listed-miss channel)
	$(PYTHON) flow/top_bumps.py --def $(TOP_14_LAYOUT)/final.def --settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) \
		--check signoff/cwd_top_14.toml

# with a spare flop listed as used but left tied and off the chains, as a used flop would be without its scan ECO,
# the check must fail on it
REVISION_BROKEN_FLOP = spare_g025_sdfh_1
check-release-top-14-broken: check-release-top-14
	@mkdir -p $(BUILD)/checks_14/used_flop
	@{ cat $(TOP_14_LAYOUT)/revision_spares.tsv; printf '$(REVISION_BROKEN_FLOP)\tSDFHx1_ASAP7_75t_R\n'; } \
		> $(BUILD)/checks_14/used_flop/revision_spares.tsv
	@CHECK_DB=$(TOP_14_LAYOUT)/final.odb $(TOP_14_CHECK_ENV) SPARE_USED=$(BUILD)/checks_14/used_flop/revision_spares.tsv \
		$(call layout-recipe,flow/checks/layout_facts.tcl,$(BUILD)/checks_14/used_flop/facts.log)
	@if $(PYTHON) flow/checks/check_layout.py --level top --settings $(TOP_CONFIG) $(TOP_OUTLINE) $(TOP_ROUTE_CONFIG) \
			$(TOP_SPARES) --signoff signoff/cwd_top_14.toml --facts $(BUILD)/checks_14/used_flop/facts.log --chains --routed --listed-miss channel \
			> $(BUILD)/checks_14/used_flop/check.txt; then \
		echo "layout check broken (top 1.4): a used spare flop off the chains passed"; exit 1; fi
	@grep '^FAIL' $(BUILD)/checks_14/used_flop/check.txt
	@grep -q '^FAIL.*$(REVISION_BROKEN_FLOP)' $(BUILD)/checks_14/used_flop/check.txt \
		|| { echo "layout check broken (top 1.4): the check failed, but does not name $(REVISION_BROKEN_FLOP)"; exit 1; }
	@echo "layout check broken (top 1.4): a spare flop listed as used fails the scan rules while off the chains, as it must"

# every mutant of the revision register against the top's bench, each in a copy of the current tree
REVISION_MUTANT_JOBS ?= 4
.PHONY: revision-mutants
revision-mutants:
	$(PYTHON) eco/mutants.py --tree . --mutants eco/revision_mutants.txt --out $(BUILD)/checks_14/mutants \
		--proofs $(BUILD)/checks_14/mutants/no_proofs.txt --jobs $(REVISION_MUTANT_JOBS)

# the used spares and the changed nets' wires in a crop of the changed top, for the run record
.PHONY: revision-picture
revision-picture: revision-top
	$(PYTHON) flow/revision_picture.py --def $(TOP_14_LAYOUT)/final.def --plan $(TOP_14_LAYOUT) \
		--registers 'u_decoder.token_i[2]$$_DFF_P_' 'u_decoder.token_i[8]$$_DFF_P_' \
		--block-lef $(RELEASED_PARTITION_13_LAYOUT)/cwd_partition.lef --margin 10 --out runs/images/019-revision.png
