# release 1.1: the output clip flag, made as an ECO on the routed top of release 1.0; this file serves the tree of
# release 1.0 that mk/releases.mk writes, and ECO_TREE names the tree of release 1.1 beside it

ECO_DIR = $(BUILD)/eco

.PHONY: eco-tree
eco-tree:
	@test -f $(ECO_TREE)/rtl/cwd_top.sv || { echo "eco: no tree of release 1.1 in '$(ECO_TREE)'"; exit 1; }

# synthesis of the top of release 1.1, which the ECO's equivalence items compare with its layout
ECO_SYNTH = $(BUILD)/cwd_top_eco/synth
ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(TOP_SOURCES))

.PHONY: synth-top-eco
synth-top-eco: eco-tree
	@$(call stamped,$(ECO_SYNTH),netlist.v,$(ECO_TOP_SOURCES) $(wildcard constraints/cwd_top*.sdc) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION),\
		$(call synth-recipe,cwd_top,$(ECO_SYNTH),$(ECO_TOP_SOURCES)))
	@cat $(ECO_SYNTH)/counts.txt

# the logical patch: new registers, the released register whose next state changes, and the gates of their cones
ECO_LAYOUT = $(BUILD)/cwd_top_eco/layout
ECO_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_*_RVT_SS_*.lib* \
	asap7sc7p5t_*_LVT_SS_*.lib* fakeram_256x128.lib) $(PARTITION_LAYOUT)/cwd_partition_ss.lib
ECO_ROLES = --role 'u_wall.clip_relay$$_SDFF_PP0_=eco_clip_set' --role 'u_decoder.out_clip$$_SDFF_PP0_=eco_clip_hold' \
	--role 'u_decoder.token_i[6]$$_DFF_P_=eco_status_read'

$(ECO_LAYOUT)/patch.sha256: synth-top-eco eco/cones.py $(TOP_LAYOUT)/final.def layout-force
	@mkdir -p $(@D) && $(PYTHON) flow/stamp.py $@ '$(ECO_ROLES)' eco/cones.py $(ECO_SYNTH)/netlist.v \
		$(TOP_SYNTH)/netlist.v $(TOP_LAYOUT)/final.v
$(ECO_LAYOUT)/patch.tcl: $(ECO_LAYOUT)/patch.sha256
	$(PYTHON) eco/cones.py --patched $(ECO_SYNTH)/netlist.v --released $(TOP_SYNTH)/netlist.v \
		--layout $(TOP_LAYOUT)/final.v --liberty $(ECO_LIBERTY) $(ECO_ROLES) --out $@

# the change on release 1.0's routed top: new cells on fillers, clock, scan, incremental routing and fill
ECO_ENV = $(TOP_ROUTE_ENV) LAYOUT_DIR=$(ECO_LAYOUT) ECO_START=$(TOP_LAYOUT)/final.odb ECO_PATCH=$(ECO_LAYOUT)/patch.tcl \
	ECO_CHAINS_START=$(TOP_LAYOUT)/6_stitch_chains.rpt
$(eval $(call layout-stage,$(ECO_LAYOUT),final,eco/top_eco.tcl,\
	$(TOP_ROUTE_INPUTS) $(TOP_CORNER_SCRIPTS) $(TOP_LAYOUT)/final.def $(TOP_LAYOUT)/6_stitch_chains.rpt \
	$(ECO_LAYOUT)/patch.tcl,$(ECO_ENV)))

.PHONY: route-top-eco
route-top-eco: $(ECO_LAYOUT)/final.def

# the kit's cells and the partition's GDS merged into the changed top, as for release 1.0
$(ECO_LAYOUT)/final_gds.sha256: $(ECO_LAYOUT)/final.def $(TOP_GDS_INPUTS) layout-force
	@$(PYTHON) flow/stamp.py $@ '$(LAYOUT_VERSION)' $(TOP_GDS_INPUTS) $<
$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final_gds.sha256
	@echo "layout: final.gds in $(ECO_LAYOUT)"
	@rm -f $@ && $(PYTHON) flow/top_gds_merge.py --def $(ECO_LAYOUT)/final.def \
		--settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) --block-lef $(PARTITION_LAYOUT)/cwd_partition.lef \
		--block-gds $(PARTITION_LAYOUT)/final.gds --out $@ > $(ECO_LAYOUT)/final_gds.log 2>&1 \
		|| { tail -n 5 $(ECO_LAYOUT)/final_gds.log; exit 1; }

.PHONY: gds-top-eco
gds-top-eco: $(ECO_LAYOUT)/final.gds

# the changed top's own views, one corner a session, from the same constraints as release 1.0's
define eco-view
$(ECO_LAYOUT)/views_$(1).sha256: $(ECO_LAYOUT)/final.def $(TOP_VIEW_SDC) $(PARTITION_LAYOUT)/cwd_partition_$(1).lib layout-force
	@$(PYTHON) flow/stamp.py $$@ '$$(LAYOUT_VERSION) $(1)' flow/top_views.tcl flow/lef_pins.py $(LAYOUT_COMMON) \
		$(TOP_ROUTE_INPUTS) $(ECO_LAYOUT)/final.def $(TOP_VIEW_SDC) $(PARTITION_LAYOUT)/cwd_partition_$(1).lib
$(ECO_LAYOUT)/cwd_top_$(1).lib: $(ECO_LAYOUT)/views_$(1).sha256
	@echo "layout: $(1) view in $(ECO_LAYOUT)"
	@rm -f $$@ && $(ECO_ENV) LAYOUT_SDC=$(TOP_LAYOUT)/views_sdc/$(notdir $(TOP_SDC)) VIEW_CORNER=$(1) \
		$$(call layout-recipe,flow/top_views.tcl,$(ECO_LAYOUT)/views_$(1).log)
endef
$(foreach corner,ss tt ff,$(eval $(call eco-view,$(corner))))
$(ECO_LAYOUT)/cwd_top.lef: $(ECO_LAYOUT)/cwd_top_ss.lib

.PHONY: views-top-eco
views-top-eco: $(ECO_LAYOUT)/cwd_top.lef $(foreach corner,ss tt ff,$(ECO_LAYOUT)/cwd_top_$(corner).lib)

# the project's own checks on the changed top: its routed layout, flat timing, scan flush and capture and the
# targets here; the reset, memory-test fault, latency and proof runs in the tree of release 1.1, with its RTL and bench
ECO_SIGNOFF_OUT ?= $(BUILD)/signoff/top_11
ECO_FLAT_DIR = $(BUILD)/flat_eco
ECO_SCAN_DIR = $(BUILD)/scan_eco
ECO_WORK = $(abspath $(ECO_DIR)/work)
ECO_OWN_CHECKS = check-top-eco-routed flat-timing-eco scan-flush-eco scan-capture-eco scan-capture-broken-eco \
	xcheck-eco bist-faults-eco latency-paths-eco proof-history-eco proof-wall-eco proof-frame-eco proof-bist-eco \
	check-targets-eco eco-mutants eco-mutants-broken
.PHONY: eco-checks $(ECO_OWN_CHECKS)

check-top-eco-routed: $(ECO_LAYOUT)/final.def
	$(call layout-check,$(ECO_LAYOUT),final,top,$(ECO_ENV) CHECK_ROUTED=1,$(TOP_CONFIG) $(TOP_OUTLINE) $(TOP_ROUTE_CONFIG),signoff/cwd_top_11.toml,--chains --routed)
	$(PYTHON) flow/top_bumps.py --def $(ECO_LAYOUT)/final.def --settings $(TOP_CONFIG) $(TOP_ROUTE_CONFIG) --check signoff/cwd_top_11.toml

ECO_SCAN_OPTIONS = SCAN_DIR=$(ECO_SCAN_DIR) SCAN_TOP_NETLIST=$(ECO_SIGNOFF_OUT)/layout/final.v \
	SCAN_TOP_CHAINS=$(ECO_LAYOUT)/eco_chains.rpt
ECO_FLAT_OPTIONS = FLAT_DIR=$(ECO_FLAT_DIR) FLAT_TOP_OUT=$(ECO_SIGNOFF_OUT)

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT_OPTIONS)
check-targets-eco:
	$(MAKE) --no-print-directory check-targets $(ECO_FLAT_OPTIONS)
scan-flush-eco:
	$(MAKE) --no-print-directory scan-flush $(ECO_SCAN_OPTIONS)
scan-capture-eco:
	$(MAKE) --no-print-directory scan-capture $(ECO_SCAN_OPTIONS)
scan-capture-broken-eco:
	$(MAKE) --no-print-directory scan-capture-broken $(ECO_SCAN_OPTIONS)

# the tree of release 1.1 builds into a folder of its own and reads the changed top's netlist from here
ECO_TREE_MAKE = $(MAKE) --no-print-directory -C $(ECO_TREE) BUILD=$(ECO_WORK)
xcheck-eco: eco-tree
	$(ECO_TREE_MAKE) xcheck
bist-faults-eco: eco-tree
	$(ECO_TREE_MAKE) bist-faults
latency-paths-eco: eco-tree
	$(ECO_TREE_MAKE) latency-paths PATHS_TOP_NETLIST=$(abspath $(ECO_SIGNOFF_OUT))/layout/final.v
proof-history-eco: eco-tree
	$(ECO_TREE_MAKE) proof-history
proof-wall-eco: eco-tree
	$(ECO_TREE_MAKE) proof-wall
proof-frame-eco: eco-tree
	$(ECO_TREE_MAKE) proof-frame
proof-bist-eco: eco-tree
	$(ECO_TREE_MAKE) proof-bist

eco-checks:
	@status=0; $(MAKE) -k $(ECO_OWN_CHECKS) || status=1; exit $$status

# every mutant of the clip flag's logic against the bench of release 1.1; the one that no legal reset shows is answered
# by the relay proof, with its controls, and only when they end as expected
ECO_MUTANTS ?= eco/mutants.txt
ECO_PROOF_JOBS ?= 4
# a simulator run keeps about two cores busy even with one thread, so two jobs hold the check to four cores
ECO_MUTANT_JOBS ?= 2
ECO_BROKEN = $(ECO_DIR)/mutants/broken
.PHONY: eco-mutants eco-mutants-broken
eco-mutants: eco-tree
	@status=0; \
	$(PYTHON) eco/proof_relay.py --tree $(ECO_TREE) --out $(ECO_DIR)/proof --jobs $(ECO_PROOF_JOBS) || status=1; \
	$(PYTHON) eco/mutants.py --tree $(ECO_TREE) --mutants $(ECO_MUTANTS) --out $(ECO_DIR)/mutants \
		--proofs $(ECO_DIR)/proof/verdicts.txt --jobs $(ECO_MUTANT_JOBS) || status=1; \
	exit $$status

# the check must fail on a replacement that changes nothing, which survives, and on an original that is not unique
eco-mutants-broken: eco-tree
	@mkdir -p $(ECO_BROKEN)
	@printf '%s\n' 'unchanged rtl/cwd_top_wall.sv test-clip' \
		'-   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);' \
		'+   assign out_range = (shifted > OUT_MAX) | (shifted < OUT_MIN);' \
		'ambiguous rtl/cwd_top_wall.sv test-clip' '-     if (!rst_n) begin' '+     if (rst_n) begin' \
		> $(ECO_BROKEN)/mutants.txt
	@if $(PYTHON) eco/mutants.py --tree $(ECO_TREE) --mutants $(ECO_BROKEN)/mutants.txt --out $(ECO_BROKEN) \
			--proofs $(ECO_DIR)/proof/verdicts.txt --jobs $(ECO_MUTANT_JOBS) > $(ECO_BROKEN)/check.txt; then \
		cat $(ECO_BROKEN)/check.txt; echo "eco mutants broken: the check passed a list with bad mutants"; exit 1; \
	elif grep -q '^unchanged  *survives' $(ECO_BROKEN)/check.txt \
			&& grep -q '^ambiguous  *error' $(ECO_BROKEN)/check.txt; then \
		cat $(ECO_BROKEN)/check.txt; echo "eco mutants broken: both bad mutants fail the check, as they must"; \
	else cat $(ECO_BROKEN)/check.txt; echo "eco mutants broken: the check failed without naming both bad mutants"; exit 1; fi

# the new cells in a crop of the changed top, for the run record
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final.def
	$(PYTHON) eco/picture.py --def $(ECO_LAYOUT)/final.def --changes $(ECO_LAYOUT)/eco_changes.txt \
		--block-lef $(PARTITION_LAYOUT)/cwd_partition.lef --out runs/images/015-eco-cells.png
